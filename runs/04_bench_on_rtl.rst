Testbench on the RTL: the DFB overrun
=====================================

The first whole-bench run on the three-lane RTL of commit 3035b65 passed seven of nine runs. leftover and swap failed
with the same first error, raised by the bench's check that the lane never holds more stream bytes than the DFB::

    ERROR 403321.9 ns: lane 1 took a DTU byte at edge 46386 with 2177 stream bytes held past byte 2000,
    more than the DFB holds
    lane 1 symbol 3: its first tones match a frame at stream byte 6096, expected byte 2000 (F 2000, T 2048)

The writer had lapped the mapper by two whole buffers. When the mapper reloads for the next frame it computes how far
the writer is behind the new frame's start, in 12 bits, and took 1 to 2,048 as "behind". A distance of exactly 2,048
also means a full DFB, with the writer 2,048 bytes past the start. A full buffer was therefore read as a writer left
behind, the release pointer followed the write pointer, and the writer never stalled. Frames of 2,048 bytes never
reach a reload with the buffer full, so the workload passed. The fix (commit d333184) takes a distance of
2,048 as "behind" only while the window has not left the frame's first word.

The swap run then failed only on a status check that expected ``OVERRUN`` clear after bursts of strobes three cycles
apart. Those strobes cut running symbols short, and the specification sets ``OVERRUN`` for that, so the bench's
expectation was wrong and was corrected.

====================  ==============  ==============
run                   before          after
====================  ==============  ==============
workload              pass            pass
backpressure          pass            pass
leftover              3,762 errors    pass
swap                  12 errors       pass
ahb, race, resets     pass            pass
corners, golden       pass            pass
====================  ==============  ==============

The workload figures were the same before and after: ``symbol_cycles`` 2049, ``first_tone_cycles`` 2, ``underruns``
0. Sign-off's bench and coverage checks then passed. Its mutant check caught 25 of 30 (85% needed); the survivors are
being answered with further tests. Gate simulation of the synthesized and final netlists had been run on netlists
from before the fix, and its ``ahb`` run from a random start failed because the bench expected zero from a table entry
that was never written, which the SRAM does not guarantee.

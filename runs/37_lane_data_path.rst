37: Four faults of the lane's data path, and E0's waiting words at strobes 9 cycles apart
==========================================================================================

Four faults were reported at the ports of B2, C0 and E0, all in the lane RTL that every revision shares: a 2-byte
frame whose entry 0 has load 0 lost tone 1's bits, tones carried bytes that the DTU link had not delivered after more
than 65,535 bytes of idle frames, an early strobe set ``UNDERRUN`` with every byte in the DFB, and a strobe at a
symbol's end gave its first tone 7 or 8 edges after the edge that sampled it. This record gives the tests, the causes,
the repair, a fault of E0 that the review of the repair found, and the runs on the RTL. The layouts and sign-off of
the repaired revisions are in record 38.

Tests
-----

Four bench runs were written from *Interface* (Packing, Underrun, Early strobe, Timing) into the project's testbench,
where the locked patches still apply at fuzz 0 (commit 77cb3a9). On that commit's RTL each fails, in Verilator and in
the four-state simulator, and on C0's and E0's copies in the four-state simulator:

.. code-block:: text

   frame_two     ERROR 23463.5 ns: lane 0 symbol 19 tone 1 at edge 2698: index 41 load 5 bits 000, expected ... bits 01c
                 frame_two: frame size 2 done, 77 errors          (sizes 1 and 3: 0 errors)
   idle_link     ERROR 28845.7 ns: lane 0 symbol 41 tone 0 sent at edge 3317 before stream byte 67620 arrived
                 idle_link: 549 errors after the idle frames
   early_status  lane 0 strobe at E + 3 inside the symbol of the strobe at E: STATUS 0x1000c, expected OVERRUN alone
                 lane 0 strobe at E + 60, one edge before the last tone ...: STATUS 0x10004 has UNDERRUN
   end_strobe    lane 0 plain table, strobe at E0 + 60: first tone at E + 8, limit E + 6
                 lane 0 split table, strobe at E0 + 60: first tone at E + 9, limit E + 6

Sign-off takes at most twelve bench runs, and the tail-fill copies already have twelve, so the four tests run in
the run of ``leftover``, one after another (``+test=leftover,frame_two,idle_link,early_status,end_strobe``, commits
010287a and f5d3317): the base's bench names that run in its case list, and in the copies that carry the reset-order
patch, the patch's own handling of such lists starts each test from the bench's initial state. A first version split
the list in a task that called the case list back, which Verilator ran in the project's build but not in sign-off's,
whose build stopped on the generated code; sign-off's bench check then failed on every configuration, and the
sign-off runs were started again. That run fails on release 1.6's RTL with 826 errors and passes on the repaired RTL in 2.7 s
(Verilator), and on B3's copy with ``late`` and ``fill`` beside it.

``idle_link`` lets 8 bytes through before the link goes idle, since the bench's model takes a tone of load 0 to need
stream byte 0, and its second part (8,193 idle frames, 2^24 + 2,048 bytes ahead) catches a count of up to 24 bits that
wraps; a wider count that wraps is not caught by any run. ``end_strobe`` checks the first tone at E0 + 60 to E0 + 67
with a plain table and with a first tone that needs two DFB words.

Causes and repair
-----------------

=====================  ====================================================  ==============================================
fault                  cause                                                 repair (commit 2c2ad8e)
=====================  ====================================================  ==============================================
2-byte frame           ``left_2`` held 16 minus entry 0's load in 4 bits,    5 bits
                       so load 0 gave 0
idle link              the next frame's lead over the writer was 16 bits     32 bits, saturating; a full count stays full,
                       and wrapped                                           so the reads stay held
UNDERRUN on a refill   the reads are held in the cycle after each refill,    that cycle is left out of the event
                       and the event counted that cycle as a wait for bytes
late first tone        the refill started a cycle after the last tone and    the refill starts with the last tone; a word
                       both window words were valid 7 cycles later           that finds the queue empty passes it; the high
                                                                             word may come from the queue's head
=====================  ====================================================  ==============================================

The power and memory patches carry the same lines and were rebuilt on the repaired RTL. C0's 32-bit lead has a clock
gate of its own, since 64 more flops on the free clock would cost about 0.3 mW, more than E0's margin to its goal.

A first repair also judged the lead in the refill cycle and dropped the cycle of held reads. It met the bounds on the
base and C0, but on E0 it left the writer one free port cycle at each restart instead of two: ``make e0-directed`` run
m2_strobes reported ``E0_WATCH FIGURE errors 3972`` and one locked run's tones differed from C0's at cycle 72,949. The
hold cycle was kept. Two later versions matched C0 on every valid tone but not on ``tone_bits`` while ``tone_valid``
was low (cycles 6,112 and 28,695 of m2_strobes), because the queue's head then showed the read register, whose
contents differ on the single-port DFB; the head shows the read register only while a read word is in it.

The review of the repair
------------------------

The repair was reviewed as the plan was (*Design review*, section Lane data-path repair). Its finding R1 was shown in
a directed run: frames of 28 bytes that start at byte 1, 3 or 2 of a word, from a full DFB, with strobes every 9
cycles. The reads after a restart then run from r + 2 to r + 8 and r + 9 is the next restart, so E0's writer has 2
free cycles in 9 for 2.25 words. With the repair E0's waiting words reached 3 on lanes 0 to 2 (780 monitor errors) and
their tones differed from C0's; E0 as signed off in record 34 fails the same run on the lane whose frames start at
byte 3 (21 tones differ from C0's). The reader now makes no seventh read in a row after a restart, on every revision,
so that E0 and C0 keep the same reads. The run was added as m2_offsets (spacings 8 to 13 at the four start offsets),
with the planted fault ``run_uncapped``.

Runs on the RTL
---------------

On commit 6641cde's RTL; the benches of C0 and E0 with the new tests are sign-off's, in record 38.

=======================================  =========================================================================
run                                      result
=======================================  =========================================================================
base bench, both simulators              the four new tests alone and in the run of leftover BENCH PASS, and every
                                         other run in Verilator
C0 and E0 benches                        every run BENCH PASS in both simulators before the new tests; with them,
                                         all 11 runs of each in the four-state simulator (``make e0-compare``, commit
                                         c33ac60) and in sign-off's Verilator runs (record 38)
``make e0-directed``                     m1, m2, m2_strobes, m2_offsets, m3: ports match C0's in every cycle
``make e0-directed-planted``             all six planted faults seen, ``run_uncapped`` first at cycle 15,560
``make e0-compare``                      11 of 11 runs match, 835,350 cycles compared
``make e0-monitors``                     longest read run 6, at most 2 waiting words, at most 1 added bridge wait
``make e0-queue-compare``                the queue's words equal C0's byte for byte in every directed run
=======================================  =========================================================================

The E0 comparisons were run on the sources of this record's final RTL before its commit, in a scratch clone with the
same files. Not run here: mutants and coverage, which sign-off measures in record 38, and a proof that the repair
keeps the waiting words at 2 for every stimulus; the bound is derived in the plan and measured by the sweeps.

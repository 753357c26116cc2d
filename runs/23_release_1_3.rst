Release 1.3 build
=================

Release 1.3 is commit 09a805f. ``make signoff`` ran from a fresh clone of it with an empty build folder, at 8 layout
threads, and rebuilt every configuration from the committed files: the base and its ECO stage, B1's two stages, B2's
start check and stage, B3's start check against B2's record and its stage, the synthesis of each patched copy and the
views, then the derivative's A0 layout and views, A1's, A2's and A3's copies, their start checks, stages and views.
``scripts/signoff.sh`` then ran the sign-off of each configuration with the release bars and every own check.
The run took 153 minutes 37 seconds and ended with exit 0, and no line ``not signed off`` was written.

.. code-block:: text

   SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a3: 31 passed; not applicable: rebuilt, levels, faults
   masks: PASS, 4 layout and 19 kit files compared, 0 differ     (base and B1 stage 1, before B2's stage)
   masks: PASS, 2 layout and 19 kit files compared, 0 differ     (B2 before B3's stage, A0, A2 before A3's stage, and
                                                                  the comparisons after sign-off)
   xor: PASS, 56 layers equal, 27798924 shapes     (B1 stage 1, B1 and B3 against the base, B2 against B1 stage 1,
                                                    B3 against B2)
   xor: PASS, 56 layers equal, 37068066 shapes     (A1, A2 and A3 against A0, A3 against A2)
   b3-equiv-b2: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)
   enc4-a3-equiv-a2: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)

============  ===========  ===========  ========  ==========  ======================================
layout        setup, slow  hold, fast   power     final DEF   compared with
============  ===========  ===========  ========  ==========  ======================================
base          +1.162 ns    +0.034 ns    30.98 mW  165718f4    base record (DEF and GDS), equal
B1 stage 1    +1.163 ns    +0.034 ns    30.98 mW  452108c4    base record (DEF and GDS), equal
B1            +1.163 ns    +0.034 ns    31.03 mW  f81725ec    record 8, equal
B2            +1.163 ns    +0.034 ns    30.98 mW  d5e20d9f    B2's record (DEF and GDS), equal
B3            +1.163 ns    +0.034 ns    31.03 mW  abaab0bb    B3's record (DEF and GDS), equal
A0            +1.431 ns    +0.044 ns    40.92 mW  7bfc5d6f    mask record (DEF and GDS), equal
A1            +1.431 ns    +0.044 ns    41.00 mW  33fdc0b2    record 15's stage DEF, equal
A2            +1.431 ns    +0.044 ns    40.92 mW  9854d51a    A2's record (DEF and GDS), equal
A3            +1.431 ns    +0.044 ns    41.00 mW  4fead8df    A3's record (DEF and GDS), equal
============  ===========  ===========  ========  ==========  ======================================

The DEF checksums are the first eight digits of SHA-256, and every GDS with a record was compared with its stream
dates at the epoch. B2's rebuild equalled its record before B3's stage started, and A2's before A3's.

Own checks that passed in the run, on every layout that each applies to: the floorplan check, the scan check with the
spare count against the stage reports, the scan-shift and four-state reset simulations, the clock report at slow and
fast, the fill what-if (base, A0), the fill paths from sign-off's own timing (B1, B3, A1, A3), scan-enable timing,
the reset-tree report (base, A0), slack by path group, cell growth (base, A0), the module-name check, the stand-alone
equivalence of every stage's netlist with its own copy (exit 0), B2's and A2's against the copies without the fix
(exit 1) and B3's and A3's against the copies without the tail fill (exit 2, not proved, as required), the router's
crosstalk check (none flagged on the base, B1 stage 1, B2, B3, A0, A2 and A3), every XOR, and the views checks of
every revision.

CI
--

``.ci/run`` with an empty home folder passed 25 of 25 steps in 20 minutes 2 seconds in a fresh clone of commit
09a805f, beside this run on the machine. The new steps take B3's and A3's copies through sign-off's lock, design and
bench. It also passed 25 of 25 in 16 minutes 33 seconds at commit da6c99e.

Not run
-------

The release runs leave out the kit's extra DRC rules, which the runs with ``--record`` of records 12, 15, 18 and 20
ran with no violation, and density, which is judged on the filled chip. The mutant proofs of record 22 and the
release-order sweep targets are not part of ``make signoff``.

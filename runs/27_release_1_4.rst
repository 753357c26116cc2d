27: Release 1.4 build
=====================

Release 1.4 is commit 1af10fa. ``make signoff`` ran from a fresh clone of it with an empty build folder, at 8 layout
threads, and rebuilt every configuration from the committed files: the base and its ECO stage, B1's two stages, B2's
and B3's start checks and stages, the synthesis of each patched copy and the views, the derivative's A0 layout and
views, A1's, A2's and A3's copies, start checks, stages and views, then C0 from its own copy (synthesis, floorplan,
placement, tree, routing and ECO stage) and its views, and C1's copy, start check against C0's record, stage and views.
``scripts/signoff.sh`` then ran the sign-off of each configuration with the release bars and every own check. The run
took 178 minutes 44 seconds and ended with exit 0, and no line ``not signed off`` was written.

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
   SIGNOFF PASS dtu_enc4_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_c1: 31 passed; not applicable: rebuilt, levels, faults
   masks: PASS, 2 layout and 0 kit files compared, 0 differ
   masks: PASS, 2 layout and 19 kit files compared, 0 differ
   masks: PASS, 4 layout and 19 kit files compared, 0 differ
   xor: PASS, 56 layers equal, 27798924 shapes
   xor: PASS, 56 layers equal, 36711324 shapes
   xor: PASS, 56 layers equal, 37068066 shapes
   (11 XORs, each PASS: B1 stage 1, B1 and B3 against the base; B2 against B1 stage 1; B3 against B2; A1, A2 and A3
   against A0; A3 against A2; C1 and the spare-flop trial against C0)
   b3-equiv-b2: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)
   c0-equiv-a2 copies: equivalence check exit 0
   c0-equiv-a2 lowering: equivalence check exit 0
   c1-equiv-c0: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)
   enc4-a3-equiv-a2: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)

==========  ===========  ===========  ========  ==========  ======================================
layout      setup, slow  hold, fast   power     final DEF   compared with
==========  ===========  ===========  ========  ==========  ======================================
base        +1.162 ns    +0.034 ns    30.98 mW  165718f4    base record (DEF and GDS), equal
B1 stage 1  +1.163 ns    +0.034 ns    30.98 mW  452108c4    base record (DEF and GDS), equal
B1          +1.163 ns    +0.034 ns    31.03 mW  f81725ec    record 8, equal
B2          +1.163 ns    +0.034 ns    30.98 mW  d5e20d9f    B2's record (DEF and GDS), equal
B3          +1.163 ns    +0.034 ns    31.03 mW  abaab0bb    B3's record (DEF and GDS), equal
A0          +1.431 ns    +0.044 ns    40.92 mW  7bfc5d6f    mask record (DEF and GDS), equal
A1          +1.431 ns    +0.044 ns    41.00 mW  33fdc0b2    record 15's stage DEF, equal
A2          +1.431 ns    +0.044 ns    40.92 mW  9854d51a    A2's record (DEF and GDS), equal
A3          +1.431 ns    +0.044 ns    41.00 mW  4fead8df    A3's record (DEF and GDS), equal
C0          +0.393 ns    +0.019 ns    23.89 mW  db3611cd    C0's record (DEF and GDS), equal
C1          +0.393 ns    +0.019 ns    23.97 mW  705aba6b    C1's record (DEF and GDS), equal
==========  ===========  ===========  ========  ==========  ======================================

The DEF checksums are the first eight digits of SHA-256, and every GDS with a record was compared with its stream
dates at the epoch. C0's rebuild equalled its record before C1's stage started, and again after sign-off.

Own checks that passed in the run, on every layout that each applies to, as in record 23, and for C0 and C1: C0's power
breakdown (the rows within 0.000% of ``power_mw``), C0's netlist against its own copy and its copy against A2's (exit
0 for both runs), C0's and C1's own checks (floorplan, scan, spare reach, scan shift, four-state reset, clock report,
scan-enable timing, reset-tree report, crosstalk with no net flagged, and C1's fill paths from sign-off's timing), the
spare-flop trial stage on C0 with its XOR, C0's abstract against A0's, C1's netlist against its own copy (exit 0) and
against C0's (exit 2, not proved, as required), and the views checks.

CI
--

``.ci/run`` with an empty home folder passed 27 of 27 steps in 16 minutes 40 seconds in a fresh clone of commit
1af10fa, beside this run on the machine. The new steps take C0's and C1's copies through sign-off's lock, design and
bench.

Not run
-------

The release runs leave out the kit's extra DRC rules, which the runs with ``--record`` of records 12, 15, 18, 20, 25
and 26 ran with no violation, and density, which is judged on the filled chip. The mutant proofs of record 22, the
release-order sweep targets and the spare-flop trial's own checks (``make c0-trial-checks``, record 26) are not part
of ``make signoff``.

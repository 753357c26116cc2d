32: Release 1.5 build
=====================

Release 1.5 is commit 5604f41. ``make signoff`` ran from a fresh clone of it with an empty build folder, with
``../shared`` beside it so that sign-off compared the lock, and rebuilt every configuration from the committed files.
``scripts/signoff.sh`` now runs three streams side by side, each building its layouts at 8 threads, as their records
were built, and then signing them off with the release bars and running its own checks:

- the base and its ECO stage, B1's two stages, B2's and B3's start checks and stages, the patched copies' synthesis
  and the views;
- the derivative's A0 layout and views, and A1's, A2's and A3's copies, start checks, stages and views;
- C0 from its own copy and C1's copy, start check against C0's record, stage and views, then D0 from its own copy
  (synthesis at 7.142 ns, floorplan, placement, tree, routing and ECO stage) and its views, and D1's copy, start
  check against D0's record, stage and views.

The checks that read two streams' results (C0's copy against A2's, and C0's and D0's abstracts against A0's and
C0's) ran once the three had ended. The run took 81 minutes 9 seconds (4,869 s) and ended with exit 0, every stream
wrote an empty list of failures, and no line ``not signed off`` was written. Two earlier starts of the same run were stopped
by hand, after 44 and 8 minutes, before either reached D0's sign-off: the first when D1's fill-path check of record 31
was still to come, and the second when D0's and D1's rows in ``runs/signoff.csv`` were still to be committed and D0's
equivalence target was found to run in C0's copy.

.. code-block:: text

   stream base: SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stream base: SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
   stream base: SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
   stream base: SIGNOFF PASS dtu_enc_b2: 31 passed; not applicable: rebuilt, levels, faults
   stream base: SIGNOFF PASS dtu_enc_b3: 31 passed; not applicable: rebuilt, levels, faults
   stream enc4: SIGNOFF PASS dtu_enc4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stream enc4: SIGNOFF PASS dtu_enc4_a1: 31 passed; not applicable: rebuilt, levels, faults
   stream enc4: SIGNOFF PASS dtu_enc4_a2: 31 passed; not applicable: rebuilt, levels, faults
   stream enc4: SIGNOFF PASS dtu_enc4_a3: 31 passed; not applicable: rebuilt, levels, faults
   stream c: SIGNOFF PASS dtu_enc4_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stream c: SIGNOFF PASS dtu_enc4_c1: 31 passed; not applicable: rebuilt, levels, faults
   stream c: SIGNOFF PASS dtu_enc4_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   stream c: SIGNOFF PASS dtu_enc4_d1: 31 passed; not applicable: rebuilt, levels, faults
   masks: PASS, 2 layout and 19 kit files compared, 0 differ      (15 times)
   masks: PASS, 4 layout and 19 kit files compared, 0 differ      (once)
   masks: PASS, 2 layout and 0 kit files compared, 0 differ       (6 start checks)
   xor: PASS, 56 layers equal, 36742035 shapes                    (D1 against D0)
   (12 XORs, each PASS: B1 stage 1, B1 and B3 against the base; B2 against B1 stage 1; B3 against B2; A1, A2 and A3
   against A0; A3 against A2; C1 and the spare-flop trial against C0; D1 against D0)
   d0-equiv-c0: D0's RTL is C0's, file for file
   d0-equiv-c0-registers copies: equivalence check exit 0
   d0-equiv-c0-registers lowering: equivalence check exit 0
   c1-equiv-c0: PASS, the netlist is not proved equal to the copy without the tail fill (exit 2)   (C1, and D1 against D0)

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
D0          +0.408 ns    +0.066 ns    28.66 mW  cef5356e    D0's record (DEF and GDS), equal
D1          +0.408 ns    +0.066 ns    28.76 mW  d168d0b8    D1's record (DEF and GDS), equal
==========  ===========  ===========  ========  ==========  ======================================

D0 and D1 are timed at their own period of 7.142 ns, the others at 8.695 ns. The DEF checksums are the first eight
digits of SHA-256, and every GDS with a record was compared with its stream dates at the epoch. D0's rebuild equalled
its record before D1's stage started, and again after sign-off, as C0's did before and after C1's.

Own checks that passed in the run, on every layout that each applies to, as in record 27, and for D0 and D1: D0's
generated constraints against their sources, D0's power breakdown (the rows within 1.0% of ``power_mw``), D0's netlist
against its own copy and its copy against C0's (the RTL file for file, the netlist proved with exit 0, and the copies
register by register, exit 0 for both jobs), D0's and D1's own checks (floorplan, scan, spare reach, scan shift,
four-state reset, the clock report with each memory's offset judged at slow against its least, scan-enable timing,
reset-tree report, crosstalk with no net flagged), D0's fill what-if and D1's fill paths on its own layout and
sign-off parasitics (each of the 10 fill-path runs ending ``fill paths: PASS, 0 failed``), D0's abstract against A0's
and C0's, D1's netlist against its own copy (exit 0) and against D0's (exit 2, not proved, as required), and the views
checks. The clock report passed at both corners on all 13 layouts.

CI
--

``.ci/run`` with an empty home folder passed 30 of 30 steps in 33 minutes 6 seconds in a fresh clone of commit
daca4e4, while the first start of this run and a sign-off of D1 loaded the machine; the steps it adds for D0 and D1
(the generated constraints, and sign-off's lock, design and bench on D0's and D1's copies) passed. At commit 64e6d32,
whose sources and scripts are the release's, it passed 30 of 30 steps in 14 minutes 30 seconds in a fresh clone with an
empty home folder, after this run had ended.

Not run
-------

The release runs leave out the kit's extra DRC rules, which the runs with ``--record`` of records 12, 15, 18, 20, 25,
26, 30 and 31 ran with no violation, and density, which is judged on the filled chip. The mutant proofs of record 22,
the release-order sweep targets and the spare-flop trial's own checks (``make c0-trial-checks``, record 26) are not
part of ``make signoff``.

Release 1.2 build
=================

Release 1.2 is commit 0d457cd. ``make signoff`` ran from a fresh clone of it with an empty build folder, at 8 layout
threads, and rebuilt every configuration from the committed files: the base and its ECO stage, B1's two stages, B2's
start check and stage, the synthesis of each patched copy and the views, then the derivative's A0 layout and views,
A1's and A2's copies, their start checks, stages and views. ``scripts/signoff.sh`` then ran the sign-off of each
configuration with the release bars and every own check. The run took 100 minutes 35 seconds and ended with exit 0, and no line
``not signed off`` was written.

.. code-block:: text

   SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a2: 31 passed; not applicable: rebuilt, levels, faults
   masks: PASS, 4 layout and 19 kit files compared, 0 differ        (base and B1 stage 1, before B2's stage)
   masks: PASS, 2 layout and 19 kit files compared, 0 differ        (A0, before A1's and A2's stages)
   xor: PASS, 56 layers equal, 27798924 shapes        (B1 stage 1 and B1 against the base, B2 against B1 stage 1)
   xor: PASS, 56 layers equal, 37068066 shapes        (A1 and A2 against A0)

============  ===========  ===========  ========  ==========  ======================================
layout        setup, slow  hold, fast   power     final DEF   compared with
============  ===========  ===========  ========  ==========  ======================================
base          +1.162 ns    +0.034 ns    30.98 mW  165718f4    base record (DEF and GDS), equal
B1 stage 1    +1.163 ns    +0.034 ns    30.98 mW  452108c4    base record (DEF and GDS), equal
B1            +1.163 ns    +0.034 ns    31.03 mW  f81725ec    record 8, equal
B2            +1.163 ns    +0.034 ns    30.98 mW  d5e20d9f    B2's record (DEF and GDS), equal
A0            +1.431 ns    +0.044 ns    40.92 mW  7bfc5d6f    mask record (DEF and GDS), equal
A1            +1.431 ns    +0.044 ns    41.00 mW  33fdc0b2    record 15's stage DEF, equal
A2            +1.431 ns    +0.044 ns    40.92 mW  9854d51a    A2's record (DEF and GDS), equal
============  ===========  ===========  ========  ==========  ======================================

The DEF checksums are the first eight digits of SHA-256. The base's, B1 stage 1's, B2's, A0's and A2's GDS were
compared with their records with the stream dates at the epoch, which the flow now writes.

Own checks that passed in the run, on every layout that each applies to: the floorplan check (7 layouts), the scan
check with the spare count against the stage reports (7), the scan-shift and four-state reset simulations, the clock
report at slow and fast, the fill what-if (base, A0) and A1's stage report, scan-enable timing, the reset-tree report
(base, A0), slack by path group, cell growth (base, A0), the module-name check, the stand-alone equivalence of every
stage's netlist with its own copy (B1 twice, B2, A1, A2: exit 0) and of B2's and A2's with the copies without the
fix (exit 1, as required), the router's crosstalk check (none flagged on the base, B1 stage 1, B2, A0 and A2), and
the views checks of every revision.

CI
--

``.ci/run`` with an empty home folder passed 23 of 23 steps in 11 minutes 22 seconds in a fresh clone of commit
0d457cd, beside this run on the machine. The new steps, B2's and A2's copies through sign-off's lock, design and
bench, took about half a minute each. CI passed 23 of 23 again in 16 minutes 55 seconds at commit ff43fbe, after the
change to the sweep's make file.

Not run
-------

The release runs leave out the kit's extra DRC rules, which the runs with ``--record`` of records 12, 15 and 18 ran
with no violation, and density, which is judged on the filled chip. The base's and B1's runs with ``--record`` are
those of records 6 to 8. ``make reset-order-sweep`` and ``make reset-order-workaround`` are not part of ``make
signoff``; they ran for record 17. Later commits change only documents, run records, the README and ``eco/reset_order_sweep.mk``,
which ``make signoff`` does not use; its sweep and workaround targets passed again after that change.

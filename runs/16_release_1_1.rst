Release 1.1 build
=================

Release 1.1 is commit ddfbd3d. ``make signoff`` ran from a fresh clone of it with an empty build folder, at 8 layout
threads, and rebuilt every configuration from the committed files: the base and its ECO stage, B1's two stages, the
synthesis of each patched copy and the views, then the derivative's A0 layout and views, A1's copy, the A1 stage and
its views. ``scripts/signoff.sh`` then ran the sign-off of each configuration with the release bars and every own
check. The run took 58 minutes 39 seconds and ended with exit 0, and no line ``not signed off`` was written.

.. code-block:: text

   SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_enc4_a1: 31 passed; not applicable: rebuilt, levels, faults
   xor: PASS, 56 layers equal, 27798924 shapes        (B1 stage 1 and B1 against the base, each)
   xor: PASS, 56 layers equal, 37068066 shapes        (A1 against A0)
   masks: PASS, 2 layout and 19 kit files compared, 0 differ        (A0, twice)

The A0 and A1 runs compared their figures with the rows of ``runs/signoff.csv`` that records 12 and 15 wrote, and
the base and B1 runs with those of records 6 to 8.

============  ===========  ===========  ========  ==========  ==============================
layout        setup, slow  hold, fast   power     final DEF   compared with
============  ===========  ===========  ========  ==========  ==============================
base          +1.162 ns    +0.034 ns    30.98 mW  165718f4    records 6 to 8, equal
B1 stage 1    +1.163 ns    +0.034 ns    30.98 mW  452108c4    record 7, equal
B1            +1.163 ns    +0.034 ns    31.03 mW  f81725ec    record 8, equal
A0            +1.431 ns    +0.044 ns    40.92 mW  7bfc5d6f    mask record (DEF and GDS), equal
A1            +1.431 ns    +0.044 ns    41.00 mW  33fdc0b2    record 15's stage DEF, equal
============  ===========  ===========  ========  ==========  ==============================

The DEF checksums are the first eight digits of SHA-256. A1's GDS begins 46986a4f.

Own checks that passed in the run, on every layout that each applies to: the floorplan check (5 layouts), the scan
check (5, with the spare count), the scan-shift and four-state reset simulations, the clock report at slow and fast
(5), the fill what-if (base, A0) and A1's stage report, scan-enable timing (5, each at slow and fast), the reset-tree
report (base, A0), slack by path group, cell growth (base, A0), the module-name check, the stand-alone equivalence of
the B1 stages' and A1's netlists (3 times exit 0), and the views checks of both revisions of each block.

CI
--

``.ci/run`` with an empty home folder passed 21 of 21 steps in 9 minutes 36 seconds in a fresh clone of commit
ddfbd3d, beside this run on the machine. The new step, A1's copy through sign-off's lock, design and bench, took
about half a minute.

Not run
-------

The release runs leave out the kit's extra DRC rules, which the runs with ``--record`` of records 12 and 15 ran with no
violation, and density, which is judged on the filled chip. The base's and B1's runs with ``--record`` are those of
records 6 to 8. Later commits change only documents, run records, the derivative's picture and the help text of
``make``.

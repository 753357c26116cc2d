Clean rebuild of all four configurations and the derivative's sign-off
=======================================================================

Build of commit cc79289
-----------------------

``make signoff`` ran in a fresh clone of commit cc79289 with an empty ``build`` folder (``build`` a link to a folder of
its own, the lock folder beside the clone): synthesis, the base layout through its ECO stage, B1's two stages, the
derivative's copy, synthesis, layout to GDS and ECO stage, the views of all four, then ``scripts/signoff.sh``. It took
37 minutes 26 seconds at 8 threads for the layout and gave::

    SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
    xor: PASS, 56 layers equal, 27798924 shapes
    xor: PASS, 56 layers equal, 27798924 shapes
    masks: PASS, 2 layout and 19 kit files compared, 0 differ
    module names: PASS, 54 names, each defined once
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    not signed off: signoff/dtu_enc4.toml: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    not signed off: clock-slack dtu_enc4

The sign-off command refuses ``--release`` together with ``--record``, so the derivative had no verdict in this run,
and the slack table that reads its reports failed for want of them. Every other own check passed. The rebuilt final
DEFs of the base, B1 stage 1 and B1 are byte for byte those of records 6 to 8 (SHA-256 beginning 165718f4, 452108c4
and f81725ec), and the derivative's DEF and GDS equal its mask record (``runs/dtu_enc4_masks.txt``), so the rebuild
from a clean clone matches the recorded masks byte for byte.

The derivative's sign-off with ``--record``
-------------------------------------------

``signoff run signoff/dtu_enc4.toml --record --out build/signoff/enc4_record`` then ran on that build, in 25 minutes::

    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dtu_enc4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock included. Setup +1.416 ns at slow, hold +0.050 ns at fast, IR drop 0.060%, 0 DRC violations with the kit's extra
rules (density not checked), LVS clean with the SRAMs as black boxes, coverage 100% of lines and 99.7% of branches,
mutants 27 of 30 and 19 of 20 in control logic. Its figures are the derivative's rows of ``runs/signoff.csv``, and
``scripts/signoff.sh`` now runs the derivative with the release bars alone, compared with that record.

The surviving control mutant (107, lane 3's mapper keeping the fetched tones' load error while it runs) got a test of
its own: loads of 13 to 15 from the ninth tone on, on lane 1 and on the derivative's lane 3. With it the derivative's
draw catches 20 of 20 in control logic (``signoff run signoff/dtu_enc4.toml --only mutants``, folder
``build/signoff/enc4_mut2``), and the base's bench fails on an RTL copy whose fetched load error is held.

Own checks in the build of commit cc79289
-----------------------------------------

On the derivative:

- floorplan check: 0 failed; scan check: PASS, core chains of 742 to 743 flops, the AHB chain 106 (0.14 of their
  mean), ``scan_en`` to 6,049 scan flops with a widest fanout of 8, 346 squares with spares and 7 too narrow, spares
  5.70% of 803,395 um2;
- scan shift: PASS, 9 chains, 4,650 shift cycles, no mismatch; four-state reset: PASS on the netlist and the RTL, 3
  seeds each;
- clock report: PASS at slow and fast, each memory clock pin 0.245 to 0.506 ns before its output registers at slow;
- fill what-if: setup +5.076 ns worst (lane 1) at slow, hold +0.545 ns worst (lane 2) at fast;
- scan-enable timing: 6,065 pins, worst setup +23.473 ns and hold +0.689 ns; ``scan_en`` may change from 0.015 ns to
  37.266 ns after a rising edge over both corners;
- reset trees: core reset depth 10, worst slew 0.214 ns, recovery +5.149 ns worst (lane 1) at slow, removal
  +0.879 ns at fast; AHB reset depth 7, +7.820 ns; ``scan_en`` depth 8, slew 0.200 ns.

On the base (and B1 where it applies):

- fill what-if: setup +5.116 ns (lane 0) at slow, hold +0.546 ns (lane 2) at fast;
- scan-enable timing, the same on all three layouts: 4,602 pins, worst setup +21.131 ns and hold +0.275 ns;
- reset trees: core reset depth up to 20, worst slew 0.482 ns, recovery +2.735 ns worst (lane 2) at slow; ``scan_en``
  depth up to 14, slew 0.707 ns at slow.

Cell growth from synthesis to the final layout (``make cell-growth``): base 27,785 to 36,304 cells (+8,519, 30.7%),
derivative 36,927 to 48,256 (+11,329, 30.7%); the classes are in the README.

The two blocks' GDS files were compared once, outside the flow, cell by cell for the cells that both hold by name: 353
common cells (the kit's cells and SRAMs and the stream's vias), none with different contents. That comparison is not a
standing check.

Build of commit 7ec61b5
-----------------------

With the derivative's record committed, the release run's script changed to the release bars alone for it, and the
late load-error test, ``make signoff`` ran again in a fresh clone of commit 7ec61b5 with an empty ``build`` folder.
It took 47 minutes 8 seconds, ended with exit 0 and no ``not signed off`` line, and gave::

    SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
    xor: PASS, 56 layers equal, 27798924 shapes
    xor: PASS, 56 layers equal, 27798924 shapes
    masks: PASS, 2 layout and 19 kit files compared, 0 differ
    SIGNOFF PASS dtu_enc4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run included ``lock`` and ``record``, so each configuration's figures lie within 2% of ``runs/signoff.csv``.
The derivative read setup +1.416 ns and hold +0.050 ns as in its ``--record`` run, and its mutants 27 of 30 and 20 of
20 in control logic. The base's rebuilt DEFs again begin 165718f4, 452108c4 and f81725ec, and the derivative's DEF
and GDS again equal the mask record. Every own check passed, the derivative's slack table and cell growth included,
with the figures given above. The DRC of these release runs leaves out the kit's extra rules above 10,000 cells and
the density rules, and says so.

CI
--

``.ci/run`` passed 20 of 20 steps in a fresh clone of commit cc79289 with an empty home folder, in 11 minutes 10
seconds, and again in a fresh clone of commit 7ec61b5, in 10 minutes 13 seconds, while other runs shared the machine.

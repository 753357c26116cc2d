Release 1.0 build
=================

``make signoff`` ran in a fresh clone of commit 0ab2860 with an empty ``build`` folder: synthesis, the base layout
through its slew and hold ECO stage, B1's two metal-only stages, the synthesis of both patched copies, the views of the
three revisions, then ``scripts/signoff.sh``. That script runs each configuration's whole sign-off with the release bars
(``signoff run --release``, so no item may be open), the project's own checks on the base and on both stages, and the
XOR of both stages against the base. It took 31 minutes 33 seconds at 8 threads for the layout and ended with exit 0::

    SIGNOFF PASS dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1_swap: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dtu_enc_b1: 31 passed; not applicable: rebuilt, levels, faults
    xor: PASS, 56 layers equal, 27798924 shapes
    xor: PASS, 56 layers equal, 27798924 shapes

Each run included ``lock`` and ``record``, so the clone's limits equal the locked ones and every recorded figure lies
within 2% of ``runs/signoff.csv``. The own checks passed: on the base the floorplan check, the scan check (core chains
of 560 to 561 flops, the AHB chain 0.19 of their mean), the scan-shift simulation (9 chains, 3,558 shift cycles, no
mismatch), the four-state reset simulation, the clock report and the fill what-if; on each stage the floorplan check
(with the ties that the stage frees named), the scan-shift and four-state simulations and the clock report. The rebuilt
final DEFs of the base, stage 1 and stage 2 are byte for byte those of records 6 to 8. Workload power read 30.98 mW on
the base against 31.01 mW in record 6, since the testbench of commit 8f5392c reorders the workload's codes.

The DRC of a release run leaves out the kit's extra rules above 10,000 cells and the density rules, and says so::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked

CI (``.ci/run``) passed 12 of 12 steps in another fresh clone of the same commit with an empty home folder, in 8 minutes
22 seconds, the testbench of both patched copies included. The lock check is not applicable there, since that clone has
no lock folder beside it.

The same build from commit 7db2943, before the own checks on the stages were added, had also passed with the same three
verdicts and an empty XOR.

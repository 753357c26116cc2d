B1 stage netlists: stand-alone equivalence and spare count
==========================================================

Each stage of revision B1 had been proved equal to its patched copy only inside the sign-off command (records 7 and
8). ``make b1-equiv-swap`` and ``make b1-equiv-fill`` now run the base's own equivalence rule on each stage's final
netlist, and the scan check has been run on both stages' final DEFs.

Equivalence
-----------

Each target writes the stage's netlist from its ``6_final.odb`` with the netlist script of the own checks, into
``build/eq/b1_netlists``, and proves it against the RTL of its copy (``build/b1/swap`` for stage 1, ``build/b1/fill``
for stage 2) in ``build/eq/b1_swap`` or ``build/eq/b1_fill``. As on the base, ``scan_en`` is held at 0 and the
``scan_out`` ports are taken off both designs, because the chains are stitched, and registers are matched by
behaviour, not by name. The tool runs at 4 threads. Only exit 0 passes.

The runs used the make rules of commit 00db595 on the stage layouts of records 7 and 8 (final DEF SHA-256 beginning
452108c4 and f81725ec). Both copies were compared with a fresh copy of commit f171577 with the patches applied, and
their RTL was equal. The netlists written (SHA-256 beginning 5cd7e1f8 and b7226814) are byte for byte those that the
own checks of ``make signoff`` had written for the scan and reset simulations.

========================  ==============  ============  ======  ==========  ============  =============================
stage netlist             RTL             result        exit    make, s     proof, s      registers, RTL and netlist
========================  ==============  ============  ======  ==========  ============  =============================
stage 1 (``b1_swap``)     stage 1 copy    equal         0       6.2         4.8           4,326 and 4,607
stage 2 (``b1_fill``)     stage 2 copy    equal         0       6.7         5.3           4,326 and 4,607
stage 2 (``b1_fill``)     stage 1 copy    no answer     2       367         366           not compared
stage 1 (``b1_swap``)     stage 2 copy    no answer     2       368         367           not compared
========================  ==============  ============  ======  ==========  ============  =============================

A second run of the two passing targets at the same commit, with the netlists already written, took 5.8 and 5.9 s and
gave the same verdicts. Each pass compared 2,800 points (124 outputs and 2,640 macro pins) and reports the same
assumptions as the base's placed netlist: ``scan_en`` at 0, any power-up state of the RTL, and no check of glitches on
clocks and resets. The 281 netlist registers without a partner are the spare flops that stage 1 left unused (284 less
3). The 121,915 instances that the check set aside are exactly the filler cells (95,639 of width 8, 7,926 of 4, 8,610
of 2 and 9,702 of 1) and the 38 antenna diodes, so no logic cell was left out. The verdict lines are kept with the
tools' log excerpts.

The targets were seen to fail on a bad input by pointing each stage at the other stage's copy
(``B1_EQ_COPY_b1_fill=swap``, and ``B1_EQ_COPY_b1_swap=fill``, in ``build/eq/b1_wrong``). Both runs failed with exit 2
after about six minutes. The tool found 70 points that differ, and its suspects were lane 0's fill gate
(``u_tail.u_fill_gate_0``) and bit 0 of its tone output register, which is where the two stages differ. It did not
give a difference with a trace (exit 1), but ended with no answer, because it found no relation between the registers.
A run of the same bad pair by hand in a scratch folder, with both resets named in the job, also ended with no answer
after 645 s. A real fault in these netlists can therefore read as no answer, and the targets fail on anything but exit 0.

Spare count
-----------

``make scan-check-final`` passed on the base's final DEF after its ECO stage and on both stages' final DEFs, and its
reports are equal line for line on all three:

============================================  ====================================================
figure                                        base, stage 1 and stage 2
============================================  ====================================================
chains                                        8 core chains of 560 to 561 flops, AHB chain of 107
squares counted                               269, none too narrow for a spare flop
squares with at least 1 flop and 5 gates      269 (261 hold exactly 1 and 5)
spare cells by name                           1,420 gates and 284 flops (280 on ``core_clk``)
spare area                                    35,555 um2, 5.97% of 595,615 um2 of standard cells
verdict                                       PASS
============================================  ====================================================

The check counts every cell named ``spare_*`` as a spare, used or not, so its count is that of the base on every stage
and not the count left. A one-off reading of the same DEFs, with the stage scripts' own rule for an unused spare (data
inputs on a spare tie net and a gate output without loads), gave these figures. It is not kept in the project.

==============  ======================  ======================  ================================================
layout          spare gates used, left  spare flops used, left  squares below 1 unused flop and 5 unused gates
==============  ======================  ======================  ================================================
base            0, 1,420                0, 284                  0
stage 1         9, 1,411                3, 281                  0
stage 2         9, 1,411                3, 281                  0
==============  ======================  ======================  ================================================

Stage 1 took its spares in squares 9,8, 9,13, 10,18 and 10,19, which held 9 to 15 spare gates each, and each of
the three squares whose flop was taken held 3 flops. Stage 2 took none. This matches the stage reports of records 7 and 8 (9 gates and 3 flops, then none), within the
limit of 30 gates a change. The pass is right for these layouts, but the check would also pass a stage that had used
every spare of a square, or more than 30 gates, because it does not tell a used spare from an unused one.

Not run
-------

``make signoff`` does not yet run the new targets or the scan check on the stages. The whole sign-off, the scan-shift
and reset simulations and the clock report were not run again here. The layouts were read, not rebuilt.

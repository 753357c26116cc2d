25: Revision C0, the power-recovery mask set
============================================

Runs: C0's copy (``make c0-tree``, the patches swap-late, reset-order fix and power in that order) synthesized by
``make c0-synth`` and laid out by ``make c0-layout LAYOUT_CORES=8`` into ``build/flow_c0`` on commit 59fe973's
scripts, then ``signoff run signoff/dtu_enc4_c0.toml --record`` (21 min 19 s) on commit 504389e's configuration with
the feed points of C0's final DEF, which wrote the rows ``dtu_enc4_c0`` of ``runs/signoff.csv``. The power patch's
bench, synthesis and equivalence figures come from the same sources, run beside it. A2's figures are those of record
24 (the release 1.3 build).

``runs/layout_dtu_enc4_c0.png`` is C0's final layout after its ECO stage (``make pictures``): the outline is A0's
plan at 1,779.84 x 2,850.12 um, with lane 0 stacked beside the keep-out, lanes 1 to 3 with the DFB at the west and
the tables side by side, and the AHB half fenced at the top.

Verdict: ``SIGNOFF PASS dtu_enc4_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Power on
the workload (``+test=workload +seed=1``, typical corner, whole run): **23.889 mW** against the goal of 36.0 mW and
A2's 40.922 mW, 41.6% less. The workload's figures are A2's: symbol 2,049 cycles, first tone 2, no underrun.

Before the final layout
-----------------------

- The first routed layout of C0, with the spare-flop gates and A0's tree settings, gave 24.49 mW in sign-off's power
  check alone. The tree builder's skew bound was then raised from 0.15 to 0.22 ns, since with 0.15 ns it kept the
  whole bound back for routing and balanced the tree to no skew of its own: 1,388 against 1,362 buffers and 260
  against 197 hold buffers at the clock-tree stage, and 4.223 against 4.007 mW of clock power once routed, at the
  same worst slack. A tree without inverters was 200 ps later and took 60 more hold buffers, and was dropped.
- The router's crosstalk check flagged a reset-tree net on the first layouts (0.66 of the supply). Spacing the tree
  nets above the leaves at four times the layers' spacing still left one; six times on every layer overflowed global
  routing (124 edges); six times on Metal4 and Metal5 alone left no net flagged at the extracted couplings taken twice
  and no overflow, and is kept.
- Sign-off's ``constrained`` check then failed: 235 endpoints unconstrained in each mode, the scan inputs after the
  spare flops and the spare flops' own inputs. The timer reads a clock gate's output as the clock AND its enable,
  without the test enable, so a gate whose enable is tied low stops the clock even in shift. The constraints now
  hold the spare gates' enables at 1 in both modes, with the reason written above the command, and the spare flops
  are timed as ``scan_en`` clocks them in shift and as a metal change that takes one clocks them in functional mode.
  The flow's hold repair now covers their scan paths too.

Power before and after
----------------------

By kind, from ``make power-breakdown`` on both runs (the rows sum to ``power_mw`` within 0.000% in each):

===================  ======  ======  ======  ======  ========
kind                 A2              C0              change
-------------------  --------------  --------------  --------
..                   cells   mW      cells   mW      mW
===================  ======  ======  ======  ======  ========
flops                5,688   17.182  5,689   8.572   -8.610
clock buffers        1,299   10.280  1,400   3.783   -6.497
macros               12      8.100   12      8.100   0
combinational cells  37,768  3.444   32,141  3.056   -0.388
spare cells          2,928   1.815   2,882   0.029   -1.786
spare clock gates    ..      ..      90      0.076   +0.076
clock gates          16      0.038   117     0.210   +0.172
hold buffers         396     0.062   350     0.063   +0.001
total                ..      40.922  ..      23.889  -17.033
===================  ======  ======  ======  ======  ========

Sign-off's own figures, A2 against C0: clock 10.318 against 4.068 mW, sequential 18.996 against 8.600, combinational
3.507 against 3.120, macro 8.100 against 8.100, internal 32.668 against 18.616, switching 8.239 against 5.259, leakage
0.015 against 0.014. ("Spare clock gates" are the 45 region gates with their tie cells.)

By unit, the four lanes together, in mW (synthesis flattens the logic, so a unit's figure is its flops and memories):

=========================  ======  ======
unit                       A2      C0
=========================  ======  ======
tables                     8.093   5.267
DFB memories               3.324   3.324
configuration              3.261   0.466
mapper                     2.947   1.970
RS encoder                 2.106   1.875
queue                      1.955   0.835
tone output                0.958   0.979
DFB writer                 0.633   0.586
scrambler, fill, rx        1.350   1.360
AHB half and bridge        0.628   0.151
clock buffers (whole)      10.280  3.783
other top-level cells      3.448   3.062
spare cells and gates      1.815   0.105
=========================  ======  ======

Each measure against its estimate:

=============================  ==============================  =====================================================
measure                        estimated saving                measured (A2 to C0, sign-off)
=============================  ==============================  =====================================================
register-bank gates, 101       8.7 mW of flop power, from the  flops -8.61 mW, clock gates +0.17 mW, logic -0.39 mW
gates over 3,078 flops         gated banks' 11.3 mW and their  (enable multiplexers gone), and most of the clock
                               open shares on the workload     buffers' -6.50 mW, the subtrees below closed gates
spare-flop region gates, 45    about 1.7 mW (1.8 mW of spare   spare cells -1.79 mW, region gates +0.08 mW
gates over 364 flops           flops, less the gates)
tree skew bound 0.22 ns        fewer buffers and hold buffers  -0.22 mW of clock power on the same netlist (routed,
                                                               24.17 against 23.91 mW in total), 26 buffers and 63
                                                               hold buffers fewer at the clock-tree stage
short high-activity nets       none beyond the floorplan's     not separated; each lane's logic already lies between
                               lanes                           its memories, and combinational switching fell
                                                               from 2.28 to 2.03 mW with the smaller netlist
small hold repair              hold buffers' 0.06 mW           350 hold buffers at 0.063 mW, against 396 at 0.062
=============================  ==============================  =====================================================

The flow's own power report (``make power-report``, each copy's own workload dump) judged the measures at placement
and at the clock tree, against A0's layout with A2's dump (A2's layout is A0's below Metal1), in mW:

=================  ===============  ===============  ===============  ===============
group              A0, placement    C0, placement    A0, clock tree   C0, clock tree
=================  ===============  ===============  ===============  ===============
clock network      0.925            0.822            11.082           5.236
registers          10.678           6.249            10.539           6.137
combinational      6.509            6.309            6.345            6.071
macros             8.101            8.101            8.101            8.101
spares             1.067            0.840            1.053            0.750
hold buffers       0                0                0.053            0.061
total              27.281           22.322           37.173           26.357
=================  ===============  ===============  ===============  ===============

At placement the clock is ideal and only the gates count in the clock network. The report puts a register's clock pin
at half sign-off's energy, so its register and spare figures fall by less than sign-off's, and it takes the spare
region gates as open for part of the time. It also judged the tree settings at the clock-tree stage: clock network
4.839 mW with the skew bound of 0.15 ns, 4.700 mW with 0.22 ns, and 4.780 mW without inverters. It counts each
spare region gate as open for half the time, since its enable's activity is propagated, so it reads the spare
trees at about 0.76 mW where sign-off's simulation gives 0.029 mW.

Timing, area and cells against A2
---------------------------------

===============================  ======================  ======================
figure                           A2                      C0
===============================  ======================  ======================
setup at slow, worst group       +1.431 ns               +0.393 ns (path delay:
                                                         ``core_rst_n`` to the
                                                         reset synchronizer)
setup at slow, core_clk          ..                      +1.552 ns
hold at fast                     +0.044 ns               +0.019 ns
clock slew at typical            ..                      111.2 ps (limit 150)
port-register skew, core_clk     148 ps                  152 ps
die                              1,797.12 x 2,876.58 um  1,779.84 x 2,850.12 um
die area                         5,169,560 um2           5,072,758 um2
cell area                        805,086 um2             743,423 um2
utilization, core less keep-out  52.0% planned           51.9% planned, 53.9%
                                                         placed
synthesized cells (sign-off)     37,129                  31,317
flops, clock gates               5,689, 16               5,689, 117
clock buffers (both clocks)      1,299                   1,400
signal wire                      3,358,060 um            2,959,024 um
static IR drop, worst rail       0.065%                  0.078%
coverage, lines and branches     100%, 99.7%             100%, 99.7%
mutants, all and control         90%, 100%               90%, 100%
===============================  ======================  ======================

The tightest path is the path-delay bound on ``core_rst_n``, timed to the reset synchronizer from the port budget
through 17 buffers that repair strung along the wire from the north edge. Its 0.393 ns are met; it is listed as the
place to look first. The mutant draw's survivors are 14 (the tail term's load compare), 16 (``run_last`` without
reset) and 19 (a kept fill multiplexer stuck at 0), A2's survivors, which the tail fill makes live.

Checks on C0
------------

- Equivalence: C0's final netlist against its own copy (``make c0-equiv-final``), exit 0; C0's copy against A2's
  copy register by register, each gate taken as its registers' enable (``make c0-equiv-a2``), exit 0 for both runs
  (copies and lowering). Three wrong gate enables (shadow gate without the swap, parity gate without ``!run``,
  symbol gate a cycle late) each end in exit 2 and fail the target.
- Own checks (``make c0-checks``), all passed: floorplan (53.9%, keep-out, pin sides), scan check (8 chains of 742 on
  ``core_clk``, 112 on ``ahb_hclk``), spare reach (106 AHB registers, the farthest 54.3 um from a spare flop on
  ``ahb_clk``, limit 150 um), scan-shift simulation through the 9 chains with the spare flops on their gates,
  four-state reset with no gated clock unknown, clock report (364 spare flops behind 45 gates judged with the gates
  open, skew 0.258 ns against 0.300), scan-enable timing (6,210 of 6,210 pins at both corners), reset and ``scan_en``
  trees, crosstalk (no net flagged with the extracted couplings; 48 with them taken ten times).
- The spare-reach check (``make c0-spare-reach``, ``scripts/check_spare_reach.tcl``) failed on A0's final DEF, whose
  spare flops take the clock of most flops in their square: 103 of 105 AHB registers out of reach.
- The crosstalk target fails on a flagged net: with a list holding one reset-tree net it stopped with ``c0-crosstalk:
  FAIL, 1 reset or scan_en nets flagged``.
- Global routing: no overflow in the final congestion report.
- Trees: 5,905 core-reset sinks at five levels below the reset bypass, 6,210 ``scan_en`` sinks at five levels, and
  67 AHB-reset sinks at three levels below the port's input buffer, four in all. Five levels of eight are the fewest
  for more than 8^4 = 4,096 sinks, and three for 65 to 512. Each tree has a single root below its source, as A0's;
  a tree whose source drove its top level directly would save one level on the AHB reset, where the root drives two
  buffers. That is listed.
- Abstract: ``make c0-abstract-check`` against A0's LEF, the same 282 pins on the same sides in the same order, moved
  along their sides by at most 28.56 um; it failed on a copy of C0's LEF with two north pins swapped.
- The spare flops' clocks and scan paths are in the signed-off timing now (worst hold +0.019 ns over every path at
  fast); before the constraint change, the scan-shift hold into ``spare_0_28_flop`` measured +0.02 ns outside
  sign-off, in a probe with the gates opened by hand.

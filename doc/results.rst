Results
=======

Two blocks are built from one set of sources. ``dtu_enc`` has three lanes and nine SRAMs, and ``dtu_enc4`` is the
four-lane derivative with twelve SRAMs (eight on E0 and E1). A mask set is synthesized and laid out from its own copy
of the sources, and each later revision of it is a stage of metal alone. The figures below are those of release 1.9:
D0's, D1's, E0's and E1's from run 41 in *Runs*, the others' from run 40, unless another run is named.

Revisions
---------

Each revision is signed off by its own configuration, with the locked limits ``signoff/dtu_enc.limits.toml`` for
``dtu_enc`` and ``signoff/dtu_enc4.limits.toml`` for ``dtu_enc4``, which C0, D0 and E0 tighten in limits files of
their own. A metal revision has a frozen table on its start's final database. A checksum record holds the SHA-256 of
the final DEF and GDS, the versions of the tools and the flow and the digests of the kit's views, and a stage compares
its rebuilt start with its start's record first. The views of each revision are listed in *Integration*.

==========  ==========  =============================  ================================  ==============================
revision    start       patches                        configuration                     checksum record
==========  ==========  =============================  ================================  ==============================
base        synthesis   none                           ``signoff/dtu_enc.toml``          ``runs/dtu_enc_masks.txt``
B1 stage 1  base        swap-late                      not signed off                    ``runs/dtu_enc_masks.txt``
B2          B1 stage 1  swap-late, reset-order fix     ``signoff/dtu_enc_b2.toml``       ``runs/dtu_enc_b2_masks.txt``
B3          B2          swap-late, reset-order fix,    ``signoff/dtu_enc_b3.toml``       ``runs/dtu_enc_b3_masks.txt``
                        tail fill
A0          synthesis   swap-late, ``LANES`` = 4,      ``signoff/dtu_enc4.toml``         ``runs/dtu_enc4_masks.txt``
                        module prefix
C0          synthesis   as A0, reset-order fix, power  ``signoff/dtu_enc4_c0.toml``      ``runs/dtu_enc4_c0_masks.txt``
C1          C0          as C0, tail fill               ``signoff/dtu_enc4_c1.toml``      ``runs/dtu_enc4_c1_masks.txt``
D0          synthesis   as C0, at 140 MHz              ``signoff/dtu_enc4_d0.toml``      ``runs/dtu_enc4_d0_masks.txt``
D1          D0          as D0, tail fill               ``signoff/dtu_enc4_d1.toml``      ``runs/dtu_enc4_d1_masks.txt``
E0          synthesis   as C0, memories                ``signoff/dtu_enc4_e0.toml``      ``runs/dtu_enc4_e0_masks.txt``
E1          E0          as E0, tail fill               ``signoff/dtu_enc4_e1.toml``      ``runs/dtu_enc4_e1_masks.txt``
==========  ==========  =============================  ================================  ==============================

B1 stage 1 is built only as B2's start. Revisions B1 (both stages), A1, A2 and A3 and C0's spare-flop trial are not
built, signed off or run in CI. Their scripts and patches stay in the tree and run at commit 372bf73 (release 1.6), and
their figures are those of that release. A2's copy of the sources is still built, since C0's copy is proved equal to it.

The base fills a symbol's leftover bits with zero and reserves ``STATUS`` bit 8. Each lane holds a fill scrambler
whose state reads back in ``FILL``, with its outputs gated off in metal until a tail-fill stage turns them on. B1 stage
1 adds the sticky ``SWAP_LATE`` flag, B2 the reset-order fix of *Interface*, section Reset order, and B3 the tail fill.
The base and A0 keep the erratum that *Integration* gives under Clocks and resets. C0 has A2's function (A0's with the
reset-order fix) and gates the clocks of register banks that load rarely and of the spare flops, from its own copy
(``make c0-tree``), with ``signoff/dtu_enc4_c0.limits.toml``: the derivative's limits, the power goal of 36.0 mW on
the workload and the workload's figures. D0 has C0's function with ``core_clk`` at 140 MHz (7.142 ns), from C0's copy
with that period (``make d0-tree``), and its limits are C0's at that period. E0 has C0's function at 115 MHz on
single-port memories, one macro for both bit tables and one for the DFB in each lane (``make e0-tree``: C0's copy with
the memory patch), and its limits are C0's with the die goal of the chip's slot (at most 4,360,000 um2) and the power
goal of 24.0 mW. C1, D1 and E1 are the tail fill on C0, D0 and E0. B3, C1, D1 and E1 are held until the tail-fill
amendment is approved.

``make enc4-tree`` (``eco/enc4.mk``) copies the committed tree, applies the swap-late patch, sets ``LANES`` = 4 and
prefixes every module with ``dtu_enc4_``, so the frozen sources are not edited. The derivative is laid out by the
base's flow with the stages of its own that *DTU encoder array*, section Four-lane derivative, describes.

``make pictures`` draws the final layouts, ``runs/layout.png`` and ``runs/layout_dtu_enc4.png`` among them, with the
macros and their names, the standard cells, the Metal5 and TopMetal1 supply straps and the keep-out. Pins are not
drawn.

Releases
--------

Release 1.9 is release 1.8 with E0 and D0 laid out again at 8 threads, each with its tail-fill revision on it (run
41). E0's core reset tree has its root at the centroid of its two children, with the reset synchronizer and its
bypass beside the root, and its tree nets are spaced on Metal3 as well (commit 89a09de). D0's memory clocks are built
0.05 ns further than their offsets, not 0.1 ns (commit 98642e6). Their mask records and sign-off rows are commit
830b4a1. D0, D1, E0 and E1 were signed off with ``--record`` on those layouts, with their own checks, and all four
gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dtu_enc4_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_d1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_e0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_e1: 30 passed; not applicable: rebuilt, levels, faults, record

The base, A0, C0 and their metal revisions keep release 1.8's layouts. ``make signoff`` from a clean clone of release
1.8 (commit d8da94d) rebuilt every layout equal to its record and gave SIGNOFF PASS on all ten configurations with
the release bars, and failed eight own checks: the base's, B2's and B3's floorplan check, C1's fill-path bound, D0's
and D1's clock report, and E0's and E1's floorplan and crosstalk checks. Those of D0, D1, E0 and E1 pass on release
1.9's layouts. ``make signoff`` from a clean clone of commit 830b4a1 ran for 73 minutes 31 seconds: all ten
configurations gave SIGNOFF PASS with the release bars, every rebuilt layout and start equalled its record, the
checks across streams passed, and it ended with ``not signed off:`` floorplan-check-final, b2-checks, b3-checks and
c1-checks (Open items). CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed 31 of 31 steps at that
commit.

Release 1.8 was the build of the layouts whose checksum records commits 4f1ebad and a06818c hold, each built at 8
threads: every mask set and metal stage from the sources of commit 122a7f8, in which the reader's data wait judges a
frame's last word on the frame's end from the strobe's cycle on (run 39), and E0 and E1 again from those of commit
4d0f6b5, in which E0's DFB read register is gated (commit ce3de3d) and E0's memory clocks are built 0.2 ns further
than their offsets. Run 40 signed off each configuration on those layouts with
``--record`` (``scripts/signoff.sh --record``) and the testbench of commit 01641c7, which adds the bench run
``partial_word``. It also ran the own checks, the XORs and the rebuild comparisons. All ten configurations gave
SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dtu_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc_b2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc_b3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_c0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_c1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_d1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_e0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_e1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable because the clone holds no locked limits beside it (``signoff lock`` passes in the
project), and the frozen check is not applicable on a mask set. E0's first layout at commit 122a7f8 failed its power
goal (24.047 mW), and its second, at commit ce3de3d, passed sign-off at 23.641 mW but failed its own clock report on
lane 3's table (0.259 ns early against 0.3 ns). E0's and E1's verdicts above are those of their third layouts. A
``make signoff`` from a clean clone of release 1.8 was run in run 41 (above).

Release 1.7 was the record build of the layouts whose records commit 0f6f491 held, signed off with the testbench of
commit f5d3317 (run 38). Its layouts set ``UNDERRUN`` at a strobe whose frame ends in a part-filled DFB word.

Release 1.6 was the build of commit a1fe1f8 with E1's record rows added at commit aed582a (run 36). ``make signoff``
from a clean clone gave SIGNOFF PASS on all fifteen revisions of that release, E1 after its rows were added, and
E0's and E1's own crosstalk check failed. Release 1.6's layouts do not carry the lane repair.

Release 1.5 was commit 5604f41 (run 32), release 1.4 commit 1af10fa (run 27), release 1.3 commit 09a805f (run 23),
release 1.2 commit 0d457cd (run 19), release 1.1 commit ddfbd3d (run 16) and release 1.0 commit 0ab2860 (run 9).

Figures by revision
-------------------

Setup is at slow and hold at fast, power is on the workload at the typical corner, and mutants are all and control. A
metal revision keeps its mask set's die and placed cells, and its synthesized cells are those of its patched copy.

========  =======  =========  =========  ======  =======  ========  ==================  =========
revision  verdict  setup      hold       skew    IR drop  power     cells, synthesized  mutants
                                                                    and placed
========  =======  =========  =========  ======  =======  ========  ==================  =========
base      PASS     +1.071 ns  +0.066 ns  71 ps   0.066%   30.88 mW  29,052, 38,261      90%, 100%
B2        PASS     +1.071 ns  +0.066 ns  71 ps   0.066%   30.88 mW  29,127, 38,261      90%, 100%
B3        PASS     +1.071 ns  +0.066 ns  71 ps   0.066%   30.93 mW  29,111, 38,261      100%, 100%
A0        PASS     +1.432 ns  +0.067 ns  126 ps  0.073%   41.24 mW  38,584, 49,614      87%, 100%
C0        PASS     +0.880 ns  +0.041 ns  188 ps  0.114%   23.92 mW  32,799, 44,621      90%, 100%
C1        PASS     +0.880 ns  +0.041 ns  188 ps  0.114%   23.99 mW  32,894, 44,621      93%, 100%
D0        PASS     +0.473 ns  +0.052 ns  238 ps  0.056%   28.44 mW  33,862, 45,275      90%, 100%
D1        PASS     +0.473 ns  +0.052 ns  238 ps  0.056%   28.53 mW  33,021, 45,275      93%, 100%
E0        PASS     +0.899 ns  +0.051 ns  127 ps  0.041%   23.26 mW  36,393, 46,606      87%, 100%
E1        PASS     +0.899 ns  +0.051 ns  127 ps  0.042%   23.33 mW  35,345, 46,606      90%, 100%
========  =======  =========  =========  ======  =======  ========  ==================  =========

Every configuration gave the workload's figures 2,049, 2 and 0 (symbol cycles, first tone cycles and underruns),
coverage of 100% of lines and 99.4% to 99.5% of branches, no DRC violation and a clean LVS. Every control mutant was
killed. D0's and D1's figures are at their period of 7.142 ns. The skew is sign-off's port skew, the largest spread of
the port registers' clock arrivals in any mode and corner.

========  =====================  ===========  ==================
mask set  die (um)               area (um2)   limit (um2)
========  =====================  ===========  ==================
base      1,555.68 x 2,491.02    3,875,230    3,876,000 (frozen)
A0        1,797.12 x 2,876.58    5,169,559    5,170,000
C0        1,779.84 x 2,850.12    5,072,758    5,170,000
D0        1,781.28 x 2,850.12    5,076,862    5,170,000
E0        1,649.76 x 2,642.22    4,359,029    4,360,000
========  =====================  ===========  ==================

The static IR drop is 0.793 mV on the base, B2 and B3, 0.874 mV on A0, 1.365 mV on C0 and C1, 0.676 mV on D0 and D1,
and 0.496 mV on E0 and 0.500 mV on E1.

Power
-----

Sign-off's power on the workload (``+test=workload +seed=1``, typical corner, over the whole run), summed by kind
with ``make power-breakdown``. D0's workload runs with the core clock at 7.142 ns.

===================  ======  ======  ======
kind, mW             C0      D0      E0
===================  ======  ======  ======
flops                8.324   9.877   8.842
clock buffers        3.911   4.990   4.018
macros               8.100   9.255   6.745
combinational cells  3.188   3.863   3.180
spare cells          0.030   0.034   0.027
spare clock gates    0.077   0.093   0.077
clock gates          0.212   0.255   0.317
hold buffers         0.081   0.069   0.053
total                23.923  28.437  23.259
===================  ======  ======  ======

C0 holds 520 hold buffers, D0 341 and E0 579. C0 draws 23.92 mW on the workload and E0 23.26 mW, within their goals of
36.0 mW and 24.0 mW, and D0 28.44 mW at 7.142 ns, within 36.0 mW. The base draws 30.88 mW and A0 41.24 mW, with no
goal. Against release 1.7, C0 rose by 0.461 mW, most of it in the clock buffers (3.562 to 3.911 mW), since each new
layout builds its own tree. E0's DFB read register, whose word is used only in the cycle after a
read, is gated (run 40). E0's layout of run 41 draws 0.446 mW less than run 40's, 0.365 mW of it in the clock
buffers.

Timing by path group
--------------------

``make clock-slack`` lists the worst slack of every path group of the sign-off timing reports, in ns. ``asynchronous``
is recovery and removal at the reset pins, and ``path delay`` the bridge's crossing bounds.

=====  ===============  ============  ==========  =========  ==========  ==========
mode   corner           path group    base setup  base hold  A0 setup    A0 hold
=====  ===============  ============  ==========  =========  ==========  ==========
func   slow_1p08V_125C  asynchronous  +2.631      +0.580     +5.254      +0.805
func   slow_1p08V_125C  path delay    +1.325      no paths   +1.677      no paths
func   slow_1p08V_125C  ahb_clk       +7.261      +0.430     +7.306      +0.440
func   slow_1p08V_125C  core_clk      +1.071      +0.180     +1.432      +0.203
func   typ_1p20V_25C    asynchronous  +4.874      +0.330     +6.344      +0.481
func   typ_1p20V_25C    path delay    +2.612      no paths   +2.824      no paths
func   typ_1p20V_25C    ahb_clk       +8.147      +0.254     +8.115      +0.259
func   typ_1p20V_25C    core_clk      +2.817      +0.111     +2.503      +0.130
func   fast_1p32V_m40C  asynchronous  +6.141      +0.200     +6.966      +0.304
func   fast_1p32V_m40C  path delay    +3.320      no paths   +3.464      no paths
func   fast_1p32V_m40C  ahb_clk       +8.623      +0.149     +8.549      +0.152
func   fast_1p32V_m40C  core_clk      +3.282      +0.066     +3.087      +0.067
shift  slow_1p08V_125C  path delay    +4.630      no paths   +3.111      no paths
shift  slow_1p08V_125C  ahb_clk       +25.261     +0.430     +25.306     +0.440
shift  slow_1p08V_125C  core_clk      +25.239     +0.180     +24.767     +0.203
shift  typ_1p20V_25C    path delay    +6.273      no paths   +5.452      no paths
shift  typ_1p20V_25C    ahb_clk       +26.147     +0.254     +26.115     +0.259
shift  typ_1p20V_25C    core_clk      +26.082     +0.111     +25.768     +0.130
shift  fast_1p32V_m40C  path delay    +7.182      no paths   +6.763      no paths
shift  fast_1p32V_m40C  ahb_clk       +26.623     +0.149     +26.549     +0.152
shift  fast_1p32V_m40C  core_clk      +26.547     +0.066     +26.352     +0.067
=====  ===============  ============  ==========  =========  ==========  ==========

On both blocks the worst setup group is ``core_clk`` at slow and the worst hold group ``core_clk`` at fast.

Layout
------

These figures come from the own checks of run 40 and the router's logs on the base's and A0's final layouts. B2 and B3
add, move and remove no cell, so they keep the base's trees, chains and spare clusters.

====================================  ===================================  ======================================
figure                                base                                 A0
====================================  ===================================  ======================================
utilization                           52.6% planned, 54.7% placed          52.4% planned, 54.3% placed
keep-out                              empty, blocked on every layer        empty, blocked on every layer
static IR drop                        0.066% (0.793 mV)                    0.073% (0.874 mV)
scan chains, 8 on ``core_clk`` and 1  566 to 567 flops, 107                750 to 751 flops, 106
on ``ahb_clk``
spares                                5.77% of cell area, a cluster in     5.63% of cell area, a cluster in every
                                      every one of 269 squares             one of 339 squares, 7 more too narrow
global routing                        1 gcell edge 1 track over capacity   2 gcell edges 1 track over capacity
core reset tree at slow               depth 8 to 26, slew 0.381 ns,        depth 5 to 8, slew 0.207 ns,
                                      recovery +2.792 ns                   recovery +5.547 ns
``scan_en`` tree at slow              depth 1 to 19, slew 0.532 ns         depth 8 to 10, slew 0.204 ns
memory clock pins, slow               1.564 to 1.655 ns, output registers  0.932 to 1.583 ns, output registers
                                      from 1.600 ns                        from 1.773 ns
====================================  ===================================  ======================================

The planned utilization and the global routing are those of the layouts' logs, the overflow being that after the
repairs at global route, with detailed routing clean. The placed utilization is that of the floorplan check, cells and
macros over the core less the keep-out, which fails its band of 52 +- 2.5% on the base (Open items).

Cell growth
-----------

``make cell-growth`` sorts the cells that the final DEF holds beyond the synthesized netlist by their instance names,
leaving out fill cells and macros.

=================================================================  =========  ========
class                                                              base       A0
=================================================================  =========  ========
spares                                                             2,272      2,928
timing and electrical repair (load_slew, rebuffer, fanout, remap,  5,414      4,910
max_cap)
tie cells of flops without a reset and of the kept cells           1,549      2,063
clock tree buffers                                                 925        1,184
memory clock and clock-gate enable buffers                         none       4
reset and scan-enable trees, scan-out buffers                      541        1,915
port buffers                                                       235        275
hold buffers                                                       218        292
antenna diodes                                                     36         75
ECO-stage buffers                                                  3          1
removed from the synthesized netlist (buffers, logic, inverters)   -1,984     -2,617
growth                                                             9,209      11,030
=================================================================  =========  ========

On the base the trees' row holds the ``scan_en`` buffers and the scan-out buffers alone. The base's synthesized netlist
has 29,052 cells and its final DEF 38,261 (31.7% more), leaving out 9 macros and the fill cells, and A0's 38,584 and
49,614 (28.6% more), leaving out 12 macros.

Metal stages
------------

Each stage's equivalence is the stand-alone proof (``make b2-equiv``, ``make b3-equiv``, ``make c1-equiv``, ``make
d1-equiv``, ``make e1-equiv``), which passes on exit 0 alone. B2's netlist is also held against the copy without the
fix (``make b2-equiv-unpatched``), and B3's, C1's and D1's against the copies without the tail fill (``make
b3-equiv-b2``, ``make c1-equiv-c0``, ``make d1-equiv-d0``), which must not prove. The frozen check counts cells added,
moved, removed and resized, and a stage may use at most 30 spare gates. The spares and rerouted nets are those of the
stages' own reports.

==========  ================  ========  ===================  ===============  ====================
stage       spares used       nets      XOR below Metal1     netlist against  netlist against the
                              rerouted  empty against        its own copy     copy below it
==========  ================  ========  ===================  ===============  ====================
B1 stage 1  9 gates, 3 flops  30        not run              not run          not run
B2          2 gates, 1 flop   6         B1 stage 1           exit 0           exit 1, not proved
B3          none              10        B2, base             exit 0           exit 2, not proved
C1          none              12        C0                   exit 0           exit 2, not proved
D1          none              12        D0                   exit 0           exit 2, not proved
E1          none              13        E0                   exit 0           not run
==========  ================  ========  ===================  ===============  ====================

Each XOR found 56 layers outside the metal stack equal (57 on E1), and every rebuilt start equalled its record
(``masks: PASS, 2 layout and 19 kit files compared``). The copy below B2 is B1 stage 1's, and below a tail-fill stage
it is the copy without the fill. B1 stage 1 is checked only as B2's start.

The fill paths run from each lane's fill scrambler to the tone output register, and must keep at least 1 ns of setup
at slow and 0 of hold at fast. The mask sets see them as constant, so their figures come from the what-if report with
the fill enables taken as 1. In B3, C1, D1 and E1 they are live, and the stages' own reports time them in the stage's
extraction.

======  ====================  =====================  ====================
layout  source                setup at slow (ns)     hold at fast (ns)
======  ====================  =====================  ====================
base    what-if               +4.916                 +0.523
A0      what-if               +5.069                 +0.515
D0      what-if               +3.603                 +0.601
E0      what-if               +4.504                 +0.692
B3      stage report          +5.515 to +5.828       +0.712 to +0.902
C1      stage report          +5.538 to +5.984       +0.560 to +0.729
D1      stage report          +3.956 to +4.438       +0.696 to +0.748
E1      stage report          +4.602 to +5.550       +0.810 to +0.879
======  ====================  =====================  ====================

A fill stage's netlist against the copy without the fill ends with exit 2 (no answer), which shows nothing either
way. The fill is shown in the netlist by simulation instead (``tools/fill_sim.mk``): the locked fill test on the
stage's final netlist must pass, and on its mask set's final netlist fail on tone bits alone.

The release-order sweep moves the release of ``ahb_hresetn`` across that of ``core_rst_n`` from 60 ns before to 60 ns
after, in steps of 1 ns (121 offsets), and must fail at none. Without the fix it fails at 41 offsets on B1 stage 1
and A0, and with the fix at none on B2 and A2, in Verilator and in the simulator (run 17). B3 fails at none in the
combined reset run (run 21), and C0, D0 and E0 with their metal revisions, whose copies hold the same run in their
bench, at none in sign-off's bench.

``make crosstalk-report`` reruns the router's crosstalk check on a routed layout's extracted parasitics.

It flags no reset-tree net on the extracted final layouts of the base, B2, B3, A0, C0, C1, D0 and D1 (run 40). With
the couplings taken ten times it flags 124 nets on the base, B2 and B3 (worst 0.77 of the supply), 142 on A0 (worst
0.79), 51 on C0 and C1 (worst ``reset_tree_0_745_net`` at 0.77) and 59 on D0 and D1 (worst 0.75). On E0 it fails on
the core reset root net, which is flagged with the couplings taken at zero, as on the layouts of releases 1.6 and
1.7 (runs 34 and 38).

CI
--

CI (``.ci/run``, which calls ``make ci``, ``scripts/ci.sh``) runs these steps:

- For the base, the reference model, sign-off's lock, design, bench and mutants on the sources, synthesis, placement,
  the floorplan and scan checks, the equivalence of the placed netlist to the RTL and the early sign-off.
- For B1 stage 1, the testbench of its patched copy and its design description, and for B2 and B3 sign-off's lock,
  design and bench on each patched copy.
- For the derivative, sign-off's lock, design and bench on its sources, the module-name check, synthesis, placement
  with the floorplan and scan checks, the equivalence of the placed netlist and the early sign-off.
- For A2's copy, C0 and C1, sign-off's lock, design and bench on each copy.
- For D0, its constraints against the files they are generated from, and for D0 and D1 sign-off's lock, design and
  bench on each copy, every bench run at 7.142 ns.
- For E0 and E1, sign-off's lock, design and bench on each copy, the modules that the memory patch leaves against
  C0's, and E0's DTU and tone ports against C0's in every cycle of the workload.

CI passed 34 of 34 steps of release 1.6's list in 18 minutes 52 seconds in a fresh clone of commit c265350 (run 36).
On release 1.8's sources (commit 7f00fcc), ``.ci/run`` in a fresh clone with an empty ``HOME`` passed all 31 steps
of the present list in 37 minutes 15 seconds, beside two sign-off runs (run 40).

Closed items
------------

- E0's and E1's own checks on release 1.9's layouts (run 41): no reset or ``scan_en`` tree net in the router's
  crosstalk warnings with the extracted couplings, and cells and macros at 54.5% of the core less the keep-out
  (834,629 um2 of cells), inside the floorplan check's band of 52 +- 2.5%. The core reset tree is 5 levels deep, as
  its 6,918 sinks need at a fanout of 8. In the clean-clone run of release 1.8 both checks failed (54.7%, and a root
  net flagged with no couplings).
- D0's and D1's clock report on release 1.9's layouts (run 41): the memory output registers' clock arrivals stand at
  most 0.456 ns from their mean at slow, and with the port registers 0.487 ns, under 0.5 ns; every DFB is clocked at
  least 0.673 ns and every table at least 0.521 ns before its registers, over their least offsets of 0.6 and 0.45 ns.
  In the clean-clone run of release 1.8 the report failed at 0.507 and 0.539 ns.
- Sign-off with ``--record`` on release 1.8's layouts (run 40): SIGNOFF PASS on all ten configurations, 28 checks
  passed on each mask set and 29 on each metal revision, its frozen check among them. Every XOR below Metal1 was
  empty, and every rebuilt start equalled its record. ``signoff lock`` had no lock to compare with in the clone and
  passes in the project.
- ``UNDERRUN`` at a strobe that starts a symbol without a refill while every byte of its frame is in the DFB and the
  frame's last word is part-filled (run 39). The bench run ``partial_word`` fails on release 1.7's RTL in both
  simulators, and on C0's and E0's copies, and passes on the changed RTL. It runs in the bench's leftover run.
- E0's power and memory clocks (run 41): 23.259 mW on the workload against its goal of 24.0 mW, with the DFB read
  register gated (run 40). Its tables are clocked 0.649 to 0.882 ns before their registers at slow and its DFBs 0.164
  to 0.227 ns, and its clock report passes.
- The lane's data path (run 37): the four faults of *Interface*, sections Packing, Underrun, Early strobe and Timing,
  each shown by a bench test that fails on release 1.6's RTL in both simulators and passes on the repaired RTL. In the
  record build of run 40, E0's ports match C0's in 11 of 11 locked runs (1,034,370 cycles) and in every cycle of the
  five directed runs, m2_offsets among them, and the monitors give a longest read run of 6, at most 2 waiting words
  and at most 1 added bridge wait.
- *Interface*, status table: ``LOAD_ERR`` is set when a tone of load 13 to 15 leaves the mapper, as the text above the
  table says. The swap-late patch is the specification's copy with that row as context, and every patch applies with
  no fuzz.
- The reset-order fix (runs 17, 18 and 21). *Interface*, section Reset order, states the rule, the response and wait
  of a transfer in each early cycle after the AHB reset, and why no reset order leaves a request after ERROR. The
  release-order sweep fails at 41 of 121 offsets without the fix on both blocks and passes with it in Verilator and
  the simulator. The core reset in each cycle of a register and a table write gives the specified outcome, and the
  workaround of the erratum passes at every offset. Both resets asserted together in each core and AHB cycle of a
  register write and of a table write give the specified outcome with the fix, and fail without it at 49 of 122
  releases.
- Start checks (*Design review*, row G2). Each mask set's and stage's DEF and GDS checksums are recorded with the tool
  and kit versions, and each stage compares its rebuilt start with them first. The check failed on a start with one
  cell moved.
- The scan check counts used and unused spares from the connectivity, maps the unused ones per 100 um square and fails
  where its count differs from the stage reports. It failed on a DEF with one more spare wired.
- Seed 4's survivors 10, 12 and 106 proved equal to the unmutated RTL at their modules' ports on the base and on B2
  (run 22, ``make mutant-proofs``), on the RTL before the lane repair.
- The base (run 40): setup +1.071 ns at slow and hold +0.066 ns at fast, the workload's figures 2,049, 2 and 0, and
  the own checks that its stream runs other than the floorplan check (Open items): scan check (no spare used, spares
  5.77% of cell area with a cluster in every one of 269 squares), fill what-if, scan shift through all 9 chains,
  four-state reset on the netlist and the RTL from three seeds, clock report, ``scan_en`` timing, reset-tree report and
  crosstalk check.
- D0 (run 41): SIGNOFF PASS at 7.142 ns, setup +0.473 ns and hold +0.052 ns, 28.437 mW on the workload, the
  workload's figures 2,049, 2 and 0, its final netlist proved equal to its copy and its copy's RTL C0's file for file,
  every own check passed, a fill what-if of at least +3.603 ns of setup at slow, +0.601 ns of hold at fast and +1.552
  ns of hold at slow, every AHB register within 59.3 um of a spare flop on ``ahb_clk``, and no reset-tree net flagged
  for crosstalk.
- C0's own checks on its final layout (run 40): the final netlist proved equal to its copy, scan shift, clock report,
  ``scan_en`` timing, reset and ``scan_en`` trees 5 levels deep, and every AHB register within 56.7 um of a spare flop
  on ``ahb_clk``, against 150 um. C0's copy is proved equal to A2's, and the abstracts of C0, D0 and E0 keep A0's
  pins, sides and order.
- E0's own checks on its final layout (run 41): besides the two above, its final netlist proved equal to its copy,
  scan shift, four-state reset, clock report, ``scan_en`` timing, reset and ``scan_en`` trees 5 levels deep, and every
  AHB register within 57.7 um of a spare flop on ``ahb_clk``. Its fill what-if keeps at least +4.504 ns of setup at
  slow, +0.692 ns of hold at fast and +1.779 ns of hold at slow.
- A0 (run 40): every own check that its stream runs passes, with the figures of section Layout, a fill what-if of at
  least +5.069 ns of setup at slow and +0.515 ns of hold at fast, and scan shift through all 9 chains.
- The metal revisions (runs 40 and 41): B2, B3, C1, D1 and E1 pass their own checks, except the floorplan check of
  B2 and B3 and C1's fill-path bound, which fail as on their mask sets (Open items). Only B1 stage 1 and B2 use spares.

Open items
----------

- B3, C1, D1 and E1 are held until the tail-fill amendment is approved. The netlists of B3, C1 and D1 against the
  copies without the fill end with exit 2, and E1's was not compared in run 40, so the fill is shown by simulation.
  ``make c1-fill-sim`` and ``make e1-fill-sim`` passed and ``make d1-fill-sim`` failed on release 1.6's layouts (run
  35), where the four-state simulator's random draws at 7.142 ns bring lane 0's stop after its symbol has ended, on
  D1's RTL too. In run 40 ``make c1-fill-sim`` and ``make e1-fill-sim`` passed again on the new layouts, and ``make
  d1-fill-sim`` failed again the same way (``bench: lane 0 finished its symbol before the stop``).
- Erratum of the base and A0. A transfer sampled at the first ``ahb_hclk`` edge after ``ahb_hresetn`` rises can be
  answered ERROR and still be performed, when ``core_rst_n`` rises from 14 ns before to 30 ns after ``ahb_hresetn``
  (run 17). *Integration* gives the workaround, and these mask sets keep the fault.
- E0's bound on the writer's waiting words is derived in *DTU encoder array*, section Single-port memories, and
  measured by the directed runs and their monitors (run 37), not proved for every stimulus. A table access over
  AHB-Lite can take one core cycle more than on C0, and in the locked swap and race runs the bench's stimulus then
  departs from C0's, so those two are compared up to that cycle.
- The router does not check ``scan_en`` nets for crosstalk, so none can be flagged. It prints no formula or bar for
  its figure, and the bar of about 0.62 was found by scaling the couplings.
- The testbench takes either core state at an AHB edge within 0.5 ns of a reset edge and models no metastability. The
  sweep does not reach the row "ERROR in cycles n + 1 and n + 2" of *Interface*, section Reset order, which only
  ``core_reset_write`` reaches. ``reset_both`` lets both resets fall at one instant and releases the AHB reset 0 to
  20 ns after the core reset, never before it (run 21). The new flag without its reset is a mutant that no test can
  show, since each edge in the AHB reset loads it with 0. The bench holds 12 runs, sign-off's maximum, so a further
  test must join a run.
- ``make e0-queue-planted`` fails. It plants sign-off's surviving byte-mask mutant of E0 (survivor 25, the writer's
  ``byte_lane[1]`` stuck at 1) and wants the queue's words to differ from C0's in the directed runs m2 and ``stops``.
  The stop run still shows it at cycle 2,594, but m2 matches in all 65,424 cycles. m2 has matched since commit
  2c2ad8e, the lane repair of release 1.7, and saw the fault at cycle 48,458 at the commit before (run 40). Why m2 no
  longer reaches it was not analysed, and no better directed run has been written yet.
- Mutants. The draws of seed 4 caught 24 of 30 on the base and on B2 against the bar of 26, on the RTL before the lane
  repair. Of its survivors, 10, 12 and 106 are proved equal at their modules' ports, and 3, 11, 16, 19, 95 and 98 are
  settled neither by proof nor by test, with the reasons in *Mutants that the ports cannot show* (run 22). The step
  from a module's proof to the block is reasoning. Seed 4 was not drawn again on the repaired RTL.
- The equivalence tool answers a real difference with exit 1 or 2, and only exit 0 passes.
- The fill paths' bound from sign-off's timing is the worst slack at the tone register's D pins, whose worst paths
  start elsewhere, so it is looser than the fill paths' own slack, which only the stages' reports give. The stage
  scripts time with the router's extraction, which read hold up to 20 ps better than sign-off's.
- The ``scan_en`` window of *Integration*, section Test, assumes that both clocks rise together at their ports.
- DRC ran without the density rules, which are judged on the filled chip, and the kit's SRAMs are black boxes to DRC
  and LVS.
- The timing views leave out the bridge's crossing bounds, so they are pessimistic there. The abstract's pins are
  reachable only in their own layer from the die edge.
- The spare regions' clock gates of C0, D0 and E0 have their enables tied low, and the timer does not read the test
  enable, so the constraints hold those enables at 1 by case analysis in both modes. The spare flops are timed as if
  clocked in functional mode, where they are still, which is pessimistic and is what a metal change that takes one
  makes true.
- C0's register-bank gates and the spare-flop gates are not checked for glitches or enable timing by the equivalence
  check (``control_rule: off``, ``clock_gates: as_enables``), and sign-off's timing checks the gates' enable paths. The
  proof of C0's copy against A2's holds ``scan_en`` at 0, so the gates' test enables are compared in no mode.
- The flow's own power report reads a quiet flop's clock pin at 21.2 fJ a cycle, against 42.7 fJ in sign-off's
  per-instance power (run 29), so it compares stages only.
- The GDS files of the two blocks share 353 cells by name with equal contents, in a comparison run once for run 11.
  It is not a standing check.
- The floorplan check fails on utilization on the base, B2 and B3: cells and macros fill 54.7% of the core less the
  keep-out (616,419 um2 of cells), over the check's band of 52 +- 2.5%, which would need 6,616 um2 fewer (runs 40 and
  41). Sign-off's utilization of the placed cells is 51.9%. The base's die is frozen. Of its cells, 1,532 are tie
  cells on the memories' constant pins (11,119 um2), one for each pin: the router's repair gives each such pin a tie
  cell of its own, and did so on E0 also when the ties had first been shared in groups of 8 (run 41). C0, D0, A0 and E0 stand at 54.3% to
  54.5%.
- The margins of three own checks are thin on release 1.9's layouts (run 41): E0 is inside the utilization band by
  879 um2 of cells, one of E0's reset tree nets (``reset_tree_2_4_net``, 879 um of it on unspaced Metal2) is flagged
  at 0.63 when the couplings are taken 1.5 times, and D0's port and memory output registers stand 0.487 ns from their
  mean against 0.5 ns. Each layout is repeatable, so the checks pass on every rebuild of these sources, but a change
  to E0's or D0's layout could move them over. E0's global route ends 4 tracks over the adjusted capacity on 3 gcell
  edges after the repairs, none short of tracks, against 1 edge in release 1.8; its detailed routing is clean.
- C1's fill-path bound from sign-off's timing fails in lane 3, whose worst path at the tone register keeps 0.880 ns
  against the fill bar of 1 ns, from the queue's count and not from the fill scrambler. The stage's report gives the
  fill paths at least +5.538 ns (run 40).
- D0's core reset tree is 8 buffers deep where the fanout limit needs 5, with +4.386 ns of recovery at slow (run 41).
- The base's ``scan_en`` may change no later than 34.074 ns after a rising edge, so the tester's window is 20 ns to
  34.0 ns (*Integration*, section Test), against 34.2 ns in release 1.7 (run 40).
- The base's core reset reaches its sinks through up to 26 buffers (recovery +2.792 ns at slow), and its ``scan_en``
  tree is up to 19 deep with a worst slew of 0.532 ns at slow (run 40).
- The block has three lanes, since four came to 35,313 cells at the first synthesis, and 38,261 cells are placed
  against the 30,000 estimated, 2,272 of them spares.
- The AHB scan chain is 107 flops (106 on A0, 112 on C0 and D0 and 114 on E0), about 0.19 (0.14) of a core chain,
  against about a third in the plan.

Results
=======

Two blocks are built from one set of sources. ``dtu_enc`` has three lanes and nine SRAMs, and ``dtu_enc4`` is the
four-lane derivative with twelve SRAMs (eight on E0 and E1). A mask set is synthesized and laid out from its own copy
of the sources, and each later revision of it is a stage of metal alone. The figures below are those of release 1.7,
from run 38 in *Runs* unless another run is named.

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

Release 1.7 is the build of the layouts whose checksum records commit 0f6f491 holds, each built at 8 threads from the
sources of commit 6641cde, in which every lane carries the repair of its data path (run 37). Run 38 signed off each
configuration on those layouts with ``--record`` (``scripts/signoff.sh --record``) and the testbench of commit f5d3317,
which changes the testbench alone, so that the four data-path tests run in one bench run. It also ran the own checks,
the XORs and the rebuild comparisons. All ten configurations gave SIGNOFF PASS:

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
project), and the frozen check is not applicable on a mask set. The first sign-off runs of C0, E0 and E1 were ended by
the machine's out-of-memory handler while four ran side by side, and these three verdicts come from a second run with
``--record``. Three own checks fail (see Open items). A ``make signoff`` from a clean clone of release 1.7 was not run,
nor were sign-off's ``--release`` bars, which compare with the rows of this release.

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
base      PASS     +1.184 ns  +0.018 ns  45 ps   0.084%   30.89 mW  28,735, 37,188      90%, 100%
B2        PASS     +1.184 ns  +0.018 ns  45 ps   0.084%   30.89 mW  28,895, 37,188      90%, 100%
B3        PASS     +1.184 ns  +0.018 ns  45 ps   0.084%   30.94 mW  28,861, 37,188      100%, 100%
A0        PASS     +1.305 ns  +0.078 ns  77 ps   0.101%   41.05 mW  38,320, 49,528      90%, 100%
C0        PASS     +0.902 ns  +0.039 ns  135 ps  0.057%   23.46 mW  32,430, 43,686      90%, 100%
C1        PASS     +0.902 ns  +0.039 ns  135 ps  0.057%   23.55 mW  32,406, 43,686      93%, 100%
D0        PASS     +0.449 ns  +0.033 ns  170 ps  0.100%   27.98 mW  33,411, 45,179      90%, 100%
D1        PASS     +0.449 ns  +0.033 ns  170 ps  0.100%   28.07 mW  33,400, 45,179      93%, 100%
E0        PASS     +0.826 ns  +0.062 ns  194 ps  0.044%   23.86 mW  34,991, 45,896      87%, 100%
E1        PASS     +0.826 ns  +0.062 ns  194 ps  0.044%   23.94 mW  36,039, 45,896      90%, 100%
========  =======  =========  =========  ======  =======  ========  ==================  =========

Every configuration gave the workload's figures 2,049, 2 and 0 (symbol cycles, first tone cycles and underruns),
coverage of 100% of lines and 99.4% to 99.5% of branches, no DRC violation and a clean LVS. Every control mutant was
killed. D0's and D1's figures are at their period of 7.142 ns. The skew is that of the port registers in functional
mode.

========  =====================  ===========  ==================
mask set  die (um)               area (um2)   limit (um2)
========  =====================  ===========  ==================
base      1,555.68 x 2,491.02    3,875,230    3,876,000 (frozen)
A0        1,797.12 x 2,876.58    5,169,559    5,170,000
C0        1,779.84 x 2,850.12    5,072,758    5,170,000
D0        1,781.28 x 2,850.12    5,076,862    5,170,000
E0        1,649.76 x 2,642.22    4,359,029    4,360,000
========  =====================  ===========  ==================

The static IR drop is 1.003 mV on the base and B2, 1.004 mV on B3, 1.210 mV on A0, 0.686 mV on C0 and C1, 1.196 mV on
D0 and D1, and 0.526 mV on E0 and E1.

Power
-----

Sign-off's power on the workload (``+test=workload +seed=1``, typical corner, over the whole run), summed by kind
with ``make power-breakdown``. D0's workload runs with the core clock at 7.142 ns.

===================  ======  ======  ======
kind, mW             C0      D0      E0
===================  ======  ======  ======
flops                8.380   9.811   9.051
clock buffers        3.562   4.543   4.249
macros               8.100   9.255   6.745
combinational cells  3.037   3.884   3.293
spare cells          0.029   0.031   0.026
spare clock gates    0.076   0.092   0.077
clock gates          0.215   0.254   0.309
hold buffers         0.063   0.113   0.112
total                23.462  27.982  23.862
===================  ======  ======  ======

C0 holds 418 hold buffers, D0 482 and E0 758. C0 draws 23.46 mW on the workload and E0 23.86 mW, within their goals of
36.0 mW and 24.0 mW, and D0 27.98 mW at 7.142 ns, within 36.0 mW. The base draws 30.89 mW and A0 41.05 mW, with no
goal. C0's power fell from 23.889 mW in release 1.6 to 23.462 mW, and E0's rose from 23.757 mW to 23.862 mW.

Timing by path group
--------------------

``make clock-slack`` lists the worst slack of every path group of the sign-off timing reports, in ns. ``asynchronous``
is recovery and removal at the reset pins, and ``path delay`` the bridge's crossing bounds.

=====  ===============  ============  ==========  =========  ==========  ==========
mode   corner           path group    base setup  base hold  A0 setup    A0 hold
=====  ===============  ============  ==========  =========  ==========  ==========
func   slow_1p08V_125C  asynchronous  +2.880      +0.591     +4.660      +1.052
func   slow_1p08V_125C  path delay    +1.453      no paths   +1.910      no paths
func   slow_1p08V_125C  ahb_clk       +7.286      +0.416     +6.683      +0.433
func   slow_1p08V_125C  core_clk      +1.184      +0.195     +1.304      +0.228
func   typ_1p20V_25C    asynchronous  +5.021      +0.329     +6.107      +0.638
func   typ_1p20V_25C    path delay    +2.724      no paths   +2.978      no paths
func   typ_1p20V_25C    ahb_clk       +8.123      +0.234     +7.838      +0.254
func   typ_1p20V_25C    core_clk      +2.813      +0.093     +2.873      +0.138
func   fast_1p32V_m40C  asynchronous  +6.267      +0.188     +6.940      +0.410
func   fast_1p32V_m40C  path delay    +3.429      no paths   +3.574      no paths
func   fast_1p32V_m40C  ahb_clk       +8.613      +0.135     +8.442      +0.148
func   fast_1p32V_m40C  core_clk      +3.292      +0.018     +3.321      +0.078
shift  slow_1p08V_125C  path delay    +2.775      no paths   +3.056      no paths
shift  slow_1p08V_125C  ahb_clk       +25.286     +0.416     +24.683     +0.433
shift  slow_1p08V_125C  core_clk      +25.235     +0.195     +25.385     +0.228
shift  typ_1p20V_25C    path delay    +5.185      no paths   +5.421      no paths
shift  typ_1p20V_25C    ahb_clk       +26.123     +0.234     +25.837     +0.254
shift  typ_1p20V_25C    core_clk      +26.078     +0.093     +26.138     +0.138
shift  fast_1p32V_m40C  path delay    +6.533      no paths   +6.720      no paths
shift  fast_1p32V_m40C  ahb_clk       +26.613     +0.135     +26.442     +0.148
shift  fast_1p32V_m40C  core_clk      +26.557     +0.018     +26.587     +0.078
=====  ===============  ============  ==========  =========  ==========  ==========

On both blocks the worst setup group is ``core_clk`` at slow and the worst hold group ``core_clk`` at fast.

Layout
------

These figures come from the own checks of run 38 and the router's logs on the base's and A0's final layouts. B2 and B3
add, move and remove no cell, so they keep the base's trees, chains and spare clusters.

====================================  ===================================  ======================================
figure                                base                                 A0
====================================  ===================================  ======================================
utilization                           52.5% planned, 54.4% placed          52.3% planned, 54.3% placed
keep-out                              empty, blocked on every layer        empty, blocked on every layer
static IR drop                        0.084% (1.003 mV)                    0.101% (1.210 mV)
scan chains, 8 on ``core_clk`` and 1  566 to 567 flops, 108                750 to 751 flops, 112
on ``ahb_clk``
spares                                5.86% of cell area, a cluster in     5.64% of cell area, a cluster in every
                                      every one of 269 squares             one of 339 squares, 7 more too narrow
global routing                        no overflow                          4 gcell edges over capacity (3 on
                                                                           Metal3, 1 on Metal5)
core reset tree at slow               depth 3 to 18, slew 0.430 ns,        depth 5 to 10, slew 0.216 ns,
                                      recovery +3.025 ns                   recovery +4.889 ns
``scan_en`` tree at slow              depth 3 to 17, slew 0.656 ns         depth 8 to 10, slew 0.213 ns
memory clock pins, slow               1.519 to 1.612 ns, output registers  1.175 to 1.485 ns, output registers
                                      from 1.605 ns                        from 1.716 ns
====================================  ===================================  ======================================

The planned utilization and the global routing are those of the layouts' logs. The placed utilization is that of the
floorplan check, over the core less the keep-out.

Cell growth
-----------

``make cell-growth`` sorts the cells that the final DEF holds beyond the synthesized netlist by their instance names,
leaving out fill cells and macros.

=================================================================  =========  ========
class                                                              base       A0
=================================================================  =========  ========
spares                                                             2,272      2,928
timing and electrical repair (load_slew, rebuffer, fanout, remap,  4,527      4,929
max_cap)
tie cells of flops without a reset and of the kept cells           1,547      2,066
clock tree buffers                                                 937        1,302
memory clock and clock-gate enable buffers                         none       8
reset and scan-enable trees, scan-out buffers                      632        1,913
port buffers                                                       235        277
hold buffers                                                       174        327
antenna diodes                                                     32         72
ECO-stage buffers                                                  1          none
removed from the synthesized netlist (buffers, logic, inverters)   -1,904     -2,614
growth                                                             8,453      11,208
=================================================================  =========  ========

On the base the trees' row holds the ``scan_en`` buffers and the scan-out buffers alone. The base's synthesized netlist
has 28,735 cells and its final DEF 37,188 (29.4% more), leaving out 9 macros and the fill cells, and A0's 38,320 and
49,528 (29.2% more), leaving out 12 macros.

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
C1          none              13        C0                   exit 0           exit 2, not proved
D1          none              14        D0                   exit 0           exit 2, not proved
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
base    what-if               +5.326                 +0.510
A0      what-if               +5.519                 +0.541
D0      what-if               +3.816                 +0.572
E0      what-if               +4.847                 +0.688
B3      stage report          +5.598 to +6.210       +0.604 to +0.771
C1      stage report          +5.297 to +6.027       +0.630 to +0.874
D1      stage report          +3.982 to +4.365       +0.696 to +0.823
E1      stage report          +5.089 to +5.581       +0.727 to +0.995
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

It flags no reset-tree net on the extracted final layouts of the base, B2, B3, A0, C0, C1, D0 and D1. With the
couplings taken ten times it flags 114 nets on the base and 113 on B2 and B3 (worst 0.77 of the supply), 157 on A0
(worst 0.79), 63 on C0 and C1 (worst ``reset_tree_0_12_net`` at 0.76) and 59 on D0 and D1 (worst 0.76). On E0 and E1
it fails on the core reset root net, which is flagged with the couplings taken at zero, as on release 1.6's layout
(run 34).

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
On release 1.7's sources (commit c33ac60), ``.ci/run`` in a fresh clone with an empty ``HOME`` passed all 31 steps
of the present list in 22 minutes 27 seconds, beside E0's sign-off run (run 38).

Closed items
------------

- Sign-off with ``--record`` on release 1.7's layouts (run 38): SIGNOFF PASS on all ten configurations, 28 checks
  passed on each mask set and 29 on each metal revision, its frozen check among them. Every XOR below Metal1 was
  empty, and every rebuilt start equalled its record. ``signoff lock`` had no lock to compare with in the clone and
  passes in the project.
- The lane's data path (run 37): the four faults of *Interface*, sections Packing, Underrun, Early strobe and Timing,
  each shown by a bench test that fails on release 1.6's RTL in both simulators and passes on the repaired RTL. The
  tests run one after another in the bench's leftover run, since sign-off takes at most twelve runs. In the project at
  commit c33ac60, E0's ports match C0's in 11 of 11 locked runs (1,027,984 cycles) and in every cycle of the five
  directed runs, m2_offsets among them, its queue's words equal C0's in 17 of 17 runs, and the directed runs see all
  six planted faults.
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
- The base (run 38): setup +1.184 ns at slow and hold +0.018 ns at fast, the workload's figures 2,049, 2 and 0, and
  every own check that its stream runs: floorplan (54.4% placed, keep-out empty and blocked), scan check (no spare
  used, spares 5.86% of cell area with a cluster in every one of 269 squares), fill what-if, scan shift through all 9
  chains, four-state reset on the netlist and the RTL from three seeds, clock report, ``scan_en`` timing, reset-tree
  report and crosstalk check.
- D0 (run 38): SIGNOFF PASS at 7.142 ns, setup +0.449 ns and hold +0.033 ns, 27.982 mW on the workload, the workload's
  figures 2,049, 2 and 0, its final netlist proved equal to its copy, each memory clocked early at slow by 0.694
  to 0.773 ns (DFBs) and 0.476 to 0.727 ns (tables) against the least of 0.6 and 0.45 ns, a fill what-if of at least
  +3.816 ns of setup at slow, +0.572 ns of hold at fast and +1.461 ns of hold at slow, and no reset-tree net flagged
  for crosstalk. Its clock report fails (Open items).
- C0's and E0's own checks on their final layouts (run 38): the final netlists proved equal to their copies, scan
  shift, clock report, ``scan_en`` timing, reset and ``scan_en`` trees 5 levels deep (the AHB reset 4), and every AHB
  register within 56.7 um (C0) and 62.0 um (E0) of a spare flop on ``ahb_clk``, against 150 um. E0's fill what-if
  keeps at least +4.847 ns of setup at slow, +0.688 ns of hold at fast and +1.765 ns of hold at slow. C0's copy is
  proved equal to A2's, and the abstracts of C0, D0 and E0 keep A0's pins, sides and order. E0's crosstalk check fails
  (Open items).
- A0 (run 38): every own check that its stream runs passes, with the figures of section Layout, a fill what-if of at
  least +5.519 ns of setup at slow and +0.541 ns of hold at fast, and scan shift through all 9 chains.
- The metal revisions (run 38): B2, B3, C1, D1 and E1 pass their own checks, except D1's clock report and E1's
  crosstalk check, which fail as on D0 and E0. Only B1 stage 1 and B2 use spares (11 gates and 4 flops on the base).

Open items
----------

- B3, C1, D1 and E1 are held until the tail-fill amendment is approved. The netlists of B3, C1 and D1 against the
  copies without the fill end with exit 2, and E1's was not compared in run 38, so the fill is shown by simulation.
  ``make c1-fill-sim`` and ``make e1-fill-sim`` passed and ``make d1-fill-sim`` failed on release 1.6's layouts (run
  35), where the four-state simulator's random draws at 7.142 ns bring lane 0's stop after its symbol has ended, on
  D1's RTL too. Run 38 did not run the fill simulations.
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
- No ``make signoff`` from a clean clone of release 1.7 was run, nor sign-off's ``--release`` bars, so its figures
  come from the record build of run 38. The lock was compared in the project, not in the clone.
- D0's and D1's clock report fails on the final layouts: the clock arrivals of the memory output registers stand
  0.564 ns from their mean at slow, and those of the port and memory output registers together 0.606 ns, over the
  report's 0.5 ns (run 38). The latest is a DFB read register (``g_lane[1].u_lane.u_queue.fetched[21]``, 2.733 ns at
  slow) and the earliest a table word register (1.972 ns), with the DFBs clocked 0.694 ns or more before their
  registers. The queue's read register now also feeds the window directly, and no layout change was tried.
- E0's and E1's crosstalk check fails on the core reset root net, which the router's check flags with the couplings
  taken at zero (runs 34 and 38).
- D0's core reset tree is 7 buffers deep where the fanout limit needs 5, with +4.316 ns of recovery at slow (run 38).
- The base's ``scan_en`` may change no later than 34.282 ns after a rising edge, so the tester's window is 20 ns to
  34.2 ns (*Integration*, section Test), against 34.5 ns in release 1.6 (run 38).
- The base's core reset reaches its sinks through up to 18 buffers (recovery +3.025 ns at slow), and its ``scan_en``
  tree is up to 17 deep with a worst slew of 0.656 ns at slow. Hold at the fast corner is +0.018 ns on the base.
- The block has three lanes, since four came to 35,313 cells at the first synthesis, and 37,188 cells are placed
  against the 30,000 estimated, 2,272 of them spares.
- The AHB scan chain is 108 flops (112 on A0, C0 and E0 and 113 on D0), about 0.19 (0.15) of a core chain, against
  about a third in the plan.

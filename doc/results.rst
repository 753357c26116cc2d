Results
=======

Two blocks are built from one set of sources. ``dtu_enc`` has three lanes and nine SRAMs, and ``dtu_enc4`` is the
four-lane derivative with twelve SRAMs. Every revision of a block keeps the block's first masks below Metal1, and each
later revision is a stage of metal alone on an earlier one. The figures below name the run that made them, numbered as
in *Runs*, with the commit where the run's record gives one.

Revisions
---------

Each revision is signed off by its own configuration, with the locked limits ``signoff/dtu_enc.limits.toml`` for
``dtu_enc`` and ``signoff/dtu_enc4.limits.toml`` for ``dtu_enc4``. A revision made on another has a frozen table on
its start's final database. A checksum record holds the SHA-256 of the final DEF and GDS, the versions of the tools
and the flow and the digests of the kit's views, and a stage compares its rebuilt start with its start's record first.
The views of each revision are listed in *Integration*. The base's outline is frozen, within 3,876,000 um2, and the
derivative's locked limits hold its outline as a goal on ``die_area_um2`` of at most 5,170,000 um2.

==========  ==========  ===========================  ================================  ==============================
revision    start       patches                      configuration                     checksum record
==========  ==========  ===========================  ================================  ==============================
base        synthesis   none                         ``signoff/dtu_enc.toml``          ``runs/dtu_enc_masks.txt``
B1 stage 1  base        swap-late                    ``signoff/dtu_enc_b1_swap.toml``  ``runs/dtu_enc_masks.txt``
B1          B1 stage 1  swap-late, tail fill         ``signoff/dtu_enc_b1.toml``       none
B2          B1 stage 1  swap-late, reset-order fix   ``signoff/dtu_enc_b2.toml``       ``runs/dtu_enc_b2_masks.txt``
B3          B2          swap-late, reset-order fix,  ``signoff/dtu_enc_b3.toml``       ``runs/dtu_enc_b3_masks.txt``
                        tail fill
A0          synthesis   swap-late, ``LANES`` = 4,    ``signoff/dtu_enc4.toml``         ``runs/dtu_enc4_masks.txt``
                        module prefix
A1          A0          as A0, tail fill             ``signoff/dtu_enc4_a1.toml``      none
A2          A0          as A0, reset-order fix       ``signoff/dtu_enc4_a2.toml``      ``runs/dtu_enc4_a2_masks.txt``
A3          A2          as A2, tail fill             ``signoff/dtu_enc4_a3.toml``      ``runs/dtu_enc4_a3_masks.txt``
C0          synthesis   as A2, power                 ``signoff/dtu_enc4_c0.toml``      ``runs/dtu_enc4_c0_masks.txt``
C1          C0          as C0, tail fill             ``signoff/dtu_enc4_c1.toml``      ``runs/dtu_enc4_c1_masks.txt``
D0          synthesis   as C0, at 140 MHz            ``signoff/dtu_enc4_d0.toml``      ``runs/dtu_enc4_d0_masks.txt``
D1          D0          as D0, tail fill             ``signoff/dtu_enc4_d1.toml``      ``runs/dtu_enc4_d1_masks.txt``
E0          synthesis   as C0, memories              ``signoff/dtu_enc4_e0.toml``      ``runs/dtu_enc4_e0_masks.txt``
E1          E0          as E0, tail fill             ``signoff/dtu_enc4_e1.toml``      ``runs/dtu_enc4_e1_masks.txt``
==========  ==========  ===========================  ================================  ==============================

The base fills a symbol's leftover bits with zero and reserves ``STATUS`` bit 8. Each lane holds a fill scrambler
whose state reads back in ``FILL``, with its outputs gated off in metal until a tail-fill stage turns them on. B1 adds
the sticky ``SWAP_LATE`` flag to the base in stage 1 and the tail fill in stage 2. Should the tail-fill rule not be
approved, the layout after stage 1 is B1. The base, B1, A0 and A1 keep the erratum that *Integration* gives under
Clocks and resets, in which a transfer answered ERROR is performed. B2 and A2 follow the rule of *Interface*, section
Reset order. B3 and A3 are held until the tail-fill amendment is approved. C0 is a new mask set of ``dtu_enc4`` with
A2's function and less power, from its own copy (``make c0-tree``: A2's patches and the power patch), synthesized,
floorplanned and laid out anew, with ``signoff/dtu_enc4_c0.limits.toml`` as its locked limits: the derivative's, the
power goal of 36.0 mW on the workload and the workload's figures held to A2's. C0 draws 41.6% less power than A2 on
the workload, from clock gates on register banks that load rarely and on the spare flops. C1 is the tail fill on C0,
held as A3 is. D0 is a speed grade of ``dtu_enc4`` with C0's function and ``core_clk`` at 140 MHz (7.142 ns), from
its own copy (``make d0-tree``: C0's copy with the period at 7.142 ns), with ``signoff/dtu_enc4_d0.limits.toml`` as
its locked limits, which are C0's with the core clock, the crossing bound and the power run at 7.142 ns. D1 is the
tail fill on D0, held as C1 is (run 31). E0 is a mask set of ``dtu_enc4`` with C0's function at 115 MHz on
single-port memories, one macro for both bit tables and one for the DFB in each lane, from its own copy (``make
e0-tree``: C0's copy with the memory patch), with ``signoff/dtu_enc4_e0.limits.toml`` as its locked limits, which are
C0's with the die goal of the chip's slot (at most 4,360,000 um2) and the power goal of 24.0 mW (run 34). E1 is the
tail fill on E0, held as D1 is (run 35).

``make enc4-tree`` (``eco/enc4.mk``) copies the committed tree, applies the swap-late patch, sets ``LANES`` = 4 and
prefixes every module with ``dtu_enc4_``, so the frozen sources are not edited. The derivative is laid out by the
base's flow with the stages of its own that *DTU encoder array*, section Four-lane derivative, describes. ``make
enc4-masks-compare`` compares a build of A0 with its checksum record. It passed on the release 1.2 build, whose A1 and
A2 stages start from that comparison.

``make pictures`` draws the final layouts of both blocks after their ECO stages, ``runs/layout.png`` and
``runs/layout_dtu_enc4.png``, with the macros and their names, the standard cells, the Metal5 and TopMetal1 supply
straps and the keep-out. Pins are not drawn. The derivative's picture shows lane 0 stacked beside the keep-out, lanes
1 to 3 with the DFB at the west and the tables side by side, and the north strip at the top.

Releases
--------

Release 1.6 is the build of commit a1fe1f8 with E1's record rows added at commit aed582a, which changes only
documents, run records and ``runs/signoff.csv`` (run 36). ``make signoff`` from a clean clone of a1fe1f8 rebuilt all
fifteen revisions to GDS and views in four streams side by side, the fourth for E0 and E1, and gave SIGNOFF PASS on
fourteen of them with the release bars. E1 failed its record check alone, since a1fe1f8 held no rows of E1, and was
signed off again in the same build at aed582a (run 36). E0's and E1's own checks failed on their crosstalk check
alone (see Open items). The thirteen XORs were empty, every rebuild equalled its record byte for byte, E0's ports
matched C0's in every locked and directed run, and the run took 111 minutes 22 seconds.

Release 1.5 was commit 5604f41 (run 32). ``make signoff`` from a clean clone of it rebuilt the base, B1 stage 1, B1,
B2, B3, A0, A1, A2, A3, C0, C1, D0 and D1 to GDS and views in three streams side by side (the base and its revisions;
A0 to A3; C0, C1, D0 and D1), and gave SIGNOFF PASS on all thirteen configurations with the release bars. Every own
check passed, the twelve XORs were empty (D1 against D0 among them), and every rebuild equalled its record byte for
byte, D0's before D1's stage and after sign-off, and D1's. The run took 81 minutes 9 seconds. Later commits change
documents, run records and the README.

Release 1.4 was commit 1af10fa (run 27). ``make signoff`` from a clean clone of it rebuilt the base, B1 stage 1, B1,
B2, B3, A0, A1, A2, A3, C0 and C1 to GDS and views, and gave SIGNOFF PASS on all eleven configurations with the
release bars. Every own check passed, every XOR was empty (C1 against C0 and the trial against C0 among them), and the
rebuilds equalled their records byte for byte, C0's and C1's included. The run took 178 minutes 44 seconds. Later
commits change documents, run records, the README, the pictures' make rule and the spare-flop trial's own checks
(``make c0-trial-checks``), which the release does not run.

Release 1.3 was commit 09a805f (run 23). ``make signoff`` from a clean clone of it rebuilt the base, B1 stage 1, B1,
B2, B3, A0, A1, A2 and A3 to GDS and views, and gave SIGNOFF PASS on all nine configurations with the release bars.
Every own check passed, the nine XORs (both B1 stages against the base, B2 against B1 stage 1, B3 against B2 and the
base, A1 and A2 against A0, A3 against A2 and A0) were empty, and the rebuilds of the base, B1 stage 1, B2, B3, A0, A2
and A3 equalled their records byte for byte (the DEF, and the GDS with its stream dates at the epoch). The run took
153 minutes 37 seconds. Later commits change only documents, run records and the README. Release 1.2 was commit
0d457cd (run 19), release 1.1 commit ddfbd3d (run 16) and release 1.0 commit 0ab2860 (run 9).

Each revision was also signed off alone with ``--record``. Those runs include the kit's extra DRC rules, which a
release run leaves out above 10,000 cells.

==========  ==========================  ========================  ========================================
revision    release 1.6 build (run 36)  run with ``--record``     commit of that run
==========  ==========================  ========================  ========================================
base        PASS, 30 passed             run 6, PASS, 29 passed    RTL 1ac4849, layout scripts ae65e1f
B1 stage 1  PASS, 31 passed             run 7, PASS, 30 passed    stage scripts 82d660b, patch 1186406
B1          PASS, 31 passed             run 8, PASS, 30 passed    stage scripts 82d660b, patches 1186406
B2          PASS, 31 passed             run 18, PASS, 30 passed   layout 643dd35
B3          PASS, 31 passed             run 20, PASS, 30 passed   configuration 7959e18, sources 4abb997
A0          PASS, 30 passed             run 12, PASS, 29 passed   fc680b2
A1          PASS, 31 passed             run 15, PASS, 30 passed   aa224a6
A2          PASS, 31 passed             run 18, PASS, 30 passed   layout 643dd35
A3          PASS, 31 passed             run 20, PASS, 30 passed   configuration 7959e18, sources 4abb997
C0          PASS, 30 passed             run 25, PASS, 29 passed   configuration 504389e, layout 59fe973
C1          PASS, 31 passed             run 26, PASS, 30 passed   configuration 4b2509b
D0          PASS, 30 passed             run 30, PASS, 29 passed   layout scripts ff7c911
D1          PASS, 31 passed             run 31, PASS, 30 passed   stage f7ef62b, fill-path check 5a22a1f
E0          PASS, 30 passed             run 34, PASS, 29 passed   5f4ba5f
E1          PASS, 31, at aed582a        run 35, PASS, 30 passed   5f39979
==========  ==========================  ========================  ========================================

Figures by revision
-------------------

The sign-off figures of ``dtu_enc`` in the README and below come from run 27, whose base and B1 layouts are those of
runs 6 to 8 byte for byte, whose B2 is that of run 18 and whose B3 is that of run 20. Those of ``dtu_enc4`` come from
runs 12, 15, 18, 20, 25 and 26 (in the folders ``build/signoff/enc4-record``, ``build/signoff/enc4_a1-record``,
``build/signoff/enc4_a3-record``, ``build/signoff/enc4_c0_record`` and ``build/signoff/enc4_c1_record`` among them),
on the layouts that run 27 rebuilt byte for byte, and from the own checks on them. D0's come from run 30
(``build/signoff/dtu_enc4_d0``), on a layout that no release has rebuilt yet.

Every revision gave SIGNOFF PASS in run 27 (D0 in run 30), met the port budgets, had no DRC violation and a clean
LVS, passed the floorplan check (keep-out, pin sides and layers), and gave the workload's figures 2,049, 2 and 0
(symbol cycles, first tone cycles and underruns) and coverage of 100% of lines and 99.7% of branches. A metal
revision keeps its mask set's die and placed cells. Synthesized cells of a metal revision are its patched copy's.
Setup is at slow and hold at fast, power is on the workload at the typical corner, and mutants are all and control.

==========  ===  =========  =========  ======  ========  ========  ==================  ==========
revision    run  setup      hold       skew    IR drop   power     cells, synthesized  mutants
                                                                   and placed
==========  ===  =========  =========  ======  ========  ========  ==================  ==========
base        27   +1.162 ns  +0.034 ns  63 ps   0.048%    30.98 mW  27,785, 36,304      90%, 100%
B1 stage 1  27   +1.163 ns  +0.034 ns  63 ps   0.048%    30.98 mW  27,832, 36,304      90%, 100%
B1          27   +1.163 ns  +0.034 ns  63 ps   0.048%    31.03 mW  27,876, 36,304      100%, 100%
B2          27   +1.163 ns  +0.034 ns  63 ps   0.048%    30.98 mW  27,948, 36,304      90%, 100%
B3          27   +1.163 ns  +0.034 ns  63 ps   0.048%    31.03 mW  27,942, 36,304      100%, 100%
A0          12   +1.431 ns  +0.044 ns  148 ps  0.065%    40.92 mW  36,927, 48,154      90%, 100%
A1          15   +1.431 ns  +0.044 ns  148 ps  0.065%    41.00 mW  37,835, 48,154      93%, 100%
A2          18   +1.431 ns  +0.044 ns  148 ps  0.065%    40.92 mW  37,129, 48,154      90%, 100%
A3          20   +1.431 ns  +0.044 ns  148 ps  0.065%    41.00 mW  36,910, 48,154      93%, 100%
C0          25   +0.393 ns  +0.019 ns  152 ps  0.078%    23.89 mW  31,317, 42,714      90%, 100%
C1          26   +0.393 ns  +0.019 ns  152 ps  0.078%    23.97 mW  31,304, 42,714      93%, 100%
D0          30   +0.408 ns  +0.066 ns  143 ps  0.102%    28.66 mW  32,132, 43,394      90%, 100%
==========  ===  =========  =========  ======  ========  ========  ==================  ==========

C0's worst setup group is the path-delay bound on ``core_rst_n``, and on ``core_clk`` it has +1.552 ns (run 25).
D0's figures are at its period of 7.142 ns. Its worst setup is a table read on ``core_clk``, and the ``core_rst_n``
bound keeps +0.620 ns (run 30). The spares are 5.97% of cell area on the base, with a cluster in every 100 um square,
and 5.70% on A0, 6.09% on C0 and 6.02% on D0, with a cluster in every square wide enough. The metal stages, their
fill paths, the release-order sweep and the crosstalk check are given by revision in Metal stages.

Power
-----

Sign-off's power on the workload (``+test=workload +seed=1``, typical corner, over the whole run), summed by kind
with ``make power-breakdown``. A2's run is release 1.3's (record 24), C0's and D0's their runs with ``--record``
(records 25 and 30). D0's workload runs with the core clock at 7.142 ns.

===================  ======  ======  ======
kind, mW             A2      C0      D0
===================  ======  ======  ======
flops                17.182  8.572   10.147
clock buffers        10.280  3.783   5.049
macros               8.100   8.100   9.255
combinational cells  3.444   3.056   3.761
spare cells          1.815   0.029   0.035
spare clock gates    ..      0.076   0.092
clock gates          0.038   0.210   0.251
hold buffers         0.062   0.063   0.071
total                40.922  23.889  28.661
===================  ======  ======  ======

The register-bank gates take 8.6 mW off the flops and most of the clock tree's 6.5 mW; the spare-region gates take
1.8 mW off the spare flops. Record 25 gives each measure against its estimate, the figures by unit, and C0's timing,
area and cells against A2's. D0 draws 20.0% more than C0 at a clock 21.7% faster, within the goal of 36.0 mW. Its 98
memory read delay buffers, which carry the clock to the registers behind the DFB outputs, are counted among the
combinational cells (0.229 mW), as record 30 gives.

Timing by path group
--------------------

``make clock-slack`` lists the worst slack of every path group of the sign-off timing reports, in ns. The base's
figures are from runs 11 (commit cc79289) and 16 (commit ddfbd3d), and A0's from run 12 (commit fc680b2). B1 stage 1
and B1 differ from the base by at most 1 ps (``core_clk`` setup in ``func`` at slow, +1.163), and A1's run 15 gives
A0's table to the picosecond. B2 and A2 equal their starts in worst setup and hold to the picosecond (run 18), and
their slack by group was not listed. ``asynchronous`` is recovery and removal at the reset pins, and ``path delay``
the bridge's crossing bounds, whose worst in ``shift`` mode runs from ``request_addr`` to ``response_rdata``.

=====  ===============  ============  ===========  ===========  ===========  ===========
mode   corner           path group    base setup   base hold    A0 setup     A0 hold
=====  ===============  ============  ===========  ===========  ===========  ===========
func   slow_1p08V_125C  asynchronous  +2.583       +0.543       +5.319       +1.048
func   slow_1p08V_125C  path delay    +2.036       no paths     +2.052       no paths
func   slow_1p08V_125C  ahb_clk       +7.287       +0.430       +6.934       +0.500
func   slow_1p08V_125C  core_clk      +1.162       +0.175       +1.431       +0.176
func   typ_1p20V_25C    asynchronous  +4.851       +0.306       +6.450       +0.619
func   typ_1p20V_25C    path delay    +3.068       no paths     +3.062       no paths
func   typ_1p20V_25C    ahb_clk       +8.119       +0.254       +7.957       +0.290
func   typ_1p20V_25C    core_clk      +2.772       +0.087       +2.711       +0.119
func   fast_1p32V_m40C  asynchronous  +6.167       +0.176       +7.112       +0.390
func   fast_1p32V_m40C  path delay    +3.631       no paths     +3.626       no paths
func   fast_1p32V_m40C  ahb_clk       +8.611       +0.150       +8.501       +0.171
func   fast_1p32V_m40C  core_clk      +3.242       +0.034       +3.236       +0.044
shift  slow_1p08V_125C  path delay    +3.246       no paths     +2.767       no paths
shift  slow_1p08V_125C  ahb_clk       +25.288      +0.430       +24.934      +0.500
shift  slow_1p08V_125C  core_clk      +25.044      +0.175       +25.086      +0.176
shift  typ_1p20V_25C    path delay    +5.481       no paths     +5.253       no paths
shift  typ_1p20V_25C    ahb_clk       +26.119      +0.254       +25.957      +0.290
shift  typ_1p20V_25C    core_clk      +26.034      +0.087       +25.976      +0.119
shift  fast_1p32V_m40C  path delay    +6.723       no paths     +6.638       no paths
shift  fast_1p32V_m40C  ahb_clk       +26.611      +0.150       +26.501      +0.171
shift  fast_1p32V_m40C  core_clk      +26.507      +0.034       +26.501      +0.044
=====  ===============  ============  ===========  ===========  ===========  ===========

Layout
------

These figures come from the own checks and the router's logs on the base's final layout (run 11 for the trees, run 13
for the spares) and on A0 (run 12). A1 and A2 add, move and remove no cell, so they keep A0's trees, chains and spare
clusters, and B1's stages keep the base's chains and spare clusters (run 13).

====================================  ==================================  ============================================
figure                                base                                A0, also A1 and A2
====================================  ==================================  ============================================
utilization                           52.2% planned, 54.1% placed         52.0% planned
keep-out                              empty, blocked on every layer       floorplan check passed (run 19)
static IR drop                        0.048%                              0.065% (0.78 mV)
scan chains, 8 on ``core_clk`` and 1  560 to 561 flops, 107               742 flops, 113
on ``ahb_clk``
spares                                5.97% of cell area, a cluster in    5.70%, a cluster in 346 squares (7 beside
                                      every one of 269 squares            the keep-out are too narrow for a flop)
global routing                        no overflow                         1 gcell edge over by one track, 2 after
                                                                          repair, with free tracks
core reset tree at slow               depth up to 20, recovery +2.735 ns  5 fanout levels, depth 5 to 8, slew 0.213
                                                                          ns, recovery +5.520 ns
``scan_en`` tree at slow              depth up to 14, slew 0.707 ns       5 fanout levels, depth 6 to 10, slew 0.260
                                                                          ns
memory read clock against its output                                      0.258 to 0.500 ns earlier, and 0.039 to
registers, slow                                                           0.279 ns before their early arrival
synthesized registers                                                     5,688
====================================  ==================================  ============================================

Cell growth
-----------

``make cell-growth`` sorts the cells that the final DEF holds beyond the synthesized netlist by their instance names,
leaving out fill cells and macros (base from run 11, commit cc79289, and A0 from run 12, commit fc680b2). A1 adds no
cell to A0.

============================================================================  ==============  ==============
class                                                                         dtu_enc base    dtu_enc4 A0
============================================================================  ==============  ==============
spares                                                                        2,272           2,928
timing and electrical repair (load_slew, rebuffer, fanout, remap, max_cap)    4,712           4,413
tie cells of flops without a reset and of the kept cells                      1,546           2,066
clock tree buffers                                                            942             1,289
reset and scan-enable trees                                                                   1,892
scan-enable tree of the scan stitch and scan-out buffers                      561             9
port buffers                                                                  235             277
hold buffers                                                                  160             396
antenna diodes                                                                38              59
ECO-stage, memory clock and clock-gate enable buffers                         4               24
removed from the synthesized netlist (buffers, logic, inverters)              -1,951          -2,126
growth                                                                        8,519 (30.7%)   11,227 (30.4%)
============================================================================  ==============  ==============

Metal stages
------------

Each stage's figures are from its run with ``--record`` (runs 7, 8, 15, 18, 20, 26 and 31). Its equivalence is the
stand-alone proof (``make b1-equiv``, which runs ``b1-equiv-swap`` and ``b1-equiv-fill``, ``make b2-equiv``, ``make
b3-equiv``, ``make enc4-a1-equiv``, ``make enc4-a2-equiv``, ``make enc4-a3-equiv``, ``make c1-equiv``, ``make d1-equiv``, ``make e1-equiv``), which passes
on exit 0 alone. B2's and A2's netlists are also held against the copies without the fix (``make b2-equiv-unpatched``,
``make enc4-a2-equiv-unpatched``), and B3's, A3's, C1's and D1's against the copies without the tail fill (``make
b3-equiv-b2``, ``make enc4-a3-equiv-a2``, ``make c1-equiv-c0``, ``make d1-equiv-d0``), which must not prove. The frozen check of B1's two
stages counts cells added, moved and removed, and that of A1, B2, B3, A2, A3, C1 and D1 resized cells as well. No stage
added, moved, removed or resized a cell. A stage may use at most 30 spare gates. The scan check of B2 counts 11 gates
and 4 flops used, those of B1 stage 1 and B2 together, and that of B3 the same, since B3's stage uses no spare cell.

==========  ================  ========  ==================  ===============  ===================
stage       spares used       nets      XOR below Metal1,   netlist against  netlist against the
                              rerouted  56 layers equal to  its own copy     copy below it
==========  ================  ========  ==================  ===============  ===================
B1 stage 1  9 gates, 3 flops  31        the base            equal, exit 0
B1          none              41        the base            equal, exit 0
B2          2 gates, 1 flop   6         B1 stage 1          equal, exit 0    not proved, exit 1
B3          none              10        B2 and the base     equal, exit 0    not proved, exit 2
A1          none              14        A0                  equal, exit 0
A2          3 gates, 1 flop   37        A0                  equal, exit 0    not proved, exit 1
A3          none              14        A2 and A0           equal, exit 0    not proved, exit 2
C1          none              13        C0                  equal, exit 0    not proved, exit 2
D1          none              14        D0                  equal, exit 0    not proved, exit 2
E1          none              13        E0                  equal, exit 0    fill test, below
==========  ================  ========  ==================  ===============  ===================

The fill paths run from each lane's fill scrambler to the tone output register, and must keep at least 1 ns of setup
at slow and 0 of hold at fast. Base timing sees them as constant, so the base's and A0's figures are the what-if
report with the fill enables taken as 1: +5.116 ns of setup at slow and +0.546 ns of hold at fast on the base (runs 6
and 11), and +5.246 ns and +0.492 ns on A0 (run 12). In B1, A1, B3, A3 and C1 they are live. The stages' own reports
give +5.84 ns and +0.61 ns for B1 (run 8), +5.683 ns and +0.478 ns for A1 (run 15), +5.844 ns and +0.613 ns for B3
and +5.683 ns and +0.478 ns for A3 (run 20), and +5.123 to +6.050 ns and +0.682 to +0.926 ns by lane for C1 (run 26).
Sign-off's own timing bounds them from below by the least slack at the tone register's D pins
(``scripts/fill_path_signoff.py``): +1.936 ns and +0.212 ns on B1 and B3, +1.889 ns and +0.260 ns on A1 and A3 (runs
19 and 20), and +1.790 ns and +0.254 ns on C1 (run 26). B1 stage 1, B2, A2 and C0 keep them constant, and the what-if
was not run on A2. At 7.142 ns that bound reads +0.656 to +0.822 ns at slow on D1, every worst path from
``tone_ready``, so it says nothing of the fill paths; D0's what-if (``make d0-fill-path``, enables moved to 1) and
D1's check (``make d1-fill-path``, enables live in D1's metal, on D1's sign-off parasitics) time the paths through the
kept cells themselves at slow for setup and at fast and slow for hold: D0 at least +2.675 ns, +0.575 ns and +1.485 ns
(run 30), D1 at least +2.486 ns, +0.556 ns and +1.512 ns (run 31). D1's check failed on D0's layout, whose fill paths
are constant. E0's what-if (``make e0-fill-path``) gives at least +4.587 ns of setup at slow, +0.734 ns of hold at
fast and +1.883 ns at slow (run 34), and E1's check on its own layout and sign-off parasitics is in run 35.

A fill stage's netlist against the copy without the fill ends with exit 2 (no answer), which shows nothing either
way. The fill is shown in the netlist by simulation instead (``tools/fill_sim.mk``): the locked fill test on the
stage's final netlist must pass, and on its mask set's final netlist fail on tone bits alone. ``make c1-fill-sim`` and
``make e1-fill-sim`` pass (C0's and E0's netlists fail with 1,304 errors each, every printed one a tone's bits). ``make
d1-fill-sim`` fails: D1's netlist fails the test as D1's RTL does in the four-state simulator at 7.142 ns, whose
random draws bring lane 0's stop after its symbol has ended, while sign-off's Verilator run of the same test on D1's
netlist passes (run 35).

The release-order sweep moves the release of ``ahb_hresetn`` across that of ``core_rst_n`` from 60 ns before to 60 ns
after, in steps of 1 ns (121 offsets), and must fail at none. Without the fix it fails at 41 offsets on B1 stage 1
and A0, and with the fix at none on B2 and A2, in Verilator and in the simulator (run 17, testbench of commit
48a7338). B3 and A3 fail at none in the combined reset run (run 21), and C0 and C1, whose copies hold the same run in
their bench, at none in sign-off's bench (runs 25 and 26). The base and B1 have the bridge of B1 stage 1, and A1 that
of A0, so the sweep was not run on them. ``make reset-order-sweep`` and ``make reset-order-workaround`` passed again at
commit 06434ea.

``make crosstalk-report`` reruns the router's crosstalk check on a routed layout's extracted parasitics (runs 18 and
20). It flags no reset-tree net on the base, B1 stage 1, B2, B3, A0, A2 or A3. At twice the couplings it flags three
repeater nets of A0's core-reset tree, which A2 spaces, and none on the others. C0's and C1's own checks flag no net,
and 48 with the couplings taken ten times (runs 25 and 26). It was not run on B1 or A1.

CI
--

CI (``.ci/run``, which calls ``make ci``, ``scripts/ci.sh``) runs these steps:

- For the base, the reference model, sign-off's lock, design, bench and mutants on the sources, synthesis, placement,
  the floorplan and scan checks, the equivalence of the placed netlist to the RTL and the early sign-off.
- For B1, the testbench of both patched copies and their design descriptions.
- For the derivative, sign-off's lock, design and bench on its sources, the module-name check, synthesis, placement
  with the floorplan and scan checks, the equivalence of the placed netlist and the early sign-off.
- For A1, B2, B3, A2, A3, C0 and C1, sign-off's lock, design and bench on each patched copy.
- For D0, its constraints against the files they are generated from, and for D0 and D1 sign-off's lock, design and
  bench on each copy, every bench run at 7.142 ns.
- For E0 and E1, sign-off's lock, design and bench on each copy, the modules that the memory patch leaves against
  C0's, and E0's DTU and tone ports against C0's in every cycle of the workload.

It passed 34 of 34 steps in 18 minutes 52 seconds in a fresh clone of commit c265350 (release 1.6's sources and
scripts) with an empty home folder, beside E0's sign-off (run 36). It passed 30 of 30 steps in 33 minutes 6 seconds in a fresh clone of commit daca4e4 with an empty home folder, while a
first start of the release 1.5 build and a sign-off of D1 loaded the machine (run 32), and 30 of 30 in 14 minutes 30 seconds in a fresh clone of commit 64e6d32 after the release
build had ended. It passed 27 of 27 steps in 16 minutes 40 seconds in a fresh clone of commit 1af10fa with an empty home folder, beside
the release 1.4 build. It passed 25 of 25 steps in 20 minutes 2 seconds in a fresh clone of commit 09a805f with an empty home folder, beside
the release build (run 23), and in 16 minutes 33 seconds at commit da6c99e. Release 1.2's commit 0d457cd passed its 23
steps in 11 minutes 22 seconds (run 19).

Closed items
------------

- Every check of the sign-off command on all fifteen revisions with the release bars in the release 1.6 build (run
  36, E1 after its record rows were committed), and the sign-off of every revision with ``--record`` (runs 6 to 8,
  12, 15, 18, 20, 25, 26, 30, 31, 34 and 35). ``signoff lock`` passes with both blocks' locked limits.
- The reset-order fix (runs 17 and 18). *Interface*, section Reset order, states the rule, the response and wait of a
  transfer in each early cycle after the AHB reset, and why no reset order leaves a request after ERROR. The
  release-order sweep fails at 41 of 121 offsets without the fix on both blocks and passes with it in Verilator and the
  simulator. The core reset in each cycle of a register and a table write gives the specified outcome, and the
  workaround of the erratum passes at every offset. B2 and A2 use 2 and 3 spare gates and one spare flop each, with no
  cell added, moved, removed or resized, an empty XOR below Metal1 against their starts, and netlists proved equal to
  their patched copies and not to the copies without the fix.
- Start checks (*Design review*, row G2). The base's and B1 stage 1's DEF and GDS checksums are recorded with the tool
  and kit versions, and B2's stage compares its rebuilt start with them first. It failed on a start with one cell
  moved. B2's and A2's checksums are recorded for B3 and A3 (row G3).
- Crosstalk. The router's warnings of 11 to 22 reset-tree nets at up to 0.75 came from wires estimated before routing.
  On the extracted final layouts its check flags no net, and A2 spaces the three nets that it flags at twice the
  couplings, so none is left (run 18).
- The scan check counts used and unused spares from the connectivity, maps the unused ones per 100 um square and fails
  where its count differs from the stage reports. It failed on a DEF with one more spare wired.
- The project's own checks on every layout that each applies to: floorplan, scan, scan-shift and four-state reset
  simulations, clock report, fill what-if, scan-enable timing and reset-tree report. The XORs of both B1 stages
  against the base, of B2 against B1 stage 1 and of A1 and A2 against A0, the stand-alone equivalence of every stage's
  netlist, the module-name check and the mask comparisons passed as well.
- Revisions B3 and A3 (run 20): the tail-fill stage on B2 and A2, each after a start check against its start's
  checksum record, with no spare cell used, no cell added, moved, removed or resized, empty XORs below Metal1 against
  the start and the first masks, netlists proved equal to their copies, fill paths of at least +1.889 ns of setup and
  +0.212 ns of hold from sign-off's own timing, no reset-tree net flagged for crosstalk, every own check, views, and
  SIGNOFF PASS with ``--record``. Their checksums are in ``runs/dtu_enc_b3_masks.txt`` and
  ``runs/dtu_enc4_a3_masks.txt``.
- The reset-order patch's tests in one bench run (run 21), so that the three patches apply in the order swap-late,
  reset-order fix, tail fill and B3's and A3's copies hold every run of B1, B2, A1 and A2 within 12. The combined run
  fails without the fix and on each bridge and reset mutant that its parts caught. Both resets asserted together in
  each core and AHB cycle of a register write and of a table write give the specified outcome on B2, A2, B3 and A3 in
  both simulators, and fail on the copies without the fix at 49 of 122 releases.
- Seed 4's survivors 10, 12 and 106 proved equal to the unmutated RTL at their modules' ports on the base and on B2
  (run 22, ``make mutant-proofs``).
- Revision C0, the power-recovery mask set (runs 24 and 25): SIGNOFF PASS with ``--record`` on the locked C0 limits,
  23.889 mW on the workload against the goal of 36.0 mW and A2's 40.922 mW, with A2's workload figures (2,049, 2, 0).
  C0's copy is proved equal to A2's copy register by register, each clock gate taken as its registers' enable, and
  three wrong gate enables each fail that proof; its final netlist is proved equal to its own copy. Its outline
  follows the derivative's rule on its own netlist (1,779.84 x 2,850.12 um) with A0's pins on the same sides in the
  same order (``make c0-abstract-check``), no global-routing overflow, no reset-tree net in the router's crosstalk
  warnings, every AHB register within 150 um of a spare flop on ``ahb_clk`` (at most 54.3 um), 364 spare flops behind
  45 region gates, spares at 6.09% in every square wide enough, and every own check. The power breakdown fails on a
  row it can't read and on a sum more than 1% from ``power_mw``, and sums C0's and A2's rows to 0.000%.
- Revision C1 and the spare-flop trial (run 26): the tail fill on C0 after the start check against C0's record, no
  spare cell used, an empty XOR against C0, its netlist equal to its own copy and not to C0's, fill paths from
  sign-off's timing at least +1.790 ns of setup and +0.254 ns of hold, every own check and SIGNOFF PASS with
  ``--record``. The trial takes a gated spare flop on each clock for 4 spare gates and 2 flops, clocked and timed,
  with an empty XOR against C0.
- Revision D0, the speed grade at 140 MHz (run 30): SIGNOFF PASS with ``--record`` on the locked D0 limits, setup
  +0.408 ns and hold +0.066 ns at 7.142 ns, 28.661 mW on the workload at that clock against the goal of 36.0 mW, and
  C0's workload figures (2,049, 2, 0). D0's RTL is C0's file for file, its synthesized netlist is proved equal to
  C0's copy, its copy equal to C0's register by register, and its final netlist equal to its copy. Each memory is
  clocked early by the built tree, at least 0.658 ns (DFBs) and 0.536 ns (tables) at slow against the least of 0.6
  and 0.45 ns, and the clock report fails on a memory under its least (seen with 0.7 ns for the DFBs). Both loops
  meet without a speed patch. The outline follows the 52% rule on D0's own netlist (1,781.28 x 2,850.12 um, 93,138
  um2 under the slot) with A0's pins on the same sides in the same order, the fill what-if keeps at least +2.675 ns
  of setup and +0.575 ns of hold, no reset-tree net is flagged for crosstalk, and every own check passed.
- Revision E0 on single-port memories (run 34): SIGNOFF PASS with ``--record`` on the locked E0 limits, with C0's
  workload figures (2,049, 2, 0), the die of 4,359,024 um2 by the 52% rule on E0's own netlist under the slot of
  4,360,000 um2, and the power on the workload under the goal of 24.0 mW. Every module that the memory patch leaves is
  C0's file for file, every locked bench run passes on E0's RTL, E0's DTU and tone ports equal C0's in every cycle of
  the 11 locked runs (up to where the bench's stimulus departs after a lengthened table access in two of them) and of
  the directed runs M1, M2, M3 and the strobe storms, and the words that the reader queues equal C0's byte for byte.
  Each directed run fails on its planted fault, and the queue comparison on sign-off's surviving byte-mask mutant.
  The final netlist is proved equal to E0's copy, the tables are clocked at least 0.3 ns early at slow, the reset and
  ``scan_en`` trees are 5 deep as their sink counts need, global routing has no overflow, and every own check but the
  crosstalk check passes (see Open items).
- Items of earlier releases: A0's trees and channel mouths (run 12), A1's tail fill (run 15), the ``FILL`` read at the
  last tone (run 14), the findings of release 1.0, and the tail-fill rule designed into the base.

Open items
----------

- D1, the tail fill on D0, is held until the amendment is approved, as C1 is (run 31). E1, the tail fill on E0, is
  held likewise (run 35).
- E0's core reset root net, from the bypass beside the ``core_rst_n`` pin to the two halves of the die, is flagged by
  the router's crosstalk check at 0.63 of the supply, and also with the couplings taken at zero, so E0's crosstalk
  check fails. The root halfway (as on D0) deepened the tree to 8 levels and moved the flag to a child, the strongest
  root buffer left it at 0.65, and levels pulled toward the source flagged a level-1 net and overflowed global
  routing; none was taken (run 34).
- E0's bound on the writer's waiting words is derived for strobes up to 8 cycles apart and measured beyond, not proved
  for every stimulus. A table access over AHB-Lite can take one core cycle more than on C0, and in the locked swap and
  race runs the bench's stimulus then departs from C0's, so those two are compared up to that cycle (run 34). E0's
  hold buffers are not split by the corner that needed them, since the repair works on both together and names none.
- The fill stages' netlists against the copies without the fill end with exit 2, which shows nothing. The locked fill
  test on the final netlists shows the fill instead (``make c1-fill-sim``, ``e1-fill-sim``): the stage's netlist
  passes and its mask set's fails on tone bits alone, for C1 and E1 (run 35). For D1 the test fails on D1's netlist
  as on D1's RTL in the four-state simulator at 7.142 ns, where its random draws make lane 0's stop arrive after its
  symbol has ended; sign-off's Verilator run of the same test on D1's netlist passes. ``make d1-fill-sim`` is a
  listed miss (run 35).
- D0's core reset tree is 7 buffers deep where the fanout limit needs 5: the wire from the bypass at the
  ``core_rst_n`` pin to the root, halfway to its children, keeps two repair buffers. The root beside the pin left a
  net across half the die that the router's crosstalk check flagged; a layout that placed each level a share of the
  way to the source had 5 levels and no flag, but its memory output registers' clock arrivals stood 0.557 ns from
  their mean, over the clock report's 0.5 ns, and was not taken (run 30).
- Erratum of the base, B1, A0 and A1. A transfer sampled at the first ``ahb_hclk`` edge after ``ahb_hresetn`` rises
  can be answered ERROR and still be performed, when ``core_rst_n`` rises from 14 ns before to 30 ns after
  ``ahb_hresetn`` (run 17). *Integration* gives the workaround, and these revisions keep the fault.
- A2's flag flop, which A3 keeps, is 788 um from the request, since the derivative's spare rule gave no square near
  the bridge to ``ahb_hclk`` (spares take the clock of most flops in their square). The base has 4 spare flops on
  ``ahb_hclk`` of 284.
- The router does not check ``scan_en`` nets for crosstalk, so none can be flagged. It prints no formula or bar for
  its figure, and the bar of about 0.62 was found by scaling the couplings.
- The testbench takes either core state at an AHB edge within 0.5 ns of a reset edge and models no metastability. The
  sweep does not reach the row "ERROR in cycles n + 1 and n + 2" of *Interface*, section Reset order, which only
  ``core_reset_write`` reaches. ``reset_both`` lets both resets fall at one instant, with no skew between them, and
  releases the AHB reset 0 to 20 ns after the core reset, never before it (run 21). The new flag without its reset is
  a mutant that no test can show, since each edge in the AHB reset loads it with 0.
- B3 and A3 are held until the tail-fill amendment is approved. Their netlists against B2's and A2's copies end with
  exit 2, no relation between the registers found, and a run with both resets named gave no verdict in 30 minutes, so
  the difference is shown by simulation (B3's bench on B2's RTL fails its fill and golden runs), not by the
  equivalence check (run 20). The bench now holds 12 runs, sign-off's maximum, so a further test must join a run.
- A3's mutant 17 (and A1's), a fill-enable tie-low net stuck at 0, survives sign-off's draw and changes nothing, by
  reasoning: the net is driven by a kept tie-low cell.
- Global routing of A0, A1 and A2 ends with 1 gcell edge over its adjusted capacity by one track, 2 after the
  repairs, with free tracks (run 12). Detailed routing is clean.
- The derivative's trees put sinks up to 8 (core reset) and 10 (``scan_en``) buffers from their source, with 1,892
  tree buffers against the 1,726 that the fanout limit alone needs.
- The base's core reset reaches lane 2's table registers through about 20 repair buffers (recovery +2.735 ns at
  slow), and its ``scan_en`` tree has repair buffers up to 14 deep. The base's masks are kept.
- Mutants. Sign-off's draws pass on every configuration. The draws of seed 4 catch 24 of 30 on the base and on B2,
  against the bar of 26. Of its survivors, 10, 12 and 106 are proved equal at their modules' ports, and 3, 11, 16,
  19, 95 and 98 are settled neither by proof nor by test, with the reasons in *Mutants that the ports cannot show*
  (run 22). The step from a module's proof to the block is reasoning.
- The equivalence tool answers a real difference with exit 1 or 2, and only exit 0 passes.
- A1's and A3's floorplan checks read A0's list of kept cells. The fill paths' bound from sign-off's timing is the
  worst slack at the tone register's D pins, whose worst paths start elsewhere, so it is looser than the fill paths'
  own slack, which only the stages' reports give. The stage scripts time with the router's extraction, which read
  hold up to 20 ps better than sign-off's.
- Once, an incremental Verilator build in an existing copy kept its old binary after a one-character testbench edit
  (run 17). Release and CI builds start empty.
- The ``scan_en`` window of *Integration*, section Test, assumes that both clocks rise together at their ports.
- The block has three lanes, since four came to 35,313 cells at the first synthesis, and 36,304 cells are placed
  against the 30,000 estimated, 2,272 of them spares.
- DRC ran without the density rules, which are judged on the filled chip, and the kit's SRAMs are black boxes to DRC
  and LVS. Release runs leave out the kit's extra rules above 10,000 cells, and the runs with ``--record`` ran them
  with no violation.
- The timing views leave out the bridge's crossing bounds, so they are pessimistic there. The abstract's pins are
  reachable only in their own layer from the die edge.
- The AHB scan chain is 107 flops (113 in the derivative), about 0.19 (0.15) of a core chain, against about a third
  in the plan.
- Hold at the fast corner is +0.034 ns on the base, against +0.073 ns before the fill scrambler (run 5).
- C0's weakness is its core reset bound. ``core_rst_n`` reaches the reset synchronizer through 17 repair buffers strung
  from the north edge, and keeps +0.393 ns at 8.695 ns, its worst setup slack, which would be -1.160 ns at 7.142 ns
  (runs 25 and 28). C0's masks are kept as released. D0 removes the cause. Its synchronizer and test-mode bypass stand
  beside the ``core_rst_n`` pin, the reset tree starts at the bypass, and the bound keeps +0.620 ns of recovery at
  7.142 ns through the port's input buffer alone (run 30). C0's hold slack is +0.019 ns, against A2's +0.044 ns
  (run 25). The tree builder's skew bound of 0.22 ns, which saved buffers, hold buffers and 0.22 mW, costs hold margin
  at the fast corner.
- C0's clock tree has 1,400 buffers against A2's 1,299 and 230 mm of clock wire at the tree stage: each of its 162
  gates starts a subtree, which leaves part-filled leaves, and the kit's one clock-gate size drives no register
  directly within the slew aimed at. The trees below closed gates are quiet, so the tree's power fell from 10.3 to
  3.8 mW, but the tree is not the smallest that the slew limit allows.
- C0's reset and ``scan_en`` trees each have a single root below their source. The AHB reset's root drives two
  buffers under the port's input buffer, one level more than a tree rooted at that buffer would need (run 25).
- The spare regions' clock gates have their enables tied low, and the timer does not read the test enable, so the
  constraints hold those enables at 1 by case analysis in both modes. The spare flops are timed as if clocked in
  functional mode, where they are still, which is pessimistic and is what a metal change that takes one makes true.
- C0's register-bank gates and the spare-flop gates are not checked for glitches or enable timing by the equivalence
  check (``control_rule: off``, ``clock_gates: as_enables``); sign-off's timing checks the gates' enable paths. The
  proof of C0's copy against A2's holds ``scan_en`` at 0, so the gates' test enables are compared in no mode.
- The flow's own power report reads a quiet flop's clock pin at 21.2 fJ a cycle, against 42.7 fJ in sign-off's
  per-instance power, because the router counts a pin's internal power group without a ``when`` condition only where
  no condition holds, and sign-off's OpenROAD counts it at every transition on top of the conditional groups (run 29).
  On the same activity the report's flops read 3.36 mW under OpenROAD's on C0's placement and 3.29 mW on the final
  layout. The report also over-reads propagated logic, so it compares stages only.
- The trial stage has no branch for a second change in a region already enabled. Its layout passed sign-off's timing,
  electrical, frozen, constrained and clock checks, scan shift, four-state reset and equivalence with C0's copy
  (``make c0-trial-checks``), but no whole sign-off (run 26).
- D0's memory inputs keep +0.829 ns of setup at slow, on a table's memory enable that the mapper decodes in the cycle,
  not the 5 ns that the plan counted from a register alone. An earlier memory clock would take from it one for one. The
  memory offsets at fast (0.19 to 0.33 ns) are reported and not judged, and the clock report judges those at slow
  without common-path credit (run 30).
- D0's 98 memory read delay buffers are clock cells that the power breakdown counts among the combinational cells, and
  with the memory offsets they widen sign-off's clock skew figure to 0.691 ns (C0 0.279 ns). D0's core reset tree is 7
  buffers deep, its five levels below two repair buffers on the wire from the bypass to the root, which stands halfway
  to its children so that the router flags no net for crosstalk (run 30).
- The flow's power report on D0 reads 25.397 mW at placement and 30.323 mW on the final layout, against sign-off's
  28.661 mW. Its correction for the flops' clock pins at 140 MHz, about 4.0 mW, is scaled from C0's and not measured
  (run 30).
- The GDS files of the two blocks share 353 cells by name with equal contents, in a comparison run once for run 11.
  It is not a standing check.

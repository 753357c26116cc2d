30: Revision D0, the speed grade at 140 MHz
===========================================

Revision D0 is a mask set of ``dtu_enc4`` with C0's function, closed with ``core_clk`` at 7.142 ns. Its sources are
C0's copy with the period in the copy's description and ``+period_ns=7.142`` on every bench run. No speed patch was
needed, since both one-cycle loops meet at placement and on the routed layout (see Loops below), so D0's RTL is C0's
file for file.

Runs: ``make d0-tree`` and ``make d0-synth`` into ``build/enc4_d0``, then ``make d0-layout LAYOUT_CORES=8`` into
``build/flow_d0``, seven times in all (logs ``build/d0_layout1.log`` to ``d0_layout7.log``). The final layout was
built on the layout scripts of commit ff7c911, which are unchanged at daca4e4. On that layout, on commit ff7c911:

.. code-block:: text

   signoff run signoff/dtu_enc4_d0.toml --record --out build/signoff/dtu_enc4_d0

which took 27 minutes and wrote the rows ``dtu_enc4_d0`` of ``runs/signoff.csv``. Beside it ran ``make d0-checks``,
``make d0-fill-path``, ``make d0-views``, ``make d0-abstract-check``, ``make d0-equiv-final``, ``make d0-equiv-c0`` and
``make d0-equiv-c0-registers``. For this record the following ran on the same layout at 4 threads: the flow's power
report at placement and on the final layout, ``make power-breakdown`` and ``make cell-growth`` on D0 and C0, a timer
session on the two loops, and the memory paths counted from sign-off's slack lists.

Verdict: ``SIGNOFF PASS dtu_enc4_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. code-block:: text

   figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=32132
   die_area_um2=5.0769e+06 core_area_um2=4.9795e+06 cell_area_um2=7.5091e+05 wire_length_um=2.9876e+06
   power_mw=28.661 period_ns=7.142 setup_slack_ns=0.40759 hold_slack_ns=0.065583 timed_endpoints=32840
   exceptions=11 excepted_endpoints=498 max_delays_ns=7.142

Layout runs
-----------

The memory clock offsets are built by ``flow/memory_clock.tcl`` after the clock tree, and the core reset synchronizer
and its bypass are fixed beside the ``core_rst_n`` pin by ``flow/reset_sync_place.tcl``. The runs that decided
something were, in order:

===  ====================================  ===============  =====================================================
run  layout                                setup, hold      outcome
===  ====================================  ===============  =====================================================
1    offsets aimed 0.05 ns over the least  +0.443, +0.063   Routing took up to 0.04 ns back. A table was left at
                                                            0.451 ns (least 0.45) and a DFB at 0.611 ns (least
                                                            0.6), so the margin was raised to 0.1 ns.
2    aimed 0.1 ns over, the DFBs' output   +0.409, +0.061   DFBs 0.647 to 0.722 ns and tables 0.534 to 1.686 ns
     registers clocked through up to six                    at slow. The clock report with a least of 0.7 ns for
     buffer levels                                          the DFBs failed on three of them.
..   own checks on layout 2                ..               Only the crosstalk check failed, on
                                                            ``reset_tree_4_0_net`` at 0.65 of the supply.
3-5  the root net spaced or widened        ..               The net stayed flagged at 0.62.
6-7  the reset tree's root midway between  +0.408, +0.066   No net flagged (46 with the couplings taken ten
     the bypass and its children                            times). Final layout, DEF cef5356e, GDS 4dd29539.
===  ====================================  ===============  =====================================================

Runs are numbered as their logs, and slack is in ns. The figures of layouts 1 and 2 are from ``signoff run --only
slack,electrical`` (``build/signoff/d0_try1`` and ``d0_try2``), where both checks passed. The probe of layout 2's
clock report is ``build/d0_probe/clock_fail.log``:

.. code-block:: text

   clock_report: slow FAIL g_lane[0].u_lane.u_dfb.u_sram/B_CLK stands only 0.670 ns before its registers, under its least offset of 0.700 ns
   clock_report: slow FAIL g_lane[2].u_lane.u_dfb.u_sram/B_CLK stands only 0.647 ns before its registers, under its least offset of 0.700 ns
   clock_report: slow FAIL g_lane[3].u_lane.u_dfb.u_sram/B_CLK stands only 0.690 ns before its registers, under its least offset of 0.700 ns
   clock_report: slow FAIL, 3 findings

On the final layout the same probe with a least of 0.75 ns for the DFBs (``build/d0_probe/clock_fail_final.log``)
failed on lanes 0, 2 and 3 (0.742, 0.701 and 0.658 ns) and passed lane 1 (0.768 ns), with exit 2.

The net that the crosstalk check flagged is the core reset tree's root net. On layout 2 the root buffer stood beside
the bypass at the north edge, and its net crossed half the die to the root's two children. The router flagged it
with the couplings taken at zero as well, so its neighbours were not the cause. Layouts 3 to 5, in the trial folder
``build/flow_d0_try``, tried the net at six times the spacing on Metal3 to Metal5 and at three times the width, and
each left it at 0.62. Layout 6 placed the root halfway between the bypass and its children
(``FANOUT_TREE_ROOT_MIDWAY``), with the same five levels, and no net was flagged. Layout 7 rebuilt it in
``build/flow_d0`` to the same DEF (``sha256 cef5356e``). A first sign-off with ``--record`` on layout 2 was stopped
during its DRC check (``build/d0_signoff_record.log``, exit 143), and its folder was written over by the final run.

Timing by path group
--------------------

Worst slack in ns from sign-off's path reports, against C0 at 8.695 ns (record 25) and C0's layout at 7.142 ns with
D0's constraints (record 28). Setup is at slow, and ``path delay`` holds the ``core_rst_n`` bound and the bridge's
crossings.

=====  ====================  ============  =================  ================  ========
mode   check and corner      path group    C0 at 8.695 ns     C0 at 7.142 ns    D0
=====  ====================  ============  =================  ================  ========
func   setup, slow           core_clk      +1.552             -0.001            +0.408
func   setup, slow           path delay    +0.393             -1.160            +0.620
func   setup, slow           asynchronous  +5.834             +4.281            +3.802
func   setup, slow           ahb_clk       +7.868             +7.868            +7.813
func   hold, fast            core_clk      +0.019             +0.019            +0.066
func   hold, fast            asynchronous  +0.253             +0.253            +0.218
func   hold, fast            ahb_clk       +0.078             +0.078            +0.089
func   hold, slow            core_clk      +0.144             +0.144            +0.143
func   hold, slow            asynchronous  +0.715             +0.715            +0.627
shift  setup, slow           path delay    +4.467             +2.914            +3.055
shift  setup, slow           core_clk      +24.845            +24.845           +25.426
shift  hold, fast            core_clk      +0.019             +0.019            +0.066
=====  ====================  ============  =================  ================  ========

By class of path, with each endpoint put in a class by the start and end of its worst path in sign-off's slack list
(``timing/func/CORNER/sta.tsv``), the same classes as record 28. The loops are timed in their own section below.

======================  =========  ===========  ===========  ===========  ==========  ==========
class                   endpoints  setup, slow  setup, slow  hold, fast   hold, fast  hold, slow
..                      on D0      C0 at 7.142  D0           C0 at 7.142  D0          D0
======================  =========  ===========  ===========  ===========  ==========  ==========
memory reads, DFB       128        -0.001       +0.474       +2.033       +1.829      +5.171
memory reads, tables    512        +0.004       +0.408       +1.986       +1.764      +5.027
memory inputs, DFB      344        +1.205       +0.882       +0.060       +0.066      +0.229
memory inputs, tables   1,120      +0.329       +0.829       +0.019       +0.102      +0.368
core reset bound        3          -1.160       +0.620       ..           ..          ..
input ports             229        +0.105       +0.608       +0.064       +0.072      +0.219
output ports            163        +0.941       +1.095       +0.116       +0.135      +0.431
crossings               91         +2.914       +3.055       ..           ..          ..
core reset tree         5,971      +4.281       +3.802       +0.253       +0.218      +0.627
scan paths              6,038      +4.546       +3.105       +0.065       +0.072      +0.143
other                   4,879      +0.088       +0.669       +0.125       +0.150      +0.441
======================  =========  ===========  ===========  ===========  ==========  ==========

The worst setup path is a table read of lane 2 (``u_table_1`` ``A_DOUT[43]`` to ``word_1[43]``, +0.408 ns). The
tightest input port is ``tone_ready[2]`` into the tone output register's hold enable (+0.608 ns, +0.105 on C0's
layout). Of the others, the bridge's access into a lane's read data keeps +0.669 ns and the mapper's tone sizing from
the lane's configuration +0.730 ns, against +0.110 and +0.088 ns on C0's layout. Electrical passed 19 of 19 in both
modes (worst slew 0.340 ns at slow on a table's ``A_DIN[26]`` against 0.595 ns). The clock slew at typical is
119.9 ps (limit 150) and the port-register skew 143 ps at slow (C0 152 ps).

Memory clocks and paths
-----------------------

Offsets from the clock report of ``make d0-checks`` on the final layout (``build/dft4_d0/final.clock_slow.log`` and
``final.clock_fast.log``, written at 15:54 from ``build/dft4_d0/final.def``, whose checksum is the final DEF's), and
each memory's worst setup at slow from sign-off, in ns:

========================  ===============  ===============  =======  =============  ==============
memory                    offset at slow   offset at fast   least    read, setup    inputs, setup
========================  ===============  ===============  =======  =============  ==============
lane 0 DFB                0.742            0.299            0.6      +0.551         +1.413
lane 0 table 0            0.616            0.249            0.45     +0.552         +1.254
lane 0 table 1            0.580            0.239            0.45     +0.512         +0.913
lane 1 DFB                0.768            0.314            0.6      +0.597         +1.547
lane 1 table 0            0.784            0.328            0.45     +0.748         +1.506
lane 1 table 1            0.561            0.227            0.45     +0.428         +1.782
lane 2 DFB                0.701            0.291            0.6      +0.545         +0.882
lane 2 table 0            0.726            0.333            0.45     +0.642         +0.829
lane 2 table 1            0.536            0.190            0.45     +0.408         +1.564
lane 3 DFB                0.658            0.265            0.6      +0.474         +1.417
lane 3 table 0            0.704            0.281            0.45     +0.661         +1.117
lane 3 table 1            0.691            0.273            0.45     +0.643         +1.119
========================  ===============  ===============  =======  =============  ==============

Every offset at slow is over its least (``clock_report: slow PASS``). Lane 3's tables, clocked 1.671 and 1.686 ns
early on layout 2, stand at 0.704 and 0.691 ns on the final layout. The offsets at fast, 0.190 to 0.333 ns, are reported
and not judged. The report takes the memory pin's late arrival against its registers' early arrival, with no
common-path credit, so it is stricter than sign-off's timing of the same reads.

The memory inputs' least setup is on the enables, not the data: lane 2's table 0 ``A_MEN`` keeps +0.829 ns from the
mapper's ``window_word[0]`` through the table read logic, and lane 2's DFB ``B_MEN`` +0.882 ns from the queue's
``read_word[0]``. The plan's "more than 5 ns" for the memory inputs counts the time from the register alone, so it
does not hold for an enable that is decoded in the cycle.

Memory input hold by pin (review row S4), the worst over the four lanes, in ns:

=============  ======  ==========  ==========  ==========================
pin            pins    hold, slow  hold, fast  pins under +0.1 ns at fast
=============  ======  ==========  ==========  ==========================
DFB A_BM       128     +0.229      +0.082      5
DFB A_DIN      128     +0.232      +0.095      2
DFB A_ADDR     36      +0.259      +0.066      7
DFB B_ADDR     36      +0.280      +0.084      5
DFB enables    16      +0.386      +0.093      2
table A_DIN    512     +0.368      +0.102      0
table A_BM     512     +0.990      +0.306      0
table A_ADDR   72      +1.137      +0.344      0
table enables  24      +1.546      +0.488      0
=============  ======  ==========  ==========  ==========================

No memory input is under +0.2 ns at slow, and the worst at typical is +0.140 ns (``A_BM[24]`` of lane 3's DFB). The
shift mode gives the same figures. The classes above were counted from the slack lists with:

.. code-block:: text

   awk -F'\t' '$1 == "slack" { c = ""; if ($7 ~ /u_dfb\.u_sram\//) c = "DFB reads";
     else if ($7 ~ /u_table_.\.u_sram\//) c = "table reads"; else if ($6 ~ /u_dfb\.u_sram\//) c = "DFB inputs";
     else if ($6 ~ /u_table_.\.u_sram\//) c = "table inputs"; else next; k = c " " $3; n[k]++;
     if (!(k in w) || $5 + 0 < w[k]) w[k] = $5 + 0 } END { for (k in n) print k, n[k], w[k] }' \
     build/signoff/dtu_enc4_d0/timing/func/slow_1p08V_125C/sta.tsv

Loops
-----

The packing loop and the RS feedback were timed in an OpenROAD session of their own (not kept in the project), read
with ``constraints/func_d0.sdc`` and the slow Liberty files. At placement it read a DEF written by the router from
``base/3_place.odb`` (``flow/write_def.tcl``, into ``build/d0_record/3_place.def``) with wires estimated from the
placement and ideal clocks. On the final layout it read sign-off's database (``layout/final.odb``) with sign-off's
slow SPEF and propagated clocks, as record 28 did. The packing loop runs from the mapper's pointer, window word,
window halves, their valid bits and the data stage to every mapper and tone output register (420 start flops, 1,050
endpoints), and the RS feedback from the stage registers and ``parity_phase`` to the stage registers (516 start flops,
838 endpoints).

====================  =============================================  =============================================
figure                placement                                      final layout
====================  =============================================  =============================================
packing loop, setup   +0.080 ns, lane 0, ``window_word[7]`` to       +0.954 ns, lane 3, ``low_valid`` to
                      ``c_index[2]``                                 ``c_index[0]``
RS feedback, setup    +2.443 ns, lane 2, ``parity_phase`` to         +1.545 ns, lane 0, ``stage[124]`` to
                      ``stage[84]``                                  ``stage[114]``
packing loop, hold    +0.482 ns                                      +0.420 ns (a scan path into ``window_high``)
RS feedback, hold     +0.500 ns                                      +0.444 ns (a scan path)
====================  =============================================  =============================================

Hold is at slow. C0's layout kept +0.411 and +0.383 ns at 7.142 ns (record 28). At placement the flow has not yet
repaired timing, which it first does at the clock tree, and the packing loop's worst path there runs through a
``nand4_1`` that drives 56 fF at a slew of 1.03 ns. No loop needed restructuring, so D0 has no speed patch.

Core reset
----------

The synchronizer's two flops and the bypass multiplexer stand in the core's top row within 35 um of the
``core_rst_n`` pin (pin at x = 712.32 um on the north edge). The port reaches them through its input buffer alone:

.. code-block:: text

   3.9000    6.1256 ^ input external delay
   0.0105    6.1361 ^ core_rst_n (in)
   0.1627    6.2988 ^ input57/X (sg13g2_buf_1)
   0.0009    6.2997 ^ u_core_reset.meta$_DFF_PN0_/RESET_B (sg13g2_dfrbpq_1)
   7.1420    7.1420   max_delay
  -0.2220    6.9200   library recovery time
             0.6202   slack (MET)

Following ``core_rst_n`` through single-input buffers in each final DEF finds the input buffer alone on D0, and the
input buffer and 16 ``load_slew`` repair buffers on C0 (17 buffers from the north edge, as record 25 gives). The bound
keeps +0.620 ns of recovery at slow at 7.142 ns, against C0's +0.393 ns at 8.695 ns and -1.160 ns at 7.142 ns. The
reset tree starts at the bypass output. Its five levels sit below two repair buffers on the wire from the bypass down
to the root, so the reset-tree report counts a depth of 7 at every core-reset sink (C0 5). Recovery at the sinks
keeps +3.802 ns at slow and removal +0.218 ns at fast.

Crossings and ports
-------------------

The bridge's crossings keep +3.055 ns under their one-period bound of 7.142 ns (C0's layout +2.914 ns), and sign-off's
crossings check passed 7 of 7 (430 crossings). Both halves of the bridge stay in the north strip. The ports meet
their budgets, with ``tone_ready`` as given above.

Area, cells and buffers
-----------------------

===================================  ======================  ======================
figure                               C0 (record 25)          D0
===================================  ======================  ======================
synthesized standard-cell area       536,168 um2             540,324 um2 (+4,156)
synthesized cells (sign-off)         31,317                  32,132
die                                  1,779.84 x 2,850.12 um  1,781.28 x 2,850.12 um
die area                             5,072,758 um2           5,076,862 um2
under the slot of 5,170,000 um2      97,242 um2              93,138 um2
utilization, core less keep-out      51.9% planned, 53.9%    52.0% planned, 54.0%
                                     placed                  placed
cell area                            743,423 um2             750,913 um2
placed cells                         42,714                  43,394
clock tree and memory clock buffers  1,400                   1,334
memory read delay buffers            0                       98
hold buffers                         350                     474
timing and electrical repair         3,828                   3,416
spares                               6.09% of cell area      6.02% of cell area
signal wire                          2,959,024 um            2,987,634 um
static IR drop, worst rail           0.078%                  0.102%
===================================  ======================  ======================

The first synthesis at 7.142 ns gave 32,144 cells with the 12 macros and 540,324 um2 of standard cells, 4,156 um2
above C0's against the headroom of about 45,000 um2, so the outline by the 52% rule fits the slot
(``dtu_enc4_d0`` in ``flow/outline.tcl``). C0's counts are from ``make cell-growth`` on C0's final DEF, with its one
ECO-stage hold buffer among the hold buffers. The 98 read delay buffers (``memory_read_delay_*``, ``sg13g2_buf_2``)
carry the clock to the registers behind the DFB outputs below their leaves. D0 holds 124 hold buffers more than C0,
and their cause was not taken apart by corner. Global routing ended with no overflow and, after the repairs,
1 gcell edge over its adjusted capacity by one track with free tracks. Detailed routing and DRC were clean.

Power
-----

Sign-off's power on the workload at 7.142 ns is **28.661 mW**, against the goal of 36.0 mW and the plan's estimate of
29.1 mW (C0's 23.889 mW scaled by 140/115). The run takes 1,516,485 ns (C0 1,667,188 ns) and 43,464 nJ (C0
39,827 nJ). By kind (``make power-breakdown``, rows summing to ``power_mw`` within 0.000%):

===================  ======  ======  ======  ======  ======
kind                 C0              D0              change
-------------------  --------------  --------------  ------
..                   cells   mW      cells   mW      mW
===================  ======  ======  ======  ======  ======
flops                5,689   8.572   5,689   10.147  +1.575
macros               12      8.100   12      9.255   +1.155
clock buffers        1,400   3.783   1,334   5.049   +1.266
combinational cells  32,141  3.056   32,769  3.761   +0.705
clock gates          117     0.210   117     0.251   +0.041
spare clock gates    90      0.076   90      0.092   +0.016
hold buffers         350     0.063   474     0.071   +0.008
spare cells          2,882   0.029   2,880   0.035   +0.006
total                ..      23.889  ..      28.661  +4.772
===================  ======  ======  ======  ======  ======

The breakdown sorts cells by name, so the 98 read delay buffers fall among the combinational cells, with 0.229 mW.
Sign-off's own figures, C0 against D0: clock 4.068 against 5.621 mW, sequential 8.600 against 10.182, combinational
3.120 against 3.603, macro 8.100 against 9.255, internal 18.616 against 22.267, switching 5.259 against 6.380 and
leakage 0.014 against 0.014. Against the clocks' ratio of 1.22, the flops rise by 1.18, the clock buffers by 1.33
(with fewer buffers), the combinational cells by 1.23 (with the read delay buffers) and the macros by 1.14.

The flow's power report (``make power-report POWER_HOME=build/enc4_d0 CORE_PERIOD_NS=7.142
POWER_SDC=constraints/func_d0.sdc POWER_DIR=build/d0_record/power``, with ``POWER_ODB`` the placement's
``base/3_place.odb`` and then the final ``eco/6_final.odb`` with ``POWER_SPEF`` its ``6_final.spef``) ran on D0's own
workload dump (BENCH PASS with 2,049, 2 and 0). C0's columns are record 25's placement and record 29's final layout,
in mW:

=================  ===============  ===============  ===============  ===============
group              C0, placement    D0, placement    C0, final        D0, final
=================  ===============  ===============  ===============  ===============
clock network      0.822            0.969            4.754            6.637
registers          6.249            7.324            6.051            7.104
combinational      6.309            6.826            5.821            6.344
macros             8.101            9.256            8.100            9.255
spares             0.840            1.022            0.740            0.903
hold buffers       0                0                0.073            0.080
total              22.322           25.397           25.539           30.323
sign-off           ..               ..               23.889           28.661
=================  ===============  ===============  ===============  ===============

``power: PASS, 25.397 mW on the workload`` at placement and ``power: PASS, 30.323 mW`` on the final layout. The
report's clock network holds 1,432 buffers and inverters on the final layout, the read delay buffers among them. As
record 29 gives, the report reads the flops short by about 0.58 uW a flop at C0's 115 MHz. The energy a cycle is the
same at 140 MHz, so the shortfall scales to about 0.71 uW a flop, 4.0 mW over the 5,689 flops. With it the placement
reads about 29.4 mW against sign-off's 28.661 mW. That correction is scaled, not measured: OpenROAD was not run on
D0's activity as it was on C0's. Between the two revisions the report rises by 13.8% at placement and 18.7% on the
final layout, and sign-off by 20.0%.

Fill paths
----------

``make d0-fill-path`` on the final layout, with its extracted parasitics and each lane's fill enables moved to 1, in
ns (at least 1 ns of setup at slow and 0 of hold):

=====  ===========  ==========  ==========
lane   setup, slow  hold, fast  hold, slow
=====  ===========  ==========  ==========
0      +4.034       +0.575      +1.485
1      +2.675       +0.714      +1.823
2      +3.783       +0.622      +1.609
3      +3.749       +0.610      +1.588
=====  ===========  ==========  ==========

All three runs end ``fill path: fill paths: PASS, 0 failed``. The figures of commit 65a5ad3 (+2.823, +0.537 and
+1.387 ns) were those of an earlier layout.

Checks on D0
------------

- Equivalence: D0's RTL is C0's file for file, D0's synthesized netlist is proved equal to C0's copy with the
  registers free (``build/d0_equiv_c0.log``), and D0's copy is proved equal to C0's copy register by register in both
  jobs (``make d0-equiv-c0-registers``). D0's final netlist is proved equal to the copy's RTL (``make
  d0-equiv-final``), all with exit 0. That target first ran in C0's copy, whose RTL is D0's file for file
  (``build/d0_d0-equiv-final.log``). Since commit 5604f41 it reads D0's own copy, and it gave exit 0 again in
  ``build/eq4_d0``. Sign-off's own checks proved 5,693 next states, 5,689 clocks and resets and
  3,520 macro inputs equal to the synthesized netlist and to the RTL.
- Mutants: all 27 of 30 (90%) and control 20 of 20 (100%). The survivors are 14, 16 and 19, as on C0. Coverage is
  100% of lines and 99.716% of branches (351 of 352).
- Own checks (``make d0-checks``), all passed: floorplan (54.0%, keep-out, pin sides, layers), scan check (8 chains on
  ``core_clk`` of 741 to 742 flops and 1 on ``ahb_hclk`` of 112, spares 6.02%), spare reach (106 AHB registers, the
  farthest 55.8 um from a spare flop on ``ahb_clk``), scan-shift simulation through the 9 chains, four-state reset
  (three seeds), clock report with the offsets above, scan-enable timing (6,209 of 6,209 pins at both corners, so
  ``scan_en`` may change from 0.786 to 37.576 ns after a shift clock edge), reset and ``scan_en`` tree report, and
  crosstalk (no net flagged, 46 with the couplings taken ten times, the worst ``reset_tree_0_591_net`` at 0.74).
- Views: ``make d0-views`` into ``build/views4_d0`` with ``views check: all passed``. ``make d0-abstract-check``
  passed against A0's and C0's LEF: the same 282 pins on the same sides in the same order. Against C0 no pin moves
  along the west or east side, the east pins stand 1.44 um further east with the wider die, and 98 of the 118 north
  pins move 1.92 um east. Against A0 the pins move by up to 26.88, 28.56 and 13.44 um on the west, east and north
  sides.
- Power sources: ``scripts/power_sources.py`` on the final DEF gives the 416 VDD and 431 VSS feed points of
  ``signoff/dtu_enc4_d0.toml``, C0's points.

Checksums and picture
---------------------

``runs/dtu_enc4_d0_masks.txt`` (``make d0-masks-record``) holds the final DEF (cef5356e) and GDS (4dd29539) with the
tool and kit versions. ``runs/layout_dtu_enc4_d0.png`` is D0's final layout after its ECO stage (``make pictures``),
with C0's plan: lane 0 stacked beside the keep-out, lanes 1 to 3 with the DFB at the west and the tables side by
side, and the north strip at the top.

Not done, and weak points
-------------------------

- The table enables keep +0.829 ns at slow, and the plan's figure of more than 5 ns for the memory inputs does not
  hold. They are met, and an earlier memory clock would take from them one for one.
- The offsets at fast (0.190 to 0.333 ns) are reported and not judged, and the clock report judges the offsets at
  slow without common-path credit.
- The 98 read delay buffers are clock cells that the power breakdown counts as combinational. Sign-off's skew figure
  over the whole clock tree, which they and the memory offsets widen on purpose, is 0.691 ns (C0 0.279 ns).
- The reset tree's root wire from the north edge keeps two repair buffers, so the tree is 7 deep, not 5: a listed
  miss against the rule that the reset and ``scan_en`` trees be no deeper than the fanout limit needs. A trial
  layout after the release build had started (in ``build/flow_d0_try``, not committed) placed each level's buffers a
  share of the way from their group's centroid to the source (the leaves none, the root all, a quarter more a
  level): the core reset tree then had its 5 levels with no repair buffer, the AHB reset tree 4 and ``scan_en`` 5,
  the router's crosstalk check flagged no net (85 with the couplings x10), and sign-off's slack and electrical
  checks passed (setup +0.551 ns, hold +0.049 ns; ``build/signoff/d0_try8``). The clock report failed it, though:
  with the registers behind the memories delayed further, the memory output registers' arrivals stood 0.557 ns from
  their mean at slow, over the report's 0.5 ns. It was not taken, for want of time to close both before the release.
- The power report's correction at 140 MHz is scaled from C0's and not measured, and the rise of the macros' power
  by 1.14 against the clocks' 1.22 was not looked into.
- The loops were timed in a session outside the project, which is not kept.
- The typical corner was timed by sign-off and is given only for the memory input hold.

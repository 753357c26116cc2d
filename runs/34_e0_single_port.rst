34: Revision E0 on single-port memories
========================================

Revision E0 is a mask set of ``dtu_enc4`` with C0's function at 115 MHz on single-port memories. Each lane holds one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for both bit tables and one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as its DFB, 8
macros of 1,374,664 um2 against C0's 12 of 1,803,416 um2. Its sources are C0's copy with ``eco/memories.patch``
applied last (``make e0-tree``), which changes the memory wrappers, the table port, the DFB writer, the reader and
the lane.

Runs: ``make e0-tree e0-bench e0-synth`` into ``build/enc4_e0``, then ``make e0-place e0-layout LAYOUT_CORES=8`` into
``build/flow_e0``, eight times in all (logs ``build/e0_place1.log`` to ``e0_place7.log`` and ``e0_layout1.log`` to
``e0_layout8.log``). On the final layout, built on the scripts of commit 3b9caa5:

.. code-block:: text

   signoff run signoff/dtu_enc4_e0.toml --record --out build/signoff/e0_record

which took 38 minutes beside ``make e0-checks`` and wrote the rows ``dtu_enc4_e0`` of ``runs/signoff.csv``. Beside it
or after it ran ``make e0-equiv-final``, ``e0-fill-path``, ``e0-same-modules``, ``e0-loops``, ``e0-views``,
``e0-abstract-check`` and ``make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_e0``, and ``python3
scripts/path_classes.py`` on E0's and C0's sign-off folders (C0's from record 25, ``build/signoff/enc4_c0_record``).

Verdict: ``SIGNOFF PASS dtu_enc4_e0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. code-block:: text

   figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=33948
   die_area_um2=4.3465e+06 core_area_um2=4.2564e+06 cell_area_um2=8.2229e+05 wire_length_um=2.7828e+06
   power_mw=23.897 period_ns=8.695 setup_slack_ns=1.0798 hold_slack_ns=0.062 timed_endpoints=36488
   exceptions=11 excepted_endpoints=498 max_delays_ns=8.695

Sources
-------

Every locked bench run passes on E0's RTL in both simulators with the workload's figures 2,049, 2 and 0 (``make
e0-bench``). The file-for-file check passes (``make e0-same-modules``): 21 modules equal C0's, and the 6 that the patch
lists differ. A first version of the patch let the reader's dropped read in a restart cycle use the DFB port. A run of
strobes 5 to 9 cycles apart after a backlog then overflowed the writer's two waiting words, and the tone ports
differed from C0's in 56 to 307 cycles. The patch now keeps that read off the macro (commit 92f8610), and a sweep of
strobe spacings from 3 to 20 cycles matched C0 in every cycle with at most two waiting words. A guard that gave the
writer the port when its waiting words were full was tried and taken out: it never acted in any run, and its cells
took the derived die over the slot (below).

Synthesis and outline
---------------------

========================  ===========  ===========  ==========
first synthesis           C0           E0           change
========================  ===========  ===========  ==========
standard cells, um2       536,168      598,930      +62,763
flops                     5,689        6,641        +952
clock gates               117          157          +40
macros, um2               1,803,420    1,374,664    -428,756
========================  ===========  ===========  ==========

The additions are over the plan's estimate of about 45,000 um2 and within its headroom of about 80,000 um2. E0 holds
about 238 flops a lane more than C0: the table's holding register (60 of its 64 bits, the spare bit of each entry
being unread), the assembled word with its byte mask and address, two waiting words with their addresses, the
forwarding capture and the read address. The 52% rule on E0's netlist gives a core of 1,627.20 x 2,615.76 um and a die
of 1,647.36 x 2,638.44 um = 4,346,472 um2, 13,528 um2 under the slot of 4,360,000 um2, frozen under ``dtu_enc4_e0``.
The netlist with the guard above gave 1,650.24 x 2,642.22 um = 4,360,254 um2.

Layout runs
-----------

======  ====================================  ===============  =========================================================
run     layout                                setup, hold      outcome
======  ====================================  ===============  =========================================================
1       rows at the bottom of each strip,     +1.029, +0.100   Global routing left 27 gcell edges one track over beside
        DFB flush with the west edge, two     (flow)           lane 1's DFB, west of it and between it and the table.
        halos between DFB and table                            Placement had swapped lane 0's and lane 1's encoders
                                                               across lane 1's row.
2       lanes as regions of their strips      ..               Placement refused: cells of no region could use only the
                                                               north strip (141% there).
3       20 um west gap, 40 um between the     .., 3 edges      The swap stayed, and three edges stayed over between
        macros                                                 lane 1's DFB and table.
4       port registers fixed at their pins    .., 6 edges      Only from the second global placement on; the first,
        from the pin placement on                              without pins, had already swapped the encoders.
5       port registers at their lanes' pin    -0.177 placed    Lane 0's encoder back in its strip (x 973, y 489).
        groups from the floorplan on
6, 7    patch without the guard, outline      +0.428 placed,   No overflow. Own checks: the pin groups of lane 3 above
        frozen                                +1.027, +0.100   the floorplan check's strip, six spare squares above the
                                                               tables empty, a DFB clock 0.080 ns late, the floorplan
                                                               check unable to read a localparam, and the core reset
                                                               root net flagged by the crosstalk check.
8       pins level with the pin channels,     +1.009, +0.100   Final layout: no overflow, every own check but the
        spares by rows, DFB clocks 0.1 ns                      crosstalk check passes. DEF 243a8710, GDS 0ff93e97.
        early
======  ====================================  ===============  =========================================================

Runs 5 to 7 also tried the crosstalk flag: the root halfway between the bypass and its children (as on D0) moved the
flag to a level-3 net and deepened the tree to 8 levels; the strongest buffer at the root left it at 0.65 of the
supply; levels pulled toward the source in proportion to their depth cleared the root but flagged a level-1 net
(0.62) and left 8 gcell edges over at global route. None was taken (see Open below).

Timing by class of path
-----------------------

Worst slack in ns of ``func`` from sign-off's slack lists (``scripts/path_classes.py``), against C0's sign-off of
record 25.

======================  ==========  ===========  ===========  ===========  ==========  ==========
class                   endpoints   setup, slow  setup, slow  hold, fast   hold, fast  hold, slow
..                      on E0       C0           E0           C0           E0          E0
======================  ==========  ===========  ===========  ===========  ==========  ==========
memory reads, DFB       128         +1.552       +1.689       +2.033       +1.988      +5.500
memory reads, tables    496         +1.557       +1.080       +1.986       +2.086      +5.836
memory inputs, DFB      304         +2.758       +2.162       +0.060       +0.071      +0.230
memory inputs, tables   564         +1.882       +2.258       +0.019       +0.184      +0.463
core reset bound        1           +0.455       +2.133       ..           ..          ..
input ports             211         +1.658       +1.881       +0.073       +0.098      +0.340
output ports            163         +2.494       +2.900       +0.116       +0.138      +0.410
crossings               166         +4.467       +5.580       +0.127       +0.156      +0.462
core reset tree         6,925       +0.393       +1.897       +0.253       +0.231      +0.662
scan paths              6,918       +3.064       +2.896       +0.064       +0.062      +0.199
other                   5,831       +1.641       +1.836       +0.125       +0.126      +0.330
======================  ==========  ===========  ===========  ===========  ==========  ==========

The class is that of the endpoint's worst path. The table reads hold E0's worst setup path (``held_word`` of lane 1
from its macro's ``A_DOUT``). The memory inputs' worst hold is +0.071 ns at fast and +0.230 ns at slow at the DFBs,
+0.184 and +0.463 ns at the tables.

Both loops (``make e0-loops``, build/loops/e0_place.txt and e0_final.txt), worst setup at slow over the four lanes:

=============  ==========  ===========================
loop           placement   final, sign-off parasitics
=============  ==========  ===========================
packing        +0.713      +1.847
RS feedback    +3.492      +3.157
=============  ==========  ===========================

Memory clocks
-------------

The clock report (``build/dft4_e0/final.clock_slow.log`` and ``_fast.log``) gives each macro's clock pin against the
earliest early arrival at the registers behind its outputs, judged at slow with a least of 0.3 ns for the tables and
0 for the DFBs:

=====  =================  =================  =================  =================
lane   table, slow        table, fast        DFB, slow          DFB, fast
=====  =================  =================  =================  =================
0      0.548              0.261              0.092              0.030
1      0.502              0.200              0.287              0.109
2      0.735              0.317              0.094              0.033
3      0.790              0.330              0.098              0.034
=====  =================  =================  =================  =================

The report was seen to fail on run 7, where lane 0's DFB clock stood 0.080 ns after its registers.

Trees, hold and cells
---------------------

The core reset and ``scan_en`` trees are 5 levels deep in every group, as their sink counts (6,856 and 7,201) need at
a fanout of 8, the AHB reset tree 3 to 4 (``make e0-checks``, reset tree report). The core reset synchronizer and its
bypass stand beside the ``core_rst_n`` pin, and the core reset bound keeps +2.133 ns. Hold is repaired on the slow and
fast corners together: 486 hold buffers after the clock tree and 230 after global routing, 716 in all against C0's
350. The repair reports no corner for a buffer, so the buffers are not split by corner. Clock buffers number 1,534
against C0's 1,400. Spares are 6.11% of standard-cell area in 339 squares, and an ``ahb_clk`` spare flop is within
150 um of every AHB register (spare reach PASS).

Power by kind on the workload at typical (``make power-breakdown``), in mW:

======================  =======  =======
kind                    C0       E0
======================  =======  =======
macros                  8.100    6.745
flops                   8.572    9.208
clock buffers           3.783    4.148
combinational cells     3.056    3.336
clock gates             0.210    0.293
hold buffers            0.063    0.064
spares and gates        0.105    0.105
total                   23.889   23.897
======================  =======  =======

The DFBs fall from 0.832 to 0.216 mW a lane with one write a word, and the tables' macros take more for their larger
reads. The flops, clock buffers and gates that E0 adds take back almost all of it, so E0 ends 0.008 mW over C0 and
0.103 mW under its goal of 24.0 mW, against the plan's estimate of about 21 mW.

Own checks
----------

``make e0-checks`` on the final layout: floorplan check PASS (pins, rows, keep-out, macro rows, spares), scan check
PASS, spare reach PASS, scan shift through 9 chains PASS, four-state reset PASS, clock report PASS at both corners,
scan-enable timing PASS, reset tree report PASS. The crosstalk check fails: its control run with no couplings flags
``reset_tree_4_0_net`` at 0.64 of the supply. The fill what-if (``make e0-fill-path``) gives at least +4.906 ns setup
at slow, +0.645 ns hold at fast and +1.663 ns hold at slow. E0's final netlist is proved equal to E0's copy
(``make e0-equiv-final``, exit 0). The abstract keeps A0's and C0's pin sides and order (``make e0-abstract-check``).

Function against C0
-------------------

``make e0-compare`` ran the 11 locked bench runs on C0's and E0's RTL in the four-state simulator and matched the DTU
and tone ports in every cycle, 835,392 cycles in all. In swap and race a table write deferred by a mapper read ends
its AHB transfer one ``ahb_hclk`` cycle later, and the bench then starts its next strobe later, so these two are
compared up to the cycle where the bench's inputs depart (3,232 and 1,076), after the AHB response as the first
difference of all. ``make e0-directed`` ran the directed runs (M1, M2, strobe storms, M3) with their coverage bins and
matched C0 in 181,620 cycles, and each planted fault of ``make e0-directed-planted`` was seen. ``make e0-monitors``: the
longest run of DFB reads is 7, at most 2 words wait, and a table access waits at most 1 core cycle more than on C0.

Open
----

- The crosstalk check fails on the core reset tree's root net, flagged even with no couplings, so the cause is not its
  neighbours. The three cures tried (above) each broke another rule.
- The bound on the waiting words is derived for strobes up to 8 cycles apart and measured beyond (*DTU encoder array*,
  section Single-port memories).
- Sign-off's mutant draw left survivor 25 in the writer's byte mask logic, which changes only bytes that no frame
  reads, so the port comparisons can't see it.
- The hold buffers are not split by the corner that needed them.

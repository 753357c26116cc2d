34: Revision E0 on single-port memories
========================================

Revision E0 is a mask set of ``dtu_enc4`` with C0's function at 115 MHz on single-port memories. Each lane holds one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for both bit tables and one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` as its DFB, 8
macros of 1,374,664 um2 against C0's 12 of 1,803,416 um2. Its sources are C0's copy with ``eco/memories.patch``
applied last (``make e0-tree``), which changes the memory wrappers, the table port, the DFB writer, the reader and
the lane.

Runs: ``make e0-tree e0-bench e0-synth`` into ``build/enc4_e0``, then ``make e0-place e0-layout LAYOUT_CORES=8`` into
``build/flow_e0``, twelve times in all (logs ``build/e0_place1.log`` to ``e0_place10.log`` and ``e0_layout1.log`` to
``e0_layout12.log``). On the final layout, built on the sources and scripts of commit 5f4ba5f:

.. code-block:: text

   signoff run signoff/dtu_enc4_e0.toml --record --out build/signoff/enc4_e0

which took 27 minutes beside ``make e0-checks`` and E0's comparisons with C0, and wrote the rows ``dtu_enc4_e0`` of ``runs/signoff.csv``. Beside it
or after it ran ``make e0-equiv-final``, ``e0-fill-path``, ``e0-same-modules``, ``e0-loops``, ``e0-views``,
``e0-abstract-check`` and ``make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_e0``, and ``python3
scripts/path_classes.py`` on E0's and C0's sign-off folders (C0's from record 25, ``build/signoff/enc4_c0_record``).

Verdict: ``SIGNOFF PASS dtu_enc4_e0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. code-block:: text

   figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=34745
   die_area_um2=4.359e+06 core_area_um2=4.2688e+06 cell_area_um2=8.171e+05 wire_length_um=2.7324e+06
   power_mw=23.757 period_ns=8.695 setup_slack_ns=1.0906 hold_slack_ns=0.035308 timed_endpoints=36496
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
took the derived die over the slot (below). A version whose writer dropped its words at a stop matched C0's ports,
but the queue comparison's stop run showed other ``tone_bits`` than C0 while ``tone_valid`` was low. The writer now
writes its last words out after a stop, a partial word with its byte mask, on a clock gate of its own that stays open
until it has (commits fca3c5c and 5f4ba5f); holding the lane's own gate open instead changed the tone register's
bits while ``tone_valid`` was low in the locked leftover and corners runs.

Synthesis and outline
---------------------

========================  ===========  ===========  ==========
first synthesis           C0           E0           change
========================  ===========  ===========  ==========
standard cells, um2       536,168      605,674      +69,506
flops                     5,689        6,641        +952
clock gates               117          161          +44
macros, um2               1,803,420    1,374,664    -428,756
========================  ===========  ===========  ==========

The additions are over the plan's estimate of about 45,000 um2 and within its headroom of about 80,000 um2. E0 holds
about 238 flops a lane more than C0: the table's holding register (60 of its 64 bits, the spare bit of each entry
being unread), the assembled word with its byte mask and address, two waiting words with their addresses, the
forwarding capture and the read address. The 52% rule on E0's netlist gives a core of 1,629.60 x 2,619.54 um and a die
of 1,649.76 x 2,642.22 um = 4,359,024 um2, 976 um2 under the slot of 4,360,000 um2, frozen under ``dtu_enc4_e0``.
Synthesis of the earlier versions of the patch gave between 598,130 and 606,139 um2, and the version with the guard
a die of 4,360,254 um2, over the slot. The outline was frozen again at each version, since no mask set of E0 had been
recorded before this one.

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
8       pins level with the pin channels,     +1.009, +0.100   No overflow; every own check but the crosstalk check
        spares by rows, DFB clocks 0.1 ns                      passes.
        early
9, 10   the writer's words written out at a   +0.870, +0.100   Two gcell edges over where the buses pass the tables'
        stop, outline frozen again            (flow)           east sides; with a soft blockage of the bus channel's
                                                               width there, no overflow at any global route.
11, 12  the writer's own clock gate, outline  +0.431 placed,   Final layout: no overflow at any global route, every own
        frozen again                          +1.073, +0.100   check but the crosstalk check passes. DEF 6262bcd6,
                                                               GDS 30278afc.
======  ====================================  ===============  =========================================================

Runs 6 to 8 also tried the crosstalk flag: the root halfway between the bypass and its children (as on D0) moved the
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
memory reads, DFB       128         +1.552       +1.487       +2.033       +1.974      +5.389
memory reads, tables    496         +1.557       +1.091       +1.986       +1.687      +5.173
memory inputs, DFB      304         +2.758       +2.461       +0.060       +0.041      +0.175
memory inputs, tables   564         +1.882       +1.853       +0.019       +0.128      +0.243
core reset bound        1           +0.455       +2.393       ..           ..          ..
input ports             173         +1.658       +1.739       +0.073       +0.035      +0.065
output ports            163         +2.494       +2.669       +0.116       +0.129      +0.452
crossings               179         +4.467       +2.889       +0.127       +0.138      +0.386
core reset tree         6,925       +0.393       +2.154       +0.253       +0.227      +0.684
scan paths              6,916       +3.064       +2.984       +0.064       +0.061      +0.147
other                   5,862       +1.641       +1.445       +0.125       +0.110      +0.359
======================  ==========  ===========  ===========  ===========  ==========  ==========

The class is that of the endpoint's worst path, and the crossings' bound is one core period. The table reads hold
E0's worst setup path (``held_word`` from its macro's ``A_DOUT``), and an input port its worst hold. The memory
inputs' worst hold is +0.041 ns at fast and +0.175 ns at slow at the DFBs, +0.128 and +0.243 ns at the tables.

Both loops (``make e0-loops``, build/loops/e0_place.txt and e0_final.txt), worst setup at slow over the four lanes:

=============  ==========  ===========================
loop           placement   final, sign-off parasitics
=============  ==========  ===========================
packing        +1.379      +1.865
RS feedback    +4.187      +2.965
=============  ==========  ===========================

Memory clocks
-------------

The clock report (``build/dft4_e0/final.clock_slow.log`` and ``_fast.log``) gives each macro's clock pin against the
earliest early arrival at the registers behind its outputs, judged at slow with a least of 0.3 ns for the tables and
0 for the DFBs:

=====  =================  =================  =================  =================
lane   table, slow        table, fast        DFB, slow          DFB, fast
=====  =================  =================  =================  =================
0      0.630              0.250              0.207              0.071
1      0.616              0.259              0.419              0.126
2      0.563              0.260              0.041              0.041
3      1.326              0.640              0.194              0.046
=====  =================  =================  =================  =================

The report was seen to fail on run 7, where lane 0's DFB clock stood 0.080 ns after its registers. Lane 3's table
is clocked 1.326 ns early, since its clock pin climbed to a net above the others.

Trees, hold and cells
---------------------

The core reset and ``scan_en`` trees are 5 levels deep in every group, as their sink counts (6,856 and 7,201) need at
a fanout of 8, the AHB reset tree 3 to 4 (``make e0-checks``, reset tree report). The core reset synchronizer and its
bypass stand beside the ``core_rst_n`` pin, and the core reset bound keeps +2.393 ns. Hold is repaired on the slow and
fast corners together: 667 hold buffers after the clock tree and 189 after global routing, 856 in all against C0's
350. The repair reports no corner for a buffer, so the buffers are not split by corner. Clock buffers number 1,583
against C0's 1,400. Spares are 6.17% of standard-cell area in 339 squares, and an ``ahb_clk`` spare flop is within
150 um of every AHB register (spare reach PASS).

Power by kind on the workload at typical (``make power-breakdown``), in mW:

======================  =======  =======
kind                    C0       E0
======================  =======  =======
macros                  8.100    6.744
flops                   8.572    9.207
clock buffers           3.783    4.171
combinational cells     3.056    3.096
clock gates             0.210    0.307
hold buffers            0.063    0.129
spares and gates        0.105    0.103
total                   23.889   23.757
======================  =======  =======

The DFBs fall from 0.832 to 0.216 mW a lane with one write a word, and the tables' macros take more for their larger
reads. The flops, clock buffers and gates that E0 adds take back most of it, so E0 ends 0.132 mW under C0 and 0.243
mW under its goal of 24.0 mW, against the plan's estimate of about 21 mW.

Own checks
----------

``make e0-checks`` on the final layout: floorplan check PASS (pins, rows, keep-out, macro rows, spares), scan check
PASS, spare reach PASS, scan shift through 9 chains PASS, four-state reset PASS, clock report PASS at both corners,
scan-enable timing PASS, reset tree report PASS. The crosstalk check fails: its control run with no couplings flags
``reset_tree_4_0_net`` at 0.63 of the supply. The fill what-if (``make e0-fill-path``) gives at least +4.587 ns setup
at slow, +0.734 ns hold at fast and +1.883 ns hold at slow. E0's final netlist is proved equal to E0's copy
(``make e0-equiv-final``, exit 0). The abstract keeps A0's and C0's pin sides and order (``make e0-abstract-check``).

Function against C0
-------------------

``make e0-compare`` ran the 11 locked bench runs on C0's and E0's RTL in the four-state simulator and matched the DTU
and tone ports in every cycle, 835,392 cycles in all. In swap and race a table write deferred by a mapper read ends
its AHB transfer one ``ahb_hclk`` cycle later, and the bench then starts its next strobe later, so these two are
compared up to the cycle where the bench's inputs depart (3,232 and 1,076), after the AHB response as the first
difference of all. ``make e0-directed`` ran the directed runs (M1, M2, strobe storms, M3) with their coverage bins and
matched C0, and each planted fault of ``make e0-directed-planted`` was seen. ``make e0-queue-compare`` compared the
words that the reader queues on C0 and E0 byte for byte: 5 of 5 directed runs (213,236 bytes, the stop run among
them) and 11 of 11 locked runs (446,428 bytes) match, and ``make e0-queue-planted`` sees sign-off's surviving byte-mask
mutant (below) at cycles 48,458 and 2,594. ``make e0-monitors``: the longest run of DFB reads is 7, at most 2 words
wait, and a table access waits at most 1 core cycle more than on C0. These ran on the sources of commit 5f4ba5f.

Open
----

- The crosstalk check fails on the core reset tree's root net, flagged even with no couplings, so the cause is not its
  neighbours. The three cures tried (above) each broke another rule.
- The bound on the waiting words is derived for strobes up to 8 cycles apart and measured beyond (*DTU encoder array*,
  section Single-port memories).
- Sign-off's mutant draw left survivor 25 in the writer's byte-mask logic, which
  changes only bytes that no frame reads, so the port comparisons can't see it. The queue comparison catches it.
- The hold buffers are not split by the corner that needed them.

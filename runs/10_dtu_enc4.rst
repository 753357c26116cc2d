Four-lane derivative dtu_enc4: first pass and closure
=====================================================

The derivative is built by ``make enc4-tree`` from a copy of the committed tree with ``eco/swap_late.patch``, four
lanes and every module prefixed ``dtu_enc4_``, then synthesized (``make enc4-synth``: 36,927 cells, 5,688 registers)
and laid out by the base's flow (``make enc4-layout``). The outline that the base's rule gives at the first floorplan
is 1,797.12 x 2,876.58 um (5,169,560 um2), 52.0% planned, and it is frozen in ``flow/outline.tcl`` and as a goal of
``signoff/dtu_enc4.toml``. Lane 0 is stacked beside the keep-out, lanes 1 to 3 have their tables side by side under a
north strip. Seven squares beside the keep-out hold a row piece of 11.04 um only, narrower than a spare flop, and are
left out by the spares and the scan check alike.

First pass
----------

Placement read +0.429 ns setup at slow. Global routing left 74 to 88 gcell edges over the adjusted capacity, all
with free tracks, at the channel between lane 2's tables (109% of what detailed routing fills there), and detailed
routing ended with 0 violations. ``signoff run signoff/dtu_enc4.toml --record`` (folder ``build/signoff/enc4_first``,
layout of commit 37f3888) gave::

    PASS  drc          3 of 3 items passed, 1360 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dtu_enc4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

so signoff/pending stayed empty. The review's findings were then worked on this layout. The core reset ran through
chains of repair buffers (depth 13 to 29, slew 0.43 ns, recovery +2.29 ns at slow in lane 0), and ``scan_en`` reached
its pins with slews up to 0.77 ns.

Closure
-------

The reset, AHB reset and ``scan_en`` nets are now buffer trees built by place after global placement
(``flow/fanout_trees.tcl``), and each memory's read clock is moved up the clock tree until it arrives no later than
the registers behind its outputs (``flow/memory_clock.tcl``). The first closure run failed ``electrical`` on one clock
buffer that the memory move left with 9 loads (``clkbuf_7_3_0_core_clk``); the move now keeps every tree net within
8 loads. On that layout ``signoff run --only slack,electrical`` (folder ``build/signoff/enc4_se``) passed 19 and 36
items.

=====================================  ===============  ===============
figure                                 first pass       closure layout
=====================================  ===============  ===============
setup at slow, stage report            +1.162 ns        +1.445 ns
hold at fast, stage report             +0.047 ns        +0.046 ns
setup at slow, sign-off                +1.149 ns        +1.416 ns
hold at fast, sign-off                 +0.045 ns        +0.050 ns
core reset depth, lane 0               13 to 29         10
core reset worst slew at sinks         0.43 ns          0.21 ns
recovery at slow, worst lane           +2.29 ns         +5.149 ns
memory read clocks against registers   some later       all earlier, 0.25 to 0.50 ns at slow
=====================================  ===============  ===============

Own checks on the closure layout: floorplan, scan, fill what-if (setup +5.06 ns worst at slow, hold +0.545 ns worst at
fast), scan shift through 9 chains, four-state reset (3 seeds, netlist and RTL), clock report and scan-enable timing
passed. The DEF and GDS checksums of this layout are in ``runs/dtu_enc4_masks.txt``.

The whole sign-off of the closure layout with ``--record`` ran on the clean-clone rebuild of record 11, which is
byte for byte this layout: SIGNOFF PASS, 29 passed, setup +1.416 ns at slow and hold +0.050 ns at fast. Its figures
replaced the derivative's rows of ``runs/signoff.csv``, which earlier came from the first closure run (folder
``build/signoff/enc4_closure``, setup +1.453 ns and hold +0.059 ns, failed ``electrical`` on the fanout of 9 named
above).

Cells of the closure layout by kind, from ``make cell-growth`` in record 11's build (fill cells and macros left out):

===========================================================  ======
class                                                        cells
===========================================================  ======
spares                                                       2,928
timing and electrical repair (load_slew, fanout, max_cap)    4,412
tie cells                                                    2,063
clock tree buffers                                           1,468
reset and scan-enable trees                                  1,790
hold buffers                                                 427
port buffers                                                 277
antenna diodes                                               72
scan-out buffers                                             9
ECO-stage and memory clock buffers                           9
removed from the synthesized netlist                         -2,126
growth, from 36,927 synthesized to 48,256 final              11,329 (30.7%)
===========================================================  ======

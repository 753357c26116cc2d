Derivative revision A0: trees, channel mouths and clock-gate enables
====================================================================

The derivative's layout of record 11 was changed at three causes before its masks were recorded as revision A0. The
layout was rebuilt with ``make enc4-synth enc4-layout LAYOUT_CORES=8`` at commit fc680b2 and signed off with
``signoff run signoff/dtu_enc4.toml --record`` (22 minutes), which wrote the derivative's rows of
``runs/signoff.csv``. ``make enc4-masks-record`` then wrote ``runs/dtu_enc4_masks.txt`` again from that layout (final
DEF SHA-256 beginning 7bfc5d6f, GDS 6ffa3eed). The base's final DEF rebuilt with the changed scripts is unchanged
(165718f4).

Trees
-----

Each level of the old trees at most halved its groups where their points lay far apart, so the core reset had 8 levels
and every sink lay 10 buffers deep. ``flow/fanout_trees.tcl`` now cuts each level into ceil(n/8) groups by location,
splits a group again only where its buffer would drive more than 1,000 um of wire and the sink count's five levels
still suffice, puts repeaters on branches over 600 um, places the root by the source or at the centroid with a feed,
whichever needs fewer repeaters in series, and gives each clock gate a leaf of its own. The figures and their
derivation are in the plan, section Reset and scan-enable distribution.

The tree log of the placement stage:

.. code-block:: text

   fanout tree reset_tree: _03539_, 5905 sinks, 5 levels, 11 branch repeaters, 0 feed repeaters, 0 buffers removed
   fanout tree ahb_reset_tree: net18, 68 sinks, 3 levels, 0 branch repeaters, 1 feed repeaters, 0 buffers removed
   fanout tree scan_enable_tree: scan_en, 6065 sinks, 5 levels, 28 branch repeaters, 0 feed repeaters, 868 buffers removed

From the reset-tree report on the final layouts, at the slow corner (record 11 before, this run after):

==========================  ==============  ==============  ==============  ==============
figure                      record 11       A0              record 11       A0
                            core reset      core reset      ``scan_en``     ``scan_en``
==========================  ==============  ==============  ==============  ==============
fanout levels               8               5               7               5
depth from the source       10              5 to 8          8               6 to 10
buffers                     881             906             894             968
worst slew at a sink        0.214 ns        0.213 ns        0.200 ns        0.260 ns
worst recovery slack        +5.149 ns       +5.520 ns       ..              ..
recovery, lanes 0 to 3      +5.149 to       +5.521 to       ..              ..
                            +5.292 ns       +5.992 ns
==========================  ==============  ==============  ==============  ==============

The AHB reset went from 4 levels and 7 deep to 3 levels and 6 deep (15 to 18 buffers, recovery +7.820 to +7.948 ns).
Removal slack at the fast corner is +0.390 ns or more. ``scan_en`` is not timed as a reset. Its scan-enable timing
passes with setup +23.691 ns and hold +1.078 ns.

The trees did not get smaller. At most 8 loads a buffer needs 1,726 buffers for these sink counts, so the old 1,790
could not fall by several hundred. The new trees have 1,892: 39 repeaters, 16 leaves for clock gates, and groups split
where 8 sinks spread over more than 1,000 um of wire. ``scan_en`` is deeper at its far sinks than before (10 against
8), because its port is on the north edge, 2.6 mm from lane 0, and branches over 600 um now get repeaters. The old
tree reached those sinks over long upper nets with slews up to 0.879 ns.

The router still warns of crosstalk on reset-tree nets: 11 to 22 nets ahead of set or reset pins in the stages from
global route on, the worst ``reset_tree_4_0_repeater_1_2_net``, which a neighbour's switching may move by 0.75 of the
supply (record 11: 4 to 13 nets, 0.74). A scratch run with every repeater at ``sg13g2_buf_16`` still gave 21 nets and
0.75, and 27 ps less setup, so it was not kept. Sign-off does not check crosstalk.

Global routing
--------------

Record 11's global route left 19 gcell edges over their adjusted capacity, all at the mouth below the channel between
lane 2's tables (tightest area 936.0, 1857.6 to 964.8, 1886.4 um, 107%). The nets there were lane 2's read words
(``u_tables.word_0`` and ``word_1``), the register buses and the AHB slave's and bridge's nets, among 533 cells of
lane 2's table logic, register logic and repair buffers that the placer had put into the mouth. The attempts, each
judged at global route in a scratch copy at 4 threads:

===  ==============================================================  ====================================
try  change                                                          edges over capacity after global route
===  ==============================================================  ====================================
0    record 11's floorplan with the new trees                        22
1    AHB slave, bridge and strobes fenced into the north strip       632 (468 after repair)
2    the channel's soft blockage carried 60 um down into the mouth   2
3    as 2, widened over both tables' halos                           3
4    a hard placement blockage 60 um deep in the mouth               1 (2 after repair)
===  ==============================================================  ====================================

Try 1 moved the crowding to the top of lane 3's channel (tightest area 820.8, 2721.6 um, 122%), where every bus then
entered from the strip. Try 4 was kept. Two more runs on try 2 were not well founded and were not kept: 100
congestion iterations in place of 30 (2 edges) and Metal3's adjustment at 0.45 in place of 0.5 (5 edges). The kept
layout ends global routing with 1 edge over by one track, and its repairs leave 2, each by one track and with free
tracks: vertical edges at the foot of lane 1's and the top of lane 2's table channels. Detailed routing is clean
(sign-off routing and DRC pass). This stays listed as open with that figure.

Clock-gate enables
------------------

The first sign-off of the new layout (``--only slack,electrical``) failed electrical with a slew of 2.521 ns at lane
1's read-gate enable (limit 2.507 ns), and its worst setup path, +1.304 ns, ended there. The clock tree builder had
moved the gate 737 um from the ``o21ai_1`` that drives its enable. ``flow/clock_gate_enables.tcl`` now buffers each
enable whose gate lies more than 200 um from its driver (14 of 16), after which slack and electrical passed with setup
+1.431 ns.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 93 s
   PASS  routing      6 of 6 items passed, 306 s
   PASS  drc          3 of 3 items passed, 1308 s
   figures: ... power_mw=40.922 period_ns=8.695 setup_slack_ns=1.4308 hold_slack_ns=0.044357 ...
   SIGNOFF PASS dtu_enc4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ===========  ===========
figure                         record 11    A0
=============================  ===========  ===========
setup slack, slow              +1.416 ns    +1.431 ns
hold slack, fast               +0.050 ns    +0.044 ns
power                          40.89 mW     40.92 mW
cell area                      803,395 um2  805,086 um2
cells placed                   48,256       48,154
cell growth over synthesis     11,329       11,227
=============================  ===========  ===========

Own checks on the A0 layout (``make enc4-checks``, the scan-enable timing, the reset-tree report and cell growth)
passed. The sign-off's bench in this run used the testbench of commit 7948f41. The testbench commits after it (the
FILL read at the edge after the last tone and the slow link) were first run on the derivative's sources in record 14
and again by the release build. The power-source table of the configuration was not regenerated, since the grid did
not change.

DTU encoder array
=================

The DTU encoder array is the downstream data path of a G.fast distribution-point chip in IHP SG13G2. It holds three
identical lanes, one per line port, at 115 MHz. Each lane takes framed DTUs from the retransmission queue,
scrambles and Reed-Solomon encodes them, buffers the codewords in its data-frame buffer (DFB), and maps the byte stream
onto tones for the constellation encoder. Firmware configures the lanes and fills their bit tables over AHB-Lite.
The block is one flat level, ``dtu_enc``. What is seen at the ports and registers is specified in *Interface*. This
document gives the structure, clocking, memories, floorplan and test of the implementation.

Lanes
-----

The lane count is the parameter ``LANES``, 3, with a range of 3 to 4. The first synthesis at four lanes gave 35,313
cells against the 30,000 planned, so the block has the three lanes that the requirements accept in that case. A lane is a producer and a consumer around its
DFB.

The producer accepts one DTU byte a cycle on the DTU link, scrambles it and feeds the Reed-Solomon encoder. The
encoder's LFSR always has 16 byte stages with its feedback tap at the last one. For a parity count R below 16 the
generator occupies the top R stages and the lower stages hold zero, so no multiplexer sits in the feedback loop. The
16 coefficients are registers loaded from a constant table while the lane is stopped. Each stage is one GF(256)
multiplier by a register coefficient and one XOR. While the parity bytes are shifted out the input is held off. Each
encoded byte is written into the DFB at once, with a byte mask, and the write pointer counts bytes. A frame's partly
filled last word is therefore readable, so a pause of the DTU link after a frame's last byte leaves none of its bytes
behind.

The consumer is the tone mapper. At each symbol strobe it walks the active bit table and takes each tone's load off
the byte stream. Two loops must close in one cycle: the 14-bit saturating count of the frame's remaining bits, and
the bit pointer plus the bits taken, whose carry selects the window's advance. Both depend only on the loads and the
frame size, so they are computed one stage ahead of the data. The 64-bit window is refilled from a four-word prefetch
queue, which covers the DFB's read latency at 12 bits a cycle. Extraction is a barrel shift of the window, the tail
term and the tone output register, which is also the port register. Refill stops at the frame's last word and resumes
for the next frame in the cycle in which the symbol's last tone leaves, re-reading the word that holds the next frame's
first byte. The reads are held for one cycle while the mapper judges whether the writer has reached the next frame,
and a word that finds the queue empty passes it, so the window's low word is loaded 4 cycles after the refill and its
high word is taken from the queue's head a cycle later. A strobe that ends no symbol early therefore has its first
tone in the output register by edge 6 (*Interface*, section Timing). The mapper's count of how far the next frame lies
ahead of the writer is 32 bits wide and saturates, so that a long idle DTU link holds the reads rather than wraps.

First tone
~~~~~~~~~~

``sym_start`` is registered at the north edge (edge 0) and again in the lane (edge 1), where the swap is decided and
the select, tone count and frame size for the new symbol take their values. Entries 0 to 3 of both tables are kept
in register copies, written together with the tables, so the first tone does not wait for the table SRAM. It is in
the output register at edge 2, while word 1 is read. A 2,048-tone symbol's last tone loads at edge 2,049.

=====================  ===========  =====================================================
figure                 limit        planned
=====================  ===========  =====================================================
first tone             6 cycles     2 cycles
2,048-tone symbol      2,060        2,049 cycles, of a 2,396-cycle symbol period
=====================  ===========  =====================================================

Tone link
~~~~~~~~~

``tone_ready`` drives the hold enable of the tone output register directly, because a sender that saw only a
registered ready would lose a tone when ready drops for one cycle. A skid entry behind the output register lets the
mapper see a registered stall. The 4.3 ns input budget leaves 4.1 ns for that enable.

Memories
--------

============================================  ================================  =======================  ========
instance in each lane                         macro                             use                      per lane
============================================  ================================  =======================  ========
``u_dfb.u_sram``                              RM_IHPSG13_2P_512x32_c2_bm_bist   DFB, A writes, B reads   1
``u_table_0.u_sram``, ``u_table_1.u_sram``    RM_IHPSG13_1P_512x64_c2_bm_bist   bit tables 0 and 1       2
============================================  ================================  =======================  ========

The DFB is 685.5 x 219.8 um and each table 784.5 x 191.3 um, 1.803 mm2 for the 12 macros. Every macro stands behind a
wrapper (``dfb_ram``, ``table_ram``) that ties the BIST inputs to 0 and ``A_DLY`` and ``B_DLY`` to 1.

At the slow corner the macros' clock-to-output is 6.4 to 6.7 ns. With 5% OCV, 260 ps of uncertainty and the flop's
setup time, about 1.2 ns is left for wire and capture. Every ``DOUT`` bit is therefore registered with no logic in
front, and those registers are placed in the macro's pin channel. The active table's select picks between the two
registered words one stage later.

The swap is a select bit per lane. Firmware writes only the shadow table and the mapper reads only the active one. In
the swap cycle the old shadow becomes active while a bridge access may target it, so the lane holds bridge accesses
in the strobe cycle and the next one.

Clocks and resets
-----------------

==============  ===========  ==========  =============  ===========  =========================================
clock           port         period      setup margin   hold margin  drives
==============  ===========  ==========  =============  ===========  =========================================
``core_clk``    core_clk     8.695 ns    260 ps         50 ps        lanes, SRAMs, core half of the bridge
``ahb_clk``     ahb_hclk     20.0 ns     600 ps         50 ps        AHB-Lite slave, AHB half of the bridge
==============  ===========  ==========  =============  ===========  =========================================

The two clocks are asynchronous. The only crossing is the register bridge, with the reset state of each half seen by
the other through a synchronizer. The bridge holds the AHB side's ``ahb_hreadyout`` low while each access crosses to
the core domain and back through a four-phase request and acknowledge handshake. Request and acknowledge pass through
two-stage synchronizers (``sync_cell``), and address and data are held stable until acknowledged. The registers that
hold address, write data and read data have no reset, so a reset of either side cannot change them in mid-access.
Every crossing path is bounded to one core period, 8.695 ns, by ``set_max_delay``.

``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer (``reset_sync``), which test
mode bypasses. ``ahb_hresetn`` is released synchronously by the fabric, as AHB-Lite requires, so it resets the AHB half
directly and is timed as a synchronous input. The minimum reset lengths are in *Interface*, section Resets.

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1``) with ``scan_en`` on the test enable gate the coefficient and
configuration registers, the table read registers and each stopped lane.

Modes
~~~~~

==========  ==========  ===========  ==========================================================
mode        scan_en     test_mode    clocks
==========  ==========  ===========  ==========================================================
``func``    0           0            ``core_clk`` 8.695 ns, ``ahb_clk`` 20 ns
``shift``   1           1            both clock ports at 25 MHz (40 ns)
==========  ==========  ===========  ==========================================================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so they follow the clock tree.

===============  ======  ======  ===============  ============  ======
interface        side    mode    budget           driver        load
===============  ======  ======  ===============  ============  ======
DTU link         west    func    3.9 ns           sg13g2_buf_2  10 fF
tone link        east    func    4.3 ns           sg13g2_buf_2  20 fF
symbol strobes   north   func    3.9 ns           sg13g2_buf_2  10 fF
AHB-Lite         north   func    10 ns            sg13g2_buf_2  10 fF
every port       ..      shift   12 ns            sg13g2_buf_2  10 fF
clock ports      north   both    ..               sg13g2_buf_8  ..
===============  ======  ======  ===============  ============  ======

Every port is registered at the block edge with no logic between the pin and its flop, except ``tone_ready`` (see
Tone link) and the AHB address-phase inputs, which are decoded straight into ``ahb_hreadyout`` and the address
registers because a slave must answer an IDLE transfer with zero wait states. That decode has 9.4 ns.

Floorplan
---------

The outline is 1.6 times as tall as wide. Its area is set from the synthesized, scan-replaced netlist: standard-cell
area and spares plus 1.803 mm2 of macros, over 52% of the core area less the keep-out. The keep-out is the south-east
corner, a fifth of the core's width by a quarter of its height, with a placement blockage and a routing blockage on
every layer, for the line-driver trim fuse bank. It takes 5% of the core, so the core is

.. math::

   A_{core} = \frac{A_{cells} + A_{spares} + 1.803\ \mathrm{mm^2}}{0.52 \times 0.95}, \qquad
   W = \sqrt{A_{core} / 1.6}, \qquad H = 1.6\,W

For the synthesized three-lane netlist, with flops counted at their scan area and spares by the density rule, this
gives a core of 1,535.52 x 2,468.34 um and a die of 1,555.68 x 2,491.02 um.

The lanes are horizontal strips, lane 0 at the south, so each lane's data flows west to east from its DTU pins to its
tone pins. A core about 1,540 um wide is too narrow for two tables side by side with their halos (1,609 um), so every
lane is a stack at the west end: table 0 (MX) and table 1 (R0) facing one shared channel of 120 um, and the DFB (MX)
above them with its pins facing up. Each strip is about 812 um tall and its logic lies east of the stack. Three strips
fill the core's height, so there is no separate north strip. The AHB slave, the two halves of the bridge and the strobe
registers are fenced at the top of lane 2's logic area, under the AHB pins. Lane 0's logic lies north and west of the
keep-out. A strip 45 um wide east of each stack is kept free of logic for the register buses, which run from the bridge
down the die beside the stacks. The floorplan script derives the arrangement from ``LANES`` and the macro sizes, and
with four lanes it places lanes 1 to 3 with the tables side by side under a north strip.

Each macro has a halo of at least 10 um on its three plain sides and a pin channel of at least 60 um on its pin side.
The channels east of the stacks carry the vertical buses, because the macros block Metal1 to Metal4. West-east signal wires cross the macros on Metal5 between the grid's straps.

Pins are placed by script, by interface and lane, on Metal3 and Metal4: DTU links on the west edge and tone links on
the east edge, each at its lane's strip, with lane 0's tone pins just above the keep-out; AHB-Lite, strobes, clocks,
resets and test ports on the north edge.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, with
the block's supply pins on TopMetal1. The macros' Metal4 supply pins run their full height, so every macro gets Metal5
straps across them at a regular pitch. Static IR drop is evaluated with feeds where the chip's TopMetal2 straps cross
the block's TopMetal1 straps and must stay within 3% of the supply on each rail.

Test
----

Every flop except the synchronizers' first stages is scanned. Chains 0 to 7 are on ``core_clk``, balanced to within
10%, and chain 8 is on ``ahb_clk``. It holds the AHB half and its spares and is about a third as long. Every chain stays
inside one clock domain, so no lockup latch is needed. The scan flops are swapped in after the floorplan and the chains
are stitched by location after the first global placement. The scan ports are declared in the RTL, with the outputs
tied low until stitching.

Spares
------

Spares are sized by the density rule, at least one flop and five gates in every 100 um square of placeable area.  The
three-lane layout has 269 such squares and 284 spare clusters, about 6% of the cell area, above the 3% floor, and the
outline carries it. A denser cluster
sits beside each lane's tone output register and its status register. Spare flops are on the clock of the logic
around them and are scan-stitched in the base.

Respin
------

The respin keeps every cell in place and the layers through Cont unchanged. It is applied as two ECO stages on the
base's routed database, the swap-late flag and then the tail fill, each within 30 spare gates over all lanes, proved
equivalent to the RTL with its own patch and the earlier one applied, and signed off. The database after both stages
is revision B1. Should the tail-fill amendment not be approved, the database after the first stage is B1. What each
revision shows at the ports and registers is in *Interface*, sections Fill scrambler and Revision B1.

A cell that has no load in the base is removed by the layout flow's dead-logic step and could not be found by the
respin, so every kept cell has a live load in the base.

Tail fill
~~~~~~~~~

The live input scrambler cannot give the fill, because its state repeats while the DFB is full and follows the DTU
link's timing, so the fill has a rule of its own. Each lane has a fill scrambler (``u_fill``), 23 bits on the data
scrambler's polynomial with a zero input, which steps by 12 bits each time a valid tone enters the tone output
register and returns to its all-ones start state when the lane stops. The placer puts it beside the tail term. Its
state reads back in ``FILL``, so the base's testbench checks it between symbols and a mutation inside it is visible in
the base.

In the tail term each fill output passes through a kept AND cell (``u_fill_gate_N``) to the data select
(``u_fill_mux_N``). The other inputs of the AND cells are two fill-enable nets a lane, six loads each. Each net is
driven by a kept inverter (``u_fill_enable_0``, ``u_fill_enable_1``) from a kept tie-high cell (``u_enable_tie_0``,
``u_enable_tie_1``), so the enables are 0 in the base. The respin moves each inverter's input to a tie-low net, which
needs no spare gate. Base timing sees the fill paths as constant, so a what-if report with the enables at 1 holds them
to at least 1 ns of setup slack at the slow corner. Their hold is first judged at B1's sign-off.

Swap-late flag
~~~~~~~~~~~~~~

The flag is bit 8 of the status word. The base keeps the nets that it taps as kept cells with live loads: the lane's
late decision for an armed ``SWAP`` write (``u_late_decision``), the status write strobe (``u_status_write``) and
write-data bit 8 (``u_wdata_bit8``). The reserved bit's read leg is a kept AND cell (``u_late_and``) on a kept tie-low
cell (``u_late_tie``), and the respin moves that input to the flag. The change takes one spare flop and about three
gates a lane, 3 flops and about 9 gates over three lanes, with the flop's reset on the lane's core reset net.

Stages and checks
~~~~~~~~~~~~~~~~~

The RTL and testbench changes of each stage are patches in ``eco/``, which make applies in order to copies of the
committed tree, so that the frozen sources still rebuild the base. Each stage is a script on the previous final
database (``flow/eco_swap_late.tcl``, then ``flow/eco_tail_fill.tcl``). It finds the taps and the nearest spares by
query, connects them, reroutes only the nets that it touched and writes a database, DEF and GDS of its own, without
adding, moving or removing a cell. Each stage's layout is signed off against its patched copy with the same locked
limits and a frozen table that keeps the base's placement, layers below Metal1, pins and outline. The project's own
XOR (``scripts/xor_layers.py``) compares every layer below Metal1 of each stage's GDS with the base's and fails on any
difference.

RTL freeze
----------

The RTL is frozen at commit d333184, after the testbench's first full runs on it. From then on an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it in the runs. One such change followed: the
fill scrambler, its readback register and the swap-late taps (commit 1ac4849), for case 3 of the second review of the
plan and rows F1 to F3 of the design review. The outline is frozen with it at 1,555.68 x 2,491.02 um.

Four-lane derivative
--------------------

The four-port chip takes the block at four lanes as ``dtu_enc4``, with twelve SRAMs and every line port served. It is
built by make from a copy of the committed tree, so the frozen sources still rebuild the base. What differs from the
base, and why:

- RTL: the copy has the swap-late stage's patch applied, because a new mask set carries the flag in its RTL, and
  ``LANES`` = 4. The tail fill stays metal-programmable as in the base (fill scrambler, readback, fill-enable nets at 0
  from kept tie cells), so that the tail-fill stage can be run on the derivative once the amendment is approved.
- Names: the top cell is ``dtu_enc4`` and every module of the copy carries the prefix ``dtu_enc4_``, so that the RTL
  and netlists of both blocks compile into one library. ``scripts/module_clash.py`` fails on a module name that both
  RTL trees define.
- Ports and map: every per-lane vector has four fields, ``ID`` reads 0x4454_0104, and lane 3's page and window follow
  at the same stride (*Interface*, section Address map).
- Layout: the base's flow with two stages switched on for this block only, the reset and scan-enable trees and the
  memory clock move below. With them off, the base's databases are unchanged.

Outline
~~~~~~~

The base's rule (section Floorplan) on the derivative's synthesized netlist at its first floorplan gives a core of
1,776.96 x 2,853.90 um and a die of 1,797.12 x 2,876.58 um (5,169,560 um2), 52.0% planned. The outline is frozen in
``flow/outline.tcl`` and is a goal of the derivative's sign-off configuration. It is not grown to close timing or
routing. The keep-out is the south-east fifth by quarter, 365.76 x 725.76 um.

Floorplan
~~~~~~~~~

The core is 1,777 um wide, wide enough for two tables side by side with their halos and the east channel, so the
floorplan script places:

- lane 0 at the south, beside the keep-out, as the base's stack: table 0 (MX) and table 1 (R0) facing a shared channel
  of 120 um, and the DFB (MX) above them with its pins facing up, in a strip from 0 to 801.36 um;
- lanes 1 to 3 as strips of 642.60 um (801.36, 1,443.96 and 2,086.56 um up): the DFB (MX) at the west end of the
  strip's foot with its pins facing up, a logic band of 172 um, and the two tables (R0) side by side at the strip's
  head with their pins facing down into the band;
- a north strip of 120 um above lane 3 for the AHB slave, the two halves of the bridge and the strobe registers,
  under the AHB pins.

Below the channel between the two tables of lanes 1 to 3, the register buses from the north turn into the band
beside the tables' read words. The placer filled that mouth with table logic and repair buffers, and global routing
overflowed there (19 gcell edges over their adjusted capacity in record 11). A hard placement blockage one pin channel
deep (60 um) keeps the mouth free of cells, which leaves one or two edges over by one track at the west corner of lane
2's east table, where lane 2's west table's read words pass on their way to the table logic east of the channel.

DTU pins are on the west edge at each lane's strip and tone pins on the east edge. Lane 0's tone pins are just above
the keep-out, beside lane 1's. Halos, pin channels, the bus channel east of lane 0's stack and the grid's Metal5
straps over every macro are the base's.

Test and spares
~~~~~~~~~~~~~~~

The chains stay 8 on ``core_clk`` and 1 on ``ahb_clk``. In the final layout of A0 the core chains hold 742 flops each
and the AHB chain 113, 0.15 of their mean. The spare rule gives a cluster of one flop and five gates to 346 squares of
100 um, and 20 denser clusters beside each lane's tone output register and status register: 366 flops and 1,830
gates, 45,821 um2, 5.70% of the standard-cell area. Seven squares in the column beside the keep-out hold row pieces of
11.20 um only, narrower than a spare flop, and get no cluster. The scan check leaves them out by the same rule.

Reset and scan-enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base, the layout flow's timing repair buffers the core reset and the AHB reset as chains, up to 20 buffers
deep, and adds buffers in series to the scan stitch's ``scan_en`` tree, up to 14 deep. In the derivative,
``flow/fanout_trees.tcl`` builds each as a buffer tree from its source after the first global placement, and keeps
the trees out of later repair. The sources are the core reset from the reset synchronizer's test-mode bypass cell, and
the AHB reset and ``scan_en`` from behind their port buffers. The tree is built from the sinks up:

- Each level is cut into ceil(n/8) groups of at most 8 points by location, the fanout limit of the library. A cut
  halves the group count across the longer side, through the widest gap between the points (a macro or a channel)
  that keeps the count.
- A group whose buffer would drive more than 1,000 um of wire is split again, as long as the tree still needs no more
  levels than its sink count does (five for 4,097 to 32,768 sinks). An ``sg13g2_buf_8`` at the slow corner reaches
  the slew target of 0.2 ns at about 240 fF, which 8 buffer inputs and 1,000 um of wire make.
- A branch longer than 600 um gets repeaters at even steps. At 0.173 fF/um and 2.07 ohm/um, the placement's wire
  estimate, such a branch alone takes about 0.14 ns of the 0.2 ns.
- The root stands beside the source, or at its group's centroid with a feed of repeaters from the source, whichever
  puts fewer repeaters in series. On E0 the core reset tree's root stands at the centroid, and the reset
  synchronizer and its bypass, which drive it, move beside it (section Single-port memories).
- Clock gates get leaves of their own, since the clock tree builder moves them to their registers after the trees
  are built.
- Each buffer is the smallest that holds the slew target at its loads, from the leaves up.

The fanout limit alone needs at least 739, 759 and 9 leaf buffers for the 5,905, 6,065 and 68 sinks, and 1,726
buffers in all, so trees of this fanout cannot be much smaller than the 1,790 buffers of the trees that halved their
groups. The new trees have 1,892 buffers, 39 of them repeaters.

The project's reset-tree report (``make reset-tree-report``) gives on the final layout of revision A0 (record 12), at
the slow corner for recovery. Depth counts every buffer from the source to a sink, repeaters included.

==============  =============================  ===========  ==========  ===============================
tree            sinks                          depth        worst slew  recovery slack
==============  =============================  ===========  ==========  ===============================
core reset      1,371 in each lane             5 to 8       0.213 ns    +5.521 ns (lane 0) to +5.992 ns
core reset      65 shared, 356 spare flops     5 to 8       0.208 ns    +5.520 ns
AHB reset       58 and 10 spare flops          6            0.189 ns    +7.948 ns
``scan_en``     1,375 in each lane, 565 more   6 to 10      0.260 ns    not a reset
==============  =============================  ===========  ==========  ===============================

Removal slack at the fast corner is +0.390 ns or more. Before this change the trees had 8, 4 and 7 levels, the sinks
lay 10, 7 and 8 buffers deep, and the worst recovery slack was +5.149 ns. The five levels of fanout are the least for
each tree. The rest of the depth is repeaters, where a sink lies far from the source: ``scan_en`` enters at the north
edge, 2.6 mm from lane 0, and its deepest sinks have four repeaters in series. The trees that halved their groups were
shallower there only because their upper nets were left long, with slews up to 0.879 ns inside the tree.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

The clock tree builder moves each clock gate to the registers that it gates. In the derivative that left 14 of the 16
gates 226 to 757 um from the logic that drives their enables, and lane 1's read-gate enable, driven by an
``o21ai_1``, reached a slew of 2.52 ns after routing, over the library's limit of 2.507 ns, and set the worst setup
path (+1.304 ns). ``flow/clock_gate_enables.tcl`` puts an ``sg13g2_buf_8`` beside the driver of each enable that now
runs further than 200 um, after the clock tree and before timing repair.

Memory read clocks
~~~~~~~~~~~~~~~~~~

The worst setup path of the base is an SRAM's read into the registers behind its outputs, where the SRAM's clock pin
arrived 0.13 ns after the capturing flops'. In the derivative, ``flow/memory_clock.tcl`` moves each memory's clock pin
up the built tree after clock-tree synthesis, one level at a time, until its late arrival is no later than the late
arrival of every register behind its outputs, and keeps each tree net within 8 loads. The clock report
(``make clock-report`` with ``CLOCK_REPORT_EARLY_MEMORIES=1``) fails on a memory that arrives later. On revision A0
(record 12) each of the twelve memory clock pins arrives 0.258 to 0.500 ns before its output registers' late arrival
at the slow corner, and 0.039 to 0.279 ns before their early arrival. The check does not enforce the second figure,
which in record 11 was up to 22 ps the wrong way.

Revisions A0 and A1
~~~~~~~~~~~~~~~~~~~

The derivative's masks are revision A0, recorded in ``runs/dtu_enc4_masks.txt`` (the SHA-256 of the final DEF and
GDS, the tool and flow versions and the kit views' digests). Revision A1 is A0 with the tail fill turned on in metal,
built as B1's second stage is on the base: the copy of the sources with ``eco/swap_late.patch`` and
``eco/tail_fill.patch`` at four lanes (``build/enc4_a1``), and the stage ``flow/eco_tail_fill.tcl`` as the flow
variant ``a1`` beside A0's final layout (``make enc4-layout-a1``). The stage:

- first compares the rebuilt A0 with the mask record and the database that it reads with the recorded DEF, and stops
  on a difference;
- moves each lane's two fill-enable inputs from their kept tie-high cells to spare tie-low nets, with at most 30
  spare gates;
- holds each lane's fill paths to 1 ns of setup at slow and 0 of hold at fast in its own timing, and puts spare
  buffers in front of a kept AND cell whose fill bit is short of hold.

``signoff/dtu_enc4_a1.toml`` signs A1 off with the derivative's locked limits and a frozen table on A0's final DEF
(no cell added, removed, moved or resized). The XOR of A1's layers below Metal1 against A0's must be empty, and the
stage's netlist is proved equal to the A1 sources by the equivalence tool (``make enc4-a1-xor enc4-a1-equiv``).


Reset-order fix
---------------

Every revision up to B1 and A1 can perform a write or read that it answers with ERROR, when ``ahb_hresetn`` is
released shortly before or after ``core_rst_n`` and a transfer falls in the AHB half's first cycle (record 14). The
core-state synchronizer of the AHB half resets to "core running", so that transfer raises its request at once, and
the core domain can take the request after it leaves reset while the AHB half answers ERROR. *Interface*, section
Reset order, gives the rule of revisions B2 and A2 and the argument that no reset order breaks it. The integration
notes list the fault as an erratum of the earlier revisions.

The fix is one change of the bridge's AHB half, ``eco/reset_order_fix.patch`` with its testbench change. A flag
register (``u_bridge_ahb.core_known``), cleared by the AHB reset, takes the complement of ``ahb_down`` and so rises at
the second edge after the release, when the synchronizer first shows the core's state. The request's next state is
ANDed with it. The ``ahb_down`` flop already holds that complement, because it resets to 1 and every flop of the kit
resets to 0, so the change takes one spare flop on ``ahb_clk`` with the AHB reset, a NAND and an inverter. No ERROR can
be decided earlier, because the synchronizer shows "core running" until the same edge.

Stages
~~~~~~

The stages now run in the order swap-late, reset-order fix, tail fill. Revision B2 is the fix stage
(``flow/eco_reset_order.tcl``) on the final database of B1's first stage, as the flow variant ``b2``, and revision A2
the same stage on A0, as the flow variant ``a2``. B1, A0 and A1 stay as released. The copies of the sources are the
frozen tree with ``eco/swap_late.patch`` and ``eco/reset_order_fix.patch`` for B2 (``build/b1/b2``), and A0's copy with
the fix as well for A2 (``build/enc4_a2``). Revisions B3 and A3 are the tail-fill stage (``flow/eco_tail_fill.tcl``)
on B2 and A2, as the flow variants ``b3`` and ``a3``, with the patches swap-late, reset-order fix and tail fill applied
to their copies in that order (``build/b1/b3``, ``build/enc4_a3``), each with its own sign-off configuration and a
frozen table on B2 or A2 (``signoff/dtu_enc_b3.toml``, ``signoff/dtu_enc4_a3.toml``). They are built and signed off
ahead of the tail-fill amendment and held until it is approved, so that their masks can go out as soon as it comes.
Each stage first compares its rebuilt start with B2's or A2's mask record and stops on any difference. The fill paths
of B3 and A3 are read from their sign-off's own timing at the slow and fast corners.

The stage finds the request and ``ahb_down`` flops by name, takes the nearest unused spare flop on the request's
clock and reset and the nearest spare NAND and inverter, and reroutes only the nets that it touched. The spare flop
keeps its place in chain 8 and its reset on the AHB reset net. Spares take the clock of most flops in their square,
and in the derivative the core flops crowd the bridge, so A0's nearest spare flop on ``ahb_clk`` lies 788 um from the
request. A2 takes that flop, with a spare buffer beside ``ahb_down``'s flop driving its input.

Each start is checked before the stage. The checksums of the base's and B1's first stage's final DEF and GDS are kept
with the tool and kit versions in ``runs/dtu_enc_masks.txt``, and B2's stage first compares the rebuilt layouts with
them and the database that it reads with the recorded DEF, as A2's stage does with A0's mask record. B2's and A2's own
checksums are recorded at their sign-off, so that B3 and A3 can start from a checked database.

The same stepping spaces reset-tree nets that could be thrown by their neighbours. The router's crosstalk check looks
at nets that lead through buffers to asynchronous set and reset pins, and flags one whose neighbours could move it by
about 0.62 of the supply or more. On the routed and extracted starts it flags no net. The stage gives the nets that it
flags on the start with twice the extracted couplings a rule of four times the layers' spacing and reroutes them,
since their nearest neighbours run two tracks away and twice the spacing would leave them there. That is none on B1's
first stage and three repeater nets of A0's core-reset tree. The check does not look at ``scan_en`` nets.

Each revision has its own sign-off configuration with its block's locked limits and a frozen table on its start
(``signoff/dtu_enc_b2.toml``, ``signoff/dtu_enc4_a2.toml``). The targets are the respin's: at most 30 spare gates, no
cell added, moved, removed or resized, the stage's netlist proved equal to its patched copy, an empty XOR of the layers
below Metal1 against the start, and SIGNOFF PASS.

Power recovery
--------------

Distribution points take their power from the subscriber lines, so revision C0 of ``dtu_enc4`` is a new mask set
that cuts the derivative's power to at most 36.0 mW on the workload run at the typical corner, from A2's 40.92 mW, and
changes nothing at the ports. Its function is A2's at every port and register and in every cycle: the swap-late flag
and the reset-order fix are in its RTL, and the tail fill stays metal-programmable. C0 takes A0's place in the chip
with the same top cell and ports. Revision C1 is the tail-fill stage on C0, built, signed off and held as A3 is.

C0's sources are the frozen tree with ``eco/swap_late.patch``, ``eco/reset_order_fix.patch`` and
``eco/power.patch`` applied in that order, at four lanes and with every module prefixed ``dtu_enc4_``
(``build/enc4_c0``). The power patch changes RTL alone and leaves every line that ``eco/tail_fill.patch`` changes,
with its context, as it is, so C1's copy applies the tail fill after it unchanged (``build/enc4_c1``).

Budget
~~~~~~

A2's sign-off power on the workload, summed by kind (record 24), puts 17.2 mW in flops, 10.3 mW in the clock tree's
buffers and wires, 8.1 mW in the memories, 3.4 mW in logic and 1.8 mW in the spare flops. A flop clocked on every
edge takes 4.5 to 5 uW whether it loads or not, and one behind a closed gate about 0.1 uW. The measures therefore
stop the clock of flops that load rarely, together with the tree below them, and of the spare flops.

Register-bank gates
~~~~~~~~~~~~~~~~~~~

A bank that loads on an enable gets a clock gate of its own through the ``clock_gate`` wrapper, with ``scan_en`` on
the test enable, and its registers lose their enable multiplexers. The gate's enable is the bank's old load
condition, so every register loads in the same cycles as in A2 and keeps its name. A bank of fewer than about eight
flops keeps its multiplexer. The patch adds 105 gates (121 with A2's 16), over 3,206 flops:

=====================  ===============================================  =====  ===============================
unit                   banks                                            gates  enable
=====================  ===============================================  =====  ===============================
configuration          status read data; code; parity, length and       7 a    the write, strobe or swap that
                       count; swap target; symbol; active; shadow       lane   loads the bank
tables                 word-0 copies of both tables, low and high       4 a    a copy write of that half, to
                       halves                                           lane   the table not in use
prefetch queue         each of the four entries; read word and count    5 a    a push to that entry; a read
                                                                        lane
mapper                 window low; window high; refill start and step;  7 a    the window's refill; the
                       frame start; frame bytes; last entry; lead       lane   frame's start; a refill or the
                                                                               writer behind the frame
RS encoder             parity register                                  1 a    ``!run | advance``: a byte
                                                                        lane   taken, a parity byte shifted
                                                                               out or the clear
DFB writer             word address, byte lanes and data                1 a    ``run & taken``
                                                                        lane
AHB slave              address; read data                               2      the address phase taken; a
                                                                               read answered
bridge, AHB side       request address and data                         1      the request's launch
bridge, core side      access; response data                            2      the access's start; the
                                                                               start or the answer
=====================  ===============================================  =====  ===============================

The response data of the bridge's core side keeps its hold term behind a gate that opens on the start of an access
or on the answer, since the exact load condition put a crossing on the gate's enable. Every enable is a function of
registers with a reset and of ports, so that no gated clock is unknown after reset. The mapper's window enable comes
from ``d_taken``, a register with a reset that takes table data, so it is known from reset on and follows the tables
once they are written. Banks that load on nearly every edge keep the free clock: the tone output's skid, the
queue's fetched word, the mapper's end offsets, the status bits, the scrambler and fill states.

The RS parity register still clocks on 92,160 of 108,959 lane-clock edges of the workload (review row P1), and its
gate is kept for about 0.2 mW.

Spare flops
~~~~~~~~~~~

The spare flops of each region, at least eight on one clock, share one clock gate (``clock_gate_spare_CLOCK_N``)
whose enable is a kept tie-low net (``clock_gate_spare_CLOCK_N_enable``) and whose test enable is ``scan_en``. They
shift in scan and hold still otherwise. The regions come from halving each clock's spare flops until a region would
hold fewer than eight: C0 has 44 regions on ``core_clk`` and one on ``ahb_clk``, of 8 to 15 flops. The tree builder
puts a buffer below a gate where the slew needs one. A gate for a single flop would cost about as much as the flop's
clock pin.

The AHB half is fenced under its pins in the north strip, with a spare flop on ``ahb_clk`` in each cell of a 100 um
grid over the fence and more beside any AHB register that is still farther than 75 um from one, so that every
register of the AHB half has a spare flop on ``ahb_clk`` within 150 um in the final layout
(``scripts/check_spare_reach.tcl``). The density rule and the 3% floor hold as in A0.

A metal change that takes a spare flop moves its region gate's enable to a tie-high net made from a spare inverter
whose input sits on a spare tie-low net, which counts as one spare gate, and clocks the whole region from then on.
The trial stage on C0 (``flow/eco_spare_trial.tcl``, ``make c0-trial``, in ``build/c0_trial``) shows that edit on
one spare flop of each clock. The timer reads a gate's output as the clock AND its enable, without the test enable,
so the constraints hold those enables at 1 in both modes: the spare flops are timed as ``scan_en`` clocks them in
shift and as a metal change that takes one will clock them in functional mode.

Clock tree
~~~~~~~~~~

The SDC's fanout limit of 8 binds the tree's leaves before the slew limit does, and the kit has one size of clock
gate, which cannot drive eight flops within the slew aimed at (0.2 ns at slow, about 0.12 ns at typical), so every
gate drives its registers through leaf buffers. Each of the 162 gates starts a subtree of its own, which leaves some
leaves part-filled. The tree builder gets a skew bound of 0.22 ns: with 0.15 ns it kept the whole bound back for
routing and balanced the tree to no skew of its own, with more buffers and hold buffers.

Outline, pins and trees
~~~~~~~~~~~~~~~~~~~~~~~

C0's outline follows the derivative's rule on its own synthesized netlist, 1.6 times as tall as wide at 52% starting
utilization, and is frozen at its first floorplan under the key ``dtu_enc4_c0``: 1,779.84 x 2,850.12 um, 51.9% over
the core less the keep-out. The gates remove an enable multiplexer from each of 3,046 flops, so the die is 1.9% smaller
than A0's. Pins keep A0's sides, order and grouping by interface and lane; their positions follow the smaller edges
by the same rule. The keep-out, the power grid and the feed points follow their rules on the new outline, and the
integration notes give C0's abstract.

The reset and ``scan_en`` trees take the fewest levels of eight that their sinks need below a single root, with no
repeaters: the 5,905 core-reset sinks and the 6,210 ``scan_en`` sinks five levels each (more than 8^4 = 4,096), the
67 AHB-reset sinks three, under the input buffer of its port, so four in all. Their nets above the leaves are routed at six
times the spacing on Metal4 and Metal5, so that none is in the router's crosstalk warnings (review row P4).

Stages and checks
~~~~~~~~~~~~~~~~~

C0's netlist is proved equal to its own copy, and its copy to A2's copy register by register, each gate taken as its
registers' enable (``make c0-equiv-a2``, review row P2). Its sign-off configuration ``signoff/dtu_enc4_c0.toml``
includes the locked ``signoff/dtu_enc4_c0.limits.toml``, which holds the power goal and the workload's figures at
A2's exactly. C1 is the tail-fill stage (``flow/eco_tail_fill.tcl``) on C0's final database, as the flow variant
``c1``, after a comparison of the rebuilt C0 with its mask record, with ``signoff/dtu_enc4_c1.toml`` and a frozen table
on C0.

Speed grade
-----------

Revision D0 of ``dtu_enc4`` is a mask set with C0's function, closed with ``core_clk`` at 140 MHz (7.142 ns) for a
chip that runs its core from a faster clock. Its top cell, ports, modes, AHB clock, scan shift, uncertainties, port
delays in nanoseconds, keep-out, layers, IR-drop limit, spare rule and power goal are C0's, and so are the workload's
figures (symbol 2,049 cycles, first tone 2, no underrun). The bridge's crossings and the core reset's asynchronous
input are bounded at one core period, 7.142 ns. Revision D1 is the tail-fill stage on D0, built, signed off and held
as C1 is.

D0's sources are C0's copy, the frozen tree with ``eco/swap_late.patch``, ``eco/reset_order_fix.patch`` and
``eco/power.patch`` applied in that order (``make d0-tree``, in ``build/enc4_d0``), with ``core_clk`` at 7.142 ns in
the copy's description and ``+period_ns=7.142`` on every bench run. D0 has no speed patch. On C0's layout at
7.142 ns the packing loop keeps +0.411 ns and the RS feedback +0.383 ns of setup at slow (record 28), so neither loop
needs restructuring, and D0's RTL is C0's file for file. D1's copy adds ``eco/tail_fill.patch``. The constraints
``constraints/func_d0.sdc`` and ``constraints/shift_d0.sdc`` are generated from the modes' own files by
``scripts/speed_sdc.py``, which sets the period and the one-period crossing bounds to 7.142 ns, and are committed with
it. ``make d0-constraints-check`` fails when a committed copy differs from what its source gives.

Memory reads
~~~~~~~~~~~~

The memories set the limit. At the slow corner, at the clock slew and load that they see, the DFB's clock-to-output
is about 6.62 ns and the tables' about 6.48 ns. The register behind each ``DOUT`` bit is a scan flop with reset,
whose setup at slow is about 0.30 ns. With the 5% late derate on the memory's delay and 260 ps of uncertainty, a read
needs:

======  ===============  ============  ====================  ==========  ============
memory  clock-to-output  with derate   with setup and        short of    least offset
        at slow (ns)     (ns)          uncertainty (ns)      7.142 ns    at slow (ns)
======  ===============  ============  ====================  ==========  ============
DFB     6.62             6.95          7.51                  0.37        0.6
table   6.48             6.80          7.36                  0.22        0.45
======  ===============  ============  ====================  ==========  ============

Neither read closes with balanced clocks, so each memory is clocked early. The late arrival at its clock pin must
stand at least its least offset before the early arrival at the registers behind its outputs, both at slow. Taking
late against early counts the derate on both clock branches below their split, 0.02 to 0.04 ns. The least offsets
leave about 0.2 ns above each shortfall for that derate, the wire from each ``DOUT`` pin to its register and the
growth of the clock-to-output with load. Every ``DOUT`` bit stays registered with no logic in front, in the memory's
pin channel.

The offset is made by the built tree, not by a clock latency in the SDC, so every timer that reads the layout sees
it. It is paid for on the memory's own inputs, which have the period less the offset. The largest input setup is that
of the memory and write enables, about 0.46 ns, so at the least offsets a path into a DFB has 7.142 - 0.6 - 0.26 -
0.46 = 5.82 ns and a path into a table 5.97 ns before the derate, and both keep more than 5 ns. On C0's layout the
tables' memory enables had the least setup slack of the memory inputs, +0.329 ns at slow (record 28), and an earlier
memory clock takes from it one for one. The read data's hold at fast loses the offset at fast. It was about +2.0 ns
on C0 (record 28). D0's offsets at fast are at most 0.33 ns, and its reads keep +1.764 ns of hold at fast (record
30).

Memory clock offsets
~~~~~~~~~~~~~~~~~~~~

After clock-tree synthesis, ``flow/memory_clock.tcl`` moves each memory's clock pin up the built tree a net at a
time, through buffers and inverters of the same polarity, until the pin's late arrival at slow stands its least
offset plus 0.1 ns before the earliest early arrival at the registers behind its outputs. Every tree net keeps its
fanout of 8 and its slew. The 0.1 ns is kept because routing took up to 0.04 ns back from a first layout built
0.05 ns further. ``flow/config.mk`` sets the offsets and the margin under ``LAYOUT_REVISION=d0``.

A clock gate stops the climb, so that a memory stays behind its gate. The DFBs sit below each lane's clock gate, and
where the climb ends there short of the offset, the registers behind the outputs take their clock later instead,
through up to six buffer levels below their leaf. Those registers are the prefetch queue's ``fetched`` word, which
goes on with no logic to the queue's entries, so the paths that it launches have the time to give.

The clock report (``scripts/clock_report.tcl`` with ``CLOCK_REPORT_MEMORY_OFFSETS``, run by ``make d0-checks``)
prints each memory's offset at slow and at fast, and fails on a memory whose offset at slow is under its least. With
a least of 0.7 ns for the DFBs it failed on three of them on an earlier layout of D0 (0.670, 0.647 and 0.690 ns). On
D0's final layout (record 30):

=======  ==================  =============
memory   offset at slow      least at slow
=======  ==================  =============
DFBs     0.658 to 0.768 ns   0.6 ns
tables   0.536 to 0.784 ns   0.45 ns
=======  ==================  =============

At fast the offsets of both kinds are 0.19 to 0.33 ns, reported and not judged. D0's worst setup at slow is
+0.408 ns on the memory reads (lane 2's table 1) and +0.829 ns on the memory inputs (lane 2's table 0, ``A_MEN``), as
record 30 gives. The least input slack is that of a memory enable that the mapper decodes in the cycle, so the 5 ns
above, which counts from a register alone, does not hold for the enables.

Memory hold
~~~~~~~~~~~

The memories' input hold is largest at slow: about 1.05 ns for the data inputs and up to 0.97 ns for the address,
against about 0.4 ns at fast. The early clock covers only part of it. Delay cells are about 2.4 times slower at slow
than at fast, so a repair sized at fast alone would leave the memory inputs short at slow (review row S4). The flow
times and repairs hold at the slow and fast corners together, and sign-off judges both. On D0's final layout the
memory inputs keep +0.229 ns of hold at slow and +0.066 ns at fast, the worst hold over both corners is +0.066 ns,
on a DFB address input at fast, and the layout holds 474 hold buffers, against C0's 350 (record 30).

Ports, loops and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays are C0's, so the shorter period leaves less time inside the block:

==============  ==========  ==================  ==================
interface       port delay  inside at 7.142 ns  inside at 8.695 ns
==============  ==========  ==================  ==================
DTU links       3.9 ns      3.24 ns             4.80 ns
tone links      4.3 ns      2.84 ns             4.40 ns
symbol strobes  3.9 ns      3.24 ns             4.80 ns
==============  ==========  ==================  ==================

The AHB side is unchanged. Every port stays registered at the block edge, with the two exceptions of section Port
budgets. ``tone_ready`` still drives the hold enable of its lane's tone output register (29 flops). On C0's layout at
7.142 ns that enable had the least slack of the input ports, +0.105 ns (record 28).

The packing loop and the RS feedback must each fit 7.142 ns less the uncertainty and the derates. Both met on C0's
layout at that period (see above), and sign-off's setup at slow covers them on D0's layout. The bridge's crossing
paths keep their one-period bound, so both halves of the bridge stay together in the north strip. On C0's layout the
crossings kept +2.914 ns under 7.142 ns (record 28). On D0's final layout the crossings keep +3.055 ns, the packing
loop +0.954 ns (+0.080 ns at placement), the RS feedback +1.545 ns (+2.443 ns at placement) and ``tone_ready``
+0.608 ns. D0's worst setup at slow is +0.408 ns, on a table read (record 30).

Core reset
~~~~~~~~~~

``core_rst_n`` is bounded at one period from its port budget to the reset synchronizer. On C0 the port reaches the
synchronizer through its input buffer and 16 repair buffers strung from the north edge, and the bound, +0.393 ns at
8.695 ns, misses by 1.160 ns at 7.142 ns (record 28). In D0, ``flow/reset_sync_place.tcl`` (``RESET_SYNC_AT_PIN=1``)
fixes the synchronizer's two flops, the tie cell on the first one's input and the test-mode bypass multiplexer in the
core's top row beside the ``core_rst_n`` pin, before global placement. The bound then covers a short wire, and the
reset tree starts at the bypass's output, where recovery and removal are timed at every sink. On D0's final layout
the bound keeps +0.620 ns at slow, through the port's input buffer alone (record 30).

Outline and area
~~~~~~~~~~~~~~~~

D0's outline follows the derivative's rule on its own synthesized netlist, 1.6 times as tall as wide at 52% starting
utilization, and must fit the chip's slot for the derivative, A0's die of at most 5,170,000 um2. C0's die,
1,779.84 x 2,850.12 um (5,072,758 um2), leaves about 97,000 um2 under the slot, which at 52% of the core less the
keep-out is about 45,000 um2 of standard cells above C0's. Synthesis at 7.142 ns is meant to upsize only the critical
paths, and its first run is checked against that figure:

===================================  ======================  ======================
figure                               C0                      D0
===================================  ======================  ======================
synthesized standard-cell area       536,168 um2             540,324 um2 (+4,156)
die                                  1,779.84 x 2,850.12 um  1,781.28 x 2,850.12 um
die area                             5,072,758 um2           5,076,862 um2
under the slot                       97,242 um2              93,138 um2
planned utilization                  51.9%                   52.0% (54.0% placed)
===================================  ======================  ======================

Utilization is taken over the core less the keep-out. D0's figures are those of record 30, where the first synthesis
gave 32,144 cells. The outline is frozen under the key ``dtu_enc4_d0`` in ``flow/outline.tcl``. The 52% rule is not
bent to fit the slot, and a die over it would be a listed miss with its figure and cause. Pins keep A0's sides, order
and grouping by interface and lane.

Fill paths
~~~~~~~~~~

The fill paths are judged on D0 itself, because a hold miss found first on D1 could not be mended in metal. On C1 the
worst slack at the tone output register's D pins bounded them from below. At 7.142 ns other paths bring that slack
under 1 ns, so it no longer serves (review row S3). ``make d0-fill-path`` (``scripts/fill_path_slack.tcl``) reads
D0's final layout with its extracted parasitics, moves each lane's fill enables to 1 in memory, and times the paths
from the fill scrambler through the kept cells to the tone output register. They must keep at least 1 ns of setup at
slow and 0 of hold at fast and at slow, and a miss would be repaired in D0's own flow. Every lane meets on D0's final
layout (record 30):

=====  ======  ===========
check  corner  least slack
=====  ======  ===========
setup  slow    +2.675 ns
hold   fast    +0.575 ns
hold   slow    +1.485 ns
=====  ======  ===========

Power at 140 MHz
~~~~~~~~~~~~~~~~

Power scales with the clock. C0's 23.889 mW on the workload at 115 MHz (record 25) becomes about 29 mW at 140 MHz
(23.889 x 140 / 115 = 29.1 mW) before the larger drive strengths of the faster synthesis, within the goal of 36.0 mW.
It is measured as for C0, by sign-off's power check on the workload run at the typical corner, with the core clock at
7.142 ns (``+period_ns=7.142``). D0's layout keeps every setting of C0's under ``LAYOUT_REVISION=d0``: the clock
gates, the spare-flop region gates, the tree rules, the spacing of the reset and ``scan_en`` tree nets, the spare
reach on ``ahb_clk`` and the reset and ``scan_en`` trees of the fewest levels. D0 takes 28.661 mW on the workload,
under the estimate and the goal (record 30).

Revision D1 and checks
~~~~~~~~~~~~~~~~~~~~~~

D0 and D1 are configured by ``signoff/dtu_enc4_d0.toml`` and ``signoff/dtu_enc4_d1.toml``. Both include the locked
``signoff/dtu_enc4_d0.limits.toml``, which holds C0's limits with ``core_clk`` at 7.142 ns in ``func``, the crossing
bound at 7.142 ns, power on the workload at 7.142 ns and the workload's figures at C0's. D0's own checks are ``make
d0-checks`` (floorplan, scan, spare reach, scan-shift and four-state simulations, the clock report with the memory
offsets, ``scan_en`` timing, tree and crosstalk reports) and ``make d0-fill-path``.

D1 is the tail-fill stage (``flow/eco_tail_fill.tcl``) on D0's final database, as the flow variant ``d1``, with a
frozen table on D0. ``make d1-start`` first compares the rebuilt D0 with its mask record
(``runs/dtu_enc4_d0_masks.txt``) and stops on a difference. D1's targets are C1's, and its fill paths are read in the
same way on its own layout with its sign-off parasitics. D1 is held until the tail-fill amendment is approved.

Single-port memories
--------------------

Revision E0 of ``dtu_enc4`` is a mask set with C0's function at 115 MHz on single-port memories. Each lane holds one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` for both bit tables, table 0 in the lower half, and one
``RM_IHPSG13_1P_512x32_c2_bm_bist`` as its DFB. Its sources are C0's copy with the memory patch ``eco/memories.patch``
applied last (``make e0-tree``, in ``build/enc4_e0``), which changes the memory wrappers, the table port, the DFB
writer, the reader and the lane. Revision E1 is the tail-fill stage on E0, built, signed off and held as D1 is, and
its copy adds ``eco/tail_fill.patch`` (``make e1-tree``). The figures below are derived from the RTL of C0's and E0's
copies. *Interface*, section Single-port memories, gives the outcome at the ports.

Table port
~~~~~~~~~~

The mapper has the port in every cycle in which it reads, and a bridge access that meets a mapper read is performed
in the next cycle. The wait therefore depends on how close two mapper reads can be.

- Within a symbol the mapper reads word w + 1 while it fetches entry 4w + 2, and it fetches at most one entry a
  cycle, so two reads of one symbol are at least 4 cycles apart.
- The mapper starts a symbol in the cycle after the strobe cycle, and fetches nothing in a start cycle. A start that
  finds the previous symbol ended and the window filled sends tone 0 at once and reads word 1 in the start cycle
  (T > 2). Its next read is at the fetch of entry 6, at least 4 cycles later. The previous symbol's last read was at
  least 8 cycles earlier, since its last tone is sent at least 2 cycles after that read, the refill starts with that
  tone, and the window takes 6 cycles to fill again.
- A start that cuts a symbol short, or finds the window not yet filled, reads nothing in its start cycle. It fetches
  entry 2 and reads word 1 in the next cycle at the earliest, while the symbol it cut short may have read in the
  strobe cycle. These two reads are 2 cycles apart, the closest that the mapper's reads can be. Strobes in consecutive
  cycles bring them no closer.

No two mapper reads fall in consecutive cycles, so a deferred access is always performed in the next cycle, and a
bridge access waits at most 1 core cycle. ``table_done`` follows the performed access by two cycles, as it follows
the request on C0, so a table access is done at most 1 core cycle later than on C0. The strobe hold comes first and
is C0's: a request in the strobe cycle or the next waits up to 2 cycles, and can then meet a mapper read, so a table
access can be held 3 core cycles in all against C0's 2. A request in the cycle before the strobe cycle that meets a
mapper read is performed in the strobe cycle, before the select changes at its end, so it reaches the half that was
shadow when it was requested, where C0 performed it (review row M3).

The mapper loads ``DOUT`` into its holding register in the cycle after each read and takes the word at the fetch of
entry 4w + 3, which a stalled tone link can delay while the bridge uses the port. The bridge's read data have a
register of their own, so a bridge read in that gap does not reach the mapper's word (review row M1).

Data-frame buffer
~~~~~~~~~~~~~~~~~

The reader is C0's prefetch queue, and it has the port in every cycle in which it reads, so its reads are C0's. It
has four entries and issues a read only while its entries and the reads in flight number fewer than four. A read's
data reach the read register in the next cycle and the queue in the cycle after. While the queue is empty its head
is the read register, so a word can be taken in the second cycle after its read.

- At a restart (the refill of the window in cycle r) the queue empties. A read issued in cycle r is dropped by its
  valid bit and never reaches the macro, and the reads are held in cycle r + 1. A run of reads therefore starts at
  r + 2 at the earliest, with nothing outstanding.
- The window is empty after the refill, so the mapper takes the first two words in r + 4 and r + 5, as they leave
  the read register, and reads in r + 2 to r + 7 fill the four places.
- After that a word is taken only when a tone crosses a word boundary. A tone takes at most 12 bits of a 32-bit
  word, so no two consecutive tones both cross, and the first tone is sent in r + 5 at the earliest. At most one
  crossing by r + 7 allows a third take in r + 6 and a seventh read in r + 8. The reader, C0's as well, makes no
  seventh read in a row after a restart, so that read waits for r + 9. No tone needs that word before r + 18.
- From then on each read follows a take and takes follow crossings, which no two consecutive tones make, so later
  runs are at most 2 reads long. Within a frame, with the queue full, the runs are likewise short.

The reader's longest run is therefore 6 consecutive reads, r + 2 to r + 7. A word completes in the cycle after its
fourth byte joins it, and at most one byte joins a cycle, so completions are at least 4 cycles apart, and at most 2
fall in a run of 6 reads. The writer writes one word in each cycle without a read, oldest first. Cycle r + 1 has no
read, so a word that waited before the run is written then. If a word completes in r + 1 it waits instead, and the
next completes no earlier than r + 5, so at most 2 words wait at the end of a run, and r + 8 has no read. Two
waiting words, besides the word being assembled, are enough for a run that starts with at most one word waiting.

Restarts that follow each other closely need more, since a restart can end a run before its free cycle. The read
dropped in the restart cycle never reaches the macro, so cycles r and r + 1 are free at every restart, and r + 8 is
free when the next restart comes later. With restarts P cycles apart at most ceil(P / 4) words complete between
them: 2 against 2 free cycles for P up to 8, and 3 against 3 free cycles (r, r + 1 and r + 8) for P from 9 to 12, so
the waiting words do not grow. From P = 13 on, the reads after r + 8 follow crossings, and tones of 12 bits cross
at most 3 times in 8 cycles, so at least 5 of every 8 later cycles are free. A sweep of strobe spacings from 3 to 20
cycles after a backlog, with frames of 22 to 45 bytes and loads of 4 to 12 bits, and spacings of 8 to 13 cycles at
each of the four frame start offsets, matched C0 in every cycle with at most 2 waiting words, and ``make
e0-monitors`` finds no overflow in any locked or directed run. The bound is derived here and measured by those
sweeps; it is not proved for every stimulus.

C0's two-port DFB returns, for a read at an edge, the bytes written at earlier edges, and C0 writes each byte at the
edge at which E0's byte joins the assembled word. In the cycle after a read, while ``DOUT`` goes into the read
register, E0's writer captures the assembled word's bytes for the read address, less those that joined at the read's
own edge, and any waiting word of that address. The reader merges them at the read register's output. A byte that
the macro does not yet hold is thus still in the writer in the cycle after the read, a word written at the edge after
its read included, and every entry of the queue equals C0's (review row M2). When the lane stops, the writer
writes out the words that it still holds, waiting words first and a partial word last with its byte mask, and the
lane's clock gate stays open while it does: at most one byte joins at the first stopped edge and three words follow,
so it takes at most 4 cycles, far less than the AHB-Lite write that restarts the lane. A first version cleared the
words at the stop, and a lane restarted before the stream rewrote that word then showed other ``tone_bits`` than C0
while ``tone_valid`` was low (the queue comparison's stop run, ``make e0-queue-stops-ports``). The writer's room, and with it
``dtu_ready``, is judged on the accepted bytes by C0's logic.

Floorplan
~~~~~~~~~

Each lane is a horizontal strip, lane 0 at the south beside the keep-out and the north strip above lane 3, as on C0.
In each strip the macro row lies at the bottom: the DFB 20 um from the core's west edge, the table 40 um east of it,
both mirrored so that their pins face up into a pin channel of 60 um, and the logic band above. The gaps west of the
DFB and between the macros carry the wires that cross a row, since the macros leave no vertical track below Metal5.
With no west gap and two halos between the macros the first global routes overflowed there by 27 tracks, so the row
is 20 + 416.64 + 40 + 784.48 + 10 = 1,271 um wide and leaves a corridor of about 356 um east of it in lanes 1 to 3 for
the mapper's east end, the tone registers and the vertical buses from the north strip. Beside the keep-out, which
takes the east 326 um of the 1,627 um core, lane 0 has 1,301 um, so its row fits there and no lane is stacked.

The keep-out is a quarter of the core high, in whole rows (658 um), and lane 0's tone pins must lie on the east edge above it, so
lane 0's strip grows first to the keep-out's height plus a halo and the pin group (722 um), and the other strips share
what is left (590 um each). The registers at the lane links' ports stand at their lanes' pin groups from the
floorplan through global placement, which otherwise drew lane 0's encoder across lane 1's row. The DOUT registers sit
in their macros' pin channels, 124 behind each table (the holding register and the bridge's read data) and 32 behind
each DFB.

The outline is 1.6 times as tall as wide, 1,649.76 x 2,642.22 um = 4,359,029 um2, 971 um2 under the slot. It was
frozen where the 52% rule put it on an earlier E0 netlist. On today's netlist the floorplan's estimate is 52.4% of the
core less the keep-out, and the rule would give 1,657.92 x 2,653.56 um = 4,399,343 um2, over the slot, so the frozen
outline is kept and the die goal met. The plan's estimate of 1,618 x 2,588 um was made with C0's standard-cell area,
and E0's first synthesis came to 62,763 um2 more.

The core reset tree's root stands at the centroid of its two children, and the reset synchronizer's two flops and
its bypass stand beside the root. A root beside the bypass has one net to two children far apart, whether the bypass
stands at the ``core_rst_n`` pin (2,766 um of wire) or where placement puts it (2,719 um), and the router's crosstalk
check flags it. The tree nets above the leaves are routed at six times the spacing on Metal3 to Metal5, since much of
their wire runs on Metal3. So built, the tree is 5 levels deep, and no tree net is in the router's crosstalk warnings
(run 41).

The table's clock-to-output leaves its read little time at balanced clocks, so each table's clock pin is taken off
the tree early, aimed at 0.3 + 0.2 ns at slow, and the clock report fails a table under 0.3 ns. Aimed at 0.3 + 0.1 ns,
one table reached 0.405 ns at the tree and 0.259 ns after routing (run 40). The routed offsets are now 0.48 to 0.78 ns
at slow and 0.24 to 0.31 ns at fast. The DFBs' clocks are aimed 0.2 ns early so that routing leaves them no later
than their registers, and are routed 0.23 to 0.43 ns early at slow. The writer's two
waiting words and forwarding capture are derived above. E0's macros draw 1.355 mW less than C0's on the workload, and
its added flops, clock buffers and gates take back almost all of it. E0 therefore gates the DFB read register
(``fetched``), which C0 clocks on every edge: its word is used only while ``fetched_valid`` is high, in the cycle after
a read, so the gate opens on ``issued`` alone. The 128 flops drew 0.355 mW on the free clock, and E0 came to 23.705 mW
against the goal of 24.0 mW (run 40).

Derived figures
~~~~~~~~~~~~~~~

==============================================  ===================  ===================
figure                                          E0                   C0
==============================================  ===================  ===================
closest mapper reads                            2 core cycles        2 core cycles
largest wait of a bridge table access           1 core cycle         none
longest hold of a table access                  3 core cycles        2 core cycles
longest run of consecutive DFB reads            7 cycles             7 cycles
words that complete in a run                    2                    ..
waiting words                                   2                    ..
``ahb_hreadyout`` low, one table transfer       at most 12 cycles    at most 12 cycles
==============================================  ===================  ===================

The bound on ``ahb_hreadyout`` is reached by a table transfer whose address phase is sampled at the edge that ends the
previous transfer, with both synchronizers metastable and the lane's strobe hold in the way. Its request waits for the
previous acknowledge to fall. The previous request fell one ``ahb_hclk`` cycle earlier, the core domain sees that
within 3 core edges and drops its acknowledge at the next (4 core cycles, 34.8 ns, less than 2 ``ahb_hclk`` cycles),
and the AHB half sees the fall within 3 of its edges and raises the request at the next, 4 ``ahb_hclk`` cycles after
the address phase. From there the core domain sees the request within 3 core edges, passes the access to the lane at
the next, the strobe hold adds up to 2 cycles, E0's deferral 1 more, and the acknowledge rises 4 edges after the
access begins. That is 10 core cycles (86.96 ns) on C0 and 11 (95.65 ns) on E0, both within 5 ``ahb_hclk`` cycles
(100 ns), so the AHB half first samples the acknowledge at most 5 cycles after the request rose. It takes it at that sample
or the next, sees it one edge later and raises ``ahb_hreadyout`` at the edge after, so ``ahb_hreadyout`` is low for at
most 4 + 5 + 3 = 12 cycles on both, and 9 with the handshake idle. E0's extra core cycle leaves 4.35 ns of the fifth
``ahb_hclk`` cycle, so the bound of 12 holds for ``ahb_hclk`` up to 52.3 MHz (C0's up to 57.5 MHz). It holds while the
lane's strobes come at least 3 core cycles apart, as on C0.
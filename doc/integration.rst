Integration
===========

The block is delivered as one hard macro, ``dtu_enc``, with three lanes. Its behaviour at the ports is specified in
*Interface*, and its structure in *DTU encoder array*.

Revisions
---------

Every revision of ``dtu_enc`` is delivered from one set of masks below Metal1. Revision B1 is the base layout changed in metal alone:
its cells, their places, the fill, the pins and the outline are the base's, and every layer through Cont is the same.
It differs from the base at the registers in two points, which *Interface* gives in its section on revision B1: the tail
fill comes from each lane's fill scrambler, and ``STATUS`` bit 8 is the sticky ``SWAP_LATE`` flag. B1 is made in two
stages, the swap-late flag first and the tail fill second. Should the tail-fill rule not be approved, the layout after
the first stage alone is delivered as B1 instead, with zero fill as in the base.

==================  ============================  ==============================================
revision            views                         layout
==================  ============================  ==============================================
base                ``build/views``               the final layout after the slew and hold ECO
B1                  ``build/views/b1``            base, then the swap-late and tail-fill stages
B1, first stage     ``build/views/b1_swap``       base, then the swap-late stage alone
B2                  ``build/views/b2``            B1's first stage, then the reset-order stage
==================  ============================  ==============================================

Revision B2 is B1's first stage with the reset-order fix, made in metal alone on the same masks below Metal1. It
differs from B1's first stage only in the bridge, as *Interface* gives in its section on revisions B2 and A2, and it
has no tail fill. The revision with the tail fill on top of the fix is B3, which is built once the tail-fill rule is
approved.

The abstract, the pins and the constraints are the same for every revision. The netlist, the parasitics and the
timing models differ, because the stages connect spare cells and reroute the nets that they touch, so a chip must take
all the views of the revision that it builds.

Views
-----

``make views`` writes the hand-off views from each revision's final layout into the folders above.

======================================  ==============================================================================
view                                    contents
======================================  ==============================================================================
``dtu_enc.gds``                         layout, with the kit's SRAMs as references
``dtu_enc.lef``                         abstract: size, signal pins on Metal3 and Metal4, supply pins on TopMetal1
``dtu_enc_slow_1p08V_125C.lib``         timing model at the slow corner
``dtu_enc_typ_1p20V_25C.lib``           timing model at the typical corner
``dtu_enc_fast_1p32V_m40C.lib``         timing model at the fast corner
``dtu_enc.v``                           final netlist, without supply ports
``dtu_enc.spef``                        parasitics of the final layout
``dtu_enc.sdc``, ``dtu_enc_shift.sdc``  the block's constraints in functional and scan-shift mode, as the timer holds them
======================================  ==============================================================================

Each timing model is written in a session of its own, from constraints without the ports' driving cells, so the slow
clock-to-output does not leak into the fast view and the chip's own drivers are not counted twice. The models leave
out the bridge's crossing bounds, which name inner pins, so they are pessimistic on those paths. Flat timing of the
chip with the block's netlist and SPEF is the reference.

The constraint views are written by the timer from the final layout with its parasitics, one session for each mode, so
they hold only SDC commands with numbers and named ports and pins, and read in any timer without the block's scripts.
Each port budget counts from the clock pin of one named register, the one whose clock arrival is nearest the mean of
its clock at all three corners, and the bridge's crossing bounds list their start and end points. The driving cells
name no library, so the files read at any corner. The views check reads each file in a session that cannot source a
file and fails on an error, on a name that matches nothing, on a missing clock, on a port without both input or
output delays, and on a crossing without its bound.

Outline and pins
----------------

The die is 1,555.68 x 2,491.02 um. Pins sit on Metal3 and Metal4: the DTU links on the west edge, each lane at its
own strip, the tone links on the east edge above the keep-out, and AHB-Lite, the symbol strobes, clocks, resets and
test ports on the north edge. The south-east corner, 317.28 um wide and 631.26 um tall, holds no cell and no wire on
any layer, for the line-driver trim fuse bank.

Signals use Metal1 to Metal5 inside the block. The abstract obstructs Metal1 to Metal5 over the whole outline except
the keep-out and the pins, so the chip's router needs no blockage of its own there. Each pin is cut out of the
obstruction with its layer's minimum spacing around it, so a chip wire reaches it on the pin's own layer from the die
edge; a via dropped onto a pin from the layer above is blocked. The keep-out is open on every layer, for the fuse bank
and its wiring, and an outline on the OVERLAP layer gives the block's L-shaped footprint (a tool that ignores that
layer sees a rectangle). TopMetal1 holds the supply pins and obstructions over the rest, and TopMetal2 is free, for the
chip's supply straps.

Power
-----

VDD and VSS are on vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um. The IR-drop figures assume feeds
where the chip's horizontal TopMetal2 straps cross them: VDD and VSS straps alternating every 75.6 um, each net every
151.2 um, with the first VDD strap 37.8 um above the die's south edge. A chip grid at another pitch needs the drop
measured again.

The specification allows 3% of the supply on each rail, measured from the chip's supply pads to the cells, and the drops
of the block's grid and the chip's grid add. The block takes 0.5% of it, from its TopMetal1 pins to its cells, and
leaves 2.5% to the chip's grid, from the pads to the points where the TopMetal2 straps feed the block. The block's
measured drop is well inside its share (the figure is in the README, from the sign-off run it names).

Fill and density
----------------

The block carries no metal or active fill, and its DRC runs without the density rules. Fill and density are judged on
the filled chip, because the kit's density rules are taken over windows that straddle the block's edges and the chip's
own wiring, so a figure for the block alone does not predict the chip's. The chip's fill step fills the block's free
area as well. The block also keeps its free tracks open, so that a later change of metal alone can use them.

Clocks and resets
-----------------

``core_clk`` (115 MHz) and ``ahb_hclk`` (50 MHz) are asynchronous to each other. Both are driven at 25 MHz in scan
shift. Port budgets count from the mean clock arrival at the block's registers, so the chip's clock must reach both
clock pins with the insertion delay of the block taken into account. ``core_rst_n`` may be asserted at any time and is
synchronized inside. ``ahb_hresetn`` must be released synchronously to ``ahb_hclk``, as AHB-Lite requires. Both resets
must be held for the minimum lengths that *Interface* gives.

Erratum: a transfer answered ERROR is performed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base, B1, A0 and A1 can perform a transfer that they answer with ERROR. The AHB half's synchronizer of the core
domain's reset state resets to "core running", so a write or read sampled at the first ``ahb_hclk`` edge after
``ahb_hresetn`` rises raises its request to the core domain at once. If the core domain was still in reset at that
edge, the AHB half answers ERROR two edges later and drops the request, but a core domain that has left reset in
between takes the request and performs the access. A retried ``SWAP`` write then swaps twice, and a retried
``STATUS`` write clears a bit set in between. A read performed in this way can complete the next transfer with its
data.

In the release-order sweep of record 17, with both resets at their minimum length, this happens when ``core_rst_n``
rises from 14 ns before to 30 ns after ``ahb_hresetn`` rises (41 of the 121 offsets from 60 ns before to 60 ns after,
in steps of 1 ns, on both blocks), and only for a transfer sampled at the first edge. Transfers sampled at the second
or third edge got their correct response at every offset.

Workaround: after ``ahb_hresetn`` rises, start no transfer to the block whose address phase is sampled at the first
``ahb_hclk`` edge, for example by keeping ``ahb_hsel`` low or ``ahb_htrans`` IDLE in that cycle. The same sweep with
the first transfers sampled at the second and third edges passes at every offset on B1's first stage and A0
(``make reset-order-workaround``, record 17). Revisions B2 and A2 do not have the fault and need no workaround.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Chains 0 to 7 shift on ``core_clk`` and chain 8 on
``ahb_hclk``, each from ``scan_in[n]`` to ``scan_out[n]`` on the rising edge, with no inversion. Chain lengths are
reported by the scan-shift simulation of the final netlist.

Both modes hold ``scan_en`` by case analysis, so sign-off times nothing behind it. Its own check
(``make scan-enable-timing``) lifts that case analysis, and nothing else, in the scan-shift constraints, and times
``scan_en`` with its 12 ns input delay at the scan enable of every scan flop and the test enable of every clock gate
against both shift clocks. On the base's final layout of release 1.0 it times all 4,602 pins (4,590 scan flops and 12 clock gates),
with the same figures on B1 after both stages:

=================  ==========  ================  ===============
corner             clock       worst setup (ns)  worst hold (ns)
=================  ==========  ================  ===============
slow_1p08V_125C    core_clk    +21.345           +0.793
slow_1p08V_125C    ahb_clk     +21.131           +2.088
fast_1p32V_m40C    core_clk    +24.809           +0.275
fast_1p32V_m40C    ahb_clk     +24.705           +0.858
=================  ==========  ================  ===============

With both clocks rising together at their ports, ``scan_en`` may therefore change from 0.6 ns to 34.5 ns after a
rising edge. The tester changes it while both clocks are low and at least 5.5 ns before the next rising edge, which
at 40 ns and a 50% duty cycle leaves a window from 20 ns to 34.5 ns. The window holds for the shift period only,
because ``scan_en`` is not timed against a functional clock. A capture pulse must therefore come at least one shift
period after the last shift edge, and a launch from the last shift at 115 MHz is not supported.

Four-lane derivative
--------------------

``dtu_enc4`` is the block at four lanes for the four-port chip, with the swap-late flag of revision B1 in its RTL and
the tail fill still metal-programmable. Its ports are the base's with four fields in every per-lane vector, its
register map adds lane 3's page and window (*Interface*, section Address map), and its clocks, modes, port budgets,
pin sides, keep-out rule, layers and test ports are the base's. Every module of its netlist carries the prefix
``dtu_enc4_`` and its top cell is ``dtu_enc4``, so its netlist, RTL and GDS sit in one library with the base's.

``make enc4-views`` writes its views into ``build/views4`` from the final layout after its slew and hold ECO stage,
by the same scripts as the base's: ``dtu_enc4.gds``, ``dtu_enc4.lef``, ``dtu_enc4_slow_1p08V_125C.lib``,
``dtu_enc4_typ_1p20V_25C.lib``, ``dtu_enc4_fast_1p32V_m40C.lib``, ``dtu_enc4.v``, ``dtu_enc4.spef``, ``dtu_enc4.sdc``
and ``dtu_enc4_shift.sdc``. The views check passes on them. Of the cells that the derivative's GDS shares by name
with the base's (the kit's cells and SRAMs and the vias of the stream), none differs in content, in a comparison of
the two GDS files run once for record 11; that comparison is not a standing check.

The die is 1,797.12 x 2,876.58 um. The keep-out is the south-east corner, 365.76 um wide and 725.76 um tall, open on
every layer. The DTU pins are on the west edge at each lane's strip, the tone pins on the east edge, lane 0's just
above the keep-out and beside lane 1's, and AHB-Lite, strobes, clocks, resets and test ports on the north edge.

Power is as in the base: TopMetal1 straps at a pitch of 75.6 um, fed where the chip's TopMetal2 straps cross them,
and the same 0.5% of the supply from the block's pins to its cells as the block's share of the 3% budget. The
derivative's measured drop is in the README, from the sign-off run that it names.

The chains are 8 on ``core_clk`` of 742 flops and 1 on ``ahb_hclk`` of 113, so a shift takes 742 cycles.
``scan_en`` is timed by the same check at the scan enable of 6,049 scan flops and the test enable of 16 clock gates
(6,065 pins). On A0 it may change from 0.556 ns to 37.497 ns after a rising edge of the shift clocks at the slow and
fast corners (record 12), so the base's tester window, from 20 ns to 34.5 ns after a rising edge at 40 ns, holds for the
derivative too. A1 has the same chains and the same window.

Revision A1
~~~~~~~~~~~

Revision A1 is the derivative with the tail fill, made from A0, the layout of its masks, by a change of metal alone.
Its cells, their places, the pins and the outline are A0's, and every layer below Metal1 is the same, so A1 reuses
A0's masks below Metal1. At the registers it differs from A0 in the fill bits alone, which come from each lane's fill
scrambler as *Interface* gives in its section Fill scrambler.

``make enc4-layout-a1`` makes A1 on the layout in ``build/flow4``. It first compares that layout with the mask record
(``runs/dtu_enc4_masks.txt``): the rebuilt DEF and GDS, and the database that the stage reads, written again as DEF.
It stops on any difference. The stage then moves the input of each lane's two fill-enable inverters onto a spare
tie-low net and times the fill paths in its own extraction, at least 1 ns of setup slack at the slow corner and 0 of
hold at the fast corner. A fill bit short of hold gets spare buffers in front of its kept AND cell, within the 30 spare
gates that the change may use. The stage writes its layout as the flow variant ``a1`` beside A0's, and its report in
``reports/ihp-sg13g2/dtu_enc4/a1/6_0_tail_fill.rpt``.

========  ======================  ======================================================
revision  views                   layout
========  ======================  ======================================================
A0        ``build/views4``        the derivative's final layout after its ECO stage
A1        ``build/views4_a1``     A0, then the tail-fill stage
A2        ``build/views4_a2``     A0, then the reset-order stage
========  ======================  ======================================================

``make enc4-a1-views`` writes A1's views with the same names as A0's and runs the views check on them. As for the
base and B1, the abstract, the pins and the constraints are the same for both revisions, while the netlist, the
parasitics and the timing models differ, so a chip takes every view of the revision that it builds. A1's sign-off
configuration is ``signoff/dtu_enc4_a1.toml``, with the derivative's locked limits and a frozen table that starts from
A0's final DEF.

Revisions B2 and A2
~~~~~~~~~~~~~~~~~~~

Revisions B2 and A2 carry the reset-order fix (*Interface*, section Reset order), made in metal alone: B2 on B1's
first stage and A2 on A0. ``make layout-b2`` first compares the rebuilt base and B1's first stage with their record
(``runs/dtu_enc_masks.txt``) and the database that the stage reads with the recorded DEF, and stops on any
difference. ``make enc4-layout-a2`` does the same against A0's record. The stage connects one spare flop on
``ahb_hclk`` and two or three spare gates, spaces the reset-tree nets that the router's crosstalk check flags on the
start with twice its extracted couplings, and writes the flow variants ``b2`` and ``a2``. Their final DEF and GDS
checksums are kept in ``runs/dtu_enc_b2_masks.txt`` and ``runs/dtu_enc4_a2_masks.txt``, the starts of B3 and A3.
Their sign-off configurations are ``signoff/dtu_enc_b2.toml`` and ``signoff/dtu_enc4_a2.toml``, with the blocks'
locked limits and frozen tables on B1's first stage and A0. ``make b2-views`` and ``make enc4-a2-views`` write their
views. The spare flop stays in the AHB chain, so chains, their lengths and the tester window are those of the
revision that each starts from.

Revisions B3 and A3
~~~~~~~~~~~~~~~~~~~

Revisions B3 and A3 are the tail-fill stage of B1 and A1, made in metal alone on B2 and A2, so they carry both the
fill bits and the reset-order fix. They are built and signed off ahead of the tail-fill amendment and held. ``make
layout-b3`` first compares the rebuilt B2 with its record (``runs/dtu_enc_b2_masks.txt``) and the database that the
stage reads with the recorded DEF, and stops on any difference. ``make enc4-layout-a3`` does the same against A2's
record. The stage moves the input of each fill-enable inverter to a spare tie-low net, as B1's second stage does, and
writes the flow variants ``b3`` and ``a3``. Their final DEF and GDS checksums are kept in ``runs/dtu_enc_b3_masks.txt``
and ``runs/dtu_enc4_a3_masks.txt``. Their sign-off configurations are ``signoff/dtu_enc_b3.toml`` and
``signoff/dtu_enc4_a3.toml``, with the blocks' locked limits and frozen tables on B2 and A2. ``make b3-views`` and
``make enc4-a3-views`` write their views. Chains and the tester window are those of B2 and A2.

The masks to take depend on the amendment:

===================  ====================  ====================
tail-fill amendment  ``dtu_enc``           ``dtu_enc4``
===================  ====================  ====================
approved             B3 (flow variant b3)  A3 (flow variant a3)
not approved         B2 (flow variant b2)  A2 (flow variant a2)
===================  ====================  ====================

B1 and A1, which have the tail fill without the fix, keep the erratum above and are not taken in either case.

Revisions C0 and C1
~~~~~~~~~~~~~~~~~~~

Revision C0 is a new mask set of ``dtu_enc4`` that takes A0's place in the chip: the same top cell, ports, clocks,
modes, port budgets and test ports, the function of A2 at every port and register and in every cycle (*Interface*,
section Revisions B2, B3, A2, A3, C0, C1, D0, D1, E0 and E1), and less power on the workload (the README gives the
figure and the run that made it). It gates the clocks of register banks that load rarely and of the spare flops. Revision C1 is the
tail-fill stage made on C0 in metal alone, built, signed off and held as A3 is. ``make c0-layout`` builds C0 from
its own copy of the sources (after ``make c0-synth``), and ``make layout-c1`` first compares the rebuilt C0 with its
record (``runs/dtu_enc4_c0_masks.txt``), then writes the flow variant ``c1``; C1's checksums are kept in
``runs/dtu_enc4_c1_masks.txt``. ``make c0-views`` and ``make c1-views`` write their views into ``build/views4_c0`` and
``build/views4_c1`` with the same names as A0's.

With C0 the masks to take become:

===================  ====================================================
tail-fill amendment  ``dtu_enc4``
===================  ====================================================
approved             C1 (flow variant c1), in place of A3
not approved         C0, in place of A2
===================  ====================================================

C0's abstract differs from A0's in its outline and in where the pins and straps fall, not in what they are or their
order:

=================  ==================================  ==================================
item               A0 (and A1 to A3)                   C0 and C1
=================  ==================================  ==================================
die                1,797.12 x 2,876.58 um              1,779.84 x 2,850.12 um
keep-out           365.76 x 725.76 um, south-east      362.40 x 718.20 um, south-east
DTU pins (west)    44                                  the same, moved south by 0 to
                                                       26.88 um
tone pins (east)   120                                 the same, moved south by 5.04 to
                                                       28.56 um
north pins         118                                 the same, moved west by 1.92 to
                                                       15.36 um
TopMetal1 straps   pitch 75.6 um                       pitch 75.6 um, the same first
                                                       straps; the last VDD strap at
                                                       x = 1,754.78 um
feed points        421 VDD, 431 VSS                    416 VDD, 431 VSS
=================  ==================================  ==================================

``make c0-abstract-check`` compares C0's LEF with A0's and fails on a pin that one lacks, changes side or changes its
order along a side. The chip's TopMetal2 straps at a pitch of 151.2 um feed C0 where they cross its TopMetal1 straps,
as for A0. The chains are 8 on ``core_clk`` of 742 flops and 1 on ``ahb_hclk`` of 112, so a shift still takes 742
cycles. ``scan_en`` is timed at the scan enable of 6,048 scan flops and the test enable of 162 clock gates (6,210
pins), and may change from 0.814 ns to 37.868 ns after a rising edge of the shift clocks at the slow and fast
corners, within the base's tester window. The spare flops behind their region gates shift as every other flop.

Revisions D0 and D1
~~~~~~~~~~~~~~~~~~~

Revision D0 is a mask set of ``dtu_enc4`` for a chip that runs ``core_clk`` at 140 MHz (7.142 ns). Its function is
C0's at every port and register and in every cycle (*Interface*, section Revisions B2, B3, A2, A3, C0, C1, D0,
D1, E0 and E1), and its top cell, ports, modes, port delays, test ports, ``ahb_hclk`` at 50 MHz and scan shift at 25 MHz are
C0's. Revision D1 is the tail-fill stage made on D0 in metal alone, built, signed off and held as C1 is. ``make
d0-layout`` builds D0 from its own copy of the sources (after ``make d0-synth``). ``make d1-start`` compares the
rebuilt D0 with its record (``runs/dtu_enc4_d0_masks.txt``) and stops on a difference before D1's stage, which
writes the flow variant ``d1``.

C0 and C1 stay the masks for a chip at 115 MHz. They are not closed at 140 MHz, since at 7.142 ns C0's layout misses
the core reset's bound by 1.160 ns and three DFB reads by under 1 ps (record 28). The masks to take are:

===================  ==========================  ==========================
tail-fill amendment  chip at 115 MHz             chip at 140 MHz
===================  ==========================  ==========================
approved             C1 (flow variant c1)        D1 (flow variant d1)
not approved         C0                          D0
===================  ==========================  ==========================

D0's abstract has the pins of A0 and C0 on the same sides and in the same order. ``make d0-abstract-check``
compares D0's LEF with A0's and with C0's, and fails on a pin that one lacks, changes side or changes its order along
a side. D1 has D0's abstract. D0 is 1.44 um wider than C0, and otherwise differs from it only in where 98 north pins
fall:

=================  ==================================  ==================================
item               C0 and C1                           D0 and D1
=================  ==================================  ==================================
die                1,779.84 x 2,850.12 um              1,781.28 x 2,850.12 um
keep-out           362.40 x 718.20 um, south-east      362.40 x 718.20 um, south-east
DTU pins (west)    44                                  the same, where C0 has them
tone pins (east)   120                                 the same, at C0's heights on the
                                                       east edge
north pins         118                                 the same, 98 of them moved east by
                                                       1.92 um
TopMetal1 straps   pitch 75.6 um, the last VDD strap   pitch 75.6 um, C0's straps, the
                   at x = 1,754.78 um                  last VDD strap at x = 1,754.78 um
feed points        416 VDD, 431 VSS                    416 VDD, 431 VSS, C0's points
=================  ==================================  ==================================

The keep-out and straps are read from D0's final DEF, and the feed points are those that ``scripts/power_sources.py``
gives on it, the list in ``signoff/dtu_enc4_d0.toml`` (record 30). Against A0, D0's pins move along their sides by up
to 26.88 um on the west, 28.56 um on the east and 13.44 um on the north side.

``make d0-views`` writes D0's views into ``build/views4_d0`` with the same names as A0's, from D0's final layout
and from ``constraints/func_d0.sdc`` and ``constraints/shift_d0.sdc``, one timer session a corner, and runs the
views check on them. Their constraint views therefore hold ``core_clk`` and the bridge's crossing bounds at
7.142 ns. D1's views are written in the same way into ``build/views4_d1`` by ``make d1-views`` (record 31). A chip at 140 MHz takes every
view of the revision that it builds.

Nothing changes at ``core_rst_n`` for the chip. It may be asserted at any time, is synchronized inside, and has the
minimum length that *Interface* gives. Inside the block the synchronizer's two flops and its test-mode bypass now
stand in the core's top row beside the ``core_rst_n`` pin, so that the port's one-period bound covers a short wire,
and the reset tree starts at the bypass. On D0 that bound keeps +0.620 ns at slow (record 30).

Each memory is clocked early inside the block. Its clock pin is taken from higher up the tree, so that at slow it is
clocked at least 0.6 ns (a DFB) or 0.45 ns (a table) before the registers behind its outputs. Where a clock gate
stops that, those registers are clocked later instead. These offsets lie inside the block, and the views carry them,
since the netlist and the parasitics hold the tree as built and the timing models and constraint views were written
from it. The chip's clock needs no latency or exception for them, and port budgets count from the block's registers
as for every revision.

D0's chains are 8 on ``core_clk``, seven of 742 flops and one of 741, and 1 on ``ahb_hclk`` of 112, so a shift still
takes 742 cycles. ``scan_en`` is timed at 6,209 pins (6,047 scan flops and 162 clock gates) and may change from
0.786 ns to 37.576 ns after a rising edge of the shift clocks at the slow and fast corners (record 30). D0's power on
the workload is in the README, from the run that made it.

Revisions E0 and E1
~~~~~~~~~~~~~~~~~~~

Revision E0 is a mask set of ``dtu_enc4`` for a lower-cost version of the four-port chip, on single-port memories:
in each lane one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` holds both bit tables and one ``RM_IHPSG13_1P_512x32_c2_bm_bist``
is the DFB. Its function is C0's at every port and register, and its DTU and tone links behave as C0's in every
cycle. A transfer to a table window can hold ``ahb_hreadyout`` low for one ``ahb_hclk`` cycle more than on C0, within
the bound of 12 cycles (*Interface*, section Single-port memories). Its top cell, ports, modes, port delays, test ports
and clocks are C0's, at 115 MHz. Revision E1 is the tail-fill stage made on E0 in metal alone, built, signed off and
held as D1 is. ``make e0-layout`` builds E0 from its own copy (after ``make e0-synth``), and ``make e1-start`` compares
the rebuilt E0 with its record (``runs/dtu_enc4_e0_masks.txt``) before E1's stage, which writes the flow variant
``e1``. The masks to take for the lower-cost chip are:

===================  ==========================
tail-fill amendment  lower-cost chip at 115 MHz
===================  ==========================
approved             E1 (flow variant e1)
not approved         E0
===================  ==========================

E0's die fits the chip's slot of at most 4,360,000 um2. Its abstract has A0's and C0's pins on the same sides and in
the same order (``make e0-abstract-check``), at other positions along the sides, since the die is smaller:

=================  ==================================  ==================================
item               C0 and C1                           E0 and E1
=================  ==================================  ==================================
die                1,779.84 x 2,850.12 um              1,649.76 x 2,642.22 um (4,359,024
                                                       um2)
macros             12, 1,803,416 um2                   8, 1,374,664 um2
keep-out           362.40 x 718.20 um, south-east      336.00 x 669.06 um, south-east
DTU pins (west)    44                                  the same, 36.96 to 401.52 um lower
tone pins (east)   120                                 the same, 36.96 to 119.28 um lower
north pins         118                                 the same, 21.12 to 109.44 um further
                                                       west
feed points        416 VDD, 431 VSS                    373 VDD, 366 VSS
=================  ==================================  ==================================

The keep-out is read from E0's final DEF, and the feed points are those of ``signoff/dtu_enc4_e0.toml``, which
``scripts/power_sources.py`` gives on it (record 34). ``make e0-views`` writes E0's views into ``build/views4_e0`` with
the same names as A0's, from ``constraints/func.sdc`` and ``constraints/shift.sdc``, and ``make e1-views`` E1's into
``build/views4_e1``. The tables are clocked at least 0.3 ns early at slow inside the block, and the views carry it, as
D0's carry its offsets. The core reset synchronizer and its bypass stand beside the ``core_rst_n`` pin, as on D0.
E0's chains are 8 on ``core_clk`` of 860 or 861 flops and 1 on ``ahb_hclk`` of 112, so a shift takes 861 cycles.
``scan_en`` is timed at 7,201 pins and may change from 0.840 ns to 37.710 ns after a rising edge of the shift clocks
at the slow and fast corners (record 34). E0's power on the workload is in the README, from the run that made it.


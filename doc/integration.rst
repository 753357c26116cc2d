Integration
===========

The design is delivered as hard macros of two blocks built from one set of sources: ``dtu_enc`` with three lanes, and
``dtu_enc4`` with four lanes for the four-port chip. Their behaviour at the ports is specified in *Interface*, and
their structure in *DTU encoder array*.

Revisions
---------

A mask set is laid out from its own copy of the sources, and each later revision of it changes metal alone: its cells,
their places, the pins and the outline are the mask set's, and every layer through Cont is the same. The revisions
below are built from the sources of release 1.8, whose lanes follow *Interface* in the sections Packing, Underrun,
Early strobe and Timing, and each gave SIGNOFF PASS in run 40. Layouts of earlier releases do not follow those
sections, and those of release 1.7 set ``UNDERRUN`` at a strobe whose frame ends in a part-filled DFB word.

==========  ============  ==========================================  ========================  ==================
revision    block         made from                                   views                     ``make`` target
==========  ============  ==========================================  ========================  ==================
base        ``dtu_enc``   synthesis                                   ``build/views``           ``views``
B2          ``dtu_enc``   B1's first stage, then the reset-order fix  ``build/views/b2``        ``b2-views``
B3          ``dtu_enc``   B2, then the tail fill                      ``build/views/b3``        ``b3-views``
A0          ``dtu_enc4``  synthesis                                   ``build/views4``          ``enc4-views``
C0          ``dtu_enc4``  synthesis, with clock gates for power       ``build/views4_c0``       ``c0-views``
C1          ``dtu_enc4``  C0, then the tail fill                      ``build/views4_c1``       ``c1-views``
D0          ``dtu_enc4``  synthesis, ``core_clk`` at 140 MHz          ``build/views4_d0``       ``d0-views``
D1          ``dtu_enc4``  D0, then the tail fill                      ``build/views4_d1``       ``d1-views``
E0          ``dtu_enc4``  synthesis, on single-port memories          ``build/views4_e0``       ``e0-views``
E1          ``dtu_enc4``  E0, then the tail fill                      ``build/views4_e1``       ``e1-views``
==========  ============  ==========================================  ========================  ==================

B1's first stage adds the sticky ``SWAP_LATE`` flag to the base in metal. It is built, with its views in
``build/views/b1_swap``, only as the start of B2, and is not signed off. Revisions B1 (both stages), A1, A2 and A3 and
C0's spare-flop trial are not built, signed off or run in CI. Their scripts and patches stay in the tree and run at
commit 372bf73 (release 1.6). A2's copy of the sources is still built, since C0's copy is proved equal to it.

The masks to take depend on the chip and on the tail-fill amendment:

===================  ===================  ==========================  ==========================  ==========================
tail-fill amendment  ``dtu_enc``          ``dtu_enc4`` at 115 MHz     ``dtu_enc4`` at 140 MHz     lower-cost chip at 115 MHz
===================  ===================  ==========================  ==========================  ==========================
not approved         B2                   C0                          D0                          E0
approved             B3 (flow variant     C1 (flow variant ``c1``)    D1 (flow variant ``d1``)    E1 (flow variant ``e1``)
                     ``b3``)
===================  ===================  ==========================  ==========================  ==========================

B3, C1, D1 and E1 are built and signed off ahead of the amendment and held. The base and A0 keep the erratum given
under Clocks and resets and are taken by no chip. A0 is built and signed off because its abstract is the one that C0,
D0 and E0 keep.

The abstract, the pins and the constraints of a metal revision are its mask set's. The netlist, the parasitics and the
timing models differ, because a stage connects spare cells and reroutes the nets that it touches, so a chip must take
all the views of the revision that it builds.

Views
-----

Each views target writes the hand-off views from a revision's final layout into its folder and runs the views check
on them. The files of ``dtu_enc4`` carry its name in place of ``dtu_enc``.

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
output delays, and on a crossing without its bound. D0's and D1's constraint views are written from
``constraints/func_d0.sdc`` and ``constraints/shift_d0.sdc``, so they hold ``core_clk`` and the crossing bounds at
7.142 ns.

Outline and pins
----------------

The die of ``dtu_enc`` is 1,555.68 x 2,491.02 um. Pins sit on Metal3 and Metal4: the DTU links on the west edge, each
lane at its own strip, the tone links on the east edge above the keep-out, and AHB-Lite, the symbol strobes, clocks,
resets and test ports on the north edge. The south-east corner, 317.28 um wide and 631.26 um tall, holds no cell and no
wire on any layer, for the line-driver trim fuse bank.

Signals use Metal1 to Metal5 inside the block. The abstract obstructs Metal1 to Metal5 over the whole outline except
the keep-out and the pins, so the chip's router needs no blockage of its own there. Each pin is cut out of the
obstruction with its layer's minimum spacing around it, so a chip wire reaches it on the pin's own layer from the die
edge. A via dropped onto a pin from the layer above is blocked. The keep-out is open on every layer, for the fuse bank
and its wiring, and an outline on the OVERLAP layer gives the block's L-shaped footprint (a tool that ignores that
layer sees a rectangle). TopMetal1 holds the supply pins and obstructions over the rest, and TopMetal2 is free, for the
chip's supply straps.

The mask sets of ``dtu_enc4`` have the same pins on the same sides and in the same order along each side, with the
tone pins of lane 0 just above the keep-out and beside lane 1's. ``make c0-abstract-check``, ``make d0-abstract-check``
(against A0 and C0) and ``make e0-abstract-check`` compare each LEF with A0's and fail on a pin that one lacks, that
changes side or that changes its order along a side. The outlines differ, and with them where the pins and straps
fall:

=================  ====================  ====================  ====================  ====================
item               A0                    C0 and C1             D0 and D1             E0 and E1
=================  ====================  ====================  ====================  ====================
die (um)           1,797.12 x 2,876.58   1,779.84 x 2,850.12   1,781.28 x 2,850.12   1,649.76 x 2,642.22
macros             12, 1,803,420 um2     12, 1,803,420 um2     12, 1,803,420 um2     8, 1,374,664 um2
keep-out (um)      365.76 x 725.76       362.40 x 718.20       362.40 x 718.20       336.00 x 669.06
DTU pins (west)    44                    0 to 26.88 um south   as C0                 36.96 to 401.52 um
                                         of A0's                                     south of C0's
tone pins (east)   120                   5.04 to 28.56 um      as C0                 36.96 to 119.28 um
                                         south of A0's                               south of C0's
north pins         118                   1.92 to 15.36 um      98 of them 1.92 um    21.12 to 109.44 um
                                         west of A0's          east of C0's          west of C0's
last VDD strap     x = 1,773.02 um       x = 1,754.78 um       x = 1,754.78 um       x = 1,573.48 um
feed points        421 VDD, 431 VSS      416 VDD, 431 VSS      416 VDD, 431 VSS      373 VDD, 366 VSS
=================  ====================  ====================  ====================  ====================

E0's die fits the chip's slot of at most 4,360,000 um2 (4,359,029 um2). The keep-outs and straps are those of the
final DEFs of run 40, and the feed points those that ``scripts/power_sources.py`` gives on them, the lists in the
revisions' sign-off configurations.

Power
-----

VDD and VSS are on vertical TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um. The IR-drop figures assume feeds
where the chip's horizontal TopMetal2 straps cross them: VDD and VSS straps alternating every 75.6 um, each net every
151.2 um, with the first VDD strap 37.8 um above the die's south edge. A chip grid at another pitch needs the drop
measured again.

The specification allows 3% of the supply on each rail, measured from the chip's supply pads to the cells, and the drops
of the block's grid and the chip's grid add. The block takes 0.5% of it, from its TopMetal1 pins to its cells, and
leaves 2.5% to the chip's grid, from the pads to the points where the TopMetal2 straps feed the block. Each revision's
measured drop is in *Results*, section Figures by revision.

Fill and density
----------------

The block carries no metal or active fill, and its DRC runs without the density rules. Fill and density are judged on
the filled chip, because the kit's density rules are taken over windows that straddle the block's edges and the chip's
own wiring, so a figure for the block alone does not predict the chip's. The chip's fill step fills the block's free
area as well. The block also keeps its free tracks open, so that a later change of metal alone can use them.

Clocks and resets
-----------------

``core_clk`` (115 MHz, 140 MHz on D0 and D1) and ``ahb_hclk`` (50 MHz) are asynchronous to each other. Both are driven
at 25 MHz in scan shift. Port budgets count from the mean clock arrival at the block's registers, so the chip's clock
must reach both clock pins with the insertion delay of the block taken into account. ``core_rst_n`` may be asserted at
any time and is synchronized inside. ``ahb_hresetn`` must be released synchronously to ``ahb_hclk``, as AHB-Lite
requires. Both resets must be held for the minimum lengths that *Interface* gives.

On D0 and D1 the core reset synchronizer's two flops and its test-mode bypass stand in the core's top row beside the
``core_rst_n`` pin, so that the port's one-period bound covers a short wire, and the reset tree starts at the bypass.
On E0 and E1 they stand beside the reset tree's root, near the middle of the die, and the port's bound covers the
wire from the pin. Nothing changes at the pin for the chip.

Each memory of D0 and D1 is clocked early inside the block: its clock pin is taken from higher up the tree, so that at
slow it is clocked at least 0.6 ns (a DFB) or 0.45 ns (a table) before the registers behind its outputs. Where a clock
gate stops that, those registers are clocked later instead. E0's and E1's tables are clocked at least 0.3 ns early at
slow. These offsets lie inside the block, and the views carry them, since the netlist and the parasitics hold the tree
as built and the timing models and constraint views were written from it. The chip's clock needs no latency or
exception for them.

Erratum: a transfer answered ERROR is performed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base and A0 can perform a transfer that they answer with ERROR. The AHB half's synchronizer of the core domain's
reset state resets to "core running", so a write or read sampled at the first ``ahb_hclk`` edge after ``ahb_hresetn``
rises raises its request to the core domain at once. If the core domain was still in reset at that edge, the AHB half
answers ERROR two edges later and drops the request, but a core domain that has left reset in between takes the request
and performs the access. A retried ``SWAP`` write then swaps twice, and a retried ``STATUS`` write clears a bit set in
between. A read performed in this way can complete the next transfer with its data.

In the release-order sweep of run 17, with both resets at their minimum length, this happens when ``core_rst_n``
rises from 14 ns before to 30 ns after ``ahb_hresetn`` rises (41 of the 121 offsets from 60 ns before to 60 ns after,
in steps of 1 ns, on both blocks), and only for a transfer sampled at the first edge. Transfers sampled at the second
or third edge got their correct response at every offset.

Workaround: after ``ahb_hresetn`` rises, start no transfer to the block whose address phase is sampled at the first
``ahb_hclk`` edge, for example by keeping ``ahb_hsel`` low or ``ahb_htrans`` IDLE in that cycle. The same sweep with
the first transfers sampled at the second and third edges passes at every offset on B1's first stage and A0
(``make reset-order-workaround``, run 17). B2, B3 and the mask sets C0, D0 and E0 with their metal revisions follow
*Interface*, section Reset order, and need no workaround.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. Chains 0 to 7 shift on ``core_clk`` and chain 8 on
``ahb_hclk``, each from ``scan_in[n]`` to ``scan_out[n]`` on the rising edge, with no inversion. A metal revision keeps
its mask set's chains, since the spare flops that a stage connects stay in their chains.

Both modes hold ``scan_en`` by case analysis, so sign-off times nothing behind it. Its own check
(``make scan-enable-timing``) lifts that case analysis, and nothing else, in the scan-shift constraints, and times
``scan_en`` with its 12 ns input delay at the scan enable of every scan flop and the test enable of every clock gate
against both shift clocks. The figures below are from run 40, D0's and E0's from run 41, at the slow and fast
corners.

========  ================  ============  ============  ===================  ======================
mask set  chains on         chain on      shift cycles  pins timed (scan     ``scan_en`` may change
          ``core_clk``      ``ahb_hclk``                flops, clock gates)  after a rising edge
========  ================  ============  ============  ===================  ======================
base      566 to 567 flops  107 flops     567           4,650 (4,638, 12)    0.869 to 34.074 ns
A0        750 to 751 flops  106 flops     751           6,129 (6,113, 16)    0.000 to 37.097 ns
C0        750 to 751 flops  112 flops     751           6,279 (6,113, 166)   0.792 to 37.766 ns
D0        749 to 750 flops  112 flops     750           6,277 (6,111, 166)   0.957 to 37.534 ns
E0        868 to 869 flops  114 flops     869           7,277 (7,063, 214)   0.687 to 37.276 ns
========  ================  ============  ============  ===================  ======================

The chains are those of the scan check on each final netlist, and the range is where the ranges at slow and fast
overlap.

The base's worst slack at each corner and clock:

=================  ==========  ================  ===============
corner             clock       worst setup (ns)  worst hold (ns)
=================  ==========  ================  ===============
slow_1p08V_125C    core_clk    +20.457           +0.594
slow_1p08V_125C    ahb_clk     +23.191           +1.863
fast_1p32V_m40C    core_clk    +24.468           +0.206
fast_1p32V_m40C    ahb_clk     +25.611           +0.771
=================  ==========  ================  ===============

With both clocks rising together at their ports, ``scan_en`` may therefore change on the base from 0.869 ns to
34.074 ns after a rising edge. The tester changes it while both clocks are low and at least 6 ns before the next
rising edge, which at 40 ns and a 50% duty cycle leaves a window from 20 ns to 34.0 ns, inside the range of every mask
set. The window holds for the shift period only, because ``scan_en`` is not timed against a functional clock. A
capture pulse must therefore come at least one shift period after the last shift edge, and a launch from the last
shift at 115 MHz is not supported.

Four-lane derivative
--------------------

``dtu_enc4`` is the block at four lanes, with the swap-late flag in its RTL and the tail fill still
metal-programmable. Its ports are the base's with four fields in every per-lane vector, its register map adds lane 3's
page and window (*Interface*, section Address map), and its clocks, modes, port budgets, pin sides, keep-out rule,
layers and test ports are the base's. Every module of its netlist carries the prefix ``dtu_enc4_`` and its top cell is
``dtu_enc4``, so its netlist, RTL and GDS sit in one library with the base's. Of the cells that its GDS shares by name
with the base's (the kit's cells and SRAMs and the vias of the stream), none differed in content in a comparison of
the two GDS files run once for run 11. That comparison is not a standing check.

A0 is laid out from ``make enc4-tree``, which copies the sources, applies the swap-late patch, sets four lanes and
prefixes the modules. Each later mask set has its own copy, synthesis and layout, and keeps A0's top cell, ports,
modes, port delays and test ports:

- C0 (``make c0-synth c0-layout``) has A2's function at every port and register and in every cycle (*Interface*,
  section Revisions B2, B3, A2, A3, C0, C1, D0, D1, E0 and E1), with the reset-order fix, and gates the clocks of
  register banks that load rarely and of the spare flops, for less power on the workload.
- D0 (``make d0-synth d0-layout``) has C0's function with ``core_clk`` at 140 MHz (7.142 ns). C0 and C1 are not closed
  at that clock, so a chip at 140 MHz takes D0 or D1.
- E0 (``make e0-synth e0-layout``) has C0's function at 115 MHz on single-port memories: in each lane one
  ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` holds both bit tables and one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` is the DFB.
  Its DTU and tone links behave as C0's in every cycle. A transfer to a table window can hold ``ahb_hreadyout`` low
  for one ``ahb_hclk`` cycle more than on C0, within the bound of 12 cycles (*Interface*, section Single-port
  memories).

Metal revisions
---------------

Each stage first compares its rebuilt start with the start's checksum record, the final DEF and GDS and the database
that the stage reads written again as DEF, and stops on any difference. It then changes metal alone and writes its
layout as a flow variant beside its start's.

==========  ====================  ======================================  ==================================
revision    stage                 start record                            its own record
==========  ====================  ======================================  ==================================
B2          ``make layout-b2``    ``runs/dtu_enc_masks.txt`` (the base    ``runs/dtu_enc_b2_masks.txt``
                                  and B1's first stage)
B3          ``make layout-b3``    ``runs/dtu_enc_b2_masks.txt``           ``runs/dtu_enc_b3_masks.txt``
C1          ``make layout-c1``    ``runs/dtu_enc4_c0_masks.txt``          ``runs/dtu_enc4_c1_masks.txt``
D1          ``make layout-d1``    ``runs/dtu_enc4_d0_masks.txt``          ``runs/dtu_enc4_d1_masks.txt``
E1          ``make layout-e1``    ``runs/dtu_enc4_e0_masks.txt``          ``runs/dtu_enc4_e1_masks.txt``
==========  ====================  ======================================  ==================================

B2's stage connects a spare flop on ``ahb_hclk`` and spare gates for the reset-order fix, and spaces the reset-tree
nets that the router's crosstalk check flags on its start at twice the extracted couplings. The tail-fill
stages move the input of each lane's fill-enable inverters onto a spare tie-low net and time the fill paths in their
own extraction, at least 1 ns of setup slack at slow and 0 of hold at fast. A fill bit short of hold gets spare
buffers in front of its kept AND cell, within the 30 spare gates that a change may use. Each revision has its own
sign-off configuration (``signoff/dtu_enc_b2.toml`` and so on), with its block's locked limits and a frozen table that
starts from its start's final DEF.

Revisions B2 and A2: the reset-order stage
==========================================

Revision B2 is the reset-order stage (``flow/eco_reset_order.tcl``) on the final database of B1's first stage, and A2
the same stage on A0. Each was built with ``make layout-b2`` and ``make enc4-layout-a2`` (4 layout threads) and
signed off with ``signoff run signoff/dtu_enc_b2.toml --record`` and ``signoff run signoff/dtu_enc4_a2.toml --record``,
which wrote their rows of ``runs/signoff.csv``. The layouts are those of commit 643dd35; later commits to this record
did not change the stage or the flow.

Start checks
------------

``runs/dtu_enc_masks.txt`` records the final DEF and GDS of the base and of B1's first stage, with the versions of the
tools by step and the kit views, from the clean build of release 1.1 (record 16). Release 1.1 wrote the base's and
B1's GDS with the time of writing, so the record digests each GDS with its date stamps set to the epoch, as the flow
now writes them. ``make b2-start`` compares the rebuilt layouts with the record, then writes the database that the
stage reads as DEF again and compares that and the GDS with the recorded files. On this build::

    masks: PASS, 4 layout and 19 kit files compared, 0 differ
    masks: PASS, 2 layout and 0 kit files compared, 0 differ

It failed on a scratch copy of release 1.1's build with one cell of B1's first stage (``_24042_``, a NAND2) moved by
one site, once with the moved cell in the final DEF, where the comparison stopped, and once in the database alone,
where the start DEF written from it differed::

    masks: differs, layout build/flow/results/ihp-sg13g2/dtu_enc/b1_swap/6_final.def (read from .../moved/...):
        b0a465ba5fd50ada against 452108c493488e05 recorded
    masks: FAIL, 4 layout and 19 kit files compared, 1 differ

``make a2-start`` passed in the same way against A0's record.

The stage
---------

The stage finds the AHB half's request flop and the flop of ``ahb_down``, whose tied-high input and low reset make its
output the complement that the flag needs. It takes the nearest unused spare flop on the request's clock and reset, a
spare NAND and inverter, and gates the request's next state with the flag. On B1's first stage the flop and gates
stand in one cluster 10 um from the request. On A0 no spare flop within 150 um of the request is on ``ahb_hclk``:
spares take the clock of most flops in their square, and the core flops crowd the bridge. The nearest, 788 um away, is
taken, with a spare buffer beside ``ahb_down``'s flop to drive its input 217 um away.

==========================  ============================  ============================
stage report                B2                            A2
==========================  ============================  ============================
spares used                 2 gates, 1 flop               3 gates, 1 flop
spare flop                  ``spare_13_24_flop``          ``spare_7_15_flop``
into the flag, slow / fast  +18.635 / +0.198 ns           +18.437 / +0.251 ns
into the request            +17.791 / +0.224 ns           +17.478 / +0.296 ns
tree nets spaced            0                             3
nets rerouted               6, all touched                37, 25 of them neighbours
setup / hold of the block   +1.169 / +0.053 ns, as start  +1.423 / +0.051 ns, as start
final DEF                   d5e20d9f                      9854d51a
final GDS (epoch dates)     9c746ba0                      be52cebb
==========================  ============================  ============================

The timing in this table is the router's own, from its extraction. The spare flop stays in chain 8 with its reset on
the AHB reset net. The A2 flag's output runs 788 um back to the NAND beside the request, at 0.69 ns of slew, and
sign-off's electrical check passed. The checksums are kept in ``runs/dtu_enc_b2_masks.txt`` and
``runs/dtu_enc4_a2_masks.txt`` (``make b2-masks-record a2-masks-record``), the starts of B3 and A3.

Crosstalk
---------

The router's crosstalk warning comes from its design repair, which looks at nets that lead through buffers to
asynchronous set and reset pins. Its figure is the share of the supply by which switching neighbours could move such a
net. From the router's own output on A0, it rises with the net's coupled share of capacitance and with the edge rate
of its own driver at the slow corner: at three times the extracted couplings, the worst net read 0.66 with a 16x
buffer and 0.80 with a 1x buffer, and sizing or holding its three largest neighbours left it at 0.66. The neighbours'
drivers and activity are not used. No net is flagged below about 0.62, a bar found by scaling the couplings, since the
router prints no bar. The check does not look at ``scan_en`` nets at all.

The 22 nets at 0.75 in A0's placement and clock-tree logs, and the 11 at 0.69 after global routing, come from
estimated wires before routing. ``make crosstalk-report`` reruns the check on a routed layout's extracted parasitics in
a session that writes nothing, lists each flagged net by taking the named net's driver out of timing and checking the
router's count at each step, and fails if a control with the couplings taken ten times flags nothing:

=================  ======================  ======================  =================================
layout             flagged, couplings x1   flagged, x2             worst at x2
=================  ======================  ======================  =================================
base               0                       0                       ..
B1's first stage   0                       0                       ..
B2                 0                       0                       ..
A0                 0                       3                       ``reset_tree_4_0_repeater_6_1_net``, 0.63
A2                 0                       0                       ..
=================  ======================  ======================  =================================

On A0 the tree's repeaters stand on straight lines over the macros, so the routed branches detour into the channels
beside the data buses. ``reset_tree_4_0_repeater_1_2_net`` joins pins 560 um apart with 1,199 um of wire (559 um on
Metal4, 639 um on Metal5), 421 um of it beside ``g_lane[2].u_lane.u_queue.fetched[24]`` two tracks away. Over A0's 18
closest nets the nearest neighbours run two tracks away, 7.9 mm on Metal4 and 5.3 mm on Metal5, against 0.9 mm on the
adjacent track. A non-default rule of four times the spacing moves them to the third track, where twice the spacing
leaves them in place (tried on A0: coupled share of those 18 nets 46% to 22% at four times, 46% to 41% at twice).

The stages therefore space the tree nets that the check flags on the start with twice its extracted couplings, a
margin of two on the coupling: none on B1's first stage, and the three repeater nets above on A0. ``make signoff``
fails where B2 or A2 leaves a tree net flagged.

Checks of each stage
--------------------

=================================  ======================================  ======================================
check                              B2                                      A2
=================================  ======================================  ======================================
XOR below Metal1 against start     PASS, 56 layers equal                   PASS, 56 layers equal
netlist against its own copy       equal, exit 0                           equal, exit 0
netlist against the copy without   not proved, exit 1, difference at       not proved, exit 1
the fix                            ``u_bridge_ahb.request``
scan check, spares used            11 gates, 4 flops (B1 stage 1 and B2)   3 gates, 1 flop
floorplan, scan-shift, four-state  pass                                    pass
reset, clock report, scan-enable
timing
views check                        pass                                    pass
=================================  ======================================  ======================================

The scan check now counts used and unused spares from the connectivity, maps the unused ones per 100 um square and
compares its used count with the sum of the stage reports of the layout. It failed on a copy of B1's first stage with
one more spare NAND wired than the report gives::

    check_scan: FAIL 10 gates and 3 flops used, where the stage reports give 9 gates and 3 flops

The base has 4 spare flops on ``ahb_hclk`` of 284, and B2 uses one of them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dtu_enc_b2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS dtu_enc4_a2: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs included the kit's extra DRC rules, with no violation, and the frozen check found no cell added, removed,
moved or resized.

============================  ============  ============
figure                        B2            A2
============================  ============  ============
setup, slow                   +1.163 ns     +1.431 ns
hold, fast                    +0.034 ns     +0.044 ns
skew at port registers        63 ps         148 ps
static IR drop                0.048%        0.065%
power, workload at typical    30.98 mW      40.92 mW
coverage, lines and branches  100%, 99.7%   100%, 99.7%
mutants, all and control      90%, 100%     90%, 100%
synthesized cells (copy)      27,948        37,129
run time                      17 min 25 s   22 min 47 s
============================  ============  ============

Each equals its start's figure to the picosecond in setup and hold.

Open
----

- The router does not check ``scan_en`` nets for crosstalk, so no ``scan_en`` net can be flagged or chosen by it.
- The check's formula and bar are not printed by the router. The bar of about 0.62 was found by scaling.
- A2's flag flop is 788 um from the request, because the derivative's spare rule gave no square near the bridge to
  ``ahb_hclk``. Most spare flops near the bridge are on ``core_clk``.

26: Revision C1 on C0, and the spare-flop trial
===============================================

Runs: ``make c1-synth``, ``make layout-c1 LAYOUT_CORES=8`` (C0's rebuilt layout against its mask record, the start
DEF against the recorded DEF, then the tail-fill stage as the flow variant ``c1``), ``make c1-xor``, ``make
c1-masks-record``, ``make c1-equiv``, ``make c1-equiv-c0`` and ``make c1-views`` on the C0 build of record 25; then
``signoff run signoff/dtu_enc4_c1.toml --record``, and ``make c1-checks``, which reads the fill paths from that run's
timing. The trial: ``make c0-trial`` and ``make c0-trial-xor`` on C0's final layout, in ``build/c0_trial``.

C1
--

- Start: ``masks: PASS, 2 layout and 19 kit files compared, 0 differ`` for the rebuilt C0, then ``masks: equal,
  build/flow_c0/c1_start.def is the recorded build/flow_c0/results/ihp-sg13g2/dtu_enc4/eco/6_final.def``.
- Stage report (``reports/ihp-sg13g2/dtu_enc4/c1/6_0_tail_fill.rpt``): each lane's two fill-enable inputs moved onto
  spare tie-low nets; ``spares used: 0 gates and 0 flops over 4 lanes, at most 30 gates allowed``; 13 nets rerouted,
  none of them untouched by the change. The stage's own fill-path slack per lane: setup +5.123 to +6.050 ns at slow,
  hold +0.682 to +0.926 ns at fast. Worst slack before and after the stage: setup +0.660 ns and hold +0.144 ns at
  slow, setup +2.987 ns and hold +0.053 ns at fast, unchanged.
- XOR of the layers below Metal1 against C0: ``xor: PASS, 56 layers equal, 36711324 shapes``.
- Equivalence: C1's final netlist against its own copy (C0's patches and then the tail fill), exit 0; against C0's
  copy, exit 2, not proved equal, which the target requires (``c1-equiv-c0: PASS, the netlist is not proved equal to
  the copy without the tail fill (exit 2)``).
- Checksums: ``runs/dtu_enc4_c1_masks.txt`` (DEF 705aba6b, GDS 3197701a); views in ``build/views4_c1``.
- Sign-off and own checks: ``SIGNOFF PASS dtu_enc4_c1: 30 passed; not applicable: rebuilt, levels, faults, record`` (22 min 2 s),
  with the frozen table on C0's final DEF (4 of 4: no cell added, moved, removed or resized), power 23.969 mW on the
  workload, setup +0.393 ns and hold +0.019 ns, the rows ``dtu_enc4_c1`` of ``runs/signoff.csv``. ``make c1-checks
  C1_SIGNOFF=<that run>`` passed every check: floorplan with the fill ties freed, scan check (0 spare gates and 0
  flops used), spare reach, the fill paths from sign-off's own timing (least setup slack per lane +1.790, +1.932,
  +1.914 and +1.816 ns at slow against the bar of 1 ns, least hold slack +0.294, +0.254, +0.301 and +0.288 ns at fast,
  none of the 12 worst paths of a lane starting at its fill scrambler), scan-shift and four-state simulation, clock
  report, scan-enable timing and crosstalk (no net flagged; 48 with the couplings taken ten times).

The spare-flop trial
--------------------

The stage takes one spare flop on each clock from a region whose gate is still on its own tie-low enable, with an
unused spare NAND and a functional register (no synchronizer stage) near it. It moves the region gate's enable to
the output of a spare inverter whose input sits on the region's tie-low net, and makes the flop's D the NAND of its
own Q and that register's output. The flop's Q stays on its scan chain. No port changes.

Report (``reports/ihp-sg13g2/dtu_enc4/c0_trial/6_0_spare_trial.rpt``), verdict PASS:

- ``cells: 198661 before, 198661 after, 0 added, 0 removed, 0 moved or resized``
- ``core_clk``: ``spare_12_12_flop`` behind ``clock_gate_spare_core_clk_17`` (9 flops), tie-high
  ``spare_12_11_inv_2``, register ``g_lane[1].u_lane.u_tables.word_1[27]``. Before the stage its D is a tie, so no
  path reaches it and the report, which reads the clock from the paths into D, gives "clocked by none"; paths out of
  it are timed (setup +7.696 ns, hold +0.144 ns), since the constraints hold the region gates open. After the stage
  it is clocked by ``core_clk``, with setup +7.206 ns at slow and hold +0.210 ns at fast into it, and +7.640 and
  +0.161 ns out of it.
- ``ahb_hclk``: ``spare_9_27_flop`` behind ``clock_gate_spare_ahb_hclk_0`` (8 flops), register
  ``u_ahb_slave.ahb_hrdata[6]``, clocked by ``ahb_clk`` after the stage, +18.487 and +0.202 ns into it, +18.579 and
  +0.175 ns out of it.
- ``spares used: 4 gates (2 nand2, 2 inverters as tie-high) and 2 flops, at most 30 gates allowed``; 13 nets
  rerouted, none untouched by the change. Worst slack of the layout unchanged.
- XOR against C0: ``xor: PASS, 56 layers equal, 36711324 shapes``.

A first run on the final C0 took the acknowledge synchronizer's first stage (``u_bridge_ahb.u_sync_acknowledge.meta``)
as the register beside the ``ahb_clk`` flop. A second load on a stage that may go metastable is a crossing of its
own, so the stage now leaves synchronizer stages aside and takes an AHB read-data register instead.

Cost against the 30-gate rule: enabling a region takes one spare gate (the inverter as tie-high), and the change
itself takes what its logic needs, here one NAND a flop: 4 gates and 2 flops for the two clocks. Once enabled, the
region clocks all its flops, 9 on ``core_clk`` and 8 on ``ahb_clk`` here, at about 5 uW each at 115 MHz by record
24's per-flop figure, so about 45 uW and about 17 uW on the 50 MHz ``ahb_clk``. A later change in the same region
takes no further gate for the enable; the stage has no branch for that yet. ``make c0-trial-checks`` (added after release 1.4's commit) then checked the trial's layout: sign-off's
``slack``, ``electrical``, ``frozen``, ``constrained`` and ``clocks`` on a configuration made from C0's with the
trial's layout and a frozen table on C0 (``SIGNOFF PARTIAL``, 5 passed, none failed: no cell added, moved, removed or
resized), the scan-shift simulation through the 9 chains (PASS, 4,644 shift cycles), the four-state reset simulation
(PASS) and the trial's netlist against C0's copy (exit 0). The rest of sign-off (power, DRC, LVS and the others) was
not run on the trial.

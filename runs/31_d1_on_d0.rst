31: Revision D1 on D0
=====================

Runs: ``make d1-synth``, ``make layout-d1 LAYOUT_CORES=8`` (D0's rebuilt layout against its mask record, the start
DEF against the recorded DEF, then the tail-fill stage as the flow variant ``d1`` in D0's layout folder), ``make
d1-xor``, ``make d1-masks-record``, ``make d1-equiv``, ``make d1-equiv-d0`` and ``make d1-views`` on the D0 build of
record 30; then ``signoff run signoff/dtu_enc4_d1.toml --record --out build/signoff/enc4_d1`` and ``make
d1-checks``, whose fill-path check reads D1's own layout with that run's parasitics. The stage ran with the
scripts of commit f7ef62b, the fill-path check with those of commit 5a22a1f.

- Start: ``masks: PASS, 2 layout and 19 kit files compared, 0 differ`` for the rebuilt D0, then ``masks: equal,
  build/flow_d0/d1_start.def is the recorded build/flow_d0/results/ihp-sg13g2/dtu_enc4/eco/6_final.def``.
- A first run of the stage went without D0's layout settings and wrote its variant under the base's folder, where
  the GDS merge stopped; that variant was removed and the target given D0's settings (commit f7ef62b's message
  names the fix). It changed no recorded layout.
- Stage report (``reports/ihp-sg13g2/dtu_enc4/d1/6_0_tail_fill.rpt``): each lane's two fill-enable inputs moved onto
  spare tie-low nets 34 to 79 um away; ``spares used: 0 gates and 0 flops over 4 lanes, at most 30 gates allowed``;
  14 nets rerouted, none of them untouched by the change.
  The stage's own fill-path slack per lane: setup +2.675 to +4.451 ns at slow, hold +0.646 to +1.095 ns at fast.
  Worst slack after the stage: setup +0.425 ns and hold +0.079 ns at slow, setup +1.809 ns and hold +0.036 ns at
  fast (the flow's own figures).
- XOR of the layers below Metal1 against D0: ``xor: PASS, 56 layers equal, 36742035 shapes``.
- Equivalence: D1's final netlist against its own copy (D0's patches and then the tail fill), exit 0; against D0's
  copy, exit 2, not proved equal, which the target requires (``c1-equiv-c0: PASS, the netlist is not proved equal to
  the copy without the tail fill (exit 2)``; the target is C1's, run on D1's and D0's folders).
- Checksums: ``runs/dtu_enc4_d1_masks.txt`` (DEF d168d0b8, GDS ab01c3c8); views in ``build/views4_d1``.
- Sign-off: ``SIGNOFF PASS dtu_enc4_d1: 30 passed; not applicable: rebuilt, levels, faults, record``, with the frozen
  table on D0's final DEF (placement, base layers, pins and outline: 0 changes; no cell added, removed, moved or
  resized), power 28.763 mW on the workload at 7.142 ns, setup +0.408 ns and hold +0.066 ns (D0's), mutants 28 of 30
  and 20 of 20, the rows ``dtu_enc4_d1`` of ``runs/signoff.csv``.

Fill paths
----------

C1's check bounded the fill paths from below by the worst slack at each lane's tone register D pins in sign-off's
timing. On D1 those pins read +0.656 to +0.822 ns at slow, every one from a ``tone_ready`` path and none from a fill
scrambler, so at 7.142 ns the bound says nothing about the fill paths, as the plan's section Speed grade expected.
D1's check instead times the paths themselves: ``scripts/fill_path_slack.tcl`` with ``FILL_LIVE=1`` finds every path
from a lane's fill scrambler through fill gate and fill mux ``k`` to its tone output register on D1's own final DEF,
where the stage has put the enables at 1 in metal, and reads sign-off's extracted parasitics of the corner
(``make d1-fill-path``):

=========  ================  ================  ================
lane       setup, slow       hold, fast        hold, slow
=========  ================  ================  ================
0          +3.991 (bit 1)    +0.556 (bit 10)   +1.512 (bit 10)
1          +2.486 (bit 9)    +0.695 (bit 7)    +1.904 (bit 7)
2          +3.689 (bit 11)   +0.599 (bit 0)    +1.629 (bit 0)
3          +3.677 (bit 3)    +0.582 (bit 5)    +1.603 (bit 5)
=========  ================  ================  ================

Least slack in ns against the bars of 1 ns for setup and 0 for hold; 12 bits a lane, each bit with at least one timed
path. Run on D0's final DEF, whose fill enables are constant 0, the same check failed as it must: 144 of 144 bit
checks (48 bits at each of the three runs) found no timed path (``build/d1_probe/fill_on_d0.log``).

Own checks
----------

``make d1-checks`` (C1's checks on D1's folders, with D1's fill-path check) passed every check: floorplan with the
fill ties freed, scan check (0 spare gates and 0 flops used, 8 core chains of 741 to 742 flops and the AHB chain of
112), spare reach, the fill paths above, scan-shift simulation through 9 chains (0 mismatches), four-state reset,
the clock report with the memory offsets (slow and fast), scan-enable timing, and crosstalk (no net flagged; 46
with the couplings taken ten times).

Not done
--------

- D1 is held until the tail-fill amendment is approved, as C1 is.
- The fill-path check reads one corner's parasitics a session and ignores glitches; it does not time a fill path in
  shift mode.

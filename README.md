# DTU encoder array

The downstream DTU encoder array of a G.fast distribution-point chip, as one flat block (`dtu_enc`) in IHP SG13G2 at
115 MHz. Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers
the codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. The block has three lanes (`LANES` = 3), since the first
synthesis at four lanes came to 35,313 cells against the 30,000 planned, and nine SRAMs.

<img src="runs/layout.png" width="240" alt="routed layout: macro stacks at the west, logic to the east, keep-out at the south-east">

Two revisions share every layer below Metal1:

- **Base**: zero tail fill, `STATUS` bit 8 reserved. Each lane holds a fill scrambler whose state reads back in
  `FILL`, with its outputs gated off in metal.
- **B1**: the base changed in metal alone, in two stages. Stage 1 adds the sticky `SWAP_LATE` flag (9 spare gates and
  3 spare flops over three lanes). Stage 2 enables the tail fill from the fill scrambler (no spare gate). Should the
  tail-fill rule not be approved, the layout after stage 1 alone is B1.

**Release 1.0** is commit 0ab2860. `make signoff` from a clean clone of it rebuilt the base, B1 stage 1 and B1 to GDS
and gave SIGNOFF PASS on all three configurations with the release bars (`signoff run --release`, nothing open), every
own check and an empty XOR of both stages against the base (record 9 in `runs/`). Later commits change only documents
and run records.

## Targets and results

Figures are from the sign-off runs of records 6 (base), 7 (B1 stage 1) and 8 (B1) in `runs/`, all on the layout of
the RTL of commit 1ac4849 and the layout scripts of commit 82d660b, and from the project's own checks on those
layouts. The fill-path figure of the base is the what-if report with the fill enables taken as 1, since base timing
sees those paths as constant; B1's is stage 2's own report, where they are live.

| target | specification | base | B1 stage 1 | B1 | check |
| --- | --- | --- | --- | --- | --- |
| core clock setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.163 ns | +1.163 ns | sign-off slack |
| hold at fast, 50 ps uncertainty | >= 0 | +0.034 ns | +0.034 ns | +0.034 ns | sign-off slack |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | sign-off sdc, slack |
| skew at port registers | sign-off bar: 0.5 ns core, 0.6 ns AHB in func | 63 ps | 63 ps | 63 ps | sign-off clocks |
| outline | at most 3,876,000 um2 (frozen) | 1,555.68 x 2,491.02 um | same | same | sign-off goals, frozen |
| utilization | 52% of the core less the keep-out | 52.2% planned, 54.1% placed | same cells | same cells | floorplan check |
| keep-out | south-east fifth by quarter, no cells or routing | empty, blocked on every layer | same | same | floorplan check |
| static IR drop | 3% per rail (block's share 0.5%) | 0.050% | 0.050% | 0.050% | sign-off ir |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | sign-off drc, lvs |
| symbol_cycles | at most 2,060 | 2,049 | 2,049 | 2,049 | sign-off goals |
| first_tone_cycles | at most 6 | 2 | 2 | 2 | sign-off goals |
| underruns | 0 | 0 | 0 | 0 | sign-off goals |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, every square | 9 gates, 3 flops used | 0 more used | scan check, stage reports |
| fill paths | 1 ns setup from fill scrambler to tone register | 5.12 ns (what-if) | constant | +5.84 ns setup, +0.61 ns hold (live) | fill what-if, stage 2 report |
| layers below Metal1 | equal to the base | | 56 layers equal | 56 layers equal | XOR |
| placement, pins, outline | kept from the base | | 0 cells added, moved, removed | 0 cells added, moved, removed; 41 nets rerouted | sign-off frozen |
| coverage | 90% lines and branches | 100%, 99.1% | 100%, 99.2% | 100%, 99.2% | sign-off coverage |
| mutants | 85% all, 70% control | 90%, 100% | 90%, 100% | 100%, 100% | sign-off mutants |
| power, workload at typical | | 31.0 mW | 31.0 mW | 31.1 mW | sign-off power |
| cells | about 30,000 as placed | 27,785 synthesized, 36,304 placed | 27,832 synthesized | 27,876 synthesized (patched copy), 36,304 placed | sign-off size, placement |

Worst slack by clock, mode and corner, from the sign-off timing reports (`scripts/clock_slack.py`), in ns. The three
layouts differ by at most 1 ps here, so one table serves for all.

| mode | corner | clock | setup slack (ns) | hold slack (ns) |
| --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | core_clk | +1.162 | +0.175 |
| func | slow_1p08V_125C | ahb_clk | +7.287 | +0.430 |
| func | typ_1p20V_25C | core_clk | +2.772 | +0.087 |
| func | typ_1p20V_25C | ahb_clk | +8.119 | +0.254 |
| func | fast_1p32V_m40C | core_clk | +3.242 | +0.034 |
| func | fast_1p32V_m40C | ahb_clk | +8.611 | +0.150 |
| shift | slow_1p08V_125C | core_clk | +25.044 | +0.175 |
| shift | slow_1p08V_125C | ahb_clk | +25.288 | +0.430 |
| shift | typ_1p20V_25C | core_clk | +26.034 | +0.087 |
| shift | typ_1p20V_25C | ahb_clk | +26.119 | +0.254 |
| shift | fast_1p32V_m40C | core_clk | +26.507 | +0.034 |
| shift | fast_1p32V_m40C | ahb_clk | +26.611 | +0.150 |

## Four-lane derivative dtu_enc4

`dtu_enc4` is the block at four lanes with the swap-late flag in its RTL (`make enc4-tree`, `eco/enc4.mk`), every
module prefixed `dtu_enc4_`, twelve SRAMs, configuration `signoff/dtu_enc4.toml` with the locked limits
`signoff/dtu_enc4.limits.toml`. Its outline is 1,797.12 x 2,876.58 um (5,169,560 um2), from the base's rule at the
first floorplan. Synthesis gives 36,927 cells; the final layout holds 48,932 (record 10).

| target | specification | first pass (record 10) | closure layout (record 10) |
| --- | --- | --- | --- |
| setup at slow | 8.695 ns, 260 ps uncertainty | +1.149 ns (sign-off) | +1.453 ns (closure run), +1.445 ns stage report after the fanout fix |
| hold at fast | >= 0 | +0.045 ns (sign-off) | +0.059 ns (closure run), +0.046 ns stage report |
| sign-off | SIGNOFF PASS | PASS with --record, 29 passed | closure run failed electrical (one clock buffer fanout 9), fixed; after the fix slack and electrical pass, whole run not repeated |
| fill paths | 1 ns setup at slow, 0 hold at fast | | +5.06 ns, +0.545 ns (what-if) |
| core reset recovery at slow | | +2.29 ns, depth up to 29 | +5.06 ns, depth 10 (trial of the same scripts) |
| memory read clocks | no later than their output registers | later on some | earlier on all twelve |

CI (`scripts/ci.sh`) runs for the base: model, sources through lock, design, bench and mutants, synthesis, placement,
floorplan and scan checks, equivalence of the placed netlist and the early sign-off; for B1 the testbench of both
patched copies and their design descriptions; for the derivative: sources through lock, design and bench, the
module-name check, synthesis, placement with floorplan and scan checks, equivalence of the placed netlist and the
early sign-off. CI was not run on the commits that added the derivative.

## Status

Closed:
- Every check of the sign-off command on the base, on B1 stage 1 and on B1, and the project's own checks: the
  floorplan check (every kept cell present, each with a load but for the ties that a stage frees on purpose), the
  scan-shift and four-state reset simulations and the clock report on all three layouts, the scan check and the fill
  what-if on the base, and the XOR of both stages against the base.
- The tail-fill rule (design review R16, second review case 3) has its own fill scrambler, specified in
  `doc/interface.rst` and designed into the base; B1 stage 2 turns it on.

Open:
- The derivative's closure layout has no whole sign-off run with `--record` after its last fix, and `make signoff`
  from a clean clone (base, B1 stage 1, B1 and the derivative, with the comparison against
  `runs/dtu_enc4_masks.txt`) was not run on the current commit. Release 1.0 (commit 0ab2860) stays the last full
  release build.
- The base's core reset reaches lane 2's table registers through about 20 repair buffers in series (slew 0.33 ns,
  recovery +2.58 ns at slow); only the derivative has buffer trees.
- Slack of every path group by mode and corner is printed by `make clock-slack`; the base's worst shift-mode group
  is the bridge's crossing bounds (+3.246 ns at slow) and recovery in func is +2.583 ns at slow (record 6's run).
- Coverage figures in the table above are from record 6; a later run of the release sources read 99.7% branches.
- The derivative's testbench is the base's at four lanes; lane 3's window and the addresses past the last lane are
  specified in `doc/interface.rst` but a testbench change that reads them was not finished.
- The tail-fill rule still needs the operator's amendment; B1 stage 1 stands ready without it.
- The block has three lanes, since four came to 35,313 cells at the first synthesis (record 1), and 36,304 cells are
  placed against the 30,000 estimated, of them 2,272 spare cells and the scan-enable tree.
- DRC ran without the density rules, which are judged on the filled chip, and the kit's SRAMs are black boxes to DRC
  and LVS. The release runs leave out the kit's extra rules above 10,000 cells (590 rules); the sign-off runs of
  records 6 to 8 ran them (862 rules) with no violation.
- The timing views leave out the bridge's crossing bounds (pessimistic there). The abstract's pins are reachable only
  in their own layer from the die edge.
- The AHB scan chain is 107 flops, about 0.19 of a core chain, against about a third in the plan.
- Hold at the fast corner is +0.034 ns, against +0.073 ns before the fill scrambler.
- The testbench never reads `FILL` at the edge just after a symbol's last tone enters, so a fault in the fill
  scrambler's pending-step select on the read path alone would go unseen.
- Mutants: sign-off's own draw and the draw of seed 3 pass. The draw of seed 4 catches 24 of 30 against the bar of 26;
  `tb/mutants.rst` lists the six that it leaves, which by argument (not proof) the ports cannot show.
- Not run on the B1 layouts: the stand-alone equivalence tool (the sign-off equivalence checks ran on both) and the
  scan check's spare count. The stage scripts time with the router's extraction, which read hold up to 20 ps
  better than sign-off's.

## Use

| command | does |
| --- | --- |
| `make model` | reference model checks |
| `make bench` | every testbench run on the RTL |
| `make synth` | synthesis into `build/synth` |
| `make layout-place` | floorplan, grid, scan, spares and global placement |
| `make layout-final layout-eco` | clock tree, routing, fill, GDS, then the slew and hold ECO stage |
| `make layout-b1` | B1's two metal-only stages on the final base layout |
| `make b1-bench` | testbench on the patched copies of B1 |
| `make b1-xor` | layers below Metal1 of each stage against the base |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of each revision in `build/views` |
| `make ci` | the test command that CI runs |
| `make signoff` | everything from a clean build, then every configuration's sign-off with the release bars, the own checks and the XOR |

`build/` may be a link to a folder elsewhere. The tools that the project needs are the installed sign-off command
`signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3, GNU patch, git and
the IHP SG13G2 kit with its SRAMs; the synthesis, layout, simulation and equivalence tools and their versions are
listed in `tools/README.rst`. Sign-off configurations: `signoff/dtu_enc.toml` (base), `signoff/dtu_enc_b1_swap.toml`
(B1 stage 1) and `signoff/dtu_enc_b1.toml` (B1), each with the locked limits `signoff/dtu_enc.limits.toml`.

The specification is in `doc/`: the plan, the interface, the design review and the integration notes. Run records are
in `runs/`.

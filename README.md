# DTU encoder array

The downstream DTU encoder array of a G.fast distribution-point chip, as flat hard blocks in IHP SG13G2 at 115 MHz.
Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers the
codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. Two blocks are built from one set of sources:

- `dtu_enc`, three lanes (`LANES` = 3) and nine SRAMs, since the first synthesis at four lanes came to 35,313 cells
  against the 30,000 planned. It has a base layout and a metal-only revision B1.
- `dtu_enc4`, the four-lane derivative for the four-port chip, twelve SRAMs, with the swap-late flag of B1 in its RTL
  and every module prefixed `dtu_enc4_` (section below). Its masks are revision A0, and revision A1 adds the tail fill
  in metal alone.

<img src="runs/layout.png" width="240" alt="dtu_enc after its ECO stage: macro stacks at the west, logic to the east, keep-out at the south-east">
<img src="runs/layout_dtu_enc4.png" width="260" alt="dtu_enc4 after its ECO stage: lane 0 stacked beside the keep-out, lanes 1 to 3 with the DFB at the west and the tables side by side, north strip at the top">

The pictures show each block's final layout after its ECO stage (`make pictures`): macros with their names, standard
cells, the Metal5 and TopMetal1 supply straps, and the keep-out in the south-east corner. Pins are not drawn.

Two revisions of `dtu_enc` share every layer below Metal1:

- **Base**: zero tail fill, `STATUS` bit 8 reserved. Each lane holds a fill scrambler whose state reads back in
  `FILL`, with its outputs gated off in metal.
- **B1**: the base changed in metal alone, in two stages. Stage 1 adds the sticky `SWAP_LATE` flag (9 spare gates and
  3 spare flops over three lanes). Stage 2 enables the tail fill from the fill scrambler (no spare gate). Should the
  tail-fill rule not be approved, the layout after stage 1 alone is B1.

**Release 1.1** is commit ddfbd3d (record 16): `make signoff` from a clean clone of it rebuilt the base, B1 stage 1,
B1, `dtu_enc4` revision A0 and revision A1 to GDS and views, and gave SIGNOFF PASS on all five configurations with
the release bars, every own check, an empty XOR of both B1 stages against the base and of A1 against A0, and a
rebuild of A0 equal byte for byte to its mask record. The base's rebuilt final DEFs are those of records 6 to 8.
Later commits change only documents, run records, the derivative's picture and the help text of `make`. Release 1.0
was commit 0ab2860 (record 9).

## Targets and results of dtu_enc

Figures are from the sign-off runs of the release 1.1 build (record 16, commit ddfbd3d), whose base and B1 layouts
are those of records 6 to 8 byte for byte, and from the project's own checks on those layouts. The fill-path figure of the base is the what-if report with the fill enables taken as 1, since base
timing sees those paths as constant; B1's is stage 2's own report (record 8), where they are live.

| target | specification | base | B1 stage 1 | B1 | check |
| --- | --- | --- | --- | --- | --- |
| core clock setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.163 ns | +1.163 ns | sign-off slack |
| hold at fast, 50 ps uncertainty | >= 0 | +0.034 ns | +0.034 ns | +0.034 ns | sign-off slack |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | sign-off sdc, slack |
| skew at port registers | sign-off bar: 0.5 ns core, 0.6 ns AHB in func | 63 ps | 63 ps | 63 ps | sign-off clocks |
| outline | at most 3,876,000 um2 (frozen) | 1,555.68 x 2,491.02 um | same | same | sign-off goals, frozen |
| utilization | 52% of the core less the keep-out | 52.2% planned, 54.1% placed | same cells | same cells | floorplan check |
| keep-out | south-east fifth by quarter, no cells or routing | empty, blocked on every layer | same | same | floorplan check |
| static IR drop | 3% per rail (block's share 0.5%) | 0.048% | 0.048% | 0.048% | sign-off ir |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | sign-off drc, lvs |
| symbol_cycles | at most 2,060 | 2,049 | 2,049 | 2,049 | sign-off goals |
| first_tone_cycles | at most 6 | 2 | 2 | 2 | sign-off goals |
| underruns | 0 | 0 | 0 | 0 | sign-off goals |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, every square | 9 gates, 3 flops used | 0 more used | scan check, stage reports |
| stage netlist against its own copy, stand-alone | equal | | equal, exit 0 | equal, exit 0 | `make b1-equiv-swap b1-equiv-fill` |
| fill paths | 1 ns setup at slow, 0 hold at fast, fill scrambler to tone register | +5.116 ns setup, +0.546 ns hold (what-if) | constant | +5.84 ns setup, +0.61 ns hold (live, record 8) | fill what-if, stage 2 report |
| layers below Metal1 | equal to the base | | 56 layers equal | 56 layers equal | XOR |
| placement, pins, outline | kept from the base | | 0 cells added, moved, removed; 31 nets rerouted | 0 cells added, moved, removed; 41 nets rerouted | sign-off frozen |
| coverage | 90% lines and branches | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off coverage |
| mutants | 85% all, 70% control | 90%, 100% | 90%, 100% | 100%, 100% | sign-off mutants |
| power, workload at typical | | 30.98 mW | 30.98 mW | 31.03 mW | sign-off power |
| cells | about 30,000 as placed | 27,785 synthesized, 36,304 placed | 27,832 synthesized | 27,876 synthesized (patched copy), 36,304 placed | sign-off size, placement |

Worst slack of every path group of the sign-off timing reports, by mode and corner (`make clock-slack`), in ns, on
the base (records 11 and 16). B1 stage 1 and B1 differ by at most 1 ps (core_clk setup in func at slow, +1.163), so one
table serves for all three. `asynchronous` is recovery and removal of the reset pins, and `path delay` the bridge's
crossing bounds (`request_addr` to `response_rdata` is the worst in shift mode).

| mode | corner | path group | setup or recovery | hold or removal |
| --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | asynchronous | +2.583 | +0.543 |
| func | slow_1p08V_125C | path delay | +2.036 | no paths |
| func | slow_1p08V_125C | ahb_clk | +7.287 | +0.430 |
| func | slow_1p08V_125C | core_clk | +1.162 | +0.175 |
| func | typ_1p20V_25C | asynchronous | +4.851 | +0.306 |
| func | typ_1p20V_25C | path delay | +3.068 | no paths |
| func | typ_1p20V_25C | ahb_clk | +8.119 | +0.254 |
| func | typ_1p20V_25C | core_clk | +2.772 | +0.087 |
| func | fast_1p32V_m40C | asynchronous | +6.167 | +0.176 |
| func | fast_1p32V_m40C | path delay | +3.631 | no paths |
| func | fast_1p32V_m40C | ahb_clk | +8.611 | +0.150 |
| func | fast_1p32V_m40C | core_clk | +3.242 | +0.034 |
| shift | slow_1p08V_125C | path delay | +3.246 | no paths |
| shift | slow_1p08V_125C | ahb_clk | +25.288 | +0.430 |
| shift | slow_1p08V_125C | core_clk | +25.044 | +0.175 |
| shift | typ_1p20V_25C | path delay | +5.481 | no paths |
| shift | typ_1p20V_25C | ahb_clk | +26.119 | +0.254 |
| shift | typ_1p20V_25C | core_clk | +26.034 | +0.087 |
| shift | fast_1p32V_m40C | path delay | +6.723 | no paths |
| shift | fast_1p32V_m40C | ahb_clk | +26.611 | +0.150 |
| shift | fast_1p32V_m40C | core_clk | +26.507 | +0.034 |

## Four-lane derivative dtu_enc4

`make enc4-tree` (`eco/enc4.mk`) copies the committed tree, applies the swap-late patch, sets `LANES` = 4 and
prefixes every module with `dtu_enc4_`; the frozen sources are not edited. The derivative is laid out by the base's
flow with stages of its own: buffer trees for the resets and `scan_en`, memory clocks moved up the tree, buffers for
clock-gate enables, and a channel mouth below each pair of side-by-side tables kept free of cells (*DTU encoder
array*, section Four-lane derivative). Configuration `signoff/dtu_enc4.toml`, with the locked limits
`signoff/dtu_enc4.limits.toml`, whose goal on `die_area_um2` (at most 5,170,000 um2) holds the outline; views in
`build/views4` (`make enc4-views`).

Revision A0 is the layout of the derivative's masks, recorded in `runs/dtu_enc4_masks.txt`. Revision A1 is A0 with
the tail fill: the copy with both patches in `build/enc4_a1`, and `make enc4-layout-a1`, which first compares the
rebuilt A0 with the mask record and stops on any difference, then moves each lane's two fill-enable inputs onto spare
tie-low nets. Configuration `signoff/dtu_enc4_a1.toml`, with the same locked limits and a frozen table on A0's final
DEF; views in `build/views4_a1` (`make enc4-a1-views`).

The outline is the one that the base's rule gives at the first floorplan: die 1,797.12 x 2,876.58 um
(5,169,560 um2), core 1,776.96 x 2,853.90 um, 52.0% planned.

Figures of A0 and A1 from their whole sign-off runs with `--record` (records 12 and 15, folders
`build/signoff/enc4-record` and `build/signoff/enc4_a1-record`, on the layouts that the release 1.1 build rebuilt
byte for byte for A0), and the own checks on them, beside the base's:

| target | specification | dtu_enc base | dtu_enc4 A0 | dtu_enc4 A1 | check |
| --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 30 passed | PASS with --record, 29 passed | PASS with --record, 30 passed | signoff run |
| sign-off in the release 1.1 build (record 16) | SIGNOFF PASS, release bars | PASS, 30 passed | PASS, 30 passed | PASS, 31 passed | `make signoff` |
| core clock setup at slow | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.431 ns | +1.431 ns | sign-off slack |
| hold at fast | >= 0 | +0.034 ns | +0.044 ns | +0.044 ns | sign-off slack |
| skew at port registers | 0.5 ns core, 0.6 ns AHB | 63 ps | 148 ps | 148 ps | sign-off clocks |
| outline | at most 5,170,000 um2 for dtu_enc4 (locked goal) | 1,555.68 x 2,491.02 um | 1,797.12 x 2,876.58 um | same | sign-off goals |
| static IR drop | 3% per rail (block's share 0.5%) | 0.048% | 0.065% (0.78 mV) | 0.065% | sign-off ir |
| DRC, LVS | no violation | 0, clean | 0, clean (the kit's extra rules run) | 0, clean (extra rules run) | sign-off drc, lvs |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | sign-off goals |
| coverage | 90% lines and branches | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off coverage |
| mutants | 85% all, 70% control | 90%, 100% | 90%, 100% | 93%, 100% | sign-off mutants |
| power, workload at typical | | 30.98 mW | 40.92 mW | 41.00 mW | sign-off power |
| cells | | 27,785 synthesized, 36,304 placed | 36,927 synthesized (5,688 registers), 48,154 placed | 37,835 synthesized (patched copy), 48,154 placed | sign-off size, placement |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, 269 squares | 5.70%, 346 squares (7 beside the keep-out too narrow for a flop) | 0 gates used | scan check, stage report |
| scan chains | 8 on core_clk, 1 on ahb_clk | 560 to 561, 107 | 742, 113 | same | scan check, scan-shift simulation |
| fill paths | 1 ns setup at slow, 0 hold at fast | +5.116 ns, +0.546 ns (what-if) | +5.246 ns, +0.492 ns (what-if) | +5.683 ns, +0.478 ns (live, stage report) | fill what-if, stage report |
| layers below Metal1 | equal to A0 | | | 56 layers equal | XOR |
| placement, pins, outline | kept from A0 | | | 0 cells added, moved, removed, resized; 14 nets rerouted | sign-off frozen |
| stage netlist against its copy | equal | | | equal, exit 0 | `make enc4-a1-equiv` |
| global routing | no overflow | 0 | 1 gcell edge over by one track, 2 after repair (free tracks) | as A0 | router log |
| core reset at slow | | depth up to 20, recovery +2.735 ns | 5 fanout levels, depth 5 to 8, slew 0.213 ns, recovery +5.520 ns | same | reset-tree report |
| `scan_en` at slow | | depth up to 14, slew 0.707 ns | 5 fanout levels, depth 6 to 10, slew 0.260 ns | same | reset-tree report |
| memory read clock against its output registers, slow | no later | | 0.258 to 0.500 ns earlier (0.039 to 0.279 ns before their early arrival) | same tree | clock report |

Slack of every path group of A0's sign-off with `--record` (record 12), in ns. A1's run (record 15) gives the same
table to the picosecond.

| mode | corner | path group | setup or recovery | hold or removal |
| --- | --- | --- | --- | --- |
| func | slow_1p08V_125C | asynchronous | +5.319 | +1.048 |
| func | slow_1p08V_125C | path delay | +2.052 | no paths |
| func | slow_1p08V_125C | ahb_clk | +6.934 | +0.500 |
| func | slow_1p08V_125C | core_clk | +1.431 | +0.176 |
| func | typ_1p20V_25C | asynchronous | +6.450 | +0.619 |
| func | typ_1p20V_25C | path delay | +3.062 | no paths |
| func | typ_1p20V_25C | ahb_clk | +7.957 | +0.290 |
| func | typ_1p20V_25C | core_clk | +2.711 | +0.119 |
| func | fast_1p32V_m40C | asynchronous | +7.112 | +0.390 |
| func | fast_1p32V_m40C | path delay | +3.626 | no paths |
| func | fast_1p32V_m40C | ahb_clk | +8.501 | +0.171 |
| func | fast_1p32V_m40C | core_clk | +3.236 | +0.044 |
| shift | slow_1p08V_125C | path delay | +2.767 | no paths |
| shift | slow_1p08V_125C | ahb_clk | +24.934 | +0.500 |
| shift | slow_1p08V_125C | core_clk | +25.086 | +0.176 |
| shift | typ_1p20V_25C | path delay | +5.253 | no paths |
| shift | typ_1p20V_25C | ahb_clk | +25.957 | +0.290 |
| shift | typ_1p20V_25C | core_clk | +25.976 | +0.119 |
| shift | fast_1p32V_m40C | path delay | +6.638 | no paths |
| shift | fast_1p32V_m40C | ahb_clk | +26.501 | +0.171 |
| shift | fast_1p32V_m40C | core_clk | +26.501 | +0.044 |

Cell growth from synthesis to the final layout, by the instance names of the final DEF (`make cell-growth`, records
11 and 12; fill cells and macros left out). A1 adds no cell to A0.

| class | dtu_enc base | dtu_enc4 A0 |
| --- | ---: | ---: |
| spares | 2,272 | 2,928 |
| timing and electrical repair (load_slew, rebuffer, fanout, remap, max_cap) | 4,712 | 4,413 |
| tie cells of flops without a reset and of the kept cells | 1,546 | 2,066 |
| clock tree buffers | 942 | 1,289 |
| reset and scan-enable trees | | 1,892 |
| scan-enable tree of the scan stitch and scan-out buffers | 561 | 9 |
| port buffers | 235 | 277 |
| hold buffers | 160 | 396 |
| antenna diodes | 38 | 59 |
| ECO-stage, memory clock and clock-gate enable buffers | 4 | 24 |
| removed from the synthesized netlist (buffers, logic, inverters) | -1,951 | -2,126 |
| growth | 8,519 (30.7%) | 11,227 (30.4%) |

The masks' record, `runs/dtu_enc4_masks.txt`, holds the SHA-256 of A0's final DEF and GDS, the versions of the tools
and the flow and the digests of the kit's views. `make enc4-masks-compare` compares a build with it, and passed on
the release 1.1 build, whose A1 stage starts from that comparison.

## CI

CI (`.ci/run`, which calls `make ci`, `scripts/ci.sh`) runs:

- for the base: the reference model, sign-off's lock, design, bench and mutants on the sources, synthesis, placement,
  the floorplan and scan checks, the equivalence of the placed netlist to the RTL and the early sign-off;
- for B1: the testbench of both patched copies and their design descriptions;
- for the derivative: sign-off's lock, design and bench on its sources, the module-name check, synthesis, placement
  with the floorplan and scan checks, the equivalence of the placed netlist and the early sign-off;
- for A1: sign-off's lock, design and bench on its patched copy.

It passed 21 of 21 steps in 9 minutes 36 seconds in a fresh clone of commit ddfbd3d with an empty home folder, beside
the release build on the machine (record 16).

## Status

Closed:
- Every check of the sign-off command on the base, on B1 stage 1, on B1, on `dtu_enc4` A0 and on A1, with the
  release bars, in one `make signoff` from a clean clone (record 16), and the sign-off of A0 and of A1 with
  `--record` (records 12 and 15). `signoff lock` passes with the derivative's locked outline goal.
- The project's own checks: the floorplan check (every kept cell present, each with a load but for the ties that a
  stage frees on purpose), the scan check, the scan-shift and four-state reset simulations, the clock report, the fill
  what-if at slow for setup and at fast for hold, scan-enable timing, the reset-tree report, on every layout that
  each applies to; the XOR of both B1 stages against the base and of A1 against A0; the stand-alone equivalence of
  both B1 stages' and A1's netlists with their own copies; the module-name check of both RTL trees; the mask
  comparison of A0's rebuild.
- A0's layout: trees of five fanout levels with repeaters by distance (core reset 5 to 8 deep, recovery +5.520 ns
  against +5.149 ns), clock-gate enables buffered, global routing from 19 gcell edges over capacity to 1 (record 12).
- A1: no spare gate used, fill paths +5.683 ns setup and +0.478 ns hold at worst, every fill check of the testbench on
  all four lanes (record 15).
- The testbench reads `FILL` at the edge just after a symbol's last tone on every lane of both blocks; it fails on a
  copy whose fill scrambler ignores its pending step on the read path (record 14).
- Release 1.0's findings: hand-off SDC written by the timer and read in a session that cannot source a file,
  `scan_en` timed at every scan enable and clock gate test enable (the tester window is in *Integration*, section Test),
  slack of every path group, cell growth by kind, the derivative's memory clocks, coverage figures named by run, the
  picture drawn without markers.
- The tail-fill rule (design review R16, second review case 3) has its own fill scrambler, specified in
  *Interface* and designed into the base; B1 stage 2 and A1 turn it on.

Open:
- Global routing of A0 ends with 1 gcell edge over its adjusted capacity by one track, and 2 after the repairs, at the
  foot and the top of the table channels of lanes 1 and 2, with free tracks. Four placement tries reached no fewer
  (record 12). Detailed routing is clean.
- The derivative's trees have the five levels that the fanout limit of 8 needs, but repeaters on long branches put
  sinks up to 8 (core reset) and 10 (`scan_en`) buffers from their source; `scan_en` was 8 deep before, with slews up
  to 0.879 ns inside the tree. The trees have 1,892 buffers, 102 more than before. The fanout limit alone needs 1,726,
  so the several hundred fewer that were expected cannot be had at that limit.
- The router warns of crosstalk on 11 to 22 reset-tree nets of the derivative (worst a repeater net at 0.75 of the
  supply), more than the 4 to 13 before; sign-off does not check crosstalk.
- The base's core reset reaches lane 2's table registers through about 20 repair buffers in series (recovery +2.735 ns
  at slow in the reset-tree report, +2.583 ns for the whole asynchronous group in sign-off), and the base's `scan_en`
  tree gained repair buffers up to 14 deep (slew 0.707 ns at slow). Only the derivative has buffer trees; the base's
  masks are kept.
- Reset order: when the AHB reset is released between 12 ns before and 28 ns after the core reset, a write in the AHB
  half's first cycle is answered ERROR but still takes effect once the core leaves reset. The specification does not
  say whether a write answered ERROR may take effect. The RTL is frozen and no test covers that window, since one would
  fail the unchanged design (record 14).
- Mutants: sign-off's draws pass on every configuration. The base's draw of seed 4 catches 24 of 30 against the bar of
  26; its six survivors change nothing that the ports show, for the reasons in *Mutants that the ports cannot show*,
  worked by hand and not proved.
- The scan check counts every spare cell, used or not, so it would pass a stage that emptied a square; the B1 stages'
  used spares (9 gates and 3 flops) were counted by a one-off script (record 13).
- The equivalence tool answers a real difference with "no answer" (exit 2), not "not equal", as seen on the B1 stages
  against each other's copies. Only exit 0 passes.
- A1's fill-path check is the stage's own report, not an independent timing, and sign-off holds those paths to 0 ns of
  setup, not the stage's 1 ns. A1's floorplan check reads A0's list of kept cells. The mask comparison reads its files
  under `build/flow4`, so the A1 stage also compares the database that it reads.
- The `scan_en` window assumes both clocks rise together at their ports.
- The tail-fill rule still needs the operator's amendment; B1 stage 1 and A0 stand ready without it.
- The block has three lanes, since four came to 35,313 cells at the first synthesis (record 1), and 36,304 cells are
  placed against the 30,000 estimated, of them 2,272 spare cells.
- DRC ran without the density rules, which are judged on the filled chip, and the kit's SRAMs are black boxes to DRC
  and LVS. Release runs leave out the kit's extra rules above 10,000 cells; the base's sign-off runs of records 6 to 8
  and the derivative's runs with `--record` ran them with no violation.
- The timing views leave out the bridge's crossing bounds (pessimistic there). The abstract's pins are reachable only
  in their own layer from the die edge.
- The AHB scan chain is 107 flops (113 in the derivative), about 0.19 (0.15) of a core chain, against about a third
  in the plan.
- Hold at the fast corner is +0.034 ns on the base, against +0.073 ns before the fill scrambler.
- The stage scripts time with the router's extraction, which read hold up to 20 ps better than sign-off's.
- The GDS files of the two blocks share 353 cells by name with equal contents, in a comparison run once for record
  11; it is not a standing check.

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
| `make enc4-tree enc4-bench enc4-synth` | the derivative's sources in `build/enc4`, its testbench and synthesis |
| `make enc4-place enc4-layout enc4-views` | the derivative's placement, layout to GDS with its ECO stage, and views in `build/views4` |
| `make enc4-checks enc4-masks-compare` | the derivative's own checks, and its rebuild against the mask record |
| `make enc4-a1-bench enc4-a1-synth enc4-layout-a1` | A1's patched copy, its testbench and synthesis, and the tail-fill stage on A0 |
| `make enc4-a1-xor enc4-a1-equiv enc4-a1-checks enc4-a1-views` | A1 against A0 below Metal1, its netlist against its copy, its own checks and views in `build/views4_a1` |
| `make b1-equiv` | each B1 stage's netlist against its own patched copy |
| `make clock-slack cell-growth reset-tree-report scan-enable-timing` | slack by path group, cell growth, reset and scan-enable trees, `scan_en` timing (`CHECKS_DESIGN=dtu_enc4` and its results for the derivative) |
| `make pictures` | the layout pictures of both blocks in `runs/` |
| `make ci` | the test command that CI runs |
| `make signoff` | everything from a clean build, then every configuration's sign-off with the release bars, the own checks and the XOR |

`build/` may be a link to a folder elsewhere. The tools that the project needs are the installed sign-off command
`signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3, GNU patch, git and
the IHP SG13G2 kit with its SRAMs; the synthesis, layout, simulation and equivalence tools and their versions are
listed in *Tools*. Sign-off configurations: `signoff/dtu_enc.toml` (base), `signoff/dtu_enc_b1_swap.toml`
(B1 stage 1) and `signoff/dtu_enc_b1.toml` (B1), each with the locked limits `signoff/dtu_enc.limits.toml`, and
`signoff/dtu_enc4.toml` (A0) and `signoff/dtu_enc4_a1.toml` (A1), each with `signoff/dtu_enc4.limits.toml`. The pictures need ImageMagick's
`convert`.

The specification is in `doc/`: the plan, the interface, the design review and the integration notes. Run records are
in `runs/`.

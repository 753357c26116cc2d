# DTU encoder array

The downstream DTU encoder array of a G.fast distribution-point chip, as flat hard blocks in IHP SG13G2 at 115 MHz.
Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers the
codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. Two blocks are built from one set of sources:

- `dtu_enc`, three lanes (`LANES` = 3) and nine SRAMs, since the first synthesis at four lanes came to 35,313 cells
  against the 30,000 planned. It has a base layout and the metal-only revisions B1 and B2.
- `dtu_enc4`, the four-lane derivative for the four-port chip, twelve SRAMs, with the swap-late flag of B1 in its RTL
  and every module prefixed `dtu_enc4_` (section below). Its masks are revision A0. Revision A1 adds the tail fill and
  revision A2 the reset-order fix, each in metal alone.

<img src="runs/layout.png" width="240" alt="dtu_enc after its ECO stage: macro stacks at the west, logic to the east, keep-out at the south-east">
<img src="runs/layout_dtu_enc4.png" width="260" alt="dtu_enc4 after its ECO stage: lane 0 stacked beside the keep-out, lanes 1 to 3 with the DFB at the west and the tables side by side, north strip at the top">

The pictures show each block's final layout after its ECO stage (`make pictures`): macros with their names, standard
cells, the Metal5 and TopMetal1 supply straps, and the keep-out in the south-east corner. Pins are not drawn.

The revisions of `dtu_enc` share every layer below Metal1:

- **Base**: zero tail fill, `STATUS` bit 8 reserved. Each lane holds a fill scrambler whose state reads back in
  `FILL`, with its outputs gated off in metal.
- **B1**: the base changed in metal alone, in two stages. Stage 1 adds the sticky `SWAP_LATE` flag (9 spare gates and
  3 spare flops over three lanes). Stage 2 enables the tail fill from the fill scrambler (no spare gate). Should the
  tail-fill rule not be approved, the layout after stage 1 alone is B1.
- **B2**: B1 stage 1 with the reset-order fix, in metal alone (2 spare gates and 1 spare flop). Every earlier
  revision can perform a transfer that it answers with ERROR when the two resets are released close together and a
  transfer falls in the AHB half's first cycle; the integration notes list this as an erratum with a workaround.
  B2 and the derivative's A2 have the rule of *Interface*, section Reset order. B3 and A3, the tail fill on top of
  the fix, are built once the tail-fill rule is approved.

**Release 1.2** is commit 0d457cd (record 19): `make signoff` from a clean clone of it rebuilt the base, B1 stage 1,
B1, B2, `dtu_enc4` revision A0, A1 and A2 to GDS and views, and gave SIGNOFF PASS on all seven configurations with
the release bars, every own check, an empty XOR of both B1 stages against the base, of B2 against B1 stage 1 and of
A1 and A2 against A0, and rebuilds equal byte for byte to the records of the base, B1 stage 1, A0, B2 and A2 (DEF,
and GDS with its stream dates at the epoch). It took 100 minutes 35 seconds. Later commits change only documents, run records,
the README and the make file of the reset-order sweep, which `make signoff` does not use. Release 1.1 was commit ddfbd3d (record 16), release 1.0 commit 0ab2860 (record 9).

## Targets and results of dtu_enc

Figures are from the sign-off runs of the release 1.2 build (record 19, commit 0d457cd), whose base and B1 layouts
are those of records 6 to 8 byte for byte and whose B2 is that of record 18, and from the project's own checks on
those layouts. The fill-path figure of the base is the what-if report with the fill enables taken as 1, since base
timing sees those paths as constant; B1's is stage 2's own report (record 8), where they are live.

| target | specification | base | B1 stage 1 | B1 | B2 | check |
| --- | --- | --- | --- | --- | --- | --- |
| core clock setup, slow 1.08 V 125 C, 5% OCV | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.163 ns | +1.163 ns | +1.163 ns | sign-off slack |
| hold at fast, 50 ps uncertainty | >= 0 | +0.034 ns | +0.034 ns | +0.034 ns | +0.034 ns | sign-off slack |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | met | sign-off sdc, slack |
| skew at port registers | sign-off bar: 0.5 ns core, 0.6 ns AHB in func | 63 ps | 63 ps | 63 ps | 63 ps | sign-off clocks |
| outline | at most 3,876,000 um2 (frozen) | 1,555.68 x 2,491.02 um | same | same | same | sign-off goals, frozen |
| utilization | 52% of the core less the keep-out | 52.2% planned, 54.1% placed | same cells | same cells | same cells | floorplan check |
| keep-out | south-east fifth by quarter, no cells or routing | empty, blocked on every layer | same | same | same | floorplan check |
| static IR drop | 3% per rail (block's share 0.5%) | 0.048% | 0.048% | 0.048% | 0.048% | sign-off ir |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | sign-off drc, lvs |
| symbol_cycles | at most 2,060 | 2,049 | 2,049 | 2,049 | 2,049 | sign-off goals |
| first_tone_cycles | at most 6 | 2 | 2 | 2 | 2 | sign-off goals |
| underruns | 0 | 0 | 0 | 0 | 0 | sign-off goals |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, every square | 9 gates, 3 flops used | 0 more used | 2 gates, 1 flop more used | scan check, stage reports |
| stage netlist against its own copy, stand-alone | equal |  | equal, exit 0 | equal, exit 0 | equal, exit 0; not proved against B1 stage 1's copy (exit 1) | `make b1-equiv-swap b1-equiv-fill` |
| fill paths | 1 ns setup at slow, 0 hold at fast, fill scrambler to tone register | +5.116 ns setup, +0.546 ns hold (what-if) | constant | +5.84 ns setup, +0.61 ns hold (live, record 8) | constant | fill what-if, stage 2 report |
| layers below Metal1 | equal to the base |  | 56 layers equal | 56 layers equal | 56 layers equal to B1 stage 1 | XOR |
| placement, pins, outline | kept from the base |  | 0 cells added, moved, removed; 31 nets rerouted | 0 cells added, moved, removed; 41 nets rerouted | 0 cells added, moved, removed; 6 nets rerouted | sign-off frozen |
| release-order sweep, resets released 60 ns either way | no transfer answered ERROR performed | bridge of B1 stage 1, not run | 41 of 121 offsets fail (erratum, record 17) | bridge of B1 stage 1, not run | 0 of 121 fail | `+test=reset_order`, `make reset-order-sweep` |
| router's crosstalk check on reset-tree nets, extracted | none flagged | none (none at twice the couplings) | same | not run | none (none at twice) | `make crosstalk-report` |
| coverage | 90% lines and branches | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off coverage |
| mutants | 85% all, 70% control | 90%, 100% | 90%, 100% | 100%, 100% | 90%, 100% | sign-off mutants |
| power, workload at typical |  | 30.98 mW | 30.98 mW | 31.03 mW | 30.98 mW | sign-off power |
| cells | about 30,000 as placed | 27,785 synthesized, 36,304 placed | 27,832 synthesized | 27,876 synthesized (patched copy), 36,304 placed | 27,948 synthesized (patched copy), 36,304 placed | sign-off size, placement |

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
DEF; views in `build/views4_a1` (`make enc4-a1-views`). Revision A2 is A0 with the reset-order fix: the copy with the
swap-late and reset-order patches in `build/enc4_a2`, and `make enc4-layout-a2`, which starts with the same
comparison. Configuration `signoff/dtu_enc4_a2.toml`; views in `build/views4_a2` (`make enc4-a2-views`).

The outline is the one that the base's rule gives at the first floorplan: die 1,797.12 x 2,876.58 um
(5,169,560 um2), core 1,776.96 x 2,853.90 um, 52.0% planned.

Figures of A0 and A1 from their whole sign-off runs with `--record` (records 12 and 15, folders
`build/signoff/enc4-record` and `build/signoff/enc4_a1-record`, and record 18 for A2, on the layouts that the release
1.2 build rebuilt byte for byte), and the own checks on them, beside the base's:

| target | specification | dtu_enc base | dtu_enc4 A0 | dtu_enc4 A1 | dtu_enc4 A2 | check |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 30 passed | PASS with --record, 29 passed | PASS with --record, 30 passed | PASS with --record, 30 passed | signoff run |
| sign-off in the release 1.2 build (record 19) | SIGNOFF PASS, release bars | PASS, 30 passed | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed | `make signoff` |
| core clock setup at slow | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.431 ns | +1.431 ns | +1.431 ns | sign-off slack |
| hold at fast | >= 0 | +0.034 ns | +0.044 ns | +0.044 ns | +0.044 ns | sign-off slack |
| skew at port registers | 0.5 ns core, 0.6 ns AHB | 63 ps | 148 ps | 148 ps | 148 ps | sign-off clocks |
| outline | at most 5,170,000 um2 for dtu_enc4 (locked goal) | 1,555.68 x 2,491.02 um | 1,797.12 x 2,876.58 um | same | same | sign-off goals |
| static IR drop | 3% per rail (block's share 0.5%) | 0.048% | 0.065% (0.78 mV) | 0.065% | 0.065% | sign-off ir |
| DRC, LVS | no violation | 0, clean | 0, clean (the kit's extra rules run) | 0, clean (extra rules run) | 0, clean (extra rules run) | sign-off drc, lvs |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | sign-off goals |
| coverage | 90% lines and branches | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off coverage |
| mutants | 85% all, 70% control | 90%, 100% | 90%, 100% | 93%, 100% | 90%, 100% | sign-off mutants |
| power, workload at typical |  | 30.98 mW | 40.92 mW | 41.00 mW | 40.92 mW | sign-off power |
| cells |  | 27,785 synthesized, 36,304 placed | 36,927 synthesized (5,688 registers), 48,154 placed | 37,835 synthesized (patched copy), 48,154 placed | 37,129 synthesized (patched copy), 48,154 placed | sign-off size, placement |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, 269 squares | 5.70%, 346 squares (7 beside the keep-out too narrow for a flop) | 0 gates used | 3 gates, 1 flop used | scan check, stage report |
| scan chains | 8 on core_clk, 1 on ahb_clk | 560 to 561, 107 | 742, 113 | same | same | scan check, scan-shift simulation |
| fill paths | 1 ns setup at slow, 0 hold at fast | +5.116 ns, +0.546 ns (what-if) | +5.246 ns, +0.492 ns (what-if) | +5.683 ns, +0.478 ns (live, stage report) | constant, what-if not run | fill what-if, stage report |
| layers below Metal1 | equal to A0 |  |  | 56 layers equal | 56 layers equal | XOR |
| placement, pins, outline | kept from A0 |  |  | 0 cells added, moved, removed, resized; 14 nets rerouted | 0 cells added, moved, removed, resized; 37 nets rerouted | sign-off frozen |
| stage netlist against its copy | equal |  |  | equal, exit 0 | equal, exit 0; not proved against A0's copy (exit 1) | `make enc4-a1-equiv` |
| release-order sweep, resets released 60 ns either way | no transfer answered ERROR performed | | 41 of 121 offsets fail (erratum, record 17) | bridge of A0, not run | 0 of 121 fail | `+test=reset_order`, `make reset-order-sweep` |
| router's crosstalk check on reset-tree nets, extracted | none flagged | none | none (3 at twice the couplings) | not run | none (none at twice) | `make crosstalk-report` |
| global routing | no overflow | 0 | 1 gcell edge over by one track, 2 after repair (free tracks) | as A0 | as A0 | router log |
| core reset at slow |  | depth up to 20, recovery +2.735 ns | 5 fanout levels, depth 5 to 8, slew 0.213 ns, recovery +5.520 ns | same | same | reset-tree report |
| `scan_en` at slow |  | depth up to 14, slew 0.707 ns | 5 fanout levels, depth 6 to 10, slew 0.260 ns | same | same | reset-tree report |
| memory read clock against its output registers, slow | no later |  | 0.258 to 0.500 ns earlier (0.039 to 0.279 ns before their early arrival) | same tree | same tree | clock report |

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
the release 1.2 build, whose A1 and A2 stages start from that comparison.

## CI

CI (`.ci/run`, which calls `make ci`, `scripts/ci.sh`) runs:

- for the base: the reference model, sign-off's lock, design, bench and mutants on the sources, synthesis, placement,
  the floorplan and scan checks, the equivalence of the placed netlist to the RTL and the early sign-off;
- for B1: the testbench of both patched copies and their design descriptions;
- for the derivative: sign-off's lock, design and bench on its sources, the module-name check, synthesis, placement
  with the floorplan and scan checks, the equivalence of the placed netlist and the early sign-off;
- for A1, B2 and A2: sign-off's lock, design and bench on each patched copy.

It passed 23 of 23 steps in 11 minutes 22 seconds in a fresh clone of commit 0d457cd with an empty home folder, beside
the release build on the machine (record 19), and again in 16 minutes 55 seconds at commit ff43fbe.

## Status

Closed:
- Every check of the sign-off command on the base, B1 stage 1, B1, B2, `dtu_enc4` A0, A1 and A2, with the release
  bars, in one `make signoff` from a clean clone (record 19), and the sign-off of A0, A1, B2 and A2 with `--record`
  (records 12, 15 and 18). `signoff lock` passes with both blocks' locked limits.
- The reset-order fix (records 17 and 18): *Interface*, section Reset order, states the rule, the response and wait of
  a transfer in each early cycle after the AHB reset, and why no reset order leaves a request after ERROR. The
  release-order sweep fails at 41 of 121 offsets without the fix on both blocks and passes with it in Verilator and
  the simulator; the core reset in each cycle of a register and a table write gives the specified outcome; the
  workaround of the erratum passes at every offset. B2 and A2 use 2 and 3 spare gates and one spare flop each, with
  no cell added, moved, removed or resized, an empty XOR below Metal1 against their starts, and netlists proved equal
  to their patched copies and not to the copies without the fix.
- Start checks (design review G2): the base's and B1 stage 1's DEF and GDS checksums are recorded with the tool and kit
  versions, and B2's stage compares its rebuilt start with them first; it failed on a start with one cell moved. B2's
  and A2's checksums are recorded for B3 and A3 (G3).
- Crosstalk: the router's warnings of 11 to 22 reset-tree nets at up to 0.75 came from wires estimated before
  routing. On the extracted final layouts its check flags no net on any layout; A2 spaces the three nets that it flags
  at twice the couplings, and none is left (record 18).
- The scan check counts used and unused spares from the connectivity, maps the unused ones per 100 um square and fails
  where its count differs from the stage reports; it failed on a DEF with one more spare wired.
- The project's own checks on every layout that each applies to: floorplan, scan, scan-shift and four-state reset
  simulations, clock report, fill what-if, scan-enable timing, reset-tree report; the XORs of both B1 stages against
  the base, of B2 against B1 stage 1 and of A1 and A2 against A0; the stand-alone equivalence of every stage's
  netlist; the module-name check; the mask comparisons.
- Earlier releases' items: A0's trees and channel mouths (record 12), A1's tail fill (record 15), the `FILL` read at
  the last tone (record 14), release 1.0's findings, and the tail-fill rule designed into the base.

Open:
- Erratum of the base, B1, A0 and A1: a transfer sampled at the first `ahb_hclk` edge after `ahb_hresetn` rises can be
  answered ERROR and still be performed, when `core_rst_n` rises from 14 ns before to 30 ns after `ahb_hresetn`
  (record 17). The integration notes give the workaround; these revisions keep the fault.
- A2's flag flop is 788 um from the request, since the derivative's spare rule gave no square near the bridge to
  `ahb_hclk` (spares take the clock of most flops in their square). The base has 4 spare flops on `ahb_hclk` of 284.
- The router does not check `scan_en` nets for crosstalk, so none can be flagged. It prints no formula or bar for its
  figure; the bar of about 0.62 was found by scaling the couplings.
- The testbench takes either core state at an AHB edge within 0.5 ns of a reset edge and models no metastability. The
  sweep does not reach the table's row "ERROR in cycles n + 1 and n + 2", which only `core_reset_write` reaches, and no
  test combines a core reset in a write with an AHB reset. The new flag without its reset is a mutant that no test can
  show, since each edge in the AHB reset loads it with 0.
- B3 and A3 wait for the tail-fill amendment. The copies now list 12 bench runs, sign-off's maximum, and the tail-fill
  patch's hunk on the list of runs no longer applies after the reset-order patch; both must be settled for B3.
- Global routing of A0 (and A1, A2) ends with 1 gcell edge over its adjusted capacity by one track, 2 after the
  repairs, with free tracks (record 12). Detailed routing is clean.
- The derivative's trees put sinks up to 8 (core reset) and 10 (`scan_en`) buffers from their source; 1,892 tree
  buffers against the 1,726 that the fanout limit alone needs.
- The base's core reset reaches lane 2's table registers through about 20 repair buffers (recovery +2.735 ns at slow),
  and its `scan_en` tree has repair buffers up to 14 deep. The base's masks are kept.
- Mutants: sign-off's draws pass on every configuration. The draws of seed 4 catch 24 of 30 on the base and on B2
  against the bar of 26, for the reasons in *Mutants that the ports cannot show*, worked by hand and not proved.
- The equivalence tool answers a real difference with exit 1 or 2; only exit 0 passes.
- A1's fill-path check is the stage's own report. A1's floorplan check reads A0's list of kept cells. The stage
  scripts time with the router's extraction, which read hold up to 20 ps better than sign-off's.
- Once, an incremental Verilator build in an existing copy kept its old binary after a one-character testbench edit
  (record 17); release and CI builds start empty.
- The `scan_en` window assumes both clocks rise together at their ports.
- The block has three lanes (four came to 35,313 cells at the first synthesis), and 36,304 cells are placed against
  the 30,000 estimated, of them 2,272 spare cells.
- DRC ran without the density rules, which are judged on the filled chip, and the kit's SRAMs are black boxes to DRC
  and LVS. Release runs leave out the kit's extra rules above 10,000 cells; the runs with `--record` ran them with no
  violation.
- The timing views leave out the bridge's crossing bounds (pessimistic there). The abstract's pins are reachable only
  in their own layer from the die edge.
- The AHB scan chain is 107 flops (113 in the derivative), about 0.19 (0.15) of a core chain, against about a third
  in the plan.
- Hold at the fast corner is +0.034 ns on the base, against +0.073 ns before the fill scrambler.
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
| `make b2-bench b2-synth layout-b2` | B2's patched copy, its testbench and synthesis, then the start check and the reset-order stage on B1 stage 1 |
| `make b2-xor b2-equiv b2-equiv-unpatched b2-checks b2-views` | B2 against B1 stage 1 below Metal1, its netlist against its copy and against the copy without the fix, its own checks and views in `build/views/b2` |
| `make enc4-a2-bench enc4-a2-synth enc4-layout-a2` | the same for A2 on A0 (and `enc4-a2-xor`, `-equiv`, `-equiv-unpatched`, `-checks`, `-views`) |
| `make reset-order-sweep reset-order-workaround` | the release-order sweep on B1 stage 1 and A0 without the fix, which must fail, and the erratum's workaround on them, which must pass |
| `make base-masks-compare b2-start a2-start` | the rebuilt base and B1 stage 1 against their record, and the starts of B2 and A2 |
| `make crosstalk-report CROSSTALK_DIR=...` | the router's crosstalk check on the reset-tree nets of a routed layout |
| `make clock-slack cell-growth reset-tree-report scan-enable-timing` | slack by path group, cell growth, reset and scan-enable trees, `scan_en` timing (`CHECKS_DESIGN=dtu_enc4` and its results for the derivative) |
| `make pictures` | the layout pictures of both blocks in `runs/` |
| `make ci` | the test command that CI runs |
| `make signoff` | everything from a clean build, then every configuration's sign-off with the release bars, the own checks and the XOR |

`build/` may be a link to a folder elsewhere. The tools that the project needs are the installed sign-off command
`signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3, GNU patch, git and
the IHP SG13G2 kit with its SRAMs; the synthesis, layout, simulation and equivalence tools and their versions are
listed in *Tools*. Sign-off configurations: `signoff/dtu_enc.toml` (base), `signoff/dtu_enc_b1_swap.toml`
(B1 stage 1), `signoff/dtu_enc_b1.toml` (B1) and `signoff/dtu_enc_b2.toml` (B2), each with the locked limits
`signoff/dtu_enc.limits.toml`, and `signoff/dtu_enc4.toml` (A0), `signoff/dtu_enc4_a1.toml` (A1) and
`signoff/dtu_enc4_a2.toml` (A2), each with `signoff/dtu_enc4.limits.toml`. The pictures need ImageMagick's
`convert`.

The specification is in `doc/`: the plan, the interface, the design review and the integration notes. Run records are
in `runs/`.

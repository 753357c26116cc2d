# DTU encoder array

`dtu_enc` is the downstream DTU encoder array of a G.fast distribution-point chip, a flat hard block in IHP SG13G2 at
115 MHz. Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers
the codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. The block has three lanes and nine SRAMs, since the first
synthesis at four lanes came to 35,313 cells against the 30,000 planned. The four-lane derivative `dtu_enc4`, with
twelve SRAMs, is built from the same sources for the four-port chip, with the swap-late flag in its RTL and every
module prefixed `dtu_enc4_`.

<img src="runs/layout.png" width="240" alt="dtu_enc after its ECO stage: macro stacks at the west, logic to the east, keep-out at the south-east">

The picture is the final layout of `dtu_enc` (`make pictures`).

The base is the mask set of `dtu_enc` and A0 that of `dtu_enc4`. C0 is a new mask set of `dtu_enc4` with A2's
function in every cycle and about 42% less power, from clock gates. D0 is a speed grade of `dtu_enc4` with C0's
function and `core_clk` at 140 MHz. E0 is a lower-cost mask set of `dtu_enc4` with C0's function on single-port
memories, one for both bit tables and one for the DFB in each lane, in a die 14% smaller. Every later revision changes
metal alone on one of these mask sets. Release 1.7 lays out every mask set again with four faults of the lane's data
path repaired (run 37).

## Release

**Release 1.7** is the record build of commit 0f6f491's layouts (run 38), signed off with the testbench of commit
f5d3317, which changes only the bench: every mask set and metal revision in the build was laid out again at 8 threads,
its mask record renewed, and each configuration signed off with `--record` (`scripts/signoff.sh --record`). All ten
gave SIGNOFF PASS, three of them in a second run after the machine's out-of-memory handler killed the first. Every XOR
was empty, and CI passed 31 of 31 steps at commit c33ac60 in 22 minutes. Three own checks fail: D0's and D1's clock report and E0's and E1's crosstalk check (Open below). A
`make signoff` from a clean clone of this release was not run. Release 1.6 was commit a1fe1f8 with E1's rows at
aed582a (run 36); its revisions B1, A1, A2 and A3 are no longer built, and their scripts run at commit 372bf73.
*Results*, section Releases, gives the detail.

## Mask sets

The figures are those of release 1.7 (run 38), from each mask set's sign-off with `--record`. *Results*, section
Figures by revision, gives the figures of every revision.

| target | specification | base | A0 | C0 | D0 | E0 |
| --- | --- | --- | --- | --- | --- | --- |
| block | | `dtu_enc` | `dtu_enc4` | `dtu_enc4`, power recovery | `dtu_enc4`, speed grade | `dtu_enc4`, single-port memories |
| core clock | 115 MHz (8.695 ns), 140 MHz (7.142 ns) for D0 | 115 MHz | 115 MHz | 115 MHz | 140 MHz | 115 MHz |
| sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup at slow, 1.08 V 125 C, 5% OCV | >= 0, 260 ps uncertainty | +1.184 ns | +1.305 ns | +0.902 ns | +0.449 ns | +0.826 ns |
| hold at fast | >= 0, 50 ps uncertainty | +0.018 ns | +0.078 ns | +0.039 ns | +0.033 ns | +0.062 ns |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | met | met |
| skew at port registers | 0.5 ns core, 0.6 ns AHB, in func | 45 ps | 77 ps | 135 ps | 170 ps | 194 ps |
| die | at most 3,876,000 um2 (frozen), 5,170,000 um2 for `dtu_enc4`, 4,360,000 um2 for E0 | 1,555.68 x 2,491.02 um | 1,797.12 x 2,876.58 um | 1,779.84 x 2,850.12 um | 1,781.28 x 2,850.12 um | 1,649.76 x 2,642.22 um |
| utilization | 52% of the core less the keep-out | 51.7% | 51.6% | 51.4% | 51.7% | 51.7% |
| static IR drop | 3% per rail, 0.5% the block's share | 0.084% | 0.101% | 0.057% | 0.100% | 0.044% |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 at most | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 |
| coverage, lines and branches | 90% | 100%, 99.4% | 100%, 99.4% | 100%, 99.4% | 100%, 99.4% | 100%, 99.5% |
| mutants, all and control | 85%, 70% | 90%, 100% | 90%, 100% | 90%, 100% | 90%, 100% | 87%, 100% |
| power, workload at typical | at most 36.0 mW from C0 on, 24.0 mW for E0 | 30.89 mW | 41.05 mW | 23.46 mW | 27.98 mW | 23.86 mW |
| cells, synthesized and placed | about 30,000 placed | 28,735, 37,188 | 38,320, 49,528 | 32,430, 43,686 | 33,411, 45,179 | 34,991, 45,896 |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.86%, every square | 5.64%, every square wide enough | 5.98%, every square wide enough | 5.88%, every square wide enough | 5.42%, every square wide enough |

The utilization is sign-off's, of the placed cells over the core less the keep-out.

## Metal revisions

Each revision below keeps its mask set's layers below Metal1, with an empty XOR, and gave SIGNOFF PASS with
`--record` in run 38. While the tail-fill amendment is not approved, B2 is the `dtu_enc` revision to take and C0,
D0 or E0 the `dtu_enc4` one, and the held revisions wait for it (*Integration*, section Revisions).

| revision | mask set | change | verdict | setup, hold | power |
| --- | --- | --- | --- | --- | --- |
| B2 | base | B1's first stage (sticky `SWAP_LATE` flag) and the reset-order fix | released | +1.184, +0.018 ns | 30.89 mW |
| B3 | base | B2 and the tail fill | held | +1.184, +0.018 ns | 30.94 mW |
| C1 | C0 | the tail fill | held | +0.902, +0.039 ns | 23.55 mW |
| D1 | D0 | the tail fill | held | +0.449, +0.033 ns | 28.07 mW |
| E1 | E0 | the tail fill | held | +0.826, +0.062 ns | 23.94 mW |

B1's first stage is built only as B2's start. B1 (both stages), A1, A2, A3 and C0's spare-flop trial are not built or
signed off in this release; their scripts and patches stay in the tree and run at commit 372bf73 (release 1.6).

## Status

Closed, each given in full in *Results*, section Closed items:
- SIGNOFF PASS with `--record` on all ten configurations of the build (run 38).
- Four faults of the lane's data path repaired on every revision, each shown by a bench test that fails on release
  1.6's RTL and passes now: a 2-byte frame with load 0 at entry 0, bytes sent after a long idle DTU link, `UNDERRUN`
  on an early strobe, and a first tone later than 6 edges after a strobe at a symbol's end (run 37).
- E0's writer no longer overflows its waiting words when strobes come 9 to 12 cycles apart, a fault that release 1.6's
  E0 had at one frame offset; E0's ports equal C0's in every cycle of every locked and directed run (run 37).
- The reset-order fix on B2 and B3 and the tail fill on B3, C1, D1 and E1, with start checks and empty XORs (run 38).

Open, listed in full in *Results*, section Open items:
- No clean-clone `make signoff` of release 1.7 was run; its figures come from the record build (run 38).
- D0's and D1's clock report fails: the memory output registers' clock arrivals stand 0.564 ns from their mean at
  slow, over the report's 0.5 ns (run 38).
- E0's and E1's crosstalk check fails on the core reset root net, flagged even with no couplings (runs 34 and 38).
- The base and A0 keep an erratum, in which a transfer answered ERROR can still be performed when the two resets are
  released close together (*Integration*, section Clocks and resets).
- B3, C1, D1 and E1 are held. The fill test on D1's netlist fails in the simulator at 140 MHz, on D1's RTL too (run 35).
- A lane whose next frame runs 2^32 - 1 bytes ahead of its writer waits until it is stopped (*Interface*, section
  Underrun). E0's bound of 2 waiting words is derived and measured, not proved for every stimulus.
- *Interface*'s status table still says that `LOAD_ERR` is set when a tone is sent, in a row that a locked patch
  quotes; the paragraph above the table gives when it is set.
- D0's core reset tree is 7 buffers deep where 5 suffice. Crosstalk is not checked on `scan_en` nets.
- E0's mutants 14, 17, 20 and 25 survive sign-off's bench (26 of 30, over the 85% bar); `make e0-queue-compare`
  kills 25.
- The reset tests model no metastability. Mutant seed 4 fell short of the bar on the base and B2 (run 22, before the
  repair).
- The cell count is over the estimate, the AHB scan chain is short, and DRC leaves out density and sees the SRAMs as
  black boxes.

## Use

| command | does |
| --- | --- |
| `make model bench synth` | reference model, every testbench run on the RTL, synthesis into `build/synth` |
| `make layout-place layout-final layout-eco` | floorplan to placement, then clock tree, routing, fill, GDS and the ECO stage |
| `make layout-b1-swap layout-b2 layout-b3` | B1's first stage, then B2 and B3, each after its start check |
| `make enc4-synth enc4-layout` | A0 from `build/enc4` |
| `make b2-bench b2-synth` | a patched copy's testbench and synthesis, likewise `b3-`, `enc4-`, `c0-` to `e1-` |
| `make b3-xor b3-equiv b3-equiv-b2 b3-checks b3-views` | a stage's XORs, equivalence, own checks and views, likewise for the others |
| `make views enc4-views enc4-checks` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), the derivative's own checks |
| `make base-masks-compare enc4-masks-compare b2-start b3-start` | rebuilds against their records, and start checks |
| `make c0-synth c0-layout layout-c1` | C0 from its own copy, and C1 on it |
| `make c0-equiv-a2 c0-equiv-final c0-checks c1-checks` | C0's copy against A2's, C0's netlist against its copy, own checks |
| `make d0-synth d0-layout layout-d1` | D0 at 140 MHz from its own copy, and D1 on it |
| `make d0-equiv-c0-registers d0-checks d0-fill-path d1-checks` | D0's copy against C0's, own checks, fill what-if; D1's checks |
| `make e0-synth e0-layout layout-e1 e0-checks e1-checks` | E0 on single-port memories from its own copy, E1 on it, own checks |
| `make e0-compare e0-directed e0-queue-compare e0-monitors e1-fill-sim` | E0's ports and queue against C0's, directed runs, its read runs and waiting words, the fill in E1's netlist |
| `make power-activity power-report POWER_ODB=... power-breakdown` | the flow's power report of a layout, and sign-off's power by kind and unit |
| `make mutant-proofs` | seed 4's survivors 10, 12 and 106 proved at their modules' ports |
| `make reset-order-sweep reset-order-workaround` | the release-order sweep, which must fail, and the erratum's workaround |
| `make crosstalk-report CROSSTALK_DIR=...` | the router's crosstalk check on a routed layout's reset-tree nets |
| `make clock-slack cell-growth reset-tree-report scan-enable-timing` | slack by path group, cell growth, trees and `scan_en` timing |
| `make pictures ci` | the layout pictures in `runs/`, and the CI steps |
| `make signoff` | a clean build, then every sign-off with the release bars (two at a time), the own checks and the XORs |
| `scripts/signoff.sh --record` | the same sign-offs and checks on the layouts in `build/`, writing `runs/signoff.csv` |

CI runs `.ci/run`, which calls `make ci` (`scripts/ci.sh`). `build/` may be a link to a folder elsewhere. The project
needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD,
KLayout, Python 3, GNU patch, git, ImageMagick's `convert` for the pictures, and the IHP SG13G2 kit with its SRAMs.
*Tools*, in `tools/`, gives the synthesis, layout, simulation and equivalence tools, their versions and their steps.
The plan, the interface specification, the design review, the integration notes and the results are in `doc/`, and
the run records in `runs/`.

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
function in every cycle and 41.6% less power, from clock gates. D0 is a speed grade of `dtu_enc4` with C0's function
and `core_clk` at 140 MHz. E0 is a lower-cost mask set of `dtu_enc4` with C0's function on single-port memories, one
for both bit tables and one for the DFB in each lane, in a die 14% smaller. Every later revision changes metal alone
on one of these mask sets.

## Release

**Release 1.6** is the build of commit a1fe1f8 with E1's record rows added at aed582a (run 36 of *Runs*).
`make signoff` from a clean clone of a1fe1f8 rebuilt all fifteen revisions in four streams in 111 minutes and gave
SIGNOFF PASS on fourteen; E1 failed its record check alone, for want of its rows, and passed again in that build at
aed582a. Every XOR was empty and every rebuild equalled its record. E0's and E1's crosstalk checks fail (Open below).
Release 1.5 was commit 5604f41 (run 32).
*Results*, section Releases, gives the detail and what later commits change.

## Mask sets

The figures are those of release 1.6, the build of a1fe1f8. Those of `dtu_enc` come from its build (run 36), and those
of `dtu_enc4` from its runs with `--record` on layouts that this build rebuilt byte for byte. The last row names each
run. *Results*, section Figures by revision, gives
the figures of every revision.

| target | specification | base | A0 | C0 | D0 | E0 |
| --- | --- | --- | --- | --- | --- | --- |
| block | | `dtu_enc` | `dtu_enc4` | `dtu_enc4`, power recovery | `dtu_enc4`, speed grade | `dtu_enc4`, single-port memories |
| core clock | 115 MHz (8.695 ns), 140 MHz (7.142 ns) for D0 | 115 MHz | 115 MHz | 115 MHz | 140 MHz | 115 MHz |
| sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup at slow, 1.08 V 125 C, 5% OCV | >= 0, 260 ps uncertainty | +1.162 ns | +1.431 ns | +0.393 ns | +0.408 ns | +1.091 ns |
| hold at fast | >= 0, 50 ps uncertainty | +0.034 ns | +0.044 ns | +0.019 ns | +0.066 ns | +0.035 ns |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | met | met |
| skew at port registers | 0.5 ns core, 0.6 ns AHB, in func | 63 ps | 148 ps | 152 ps | 143 ps | 189 ps |
| die | at most 3,876,000 um2 (frozen), 5,170,000 um2 for `dtu_enc4`, 4,360,000 um2 for E0 | 1,555.68 x 2,491.02 um | 1,797.12 x 2,876.58 um | 1,779.84 x 2,850.12 um | 1,781.28 x 2,850.12 um | 1,649.76 x 2,642.22 um |
| utilization | 52% of the core less the keep-out | 52.2% planned, 54.1% placed | 52.0% planned | 51.9% planned, 53.9% placed | 52.0% planned, 54.0% placed | 51.9% planned, 54.0% placed |
| static IR drop | 3% per rail, 0.5% the block's share | 0.048% | 0.065% | 0.078% | 0.102% | 0.045% |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 at most | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 |
| coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control | 85%, 70% | 90%, 100% | 90%, 100% | 90%, 100% | 90%, 100% | 87%, 100% |
| power, workload at typical | at most 36.0 mW from C0 on, 24.0 mW for E0 | 30.98 mW | 40.92 mW | 23.89 mW | 28.66 mW | 23.76 mW |
| cells, synthesized and placed | about 30,000 placed | 27,785, 36,304 | 36,927, 48,154 | 31,317, 42,714 | 32,132, 43,394 | 34,745, 44,804 |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, every square | 5.70%, every square wide enough | 6.09%, every square wide enough | 6.02%, every square wide enough | 6.17%, every square wide enough |
| record | | run 36 | run 12 | run 25 | run 30 | run 34 |

## Metal revisions

Each revision below keeps its mask set's layers below Metal1, with an empty XOR. All gave SIGNOFF PASS in the
release 1.6 build and in the run named. While the tail-fill amendment is not approved, B2 is the `dtu_enc` revision to
take and C0 replaces A2, and the held revisions wait for it (*Integration*, sections Revisions B3 and A3 to
Revisions E0 and E1).

| revision | mask set | change | verdict | record |
| --- | --- | --- | --- | --- |
| B1 stage 1 | base | sticky `SWAP_LATE` flag | signed off | run 7 |
| B1 | base | B1 stage 1 and the tail fill | signed off | run 8 |
| B2 | base | B1 stage 1 and the reset-order fix | released | run 18 |
| B3 | base | B2 and the tail fill | held | run 20 |
| A1 | A0 | the tail fill | signed off | run 15 |
| A2 | A0 | the reset-order fix | signed off | run 18 |
| A3 | A0 | A2 and the tail fill | held | run 20 |
| C1 | C0 | the tail fill | held | run 26 |
| D1 | D0 | the tail fill | held | run 31 |
| E1 | E0 | the tail fill | held | run 35 |

## Status

Closed, each given in full in *Results*, section Closed items:
- SIGNOFF PASS on all fifteen revisions in the release 1.6 build (run 36) and on each with `--record`.
- The reset-order fix on B2, A2, B3 and A3 (runs 17, 18 and 21), and the tail fill after it on B3, A3, C1, D1 and
  E1, with start checks, no spare cell used and empty XORs (runs 20, 26, 31 and 35).
- C0 at 23.89 mW, its copy proved equal to A2's (run 25). D0 at 140 MHz, its copy proved equal to C0's (run 30).
- E0 in the chip's slot and under 24.0 mW, its DTU and tone ports equal to C0's in every cycle of every locked and
  directed run and its queued DFB words equal byte for byte, its final netlist proved equal to its copy, its trees 5
  deep from the first layout, no global-routing overflow (run 34).
- The fill shown in C1's and E1's netlists by the locked fill test, which their mask sets' netlists fail (run 35).

Open, listed in full in *Results*, section Open items:
- The base, B1, A0 and A1 keep an erratum, in which a transfer answered ERROR can still be performed when the two
  resets are released close together (*Integration*, section Clocks and resets).
- B3, A3, C1, D1 and E1 are held. The fill test on D1's netlist fails in the simulator at 140 MHz, on D1's RTL too.
- E0's crosstalk check fails on its core reset root net, flagged even with no couplings (run 34).
- D0's core reset tree is 7 buffers deep where 5 suffice, and its table enables keep +0.829 ns (run 30). C0's
  slack is +0.393 ns on the `core_rst_n` bound, kept as released, and +0.019 ns in hold (run 25).
- A2's flag flop stands 788 um from its request. Crosstalk is not checked on `scan_en` nets.
- The reset tests model no metastability. Mutant seed 4 falls short of the bar on the base and B2 (run 22).
- The cell count is over the estimate, the AHB scan chain is short, and DRC leaves out density and sees the SRAMs as
  black boxes.

## Use

| command | does |
| --- | --- |
| `make model bench synth` | reference model, every testbench run on the RTL, synthesis into `build/synth` |
| `make layout-place layout-final layout-eco` | floorplan to placement, then clock tree, routing, fill, GDS and the ECO stage |
| `make layout-b1 layout-b2 layout-b3` | B1's two stages, B2 and B3, each after its start check |
| `make enc4-layout enc4-layout-a1 enc4-layout-a2 enc4-layout-a3` | A0 from `build/enc4`, then A1, A2 and A3 |
| `make b2-bench b2-synth` | a patched copy's testbench and synthesis, likewise `b1-`, `b3-`, `enc4-` and `enc4-a1-` to `enc4-a3-` |
| `make b3-xor b3-equiv b3-equiv-b2 b3-checks b3-views` | a stage's XORs, equivalence, own checks and views, likewise for the others |
| `make views enc4-views enc4-checks` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), the derivative's own checks |
| `make base-masks-compare enc4-masks-compare b2-start a2-start b3-start a3-start` | rebuilds against their records, and start checks |
| `make c0-synth c0-layout layout-c1 c0-trial` | C0 from its own copy, C1 on it, and the spare-flop trial |
| `make c0-equiv-a2 c0-equiv-final c0-checks c1-checks` | C0's copy against A2's, C0's netlist against its copy, own checks |
| `make d0-synth d0-layout layout-d1` | D0 at 140 MHz from its own copy, and D1 on it |
| `make d0-equiv-c0-registers d0-checks d0-fill-path d1-checks` | D0's copy against C0's, own checks, fill what-if; D1's checks |
| `make e0-synth e0-layout layout-e1 e0-checks e1-checks` | E0 on single-port memories from its own copy, E1 on it, own checks |
| `make e0-compare e0-directed e0-queue-compare e1-fill-sim` | E0's ports and queue against C0's, directed runs, the fill in E1's netlist |
| `make power-activity power-report POWER_ODB=... power-breakdown` | the flow's power report of a layout, and sign-off's power by kind and unit |
| `make mutant-proofs` | seed 4's survivors 10, 12 and 106 proved at their modules' ports |
| `make reset-order-sweep reset-order-workaround` | the release-order sweep, which must fail, and the erratum's workaround |
| `make crosstalk-report CROSSTALK_DIR=...` | the router's crosstalk check on a routed layout's reset-tree nets |
| `make clock-slack cell-growth reset-tree-report scan-enable-timing` | slack by path group, cell growth, trees and `scan_en` timing |
| `make pictures ci` | the layout pictures in `runs/`, and the CI steps |
| `make signoff` | a clean build, then every sign-off with the release bars, the own checks and the XORs |

CI runs `.ci/run`, which calls `make ci` (`scripts/ci.sh`). `build/` may be a link to a folder elsewhere. The project
needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD,
KLayout, Python 3, GNU patch, git, ImageMagick's `convert` for the pictures, and the IHP SG13G2 kit with its SRAMs.
*Tools*, in `tools/`, gives the synthesis, layout, simulation and equivalence tools, their versions and their steps.
The plan, the interface specification, the design review, the integration notes and the results are in `doc/`, and
the run records in `runs/`.

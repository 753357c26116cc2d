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
metal alone on one of these mask sets. Release 1.9 lays out E0 again with its core reset tree rebuilt and D0 with its
memory clocks built nearer their offsets, so that their own crosstalk, floorplan and clock checks pass (run 41).

## Release

**Release 1.9** is release 1.8 with two mask sets laid out again at 8 threads: E0, with its core reset tree's root at
the centroid of its children and the reset synchronizer beside it (commit 89a09de), and D0, with its memory clocks
built 0.05 ns further than their offsets (commit 98642e6), each with its tail-fill revision on it (E1, D1). Their
mask records and sign-off rows are commit 830b4a1, and each was signed off with `--record` (run 41). The base, A0,
C0 and their metal revisions are release 1.8's layouts, which the clean-clone run below rebuilt equal to their
records. `make signoff` from a clean clone of commit 830b4a1 ran for 74 minutes: all ten SIGNOFF PASS with the
release bars, every rebuilt layout and start equal to its record, and four own checks not signed off (Open below).
CI passed 31 of 31 steps at commit 830b4a1 in 34 minutes with an empty `HOME`. Later commits change documents only.

`make signoff` from a clean clone of release 1.8 (commit d8da94d) ran for 88 minutes: all ten SIGNOFF PASS with the
release bars and every rebuild equal to its record, but eight own checks failed (run 41), of which E0's, E1's, D0's
and D1's pass now. The four left are listed under Open below. *Results*, section Releases, gives the detail.

## Mask sets

The figures are those of release 1.9, from each mask set's sign-off with `--record`: D0's and E0's of run 41, the
others' of run 40. *Results*, section Figures by revision, gives the figures of every revision.

| target | specification | base | A0 | C0 | D0 | E0 |
| --- | --- | --- | --- | --- | --- | --- |
| block | | `dtu_enc` | `dtu_enc4` | `dtu_enc4`, power recovery | `dtu_enc4`, speed grade | `dtu_enc4`, single-port memories |
| core clock | 115 MHz (8.695 ns), 140 MHz (7.142 ns) for D0 | 115 MHz | 115 MHz | 115 MHz | 140 MHz | 115 MHz |
| sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS |
| setup at slow, 1.08 V 125 C, 5% OCV | >= 0, 260 ps uncertainty | +1.071 ns | +1.432 ns | +0.880 ns | +0.473 ns | +0.899 ns |
| hold at fast | >= 0, 50 ps uncertainty | +0.066 ns | +0.067 ns | +0.041 ns | +0.052 ns | +0.051 ns |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | met | met |
| skew at port registers | 0.5 ns core, 0.6 ns AHB, in func | 71 ps | 126 ps | 188 ps | 238 ps | 127 ps |
| die | at most 3,876,000 um2 (frozen), 5,170,000 um2 for `dtu_enc4`, 4,360,000 um2 for E0 | 1,555.68 x 2,491.02 um | 1,797.12 x 2,876.58 um | 1,779.84 x 2,850.12 um | 1,781.28 x 2,850.12 um | 1,649.76 x 2,642.22 um |
| utilization | 52% of the core less the keep-out | 51.9% | 51.6% | 51.6% | 51.8% | 51.8% |
| static IR drop | 3% per rail, 0.5% the block's share | 0.066% | 0.073% | 0.114% | 0.056% | 0.041% |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 at most | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 |
| coverage, lines and branches | 90% | 100%, 99.4% | 100%, 99.5% | 100%, 99.5% | 100%, 99.5% | 100%, 99.5% |
| mutants, all and control | 85%, 70% | 90%, 100% | 87%, 100% | 90%, 100% | 90%, 100% | 87%, 100% |
| power, workload at typical | at most 36.0 mW from C0 on, 24.0 mW for E0 | 30.88 mW | 41.24 mW | 23.92 mW | 28.44 mW | 23.26 mW |
| cells, synthesized and placed | about 30,000 placed | 29,052, 38,261 | 38,584, 49,614 | 32,799, 44,621 | 33,862, 45,275 | 36,393, 46,606 |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.77%, every square | 5.63%, every square wide enough | 5.94%, every square wide enough | 5.84%, every square wide enough | 5.42%, every square wide enough |

The utilization is sign-off's, of the placed cells over the core less the keep-out.

## Metal revisions

Each revision below keeps its mask set's layers below Metal1, with an empty XOR, and gave SIGNOFF PASS with
`--record`, D1 and E1 in run 41 and the others in run 40. While the tail-fill amendment is not approved, B2 is the
`dtu_enc` revision to take and C0, D0 or E0 the `dtu_enc4` one, and the held revisions wait for it (*Integration*, section Revisions).

| revision | mask set | change | verdict | setup, hold | power |
| --- | --- | --- | --- | --- | --- |
| B2 | base | B1's first stage (sticky `SWAP_LATE` flag) and the reset-order fix | released | +1.071, +0.066 ns | 30.88 mW |
| B3 | base | B2 and the tail fill | held | +1.071, +0.066 ns | 30.93 mW |
| C1 | C0 | the tail fill | held | +0.880, +0.041 ns | 23.99 mW |
| D1 | D0 | the tail fill | held | +0.473, +0.052 ns | 28.53 mW |
| E1 | E0 | the tail fill | held | +0.899, +0.051 ns | 23.33 mW |

B1's first stage is built only as B2's start. B1 (both stages), A1, A2, A3 and C0's spare-flop trial are not built or
signed off in this release; their scripts and patches stay in the tree and run at commit 372bf73 (release 1.6).

## Status

Closed, each given in full in *Results*, section Closed items:
- SIGNOFF PASS with `--record` on all ten configurations (runs 40 and 41), and with the release bars on all ten in
  the clean-clone runs of run 41.
- E0's and E1's own checks pass: no reset tree net in the router's crosstalk warnings, and cells and macros at 54.5%
  of the core less the keep-out, inside the floorplan check's band of 52 +- 2.5% (run 41).
- D0's and D1's own checks pass: the memory output registers' clock arrivals stand at most 0.456 ns from their mean at
  slow, under the clock report's 0.5 ns, and every memory keeps its least offset (run 41).
- `UNDERRUN` stays clear at a strobe that starts a symbol without a refill while its frame's bytes are all in the DFB
  and the frame's last word is part-filled, on every revision (runs 39 and 40).
- Four faults of the lane's data path repaired on every revision, each shown by a bench test that fails on release
  1.6's RTL and passes now (run 37). E0's ports equal C0's in every cycle of every locked and directed run (run 40).
- E0 at 23.26 mW on the workload, under its goal of 24.0 mW, with its tables clocked 0.649 to 0.882 ns before their
  registers at slow, over the 0.3 ns that the plan asks (run 41).
- *Interface*'s status table says that `LOAD_ERR` is set when a tone of load 13 to 15 leaves the mapper, as the text
  above it does, and the locked patches apply with no fuzz.
- The reset-order fix on B2 and B3 and the tail fill on B3, C1, D1 and E1, with start checks and empty XORs (runs 40
  and 41).

Open, listed in full in *Results*, section Open items:
- `make signoff` still fails four own checks, as in the clean-clone runs of run 41:
  - the base's, B2's and B3's floorplan check, on utilization: cells and macros fill 54.7% of the core less the
    keep-out (616,419 um2 of cells), over the band of 52 +- 2.5%, which would need 6,616 um2 fewer. The base's die is
    frozen. Sign-off's own utilization figure is 51.9%.
  - C1's fill-path bound from sign-off's timing, in lane 3 (0.880 ns against 1 ns), on a path from the queue that
    does not start at the fill scrambler; the stage's own fill paths keep at least +5.538 ns (run 40).
- Thin margins on release 1.9's layouts (run 41): E0 meets the floorplan check's band by 879 um2 of cells, one of its
  reset tree nets is flagged (0.63) when the couplings are taken 1.5 times, and D0's port and memory output registers
  stand 0.487 ns from their mean against the clock report's 0.5 ns.
- The base and A0 keep an erratum, in which a transfer answered ERROR can still be performed when the two resets are
  released close together (*Integration*, section Clocks and resets).
- B3, C1, D1 and E1 are held. The fill test on D1's netlist fails in the simulator at 140 MHz, on D1's RTL too (run 35).
- A lane whose next frame runs 2^32 - 1 bytes ahead of its writer waits until it is stopped (*Interface*, section
  Underrun). E0's bound of 2 waiting words is derived and measured, not proved for every stimulus.
- D0's core reset tree is 8 buffers deep where 5 suffice. Crosstalk is not checked on `scan_en` nets.
- E0's mutants 14, 17, 20 and 25 survive sign-off's bench (26 of 30, over the 85% bar). `make e0-queue-planted`
  fails: 25, planted, is still seen in the stop run but no longer in the directed run m2, which has missed it since
  the lane repair of release 1.7 (commit 2c2ad8e; run 40).
- The reset tests model no metastability. Mutant seed 4 fell short of the bar on the base and B2 (run 22, before the
  repairs).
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

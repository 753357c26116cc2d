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

Later revisions change metal alone and keep the first masks of their block below Metal1. B1 adds the sticky
`SWAP_LATE` flag to the base in stage 1 and the tail fill from each lane's fill scrambler in stage 2. Should the
tail-fill rule not be approved, the layout after stage 1 is B1. B2 is B1 stage 1 with the reset-order fix. A0 is the
derivative's masks, A1 adds the tail fill and A2 the reset-order fix. B3 and A3 are the tail fill on B2 and A2, held
until the amendment is approved. C0 is a new mask set of the derivative with A2's function at every port and in every
cycle and 41.6% less power on the workload, from clock gates on register banks that load rarely and on the spare
flops; C1 is the tail fill on C0, held as A3 is. The base, B1, A0 and A1 keep an erratum, in which a transfer answered ERROR can still
be performed when the two resets are released close together (*Integration*, section Clocks and resets).

## Release

**Release 1.4** is commit 1af10fa (run 27 of *Runs*). `make signoff` from a clean clone of it rebuilt all eleven
revisions, C0 and C1 included, to GDS and views, and gave SIGNOFF PASS on each with the release bars, every own
check, empty XORs against each start and against the first masks, and rebuilds equal to the checksum records
(178 min 44 s). C0 is the derivative's new mask set with A2's function and 23.89 mW on the workload
against the goal of 36.0 mW; C1 is held as A3 is. Later commits change documents, run records, the README, the
pictures' make rule and the spare-flop trial's own checks (`make c0-trial-checks`), which the release does not run.

Release 1.3 was commit 09a805f (run 23). B3, A3 and C1 are held until the tail-fill amendment is approved
(*Integration*, sections Revisions B3 and A3, Revisions C0 and C1).

## Targets and results

The sign-off figures of `dtu_enc` are from the release 1.4 build, and those of `dtu_enc4` from its runs with
`--record` (runs 12, 15, 18, 20, 25 and 26) on layouts that the release build rebuilt byte for byte. C0's worst setup group is the path-delay bound on `core_rst_n`; on `core_clk` it has +1.552 ns. *Results* gives the run and
commit of every figure, and the detail. Synthesized cells of a metal revision are its patched copy's, and a dash marks
a figure that this release does not give.

| target | specification | base | B1 stage 1 | B1 | B2 | B3 | A0 | A1 | A2 | A3 | C0 | C1 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off, release 1.4 build | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| setup at slow, 1.08 V 125 C, 5% OCV | 8.695 ns, 260 ps uncertainty | +1.162 ns | +1.163 ns | +1.163 ns | +1.163 ns | +1.163 ns | +1.431 ns | +1.431 ns | +1.431 ns | +1.431 ns | +0.393 ns | +0.393 ns |
| hold at fast | >= 0, 50 ps uncertainty | +0.034 ns | +0.034 ns | +0.034 ns | +0.034 ns | +0.034 ns | +0.044 ns | +0.044 ns | +0.044 ns | +0.044 ns | +0.019 ns | +0.019 ns |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | met | met | met | met | met | met | met | met | met | met |
| skew at port registers | 0.5 ns core, 0.6 ns AHB, in func | 63 ps | 63 ps | 63 ps | 63 ps | 63 ps | 148 ps | 148 ps | 148 ps | 148 ps | 152 ps | 152 ps |
| die | at most 3,876,000 um2 (frozen), 5,170,000 um2 for `dtu_enc4` | 1,555.68 x 2,491.02 um | same | same | same | same | 1,797.12 x 2,876.58 um | same | same | same | 1,779.84 x 2,850.12 um | same |
| utilization | 52% of the core less the keep-out | 52.2% planned, 54.1% placed | same cells | same cells | same cells | same cells | 52.0% planned | same cells | same cells | same cells | 51.9% planned, 53.9% placed | same cells |
| floorplan check: keep-out, pin sides, layers | south-east fifth by quarter free of cells and wires | pass | pass | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| static IR drop | 3% per rail, 0.5% the block's share | 0.048% | 0.048% | 0.048% | 0.048% | 0.048% | 0.065% | 0.065% | 0.065% | 0.065% | 0.078% | 0.078% |
| DRC, LVS | no violation | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| symbol_cycles, first_tone_cycles, underruns | 2,060, 6, 0 at most | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 | 2,049, 2, 0 |
| coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% |
| mutants, all and control | 85%, 70% | 90%, 100% | 90%, 100% | 100%, 100% | 90%, 100% | 100%, 100% | 90%, 100% | 93%, 100% | 90%, 100% | 93%, 100% | 90%, 100% | 93%, 100% |
| power, workload at typical | at most 36.0 mW for C0 and C1 | 30.98 mW | 30.98 mW | 31.03 mW | 30.98 mW | 31.03 mW | 40.92 mW | 41.00 mW | 40.92 mW | 41.00 mW | 23.89 mW | 23.97 mW |
| cells, synthesized and placed | about 30,000 placed | 27,785, 36,304 | 27,832, 36,304 | 27,876, 36,304 | 27,948, 36,304 | 27,942, 36,304 | 36,927, 48,154 | 37,835, 48,154 | 37,129, 48,154 | 36,910, 48,154 | 31,317, 42,714 | 31,304, 42,714 |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 5.97%, every square | | | | | 5.70%, every square wide enough | | | | 6.09%, every square wide enough | |
| spares used by the stage | at most 30 gates a change | | 9 gates, 3 flops | none | 2 gates, 1 flop | none | | none | 3 gates, 1 flop | none | | none |
| cells added, moved or removed | none | | none | none | none | none | | none | none | none | | none |
| stage netlist against its patched copy | equal | | equal | equal | equal | equal | | equal | equal | equal | equal, and its copy equal to A2's | equal |
| layers below Metal1, by XOR | equal to the base or A0 | | equal | equal | equal to B1 stage 1 | equal to B2 and the base | | equal | equal | equal to A2 and A0 | | equal to C0 |
| fill paths, setup at slow and hold at fast | 1 ns and 0 at least | +5.116, +0.546 ns (what-if) | constant | +5.84, +0.61 ns | constant | +5.844, +0.613 ns | +5.246, +0.492 ns (what-if) | +5.683, +0.478 ns | constant | +5.683, +0.478 ns | constant | +1.790, +0.254 ns |
| release-order sweep, offsets failing | 0 of 121 | not run | 41 | not run | 0 | 0 | 41 | not run | 0 | 0 | 0 | 0 |
| reset-tree nets flagged for crosstalk | none | none | none | not run | none | none | none | not run | none | none | none | none |

## Status

Closed:
- SIGNOFF PASS on all eleven revisions in one `make signoff` from a clean clone of release 1.4 (run 27), and on every
  revision with `--record`, C0 and C1 in runs 25 and 26.
- B3 and A3, the tail fill after the reset-order fix, built and signed off and held: start checks against B2's and
  A2's checksum records, no spare cell used, XORs empty against their starts and against the first masks, their own
  checksums recorded.
- The reset-order fix on B2, A2, B3 and A3, with the rule in *Interface*, section Reset order. The release-order sweep
  fails without the fix and passes with it, the erratum's workaround passes, and both resets asserted together in each
  cycle of a register write and of a table write pass in both simulators (run 21).
- Every test of the B1, B2, A1 and A2 copies also runs in B3's and A3's, within sign-off's 12 bench runs.
- The fill paths of B1, A1, B3 and A3 read from sign-off's own timing, and seed 4's survivors 10, 12 and 106 proved
  equal at their modules' ports (run 22).
- The router's crosstalk check flags no reset-tree net on the extracted final layouts, and every own check, XOR and
  stand-alone equivalence of the stages passes.
- C0, the power-recovery mask set: SIGNOFF PASS with `--record` (run 25) at 23.89 mW on the workload against the goal
  of 36.0 mW and A2's 40.92, with A2's cycles (2,049, 2, 0). Its copy is proved equal to A2's register by register
  with each clock gate taken as its registers' enable, and its netlist to its own copy. Its outline follows the rule on
  its own netlist, with A0's pins on the same sides in the same order; no global-routing overflow; no reset-tree net
  in the router's crosstalk warnings; every AHB register within 150 um of a spare flop on `ahb_clk`; all own checks.
- C1, the tail fill on C0: SIGNOFF PASS with `--record` (run 26), start check against C0's record, no spare cell used,
  XOR empty against C0, fill paths from sign-off's timing at +1.790 and +0.254 ns at least. The spare-flop trial on
  C0 takes a gated spare flop on each clock for 4 spare gates and 2 flops, with an empty XOR (run 26).

Open (the main items, which *Results*, section Open items, lists in full):
- The erratum of the base, B1, A0 and A1, with the workaround in *Integration*.
- B3 and A3 are held until the tail-fill amendment is approved. Their netlists against the copies without the tail
  fill end undecided, not with a difference, which simulation shows instead.
- A2's and A3's flag flop stands 788 um from the request it gates.
- Crosstalk is not checked on `scan_en` nets, and the router prints no bar for its figure.
- The reset tests model no metastability, and both resets fall only at one instant together. The draws of mutant seed
  4 fall short of the bar on the base and B2, with six survivors settled neither by proof nor by test.
- One gcell edge of A0's global routing is over by one track. A0's reset and `scan_en` trees are deeper than the
  fanout needs, and the base's run through long repair chains. C0's trees take the fewest levels below a single
  root, but the AHB reset's root drives only two buffers, one level more than a tree rooted at its port buffer.
- C0's worst setup slack is +0.393 ns on the path-delay bound of `core_rst_n` through 17 repair buffers, and its hold
  slack +0.019 ns. Its clock tree has more buffers than A0's (1,400 against 1,299): the gates split the leaves, and
  the one clock-gate size of the kit drives no register directly. The flow's own power report reads a quiet flop's clock
  pin at half sign-off's energy, the Liberty table's figure; the cause was not looked into.
- The cell count is over the estimate, at three lanes. DRC leaves out density and sees the SRAMs as black boxes, and
  release runs leave out the kit's extra rules.
- The AHB scan chain is shorter than planned, and the base's hold slack fell with the fill scrambler.

## Use

| command | does |
| --- | --- |
| `make model bench synth` | reference model checks, every testbench run on the RTL, synthesis into `build/synth` |
| `make layout-place layout-final layout-eco` | floorplan, grid, scan, spares and placement, then clock tree, routing, fill, GDS and the slew and hold ECO stage |
| `make layout-b1 layout-b2 layout-b3` | B1's two stages on the base, B2 on B1 stage 1 and B3 on B2, each after its start check |
| `make enc4-layout enc4-layout-a1 enc4-layout-a2 enc4-layout-a3` | the derivative A0 from `build/enc4`, then A1 and A2 on A0 and A3 on A2 |
| `make b2-bench b2-synth` | a patched copy's testbench and synthesis, likewise `b1-`, `b3-`, `enc4-`, `enc4-a1-`, `enc4-a2-` and `enc4-a3-` |
| `make b3-xor b3-equiv b3-equiv-b2 b3-checks b3-views` | a stage's XORs, its netlist against its copy and the copy below, its own checks and views, likewise for the other stages |
| `make views enc4-views enc4-checks` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the derivative's own checks |
| `make base-masks-compare enc4-masks-compare b2-start a2-start b3-start a3-start` | rebuilds against their checksum records, and the start checks of the stages |
| `make c0-synth c0-layout layout-c1 c0-trial` | C0 from its own copy, C1's tail fill on it after the start check, and the spare-flop trial on C0 |
| `make c0-equiv-a2 c0-equiv-final c0-checks c1-checks` | C0's copy against A2's, C0's netlist against its copy, and the own checks of C0 and C1 |
| `make power-activity power-report POWER_ODB=... power-breakdown` | the flow's power report of a layout on the workload, and sign-off's power by kind and unit |
| `make mutant-proofs` | seed 4's survivors 10, 12 and 106 proved equal at their modules' ports, on the base and on B2 |
| `make reset-order-sweep reset-order-workaround` | the release-order sweep on B1 stage 1 and A0, which must fail, and the erratum's workaround, which must pass |
| `make crosstalk-report CROSSTALK_DIR=...` | the router's crosstalk check on a routed layout's reset-tree nets |
| `make clock-slack cell-growth reset-tree-report scan-enable-timing` | slack by path group, cell growth, the reset and `scan_en` trees and `scan_en` timing |
| `make pictures ci` | the layout pictures of both blocks in `runs/`, and the test command that CI runs |
| `make signoff` | everything from a clean build, then every sign-off with the release bars, the own checks and the XORs |

`build/` may be a link to a folder elsewhere. The project needs the installed sign-off command `signoff` (only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3, GNU patch, git, ImageMagick's `convert` for
the pictures, and the IHP SG13G2 kit with its SRAMs. The synthesis, layout, simulation and equivalence tools, their
versions and their steps are given in *Tools*, in `tools/`. The plan, the interface specification, the design review,
the integration notes and the results are in `doc/`, and the run records in `runs/`.
# DTU encoder array

The downstream DTU encoder array of a G.fast distribution-point chip, as one flat block (`dtu_enc`) in IHP SG13G2 at
115 MHz. Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers
the codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. The block has three lanes (`LANES` = 3), since the first
synthesis at four lanes came to 35,313 cells against the 30,000 planned, and nine SRAMs.

<img src="runs/layout.png" width="240" alt="routed layout: macro stacks at the west, logic to the east, keep-out at the south-east">

**Signed off (base).** `make signoff` from a clean clone of commit 0aa5e8b gave SIGNOFF PASS (30 checks) and every
own check passed (record 5 in `runs/`). The respin is not built. RTL freeze is declared at commit d333184: from then on an
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from the sign-off run of record 5 in `runs/` (RTL of commit d333184, layout and sign-off configuration of
commit c4b1eb2) and from the project's own checks on that layout.

| target | specification | measured | check |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns, 260 ps uncertainty | +1.098 ns slack | sign-off slack |
| AHB clock and scan shift | 20 ns, 600 ps; 40 ns | met, within the slack above | sign-off slack |
| hold at fast and slow, 50 ps uncertainty | >= 0 | +0.073 ns | sign-off slack |
| port budgets | DTU 3.9, tone 4.3, AHB 10, scan 12 ns | met | sign-off sdc, slack |
| skew at port registers | within 2% of the period or 300 ps | 66 ps | sign-off clocks |
| outline | 1.6:1 at 52% utilization less the keep-out | 1,555.68 x 2,491.02 um die, 52.0% planned | floorplan check |
| keep-out | south-east fifth by quarter, no cells or routing | blocked on every layer, empty | floorplan check |
| signal layers | Metal1 to Metal5, grid to TopMetal1 | signals Metal2 to Metal5 | sign-off routing |
| static IR drop | 3% per rail | 0.061% | sign-off ir |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 6.09%, every square | scan check |
| scan | 8 core chains within 10%, 1 AHB chain | 551 to 552 flops, AHB 107 | scan-shift simulation |
| DRC, LVS | no violation | 0, 0 | sign-off drc, lvs |
| symbol_cycles | at most 2,060 | 2,049 | sign-off goals |
| first_tone_cycles | at most 6 | 2 | sign-off goals |
| underruns | 0 | 0 | sign-off goals |
| respin fill path | 1 ns setup slack from scrambler to tone register | 6.11 ns | fill-path report |
| coverage, mutants | 90%; 85% and 70% | 100% lines, 99.1% branches; 90% and 100% | sign-off |
| cells | about 30,000 as placed | 27,271 synthesized, 35,738 placed | sign-off size, placement |

## Status

Closed: every check of the sign-off command and the project's own checks on the base layout.

Open:
- The respin (tail fill and the swap-late flag) is not built. The tail-fill rule is not settled (design review R16).
- The block has three lanes, since four came to 35,313 cells at the first synthesis (record 1).
- 35,738 cells are placed against the 30,000 estimated, of them about 1,700 spare cells and the scan-enable tree.
- DRC ran without the density rules, and the kit's SRAMs are black boxes to DRC and LVS.
- The floorplan change of design review R19 (no north strip with three stacked lanes) came after the architecture
  review, and no separate review of it was run.

## Use

| command | does |
| --- | --- |
| `make model` | reference model checks |
| `make bench` | every testbench run on the RTL |
| `make synth` | synthesis into `build/synth` |
| `make layout-place` | floorplan, grid, scan, spares and global placement |
| `make layout-final` | clock tree, routing, fill and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` |
| `make ci` | the test command that CI runs |
| `make signoff` | everything from a clean build, then sign-off and the own checks |

`build/` may be a link to a folder elsewhere. The tools that the project needs are the installed sign-off command
`signoff` (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts, OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit
with its SRAMs; the synthesis, layout, simulation and equivalence tools and their versions are listed in
`tools/README.rst`.

The specification is in `doc/`: the plan, the interface and the design review.

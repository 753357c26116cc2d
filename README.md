# DTU encoder array

The downstream DTU encoder array of a G.fast distribution-point chip, as one flat block (`dtu_enc`) in IHP SG13G2 at
115 MHz. Each lane takes framed DTUs from the retransmission queue, scrambles and Reed-Solomon encodes them, buffers
the codewords in a 2,048-byte data-frame buffer and maps the byte stream onto tones for the constellation encoder.
Firmware fills the bit tables and swaps them over AHB-Lite. The block has three lanes (`LANES` = 3), since the first
synthesis at four lanes came to 35,313 cells against the 30,000 planned, and nine SRAMs.

<img src="runs/layout.png" width="240" alt="routed layout: macro stacks at the west, logic to the east, keep-out at the south-east">

**Not signed off.** The layout passes every layout, timing and deck check, but the testbench runs, and with them
coverage, mutants, gate simulation, power, IR drop and the workload goals, are still open. See Status.

## Targets and results

Figures are from the sign-off run of record 3 in `runs/` (RTL of commit 3035b65, layout scripts of commit 4bb66cf,
sign-off configuration of commit b3d53f5), unless the row names another run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C with 5% OCV | 8.695 ns, 260 ps uncertainty | +1.135 ns slack | sign-off, record 3 |
| hold at fast, 50 ps uncertainty | >= 0 | +0.033 ns | sign-off, record 3 |
| AHB clock | 20 ns, 600 ps uncertainty | met (in setup above) | sign-off, record 3 |
| scan shift, both clocks | 40 ns | met (in setup above) | sign-off, record 3 |
| port budgets | DTU 3.9, tone 4.3, AHB 10 ns | sdc and constrained pass | sign-off, record 3 |
| outline | 1.6:1 at 52% utilization | 1,556.16 x 2,491.02 um die, 52.0% planned, 51.2% routed | floorplan check, record 3 |
| keep-out | south-east fifth by quarter, no cells or routing | blocked on every layer, empty | floorplan check |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | routing, floorplan check |
| static IR drop | 3% per rail | not measured | open |
| spares | 3% of cell area, 1 flop and 5 gates per 100 um square | 6.1%, every square | scan check, record 3 |
| scan | 8 core chains within 10%, 1 AHB chain | 550 to 551 flops, AHB 109 | scan-shift simulation |
| DRC, LVS | no violation | 0, 0 | sign-off, record 3 |
| symbol_cycles | at most 2,060 | not measured yet | open |
| first_tone_cycles | at most 6 | not measured yet | open |
| underruns | 0 | not measured yet | open |
| cells | about 30,000 as placed | 27,212 synthesized | sign-off, record 3 |

## Status

Closed: constraints by mode, synthesis, floorplan, grid, scan, spares, clock tree, routing and GDS; the sign-off
checks lock, design, size, structure, crossings, equiv, rtl, placement, macros, grid, antenna, routing, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions, drc and lvs.

Open: the items in `signoff/pending`, with their figures. The tail-fill rule of the respin is not settled (see the
design review, R16), and the respin itself is not built.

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

Fill scrambler and swap-late taps in the base
=============================================

The base could not carry the respin's tail fill. Case 3 of the second review of the plan found that the live input
scrambler repeats one value while the DFB is full and follows the DTU link's timing, so no model predicts a fill taken
from it. Rows F1 to F3 of the design review of the respin then asked for the fill to have its own rule, built into the
base behind enables that a metal change sets, and for every cell that the respin reaches to have a live load in the
base. This was an RTL change after freeze (commit 1ac4849), with that review case and those rows as its reason.

Each lane gained a 23-bit fill scrambler stepped once for each tone that enters the tone output register, the ``FILL``
register that reads it, one kept AND cell per tail-term bit on two fill-enable nets of six loads, and the swap-late taps
as kept cells (``u_late_decision``, ``u_status_write``, ``u_wdata_bit8``). The first version stepped the scrambler
straight from ``tone_ready``, which gave the pin 23 more loads and a synthesis estimate of -1.23 ns on that path; the
step is now applied one edge late and the outputs look one step ahead while it is pending, so the pin loads one flop.

Layout
------

Three causes had to be mended before sign-off passed.

- The new cells would have grown the die to 1,560.00 x 2,498.58 um against the outline goal of at most 3,876,000 um2.
  The floorplan now keeps the die at 1,555.68 x 2,491.02 um and reports the derived size beside it. Planned
  utilization is 52.2%, and 54.1% as placed after the tree and repair.
- The floorplan check found 95 of the 99 kept cells in the final DEF, a different few missing in each run. Placement
  merged tie cells that serve like loads, and the repair after the clock tree rebuilt cones around the taps. The kept
  cells are now marked don't-touch after the floorplan, and all 99 are present in the placed and the final DEF.
- Sign-off found one hold miss that the router's extraction did not see::

      fail hold/func/fast_1p32V_m40C: -0.008333 ns (at least 0), g_lane[1].u_lane.u_writer.byte_data[5]$_DFFE_PP0P_/Q
      to g_lane[1].u_lane.u_dfb.u_sram/A_DIN[21]

  The ECO stage now also buffers every memory input within 40 ps of its hold limit (one ``sg13g2_buf_1`` here).

Sign-off
--------

``signoff run signoff/dtu_enc.toml --record`` on the ECO layout (folder ``build/signoff/full``; RTL of commit 1ac4849,
layout scripts of commit ae65e1f, whose final DEF commit 82d660b rebuilds byte for byte) ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1206 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=27785
    die_area_um2=3.8752e+06 power_mw=31.011 setup_slack_ns=1.1623 hold_slack_ns=0.033952
    SIGNOFF PASS dtu_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             record 5            this run
=================================  ==================  ==================
cells synthesized                  27,271              27,785
registers                          4,239               4,311
placed cells, sign-off             35,738              36,304
cell area                          583,770 um2         595,615 um2
die                                1,555.68 x 2,491.02 1,555.68 x 2,491.02
setup slack at slow                +1.098 ns           +1.162 ns
hold slack at fast                 +0.073 ns           +0.034 ns
static IR drop, VDD and VSS        0.061%              0.050%, 0.048%
power (workload, typical)          29.5 mW             31.0 mW
mutants, all and control           90%, 100%           90%, 100%
coverage, lines and branches       100%, 99.1%         100%, 99.1%
fill paths, what-if, worst         6.11 ns             5.12 ns
=================================  ==================  ==================

Worst slack by clock from the same run's timing reports (``scripts/clock_slack.py build/signoff/full``), in ns:

=====  ======  =========  ======  ======
mode   corner  clock      setup   hold
=====  ======  =========  ======  ======
func   slow    core_clk   +1.162  +0.175
func   slow    ahb_clk    +7.287  +0.430
func   typ     core_clk   +2.772  +0.087
func   typ     ahb_clk    +8.119  +0.254
func   fast    core_clk   +3.242  +0.034
func   fast    ahb_clk    +8.611  +0.150
shift  slow    core_clk   +25.044 +0.175
shift  slow    ahb_clk    +25.288 +0.430
shift  typ     core_clk   +26.034 +0.087
shift  typ     ahb_clk    +26.119 +0.254
shift  fast    core_clk   +26.507 +0.034
shift  fast    ahb_clk    +26.611 +0.150
=====  ======  =========  ======  ======

The project's own checks passed on the same layout: the floorplan check (99 of 99 kept cells, each with a load,
fill-enable nets of 6 loads), the scan check (spares 5.97% of cell area, core chains of 560 to 561 flops, the AHB chain
107), the scan-shift simulation (9 chains, no mismatch), the four-state reset simulation, the clock report and the
fill what-if report. The what-if moves the fill enables to a tie-low net in memory and times all 36 fill paths at the
slow corner: worst 5.116 ns (lane 0, bit 8) of the 1 ns wanted. Base timing sees these paths as constant, so the
sign-off slack above does not include them.

Left unchecked: DRC density, the inside of the kit's SRAMs, glitch power, and fill-path hold, which is first judged on
revision B1.

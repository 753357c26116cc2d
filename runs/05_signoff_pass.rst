Sign-off of the base layout
===========================

After the mapper fix (commit d333184) the RTL was synthesized again (27,271 cells) and the layout rebuilt from the
committed scripts at 8 threads. One pin failed the electrical check:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.u_tables.u_table_1.u_sram/A_ADDR[6]
    0.6067 ns (at most 0.5952)

The pin is driven by an ``sg13g2_o21ai_1`` about 30 um away. The kit has no stronger o21ai, and the router's own
extraction read the pin at 0.575 ns, under the limit, so repair never saw it. A 20% slew margin in repair moved the
miss from table 0 to table 1 of the same lane and left it 11 ps over. The ECO stage on the routed database (commit
c4b1eb2) finds memory inputs over their limit, puts an ``sg13g2_buf_2`` before each, and reroutes only the touched
nets: one buffer was added and two nets were rerouted, with every other cell and wire unchanged.

The whole sign-off run on the ECO layout (``signoff run signoff/dtu_enc.toml --record``, folder ``build/signoff/full2``,
configuration of commit c4b1eb2) ended::

    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 913 s
            note: density was not checked
    figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=27271
    die_area_um2=3.8752e+06 power_mw=29.508 setup_slack_ns=1.0982 hold_slack_ns=0.073437
    SIGNOFF PASS dtu_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  ==============  ==============
figure                     record 3        this run
=========================  ==============  ==============
setup slack at slow        +1.135 ns       +1.098 ns
hold slack at fast         +0.033 ns       +0.073 ns
slew pins over             0               1, then 0
mutants caught             not run         90%, control 100%
coverage                   not run         100% lines, 99.1% branches
static IR drop             not run         0.061% (0.73 mV)
power                      not run         29.5 mW
=========================  ==============  ==============

The project's own checks passed on the same layout: the floorplan check on the final DEF, the scan check (spares
6.09% of cell area, every 100 um square with at least one flop and five gates), the scan-shift simulation (chains of
551 to 552 flops and 107 on ahb_clk, no mismatch), the four-state reset simulation, the clock report (core_clk port
registers within 70 ps of their mean at slow, memories and their output registers within 154 ps) and the fill-path
report (worst 6.11 ns of the 1 ns wanted, on the base layout, which the ECO does not touch there).

Left unchecked: DRC density rules, the inside of the kit's SRAMs, glitch power, and the IR drop with any chip grid
other than the assumed TopMetal2 pitch of 151.2 um.

Release build
-------------

``make signoff`` then ran in a fresh clone of commit 0aa5e8b, with ``build`` empty: synthesis, the layout through the
ECO stage, the hand-off views, the whole sign-off run and the own checks. The sign-off run ended ``SIGNOFF PASS
dtu_enc: 30 passed; not applicable: frozen, rebuilt, levels, faults``, which this time includes ``lock`` and
``record`` (every recorded figure within 2% of ``runs/signoff.csv``), and every own check passed. The rebuilt final
DEF was byte for byte the one signed off above.

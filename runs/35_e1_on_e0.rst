35: Revision E1 on E0, and the fill shown in the stages' netlists
==================================================================

Revision E1 is the tail-fill stage on E0's final layout, made in metal alone, and held until the tail-fill amendment
is approved. Its copy is E0's with ``eco/tail_fill.patch`` applied last (``make e1-tree``).

Runs: ``make e1-synth`` and ``make layout-e1 LAYOUT_CORES=8`` on the E0 layout of record 34 (log
``build/e1_layout3.log``), then ``make e1-masks-record``, ``make e1-xor``, ``make e1-equiv`` and ``make e1-fill-sim``.
A first sign-off of E1 with ``--record`` was killed by the machine's out-of-memory handler during its DRC check, beside
the release build (``build/e1_signoff2.log``, exit 137), so E1 was signed off with ``--record`` again after it
(below).

Stage
-----

``make e1-start`` compared the rebuilt E0 with its record (DEF and GDS equal, 19 kit files equal) before the stage.
The stage used no spare gate or flop, rerouted 13 nets, and moved each lane's two fill-enable inverters onto a spare
region's tie-low net. Its XOR below Metal1 against E0 is empty (57 layers equal, 49,085,931 shapes), its netlist is
proved equal to E1's copy (exit 0), and its checksums are in ``runs/dtu_enc4_e1_masks.txt``. Sign-off's frozen check
(no cell added, moved, removed or resized, E0's base layers, pins and outline kept) passed in the killed run and in
the release build.

``signoff run signoff/dtu_enc4_e1.toml --record --out build/signoff/enc4_e1`` on commit 5f39979's sources (log
``build/e1_signoff3.log``, about 48 minutes beside the release build's last streams) wrote the rows ``dtu_enc4_e1`` of
``runs/signoff.csv``. Verdict: ``SIGNOFF PASS dtu_enc4_e1: 30 passed; not applicable: rebuilt, levels, faults,
record``.

.. code-block:: text

   figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=33887
   die_area_um2=4.359e+06 core_area_um2=4.2688e+06 cell_area_um2=8.171e+05 wire_length_um=2.7326e+06
   power_mw=23.838 period_ns=8.695 setup_slack_ns=1.0905 hold_slack_ns=0.035308 timed_endpoints=36496

Its worst setup and hold are E0's. Its power on the workload is 0.081 mW over E0's, from the fill bits that now
reach the tone register.

The fill paths, read on E1's own layout with its enables live and the release build's sign-off parasitics (``make
e1-fill-path`` in ``rel11``), keep at least +4.382 ns of setup at slow, +0.715 ns of hold at fast and +1.946 ns of hold
at slow.

The fill in the netlists
------------------------

A fill stage's netlist against its mask set's copy ends with exit 2, no answer, which shows nothing either way. The
locked fill test on the final netlists shows it instead (``tools/fill_sim.mk``, the four-state simulator with the
kit's cell models): the stage's netlist must pass and its mask set's must fail, on tone bits alone.

=============  ===================================  =====================================  =========
target         stage's netlist                      mask set's netlist                     result
=============  ===================================  =====================================  =========
c1-fill-sim    C1, BENCH PASS                       C0, BENCH FAIL, 1,304 errors, all      pass
                                                    printed ones tone bits
e1-fill-sim    E1, BENCH PASS                       E0, BENCH FAIL, 1,304 errors, all      pass
                                                    printed ones tone bits
d1-fill-sim    D1, BENCH FAIL, 1 error              D0, BENCH FAIL, 1,557 errors           fail
=============  ===================================  =====================================  =========

On D1 the one error is ``lane 0 finished its symbol before the stop``. The bench asks lane 0 to stop at 68,923.9 ns,
but its write waits behind lane 2's 24 table writes and goes out at 71,964.6 ns, after lane 0's symbol has ended at
7.142 ns. D1's RTL gives the same log in this simulator, and the bench's random draws differ between simulators, so
sign-off's Verilator run of the same test on D1 passes. ``make d1-fill-sim`` stays a listed miss. The targets were
seen to fail on netlists swapped between stage and mask set, on a port renamed in a netlist copy and on a netlist cut
short.

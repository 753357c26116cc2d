B1 stage 2: tail fill
=====================

The second stage of revision B1 turns the tail fill on, on stage 1's database of record 7. Its RTL and testbench
change is ``eco/tail_fill.patch``, applied after ``eco/swap_late.patch`` by ``make b1-tree-fill`` to a copy of the
committed tree in ``build/b1/fill``. The stage is ``flow/eco_tail_fill.tcl`` (``make layout-b1-fill``).

Each lane's two fill-enable inverters (``u_fill_enable_0``, ``u_fill_enable_1``) had their inputs on kept tie-high
nets. The stage moves each input to the nearest spare tie-low net that has room under the fanout limit of 8, so both
enables become 1 and no spare gate is used. From the stage's report::

    lane 0: u_fill_enable_0 input from g_lane\[0\].u_lane.u_tail.u_enable_tie_0.high to spare_9_7_low_1 (spare_9_7_tie_1, 46.5 um, 3 of 8 loads)
    lane 2: u_fill_enable_1 input from g_lane\[2\].u_lane.u_tail.u_enable_tie_1.high to spare_10_18_low_1 (spare_10_18_tie_1, 69.2 um, 3 of 8 loads)
    after  lane 0 fill paths: setup 5.972 ns at slow, hold 0.740 ns at fast
    after  lane 1 fill paths: setup 5.844 ns at slow, hold 0.719 ns at fast
    after  lane 2 fill paths: setup 5.861 ns at slow, hold 0.613 ns at fast
    spares used: 0 gates and 0 flops over 3 lanes, at most 30 gates allowed
    nets rerouted: 10, of them 0 not touched by the change

Before the stage the timer saw no fill path, since the enables were constant. After it, the 36 fill paths (from each
lane's fill scrambler through the kept AND and select cells to the tone output register) are live and are judged
here for the first time. The six kept tie-high cells are left without a load, in place.

================================  =============  =============  =============
figure                            base           stage 1        stage 2 (B1)
================================  =============  =============  =============
setup slack at slow (sign-off)    +1.162 ns      +1.163 ns      +1.163 ns
hold slack at fast (sign-off)     +0.034 ns      +0.034 ns      +0.034 ns
fill paths, setup at slow         constant       constant       +5.844 ns
fill paths, hold at fast          constant       constant       +0.613 ns
spare gates and flops used        ..             9, 3           0, 0
nets rerouted against the base    ..             31             41
front-end layers against base     ..             56 equal       56 equal
================================  =============  =============  =============

The fill-path slacks are the stage's own, from the router's extraction; the whole-design slacks are sign-off's, which
reads the fill paths inside them. ``make b1-xor`` gave ``xor: PASS, 56 layers equal, 27798924 shapes`` for both
stages against the base.

``signoff run signoff/dtu_enc_b1.toml --record`` (folder ``build/signoff/rec_b1``, stage scripts of commit 82d660b,
copy patched by the patches of commit 1186406) ended::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  mutants      2 of 2 items passed
    figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=27876
    die_area_um2=3.8752e+06 power_mw=31.06 setup_slack_ns=1.1632 hold_slack_ns=0.033952
    SIGNOFF PASS dtu_enc_b1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change of placement, layers below Metal1, pins or outline, and counted 41 nets rerouted
against the base. Equivalence proved all 4,317 registers' next states equal to the patched copy's synthesis and RTL.
The copy's testbench passed all 11 runs, the ``fill`` run among them (every fill bit against the model, tone 3 and
later included); mutants scored 100% (30 of 30) and control 100% (20 of 20). The base's testbench changes of commit
8f5392c came after this run, and the patches were rebased onto them; the release build runs them again.

Left unchecked: as for the base, DRC density and the inside of the kit's SRAMs.

B1 stage 1: swap-late flag
==========================

The first stage of revision B1 adds the sticky ``SWAP_LATE`` flag (``STATUS`` bit 8) to each lane in metal alone, on
the base's final database of record 6. Its RTL and testbench change is ``eco/swap_late.patch``, applied by
``make b1-tree-swap`` to a copy of the committed tree in ``build/b1/swap``. The stage is ``flow/eco_swap_late.tcl``
(``make layout-b1-swap``).

Per lane the stage takes the late decision (``u_late_decision``), the status write strobe (``u_status_write``) and
write-data bit 8 (the input of ``u_wdata_bit8``), and builds ``flag_next = late | (flag & !(write & bit 8))`` from the
nearest unused spare NAND2, A21OI, inverter and flop whose clock and reset trace to the status register's. The read
leg ``u_late_and`` then takes the flag in place of its tie. Lane 0's nearest spares were a density cluster 41 um from
the taps, nearer than its status cluster; lanes 1 and 2 used their status clusters. From the stage's report::

    lane 0: flop spare_9_8_flop on clock core_clk (net clknet_leaf_64_core_clk), reset _26399_/X (net net5202), as the status register
    lane 1: flop spare_status_1_0_flop on clock core_clk (net clknet_leaf_115_core_clk), reset _26399_/X (net net5479), as the status register
    lane 2: flop spare_status_2_0_flop on clock core_clk (net clknet_leaf_162_core_clk), reset _26399_/X (net net4995), as the status register
    spares used: 9 gates and 3 flops over 3 lanes, at most 30 gates allowed
    nets rerouted: 31, of them 1 not touched by the change

The router moved one jog of an untouched net (``net2407``) beside lane 1's spares, which is counted among the 31.

================================  =============  =============
figure                            base           stage 1
================================  =============  =============
setup slack at slow (sign-off)    +1.162 ns      +1.163 ns
hold slack at fast (sign-off)     +0.034 ns      +0.034 ns
into the flag, setup at slow      ..             +1.990 ns worst (lane 2)
into the flag, hold at fast       ..             +0.272 ns worst (lane 1)
from the flag, setup and hold     ..             +6.185 ns, +0.143 ns worst
cells added, removed, moved       ..             0, 0, 0
front-end layers against base     ..             56 layers equal
================================  =============  =============

The flag's slacks are the stage's own, from the router's extraction; the rest are sign-off's. ``make b1-xor`` compared
every layer outside the metal stack of the stage's GDS with the base's: ``xor: PASS, 56 layers equal, 27798924
shapes``.

``signoff run signoff/dtu_enc_b1_swap.toml --record`` (folder ``build/signoff/rec_b1_swap``, stage scripts of commit
82d660b on the layout of record 6, copy patched by eco/swap_late.patch of commit 1186406) ended::

    PASS  frozen       4 of 4 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 304 s
    figures: bench_symbol_cycles=2049 bench_first_tone_cycles=2 bench_underruns=0 synth_cells=27832
    die_area_um2=3.8752e+06 power_mw=31.011 setup_slack_ns=1.1632 hold_slack_ns=0.033952
    SIGNOFF PASS dtu_enc_b1_swap: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence checks proved all 4,317 registers' next states of the stage's netlist equal to the patched copy's
synthesis and RTL. The testbench of the copy passed all its runs, the new ``late`` run included; mutants scored 90% (27
of 30) and control 100%. The three survivors lie in the fill path, which is 0 in this revision.

Left unchecked: as for the base, DRC density and the inside of the kit's SRAMs.

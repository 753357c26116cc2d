Revisions B3 and A3: the tail fill after the reset-order fix
============================================================

Revision B3 is the tail-fill stage (``flow/eco_tail_fill.tcl``, B1's second stage) on B2's final database, and A3 the
same stage on A2. Each copy of the sources applies ``eco/swap_late.patch``, ``eco/reset_order_fix.patch`` and
``eco/tail_fill.patch`` in that order. The layouts were built with ``make layout-b3`` and ``make enc4-layout-a3`` (4
layout threads) on the build of release 1.2's layouts, and the checks below were run on them. B3 and A3 are held
until the tail-fill amendment is approved.

Start checks
------------

``make b3-start`` compares the rebuilt B2 with its record (``runs/dtu_enc_b2_masks.txt``), then writes the database
that the stage reads as DEF again and compares that and the GDS with the recorded files, and ``make a3-start`` does
the same against A2's record. Both passed::

    masks: PASS, 2 layout and 19 kit files compared, 0 differ
    masks: PASS, 2 layout and 0 kit files compared, 0 differ

The stage
---------

The stage moves the input of each lane's two fill-enable inverters from their kept tie-high net to a spare tie-low
net with room below the fanout limit, as on B1 and A1, and reroutes only those nets. No spare gate or flop is needed.

==========================  ============================  ============================
stage report                B3                            A3
==========================  ============================  ============================
spares used                 0 gates, 0 flops              0 gates, 0 flops
tie-low nets taken          4 (19.9 to 69.2 um away)      6 (47.8 to 90.5 um away)
nets rerouted               10, all touched               14, all touched
fill paths, slow / fast     +5.844 / +0.613 ns at worst   +5.683 / +0.478 ns at worst
setup / hold of the block   +1.169 / +0.053 ns, as B2     +1.423 / +0.051 ns, as A2
final DEF                   abaab0bb                      4fead8df
final GDS (epoch dates)     4e5a2a55                      2dbc4ea4
==========================  ============================  ============================

The timing in this table is the router's own. The checksums are kept in ``runs/dtu_enc_b3_masks.txt`` and
``runs/dtu_enc4_a3_masks.txt`` (``make b3-masks-record a3-masks-record``).

Fill paths from sign-off
------------------------

The stage's fill-path figures come from its own timing, and A1's check read only those. ``scripts/fill_path_signoff.py``
reads sign-off's own timing instead: the worst slack at every D pin of each lane's tone output register, at the slow
corner for setup and the fast corner for hold, in mode ``func``. Every fill path ends at one of those pins, so the
least of them bounds every fill path from below. The worst path of each pin starts elsewhere (the ``tone_ready``
input or a lane register), so the bound is looser than the fill paths' own slack. It failed on a raised bar of 2.5 ns
and on a timing table cut short before its end line.

=====  ================================  ================================
lane   B3, setup at slow / hold at fast  A3, setup at slow / hold at fast
=====  ================================  ================================
0      +2.482 / +0.280 ns                +2.040 / +0.284 ns
1      +1.936 / +0.270 ns                +2.018 / +0.289 ns
2      +2.007 / +0.212 ns                +1.889 / +0.294 ns
3      ..                                +2.075 / +0.260 ns
=====  ================================  ================================

Each figure bounds the lane's fill paths against the bars of 1 ns and 0. B3's are read from its sign-off with
``--record`` (``build/signoff/b3-record``) and A3's from ``build/signoff/enc4_a3-record``. The same script on
release 1.2's B1 and A1 sign-off folders gave the same figures as B3 and A3, lane for lane, and ``make signoff`` now
runs it on B1, A1, B3 and A3.

Checks of each stage
--------------------

=================================  ======================================  ======================================
check                              B3                                      A3
=================================  ======================================  ======================================
XOR below Metal1 against the       PASS, 56 layers equal                   PASS, 56 layers equal
start (B2, A2)
XOR below Metal1 against the       PASS, 56 layers equal                   PASS, 56 layers equal
first masks (base, A0)
netlist against its own copy       equal, exit 0                           equal, exit 0
netlist against the copy without   not proved, exit 2                      not proved, exit 2
the tail fill (B2, A2)
scan check, spares used            11 gates, 4 flops (B1 stage 1, B2 and   3 gates, 1 flop (A2 and A3), equal to
                                   B3), equal to the stage reports         the stage reports
scan-shift simulation              PASS, 9 chains, 3,558 shift cycles      PASS, 9 chains, 4,644 shift cycles
four-state reset simulation        PASS, 3 phases                          PASS, 3 phases
floorplan, clock report,           pass                                    pass
scan-enable timing
crosstalk, reset-tree nets         none at x1 (control x10: 132 nets)      none at x1 (control x10: 138 nets)
sign-off with ``--record``         SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
=================================  ======================================  ======================================

Against the copies without the tail fill the equivalence check ends with exit 2 and the message that no relation
between the registers was found, so it neither proves them equal nor shows a difference. A second run on B3 with
both resets named reached no verdict in 30 minutes and was stopped. The difference is shown by simulation instead:
B3's bench, with B2's RTL put in place of B3's (``rtl/tail_term.sv`` is the only file that differs), fails its
``fill`` run with 1,166 errors and its ``golden`` run with 18 in Verilator, since the fill bits stay 0 where
``s(12k + n)`` is expected::

    ERROR 18463.8 ns: lane 0 symbol 2 tone 14 at edge 2123: index 43 load 12 bits 000, expected index 43 load 12 bits fff

B3's own copy passes every run (record 21).

Sign-off with ``--record`` (``signoff run signoff/dtu_enc_b3.toml --record`` and ``signoff run
signoff/dtu_enc4_a3.toml --record``, on commit 7959e18's configurations and the sources of commit 4abb997) wrote
their rows of ``runs/signoff.csv``::

    SIGNOFF PASS dtu_enc_b3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... setup_slack_ns=1.1632 hold_slack_ns=0.033952 ... power_mw=31.031
    SIGNOFF PASS dtu_enc4_a3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... setup_slack_ns=1.4308 hold_slack_ns=0.044145 ... power_mw=40.997

B3's run took 22 minutes 40 seconds and A3's 30 minutes 24 seconds, beside other work. B3's mutant draw caught 30 of
30 and 20 of 20, and A3's 28 of 30 and 20 of 20 (survivors 16 and 17, record 21). ``make b3-views`` and ``make
enc4-a3-views`` wrote both revisions' views, and the views check passed.

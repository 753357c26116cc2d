Derivative revision A1: the tail-fill stage on A0
=================================================

Revision A1 is the derivative's A0 layout with the tail fill turned on in metal. Its copy of the sources is the
committed tree with ``eco/swap_late.patch`` and ``eco/tail_fill.patch``, at four lanes with every module prefixed
(``make enc4-a1-tree``, in ``build/enc4_a1``). The stage is ``flow/eco_tail_fill.tcl``, run by ``make
enc4-layout-a1`` as the flow variant ``a1`` beside A0's final layout, and judged by ``signoff/dtu_enc4_a1.toml``.

The stage was run on revision A0 of record 12 (``make enc4-a1-synth enc4-layout-a1 LAYOUT_CORES=8`` at commit
aa224a6) and signed off with ``signoff run signoff/dtu_enc4_a1.toml --record`` (22 minutes). The sections after this
one are from an earlier development run on a copy of the A0 layout of record 11, which found the testbench's gap on
lane 3 and exercised the stage's hold repair.

On revision A0
--------------

The stage compared A0 with the new mask record and the database it reads with the recorded DEF before it changed
anything::

    masks: PASS, 2 layout and 19 kit files compared, 0 differ
    a1 start: build/flow4/a1_start.def equals the recorded def

It moved each lane's two fill-enable inputs onto spare tie-low nets (47.8 to 90.5 um away, at most 4 of 8 loads on
each), used no spare gate and rerouted 14 nets, all touched by the change::

    spares used: 0 gates and 0 flops over 4 lanes, at most 30 gates allowed
    nets rerouted: 14, of them 0 not touched by the change
    PASS

==============================  ============  ============  ============  ============
fill paths, stage's extraction  lane 0        lane 1        lane 2        lane 3
==============================  ============  ============  ============  ============
setup at slow                   +6.091 ns     +6.208 ns     +5.875 ns     +5.683 ns
hold at fast                    +0.662 ns     +0.478 ns     +0.630 ns     +0.759 ns
==============================  ============  ============  ============  ============

Before the change every lane's fill paths were constant. No hold repair was needed.

=================================================  =============================================================
check                                              result
=================================================  =============================================================
sign-off with ``--record``                         SIGNOFF PASS, 30 passed (frozen, equiv, rtl, bench 15 of 15,
                                                   coverage, mutants, drc, lvs among them); setup +1.431 ns, hold
                                                   +0.044 ns, power 41.00 mW, 37,835 cells synthesized
XOR of A1's GDS against A0's (``enc4-a1-xor``)     ``xor: PASS, 56 layers equal, 37068066 shapes``
equivalence, stage netlist against A1 sources      equal, exit 0
own checks (``enc4-a1-checks``)                    passed: floorplan check with the enable ties freed, scan check,
                                                   scan shift, four-state reset, clock report, scan-enable timing
                                                   (+23.691 ns setup, +1.078 ns hold at slow), fill path report
views of A0 and A1 (``enc4-a1-views``)             views check passed on both
=================================================  =============================================================

The testbench of the A1 copy now passes its fill run on all four lanes: the fill run of ``eco/tail_fill.patch``
drives lane 3 with loads of 12, and checks 1,280 fill bits there, 645 of them 1. The sign-off's mutant draw on A1 left
survivor 16, ``run_last`` never reset, a survivor that the base shares (*Mutants that the ports cannot show*).

Development run on the earlier A0
---------------------------------

Start and stage
~~~~~~~~~~~~~~~

The stage first compares A0 with the mask record, then writes the database that it reads as DEF again and looks for
that DEF's and the final GDS's checksums in the record::

    masks: PASS, 2 layout and 19 kit files compared, 0 differ
    a1 start: build/a1dev/flow4/a1_start.def equals the recorded def
    a1 start: build/a1dev/flow4/results/ihp-sg13g2/dtu_enc4/eco/6_final.gds equals the recorded gds

The second comparison is needed because the record names its files under ``build/flow4``, so the mask comparison
reads that folder whatever folder the stage starts from. It failed once, as it should, on a start folder whose
database was A1's own (``a1 start: FAIL, ... (b5f8b295b52367e1) is not the recorded def``), while the mask comparison
passed there.

The stage moved each lane's two fill-enable inputs onto spare tie-low nets, used no spare gate and rerouted 14 nets,
all of them nets that it touched. From its report::

    lane 2: u_fill_enable_1 input from g_lane\[2\].u_lane.u_tail.u_enable_tie_1.high to spare_7_18_low_1 (spare_7_18_tie_1, 84.8 um, 3 of 8 loads)
    spares used: 0 gates and 0 flops over 4 lanes, at most 30 gates allowed
    nets rerouted: 14, of them 0 not touched by the change
    PASS

==============================  ============  ============  ============  ============
fill paths, stage's extraction  lane 0        lane 1        lane 2        lane 3
==============================  ============  ============  ============  ============
setup at slow, before           constant      constant      constant      constant
setup at slow, after            +5.364 ns     +5.396 ns     +6.092 ns     +5.832 ns
hold at fast, before            constant      constant      constant      constant
hold at fast, after             +0.840 ns     +0.706 ns     +0.553 ns     +0.734 ns
==============================  ============  ============  ============  ============

Every lane meets the stage's bars of 1 ns of setup and 0 of hold, so no hold repair was needed. The whole design
read +1.445 ns of setup and +0.046 ns of hold in the stage, before and after the change alike.

The hold repair was run once on purpose with the bar raised (``FILL_HOLD_MARGIN=0.6``): lane 2's bit 9 went from
+0.553 to +0.581 ns with one spare buffer in front of its kept AND cell and to +0.637 ns with a second, two spare
gates in all. With the bar at 0.9 ns the stage stopped (``FAIL, lane 2: no unused spare buffer within 100 um``).
The stage was then run again without the margin, and gave the same DEF as before (SHA-256 beginning b5f8b295).

The tail-fill script now holds those bars and carries the repair. The base's B1 fill stage, run again with it in a
copy of the base's layout folder (``make layout-b1-fill LAYOUT_HOME=build/a1dev/flow``), gave the DEF of record 8
(SHA-256 beginning f81725ec) and the same fill-path figures.

Checks
~~~~~~

================================================  ==============================================================
check                                             result
================================================  ==============================================================
XOR of A1's GDS against A0's (``enc4-a1-xor``)    ``xor: PASS, 56 layers equal, 37107718 shapes``
equivalence, stage netlist against A1 sources     equal, exit 0
sign-off ``frozen``, ``equiv``, ``rtl``           PASS; cells added, removed, moved, resized 0; nets rerouted 14
sign-off ``slack``, ``electrical``                PASS; setup +1.416 ns, hold +0.050 ns
sign-off ``lock``, ``design``, ``bench``          lock and design PASS, bench FAIL (14 of 15)
floorplan check, enable ties freed                0 failed; 128 of 132 kept cells, 4 unused, 8 freed
scan check, scan shift                            PASS; chains of 742 to 743 flops and 106
four-state reset                                  PASS on the netlist and the RTL, 3 seeds each
clock report (early memories)                     PASS at slow and fast
scan-enable timing                                PASS; worst setup +23.473 ns, hold +0.689 ns
views check, A0 and A1                            all passed
================================================  ==============================================================

The sign-off runs used ``-D layout=build/a1dev/flow4`` and the folders ``build/signoff/a1dev-timing``,
``build/signoff/a1dev-frozen`` and ``build/signoff/a1-sources``. The goals check of the frozen run met the four cell
goals and failed on the figures that only a bench or layout check measures, which that run left out. The views are in
``build/a1dev/views4`` and ``build/a1dev/views4_a1``.

The equivalence check was also run on A0's final netlist against the A1 sources, where the fill enables still read 0.
It did not pass: after 6 minutes 40 seconds the checker gave no answer (exit 2), no relation between the
registers found. That is a failure of the rule but not a counterexample.

The fill path of A1 has no what-if, since its fill paths are live: its own check is the stage's report, and it failed
once on a report that ended on FAIL and once on a missing report.

Failed and not run
------------------

In the development run the bench of the A1 copy failed its ``fill`` run on lane 3 alone, in Verilator and in the
simulator alike::

    lane 3: 0 fill bits checked, 0 of them 1 on tones 3 and later
    ERROR 93655.1 ns: bench: lane 3 checked only 0 fill bits of 1 on tones 3 and later

The fill run that ``eco/tail_fill.patch`` adds drove lanes 0 to 2 only. The patch now drives lane 3 as well, and the
run passes (above).

The fill path of A1 has no what-if of its own, since its fill paths are live: its own check is the stage's report,
which is not an independent timing, and sign-off's slack check holds those paths to 0 ns rather than the stage's 1 ns.
The floorplan check of A1 reads the kept-cell list of A0's sources in ``build/enc4``, where the enable ties are still
tie-high. Gate-level simulation of A1 beyond sign-off's own was not run.

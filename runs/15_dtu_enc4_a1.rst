Derivative revision A1: the tail-fill stage on A0
=================================================

Revision A1 is the derivative's A0 layout with the tail fill turned on in metal. Its copy of the sources is the
committed tree with ``eco/swap_late.patch`` and ``eco/tail_fill.patch``, at four lanes with every module prefixed
(``make enc4-a1-tree``, in ``build/enc4_a1``). The stage is ``flow/eco_tail_fill.tcl``, run by ``make
enc4-layout-a1`` as the flow variant ``a1`` beside A0's final layout, and judged by ``signoff/dtu_enc4_a1.toml``.

Every figure below comes from one development run on a copy of the derivative's layout folder
(``build/a1dev/flow4``), taken while it held the A0 layout of the mask record of commit f5c2368, before the rebuild
with the new reset and scan-enable trees and the routing fix. The stage scripts are those of commit 70f89a1, and the
tail-fill script that of commit 4c0cc0e. A0's rebuild changes the layout and its mask record, so these figures are
to be run again on it.

Start and stage
---------------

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
------

================================================  ==============================================================
check                                             result
================================================  ==============================================================
XOR of A1's GDS against A0's (``enc4-a1-xor``)    ``xor: PASS, 56 layers equal, 37107718 shapes``
equivalence, stage netlist against A1 sources     EQUIVALENT, exit 0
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
It did not pass: after 6 minutes 40 seconds the checker gave INCONCLUSIVE (exit 2), no relation between the
registers found. That is a failure of the rule but not a counterexample.

The fill path of A1 has no what-if, since its fill paths are live: its own check is the stage's report, and it failed
once on a report that ended on FAIL and once on a missing report.

Failed and not run
------------------

The bench of the A1 copy fails its ``fill`` run, on lane 3 alone, in Verilator and in the simulator alike::

    lane 3: 0 fill bits checked, 0 of them 1 on tones 3 and later
    ERROR 93655.1 ns: bench: lane 3 checked only 0 fill bits of 1 on tones 3 and later

The fill run of the testbench that ``eco/tail_fill.patch`` adds drives lanes 0 to 2 only and then asks for 16 fill
bits of 1 on every lane, so at four lanes it checks no fill on lane 3. The other ten runs passed. The testbench was not
changed here, and CI's A1 step fails until it is.

Not run: a whole sign-off of A1 and its ``--record`` run, so ``runs/signoff.csv`` has no A1 row for a release run
to compare with; DRC, LVS, IR drop, power, coverage, mutants and gate-level simulation of A1; the whole
``make signoff`` with A1 in it.

29: The flow's power report against sign-off on a flop's clock pin
==================================================================

Runs: the flow's power report (``scripts/power_report.tcl`` as of commit 0594a2b, unchanged since, run in the router
as ``make power-report`` runs it, 4 threads) on C0's final layout (``6_final.odb`` with ``6_final.spef`` in
``build/flow_c0/results/ihp-sg13g2/dtu_enc4/eco``) and on C0's placement (``base/3_place.odb``), both with the
workload dump of C0's copy from record 25 (``build/power_c0/enc4_c0.vcd``, ``+test=workload +seed=1``, BENCH PASS).
Sign-off's figures are those of C0's run with ``--record`` in record 25 (``build/signoff/enc4_c0_record``), which
read the same final DEF (sha256 db3611cd) and ``constraints/func.sdc`` (commit 59fe973). The probes below ran in
``build/power_probe`` and are not part of the project.

Sign-off's power check, as its ``power/power.tcl``, ``power/power.log.cmd`` and ``activity/`` folder show, runs in
OpenROAD 26Q2 on the typical Liberty and its own typical SPEF. It defines no clock in that session (``ports.sdc``
holds loads and drivers only). Every pin takes
the activity that its gate-level run of the workload counted, so the clock pin of a flop on the free-running clock
has 2.30017e8 transitions a second at duty 0.50, both edges of 191,740 cycles in 1,667,188 ns.

Cause
-----

For a quiet flop the report and sign-off read the same clock activity, corner and table, and differ in how they
weigh the table. The clock pin of ``sg13g2_sdfrbpq_1`` has eight ``internal_power`` groups in the Liberty, seven
with a ``when`` condition and one without. In a quiet flop (``D = Q = 0``, ``SCE = 0``, ``RESET_B = 1``) the
condition ``(!D * RESET_B * !SCE * !Q)`` holds all the time. The router weighs each group by the probability of its
condition and gives the group without a condition only the time in which no condition holds, here none, so the flop
takes 2 x 10.40 fJ = 20.8 fJ a cycle at 0.0966 ns slew. Sign-off's OpenROAD counts the group without a condition at
every transition on top of the conditional ones, 2 x (10.40 + 10.58) fJ = 42.0 fJ a cycle. The factor of two
therefore lies in the tools, not in the report's inputs. ``tools/README.rst`` (section Power on the workload) holds
the note on the router.

The other likely causes do not account for it:

- Edges: the report gives that clock pin 2.30017e8 transitions a second at duty 0.500, from the clock, as sign-off
  does. Rise and fall energies of the group differ by 1% (10.46 and 10.35 fJ).
- Activity, slew, propagated clocks and corner: OpenROAD given the report's own activity for every pin, its SPEF and
  constraints, reads ``g_lane[0].u_lane.u_regs.status[0]$_DFF_PP0_`` at 4.9112 uW, and sign-off at 4.9077 uW.

A single flop with its inputs held (0.0966 ns input slew, ``create_clock`` at 8.695 ns, ``SCE = SCD = 0``,
``RESET_B = 1``), in uW of internal power:

====================================  ======  ========
``D``, ``Q``                          router  OpenROAD
====================================  ======  ========
0, 0                                  2.393   4.827
0, 1 (no condition holds)             2.434   2.434
1, 1                                  2.463   4.898
each 1 half the time                  2.431   3.648
====================================  ======  ========

OpenROAD's own account of the clock pin in the first state (``set_debug power 2``) shows the two groups at duty 1:

.. code-block:: text

   power:  CLK ((!D*RESET_B)*!SCE)*!Q  0.23  1.00  1.04e-14  2.39e-06 no pg_pin
   power:  CLK   0.23  1.00  1.06e-14  2.43e-06 no pg_pin

Quiet flops on the free-running clock of C0's final layout, internal power in uW (energy a cycle in fJ in
parentheses):

======================================================  ==============  ===================  ==============
flop                                                    report          OpenROAD, report's   sign-off
                                                                        activity
======================================================  ==============  ===================  ==============
``g_lane[0].u_lane.u_regs.status[0]$_DFF_PP0_``         2.4349 (21.2)   4.9112 (42.7)        4.9077 (42.7)
``g_lane[0].u_lane.u_regs.waiting$_DFF_PP0_``           2.4572 (21.4)   4.9044 (42.6)        4.9078 (42.7)
``g_lane[0].u_lane.u_tables.read_pending$_DFF_PP0_``    2.7049 (23.5)   5.1818 (45.1)        5.1778 (45.0)
``g_lane[0].u_lane.u_regs.late_flag$_DFF_PP0_``         2.4100 (21.0)   4.8607 (42.3)        4.8641 (42.3)
======================================================  ==============  ===================  ==============

Whole layout
------------

The report script itself does not run in OpenROAD, whose ``read_vcd`` matches the flat dump by pin name alone (5,442
pins annotated) and whose Liberty cells have no ``is_sequential`` property. For the whole layout the router's
activity of every pin and input port (145,810 in all, duty to three places) was therefore set in OpenROAD on a
database read from the same DEF, with the same Liberty, constraints and SPEF (at placement, parasitics estimated
with the platform's ``setRC.tcl``). By kind of cell, as ``scripts/power_breakdown.py`` sorts them, in mW:

===================  =========  =========  =========  =========  ========
kind                 placement             final layout          sign-off
-------------------  --------------------  --------------------  --------
..                   report     OpenROAD   report     OpenROAD   final
===================  =========  =========  =========  =========  ========
flops                6.249      9.609      6.051      9.340      8.572
clock buffers        0          0          4.552      4.552      3.783
macros               8.101      8.096      8.100      8.096      8.100
combinational cells  6.309      6.446      5.821      5.913      3.056
spare cells          0.627      0.882      0.603      0.856      0.029
spare clock gates    0.212      0.212      0.138      0.138      0.076
clock gates          0.822      0.830      0.202      0.210      0.210
hold buffers         0          0          0.073      0.073      0.063
total                22.322     26.075     25.539     29.178     23.889
===================  =========  =========  =========  =========  ========

The report's own lines on the final layout: ``registers 5689 5.397 0.650 0.0040 6.051`` and ``PASS, 25.539 mW on the
workload``; at placement ``PASS, 22.322 mW``, as in record 25. On the same activity OpenROAD adds 3.64 mW on the final
layout and 3.75 mW at placement, of which 3.29 and 3.36 mW on the flops and 0.25 mW on the spare flops. The flops'
clock pins switch 3.12e11 times a second in all, which at the 10.6 fJ of the group without a condition bounds their
share at 3.30 mW, so the clock pins carry most of it.

Reading the report
------------------

The report's flop and spare-flop figures fall short of sign-off's reading of the same activity by the groups without
a condition, about 0.58 uW a flop on C0's workload, and come to half of it for a flop with quiet data on an ungated
clock. Between placements the report's figures compare as they stand. To set a placement's figure beside sign-off's,
the report's flops take what OpenROAD adds on the same activity, 3.36 mW (0.59 uW a flop) on C0's placement. The
differences that then remain against sign-off on the final layout are not the tables', since both columns are
OpenROAD's: they come from the activity and from sign-off's own extraction. They are 2.86 mW on combinational cells,
0.77 mW on clock buffers and 0.83 mW on spare cells, where the report propagates activity through logic and reads the
spare region gates as open half the time.

Not done
--------

- No project script changed, since the cause lies in the tools. The report's checks on its inputs and its parsing
  are as before, so no new failure case was run.
- Which reading of a group without a condition is right was not settled. Sign-off's figure is the project's.
- The activity differences in the last paragraph above were not looked into further.
- Only C0 was compared. Other revisions, and cells other than the scan flops, were not examined one by one.

40: Release 1.8, every mask set laid out again with the data-wait change
========================================================================

The data-wait change of record 39 is in the lane RTL that every revision shares, so every mask set in the build was
laid out again from its sources, and its metal stages were made again on the new layout, as in record 38. E0's first
layout then missed its power goal, and E0 and E1 were laid out again with E0's DFB read register gated. That layout's
own clock report failed on one table, and E0 and E1 were laid out a third time with E0's memory clocks built further
ahead.

Runs
----

In a clone of the project (``/var/cache/dtu_enc/rec``):

- Layouts at 8 threads of commit 122a7f8's sources, two streams side by side (the base, then C0 and A0; E0, then D0),
  each mask set with its views. The metal stages first stopped at their start checks, since the mask records still
  held release 1.7's layouts. After ``make base-masks-record c0-masks-record d0-masks-record e0-masks-record``, B2, B3,
  C1, D1 and E1 were made with their records and views, and every stage ended without error (16:17 to 16:50). The
  records were committed as 4f1ebad.
- ``scripts/signoff.sh --record`` on those layouts, with the testbench of commit 01641c7 (the trees' benches and
  design descriptions renewed first, their netlists kept), at most two sign-offs at once.
- E0's sign-off failed its power goal (below). E0 and E1 were laid out again at commit ce3de3d (E0's synthesis,
  layout, views and record, then E1's), their stream of ``scripts/signoff.sh`` was stopped before E1's sign-off, and
  the same steps were run for them with ``--record`` once the new layouts were in place (records in commit 7f00fcc).
- E0's own clock report failed on that layout (below), and E0 and E1 were laid out a third time at commit 4d0f6b5 and
  their sign-offs run side by side with ``--record``, followed by their own checks. Their records are commit
  a06818c.

E0's power
----------

E0's first layout drew 24.047 mW on the workload, over its goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 24.047 (at most 24)

=====================  ============  ============  ==============
kind, mW               release 1.7   first layout  read register
                                                   gated
=====================  ============  ============  ==============
clock buffers          4.249         4.450         4.387
flops                  9.051         9.088         8.842
combinational cells    3.293         3.275         3.154
macros                 6.745         6.745         6.745
clock gates            0.309         0.309         0.317
hold buffers           0.112         0.077         0.093
total                  23.862        24.047        23.641
=====================  ============  ============  ==============

The 0.19 mW more than release 1.7 is in the clock tree, which each new layout builds again, and not in the changed
logic, whose combinational cells drew less. Sign-off's per-instance power listed the DFB read
register (``u_queue.fetched``, 32 flops a lane) among the largest groups of flops on the free clock, 0.355 mW for 128
flops. It loads a word on every edge, although its word is used only while ``fetched_valid`` is high, in the cycle
after a read. The memory patch now gates it with ``issued`` as the enable (commit ce3de3d), which keeps every port and
every queued word as they were. C0 and D0 keep the free clock, since their goals leave room.

A sign-off run with ``--only power`` on the second layout gave 23.641 mW, and the whole run the same. The third
layout draws 23.705 mW (flops 8.839, clock buffers 4.383, combinational cells 3.224 mW).

E0's table clocks
-----------------

The second layout's own clock report failed on lane 3's table:

.. code-block:: text

   clock_report: slow FAIL g_lane[3].u_lane.u_tables.u_table.u_sram/A_CLK stands only 0.259 ns before its
   registers, under its least offset of 0.300 ns

The tree step had placed that clock pin 0.405 ns ahead (aimed at 0.3 + 0.1 ns), and routing took 0.146 ns back. E0's
memory clocks are now built 0.2 ns further than their offsets (commit 4d0f6b5). On the third layout the tables stand
0.478 to 0.782 ns and the DFBs 0.225 to 0.427 ns before their registers at slow, and the clock report passes at both
corners. Sign-off's setup on E0 fell from +0.756 to +0.526 ns, since the tables' inputs are captured earlier.

Verdicts
--------

=========  ======================================  =========  =========  ========  =================
config     verdict                                 setup ns   hold ns    power mW  cells synth, placed
=========  ======================================  =========  =========  ========  =================
base       SIGNOFF PASS dtu_enc: 28 passed         +1.071     +0.066     30.877    29,052, 38,261
B2         SIGNOFF PASS dtu_enc_b2: 29 passed      +1.071     +0.066     30.878    29,127, 38,261
B3         SIGNOFF PASS dtu_enc_b3: 29 passed      +1.071     +0.066     30.930    29,111, 38,261
A0         SIGNOFF PASS dtu_enc4: 28 passed        +1.432     +0.067     41.236    38,584, 49,614
C0         SIGNOFF PASS dtu_enc4_c0: 28 passed     +0.880     +0.041     23.923    32,799, 44,621
C1         SIGNOFF PASS dtu_enc4_c1: 29 passed     +0.880     +0.041     23.993    32,894, 44,621
D0         SIGNOFF PASS dtu_enc4_d0: 28 passed     +0.379     +0.030     28.469    33,862, 45,303
D1         SIGNOFF PASS dtu_enc4_d1: 29 passed     +0.379     +0.030     28.557    33,021, 45,303
E0         SIGNOFF PASS dtu_enc4_e0: 28 passed     +0.526     +0.055     23.705    36,393, 46,927
E1         SIGNOFF PASS dtu_enc4_e1: 29 passed     +0.526     +0.055     23.780    35,345, 46,927
=========  ======================================  =========  =========  ========  =================

D0's and D1's figures are at 7.142 ns. Every configuration gave the workload's figures 2,049, 2 and 0, no DRC
violation and a clean LVS. E0's mutants: 26 of 30 caught, survivors 14, 17, 20 and 25 as before. ``runs/signoff.csv``
holds the figures that each ``--record`` run wrote.

Checks across revisions
-----------------------

.. code-block:: text

   c0-equiv-a2 copies: equivalence check exit 0
   compare abstracts: PASS, the same pins on the same sides in the same order     (C0, D0 and E0 against A0)
   e0-compare: 11 of 11 runs match, 1034370 cycles compared
   e0-directed: m1, m2, m2_strobes, m2_offsets, m3 PASS: ports match
   e0-monitors: longest_read_run 6, largest_wait_count 2, largest_added_bridge_wait 1, MONITORS PASS

Own checks that failed
----------------------

``scripts/signoff.sh`` ended with these failures, E0's and E1's own stream having been stopped and run again by hand:

.. code-block:: text

   not signed off: floorplan-check-final
   not signed off: b2-checks
   not signed off: b3-checks
   not signed off: c1-checks
   not signed off: d0-checks
   not signed off: d1-checks
   not signed off: stream e: no list of failures, so it did not end

In E0's and E1's stream on the third layouts: ``e0-checks`` and ``e1-checks``, for the floorplan and crosstalk checks.
E1's XOR against E0 found 57 layers equal, its rebuilt start equalled E0's record, and its netlist was proved equal to
its copy (exit 0).

- Floorplan check on the base, B2, B3, E0 and E1: ``FAIL utilization: 54.7% of the core less the keep-out (cells
  616419 um2, macros 1352565 um2, 3600676 um2 free), target 52 +- 2.5``. In release 1.7 the base's cells were 606,703
  um2 (54.4%). Sign-off's own utilization is 51.9%.
- D0 and D1: ``clock_report: slow FAIL core_clk memory output registers arrivals stand 0.507 ns from their mean, over
  0.500 ns`` (0.564 ns in release 1.7).
- E0's first layout, at commit 122a7f8, failed its floorplan check at 54.6% and its crosstalk check, as the third
  does; its second failed its clock report (above).
- C1: ``fill path from sign-off: lane 3: least setup slack 0.880 ns at tone_bits[11] from
  g_lane[3].u_lane.u_queue.count[1]$_DFF_PP0_/Q, bar 1.000, 0 of 12 worst paths start at the fill scrambler, FAIL``.
  The stage's own report gives lane 3's fill paths +5.744 ns.
- E0 and E1: ``crosstalk: FAIL, a net is flagged without couplings``, as in releases 1.6 and 1.7.

None of these was mended by a layout change in this release. ``make c1-fill-sim`` and
``make e1-fill-sim`` passed on the new layouts, and ``make d1-fill-sim`` failed as in run 35 (``d1-fill-sim stage:
ERROR 72109.2 ns: bench: lane 0 finished its symbol before the stop``).

CI
--

``.ci/run`` in a fresh clone of commit 7f00fcc with an empty ``HOME`` passed 31 of 31 steps in 37 minutes 15 seconds
(``31 passed, 0 failed``), beside two sign-off runs. It includes E0's ports against C0's on the workload and the
sign-off bench of every patched copy with the new test.

``make e0-queue-planted``
-------------------------

Run on the final sources, it fails: the planted byte-mask fault (sign-off's survivor 25) is seen in the stop run at
cycle 2,594, but the directed run m2 matches C0 in all 65,424 cycles. The same check at commits 6294ee0, 122a7f8 and
2c2ad8e fails the same way, and at 2c2ad8e's parent (afea517) it sees the fault in m2 at cycle 48,458, so m2 has
missed it since the lane repair of release 1.7. ``make e0-queue-compare`` (11 of 11 locked runs and the directed runs
match) and ``make e0-directed-planted`` pass.

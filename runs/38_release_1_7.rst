38: Release 1.7, every mask set laid out again with the repaired lane
=====================================================================

The repair of record 37 changes the lane RTL that every revision shares, so every mask set in the build was laid out
again from its sources, and its metal revisions were made again on the new layout. B1 (both stages), A1, A2, A3 and
C0's spare-flop trial are no longer built, since no revision to be delivered needs them; their scripts and patches
stay in the tree and run at commit 372bf73. B1's first stage is built as B2's start and not signed off.

Runs
----

In a clone of the project (``/var/cache/dtu_enc/rec``), at commit 0f6f491's sources:

- Layouts at 8 threads in four streams side by side, each mask set followed by its mask record and views and then
  its metal stages after their start checks: the base, B1's first stage, B2 and B3; C0, C1 and A0; D0 and D1; E0 and
  E1. Every stage ended without error in about 7 minutes in all (10:45 to 10:52). Mask records and their checksums
  are in ``runs/*_masks.txt`` (commit 0f6f491).
- ``scripts/signoff.sh --record`` on those layouts, with the testbench of commit f5d3317 (the trees' benches and
  design descriptions renewed first, their netlists kept). A first start failed sign-off's design check on every
  configuration (``bench/runs: 15 runs (at most 12)``), and a second its bench build (record 37); both were stopped.
- The third start ran four sign-offs side by side, and the machine's out-of-memory handler killed those of E0, C0
  and E1 in turn (``dmesg``: three python3 processes of about 5 GB each). They were run again with ``--record`` after
  the streams had ended, at most three at a time, and ``make power-breakdown`` after C0's and E0's.
  ``scripts/signoff.sh`` now runs at most two sign-offs at once.

Verdicts
--------

=========  =====================================================  =========  =========  ========  =================
config     verdict                                                setup ns   hold ns    power mW  cells synth, placed
=========  =====================================================  =========  =========  ========  =================
base       SIGNOFF PASS dtu_enc: 28 passed                        +1.184     +0.018     30.888    28,735, 37,188
B2         SIGNOFF PASS dtu_enc_b2: 29 passed                     +1.184     +0.018     30.889    28,895, 37,188
B3         SIGNOFF PASS dtu_enc_b3: 29 passed                     +1.184     +0.018     30.938    28,861, 37,188
A0         SIGNOFF PASS dtu_enc4: 28 passed                       +1.305     +0.078     41.054    38,320, 49,528
C0         SIGNOFF PASS dtu_enc4_c0: 28 passed (second run)       +0.902     +0.039     23.462    32,430, 43,686
C1         SIGNOFF PASS dtu_enc4_c1: 29 passed                    +0.902     +0.039     23.546    32,406, 43,686
D0         SIGNOFF PASS dtu_enc4_d0: 28 passed                    +0.449     +0.033     27.982    33,411, 45,179
D1         SIGNOFF PASS dtu_enc4_d1: 29 passed                    +0.449     +0.033     28.068    33,400, 45,179
E0         SIGNOFF PASS dtu_enc4_e0: 28 passed (second run)       +0.826     +0.062     23.862    34,991, 45,896
E1         SIGNOFF PASS dtu_enc4_e1: 29 passed (second run)       +0.826     +0.062     23.937    36,039, 45,896
=========  =====================================================  =========  =========  ========  =================

Not applicable in each: lock (the clone has no locked limits beside it; ``signoff lock`` passes in the project),
rebuilt, levels, faults and record, and frozen for the mask sets. D0's and D1's setup and power are at 7.142 ns. The
bench's figures are 2,049, 2 and 0 everywhere. Coverage is 100% of lines and 99.4% to 99.5% of branches, and mutants
87% (E0, 26 of 30, survivors 14, 17, 20 and 25) to 100%, with every control mutant killed.

Against release 1.6 (records 25, 30, 34 and 36), C0's setup rose from +0.393 ns to +0.902 ns (its worst path is no
longer the core reset's bound) and its power fell from 23.889 to 23.462 mW; the base's hold fell from +0.034 to
+0.018 ns; E0's power rose by 0.105 mW, under the 24.0 mW goal.

Own checks
----------

- Start checks: each rebuilt mask set equalled its new record (``masks: PASS, 2 layout and 19 kit files compared``,
  nine times). XORs below Metal1: B2 against B1's first stage, B3 against B2 and against the base, C1, D1 and E1
  against their mask sets, all empty (56 or 57 layers equal).
- Equivalence: each stage's netlist proved equal to its copy (exit 0), B2's and B3's not to the copy without their
  change, C0's copy equal to A2's and D0's registers to C0's. Abstracts of C0, D0 and E0 keep A0's pins, sides and
  order. The metal stages used no spare except B1's first stage and B2 (11 gates and 4 flops on the base).
- Scan chains: the base's core chains 566 to 567 flops, A0's 750 to 751, C0's and D0's 749 to 750, E0's 868 to 869.
  Scan shift, four-state reset, floorplan, spare reach, ``scan_en`` timing and the fill what-ifs pass.
- E0 against C0 (run in the project at commit c33ac60): ``make e0-compare`` 11 of 11 runs match over 1,027,984
  cycles; ``make e0-directed`` five runs match, m2_offsets included; ``make e0-directed-planted`` sees all six faults;
  ``make e0-monitors`` longest read run 6, at most 2 waiting words, at most 1 added bridge wait; ``make
  e0-queue-compare`` 17 of 17 runs match byte for byte.

Three own checks fail:

.. code-block:: text

   clock_report: slow FAIL core_clk memory output registers arrivals stand 0.564 ns from their mean, over 0.500 ns
   clock_report: slow FAIL core_clk ports and memory outputs arrivals stand 0.606 ns from their mean, over 0.500 ns
   crosstalk: FAIL, a net is flagged without couplings

The first two are D0's and D1's clock report: the latest of the memory output registers is a DFB read register
(``g_lane[1].u_lane.u_queue.fetched[21]``, 2.733 ns at slow) and the earliest a table word register (1.972 ns), with
the DFBs clocked 0.694 ns or more before their registers. In release 1.6 this report passed on D0; the queue's read
register now also feeds the window directly, and no layout change was tried. The third is E0's and E1's core reset
root net, as in record 34. The base's ``scan_en`` may now change up to 34.282 ns after a shift edge at slow, against
34.5 ns in release 1.6.

CI: ``.ci/run`` in a fresh clone of commit c33ac60 with an empty ``HOME`` passed 31 of 31 steps in 22 minutes 27
seconds, beside E0's second sign-off run.

Not run: a clean-clone ``make signoff`` of this release, and sign-off's ``--release`` bars, which compare with the
rows written here. The lock was compared in the project, not in the clone.

41: Release 1.9, E0's core reset tree and D0's memory clocks
=============================================================

``make signoff`` from a clean clone of release 1.8 ended with eight own checks failing. E0's and E1's crosstalk check
could not run past its control, and their floorplan check found 54.7% utilization; D0's and D1's clock report found
the registers behind one DFB 0.507 ns from the mean. E0's core reset tree was built again with its root at the
centroid of its children and the reset synchronizer beside it, and its tree nets spaced on Metal3 as well, and D0's
memory clocks were built 0.05 ns nearer their offsets. E0, D0 and their tail-fill revisions were laid out again, and
their own checks now pass. The base's, B2's and B3's floorplan check and C1's fill-path bound still fail.

Clean-clone run of release 1.8
------------------------------

``make signoff`` in a fresh clone of commit d8da94d, with ``build/`` a link to an empty folder, ran from 14:27 to
15:55 (87 minutes 56 seconds) and exited with 2. All ten configurations gave SIGNOFF PASS with the release bars,
every rebuilt layout and start equalled its checksum record (``masks: PASS ... 0 differ`` and ``masks: equal`` on
every one), and the checks across streams passed (abstracts, ``e0-compare`` 11 of 11 runs and 1,034,370 cycles,
``e0-directed`` 5 of 5, ``MONITORS PASS``). Its last lines:

.. code-block:: text

   not signed off: floorplan-check-final
   not signed off: b2-checks
   not signed off: b3-checks
   not signed off: c1-checks
   not signed off: d0-checks
   not signed off: d1-checks
   not signed off: e0-checks
   not signed off: e1-checks
   make: *** [Makefile:119: signoff] Error 1

The failures inside those targets:

.. code-block:: text

   base, B2, B3  FAIL utilization: 54.7% of the core less the keep-out (cells 616419 um2, macros 1352565 um2,
                 3600676 um2 free), target 52 +- 2.5
   C1            fill path from sign-off: lane 3: least setup slack 0.880 ns at tone_bits[11] from
                 g_lane[3].u_lane.u_queue.count[1]$_DFF_PP0_/Q, bar 1.000, 0 of 12 worst paths start at the fill
                 scrambler, FAIL
   D0, D1        clock_report: slow FAIL core_clk memory output registers arrivals stand 0.507 ns from their mean,
                 over 0.500 ns
                 clock_report: slow FAIL core_clk ports and memory outputs arrivals stand 0.539 ns from their mean,
                 over 0.500 ns
   E0, E1        FAIL utilization: 54.7% of the core less the keep-out (cells 845494 um2, macros 1374664 um2,
                 4055362 um2 free), target 52 +- 2.5
                 crosstalk: FAIL, a net is flagged without couplings

These are the failures that run 40 found on the record build, so that build and a clean one agree.

E0's core reset tree
--------------------

The crosstalk check's control run, with the couplings taken at zero, must flag nothing, and on E0 the router
flagged ``reset_tree_4_0_net``, the root's net, at 0.64 of the supply. The root stood beside the test-mode bypass,
which stood with the synchronizer beside the ``core_rst_n`` pin in the top row, and its one net ran 2,766 um down the
die to its two children at y = 726 and 1,909 um. Trials, each a layout of E0 from the floorplan on (trial 1 in the
project at 8 threads, the others at 4 threads in scratch clones), judged by the crosstalk check with the couplings
taken once (and 1.2, 1.5 and 2 times where stated) and by the floorplan check's utilization:

=====  ================================================  ========================================  ===========
trial  change                                            crosstalk check                           utilization
=====  ================================================  ========================================  ===========
1      synchronizer and bypass where placement puts      root net (2,719 um from the bypass at     54.7%
       them                                              x 1,325 um) 0.65, level-2 net
                                                         ``reset_tree_2_11_net`` 0.64
2      1, with the tree nets kept to Metal4 and Metal5   as 1: the routes still ran on Metal2 and  54.7%
       by the router's layer setting                     Metal3
3      1, root at the centroid of its two children       none (with 2's setting) or 2_11 at 0.64   54.6%
                                                         (without)
4      3, the optimizer's area price (0.5 or 0.3) or     none at x 1; 2_11 at 0.63 at x 1.2 on     54.5% to
       its setting that gives slack for area             one of them                               54.7%
5      3, the spacing rule on Metal3 as well             none at x 1, 1.5 and 2                    54.6%
=====  ================================================  ========================================  ===========

Trial 2's setting did not keep the routes off Metal2 and Metal3, and trial 4's settings changed the cell area by
-4,110 to +5,088 um2 against the same layout without them, with no direction that could be told from noise, so
neither was taken. Trial 5 at 8 threads, in the project, gave the same layout as at 4 threads, but its reset tree
report gave a depth of 6 against the 5 that 6,918 sinks need at a fanout
of 8: repair had put a buffer on the 540 um net from the bypass (an ``sg13g2_mux2_1``) to the root. The tree step now
moves the bypass and the synchronizer's two flops beside the root (``FANOUT_TREE_ROOT_CENTROID``, E0 only, commit
89a09de), and the tree is 5 deep again.

On that layout (commit 89a09de, 8 threads): the crosstalk check flags no net with the extracted couplings
(``crosstalk: 0 nets flagged with the extracted couplings x1: none``); with them taken 1.5 and 2 times it flags
``reset_tree_2_4_net`` at 0.63 and 0.64, which has 879 um of its wire on Metal2. The floorplan check gives ``PASS
utilization: 54.5% of the core less the keep-out (cells 834629 um2, macros 1374664 um2, 4055362 um2 free)``, 879
um2 under the band's edge. The reset tree report gives the core reset 5 deep in every group with a worst recovery
slack of +6.054 ns at slow, the clock report passes at both corners, and scan shift, four-state reset, spare reach
and ``scan_en`` timing pass. The synchronizer and bypass stand at about (740 to 770, 1,321) um. Global routing
ended 7 tracks over the adjusted capacity on 4 gcell edges, none short of tracks, and 4 tracks over on 3 edges after
the repairs, two of them crossed by spaced tree nets (release 1.8's E0: 1 edge); detailed routing was clean.

The base's utilization
----------------------

The base's die is frozen, so only fewer cells could bring it inside the band, 6,616 um2 fewer. Of its cells, 1,532
are tie cells on the memories' constant pins (the BIST inputs and the delay and enable pins tied off), one for each
pin, 11,119 um2 in all. On E0, synthesis shares one tie cell among up to 93 such pins, and the repair after placement
gives each pin its own (``Tie cells held too many pins or too much wire: added 911``). On E0's placed database, the
router's command that merges tie cells merged none of them, with or without the options for wire and for
``dont_touch`` loads, and when the ties were first split into groups of up to 8 pins lying together (903 tie cells in
all), the repair again gave each pin its own (1,688 tie cells after it, as without the groups). No change was taken, and the base's floorplan
check stays a miss.

D0's clock report
-----------------

The registers behind lane 0's DFB, whose clock pin a clock gate stops, take their clock later instead, and with the
memory clocks built 0.1 ns further than their offsets they stood at 2.689 to 2.748 ns at slow, with the DFB at 1.624
ns, 0.762 ns early against the 0.6 ns that it needs. Built 0.05 ns further (commit 98642e6), the same layout came out at 4 and at 8 threads:

.. code-block:: text

   clock_report: slow core_clk memory output registers     640 pins  insertion 2.014 to 2.638 mean 2.182 ns  skew 0.625  from mean 0.456  limit 0.500 ns
   clock_report: slow core_clk ports and memory outputs    825 pins  insertion 1.790 to 2.638 mean 2.151 ns  skew 0.849  from mean 0.487  limit 0.500 ns
   clock_report: slow PASS

Every DFB stands 0.673 to 0.701 ns and every table 0.521 to 0.748 ns before its registers at slow. All of
``make d0-checks`` passes (utilization 54.5%, no net flagged for crosstalk, the core reset tree 8 deep as before, with
+4.386 ns of recovery at slow), and so do ``d0-constraints-check``, ``d0-masks-compare``, ``d0-equiv-final``,
``d0-equiv-c0`` (RTL C0's file for file, netlist proved), ``d0-equiv-c0-registers`` and ``d0-fill-path`` (at least
+3.603 ns of setup at slow, +0.601 ns of hold at fast, +1.552 ns of hold at slow).

Sign-off
--------

In the project, on the layouts of commits 89a09de (E0, E1) and 98642e6 (D0, D1), each laid out at 8 threads, with
their mask records renewed (``make e0-masks-record d0-masks-record``, then ``layout-e1``, ``layout-d1`` and their
records, each stage's start equal to the new record), two sign-offs at a time with ``--record``:

=========  ======================================  =========  =========  ========  =================
config     verdict                                 setup ns   hold ns    power mW  cells synth, placed
=========  ======================================  =========  =========  ========  =================
D0         SIGNOFF PASS dtu_enc4_d0: 29 passed     +0.473     +0.052     28.437    33,862, 45,275
D1         SIGNOFF PASS dtu_enc4_d1: 30 passed     +0.473     +0.052     28.526    33,021, 45,275
E0         SIGNOFF PASS dtu_enc4_e0: 29 passed     +0.899     +0.051     23.259    36,393, 46,606
E1         SIGNOFF PASS dtu_enc4_e1: 30 passed     +0.899     +0.051     23.331    35,345, 46,606
=========  ======================================  =========  =========  ========  =================

D0's and D1's figures are at 7.142 ns. Each gave the workload's figures 2,049, 2 and 0, no DRC violation and a clean
LVS. E0 draws 0.446 mW less than in run 40, 0.365 mW of it in the clock buffers (4.018 mW). E0's mutants: 26 of 30
caught, survivors 14, 17, 20 and 25 as before.

E0's and E1's own stream: ``e0-masks-compare``, ``e0-equiv-final`` (exit 0), ``e0-same-modules``, ``e0-fill-path``
(at least +4.504 ns of setup at slow, +0.692 ns of hold at fast, +1.779 ns of hold at slow), ``e0-checks``, ``e1-xor``
(empty), ``e1-masks-compare``, ``e1-equiv`` (exit 0) and ``e1-checks`` pass. D1's: ``d1-xor`` (empty),
``d1-masks-compare``, ``d1-equiv`` (exit 0), ``d1-equiv-d0`` (the netlist not proved equal to D0's copy without the
fill, exit 2, as wanted) and ``d1-checks`` pass. ``d0-equiv-c0`` first failed in the project for want of C0's
synthesized copy in the build, and passed after ``make c0-synth``.

Clean-clone run of release 1.9
------------------------------

``make signoff`` in a fresh clone of commit 830b4a1, with ``build/`` a link to an empty folder, ran from 17:02 to
18:15 (73 minutes 31 seconds, beside CI) and exited with 2. All ten configurations gave SIGNOFF PASS with the release
bars (29 passed on each mask set, 30 on each metal revision), every rebuilt layout and start equalled its record (19
comparisons, 0 differ), and the checks across streams passed (the abstracts of C0, D0 and E0 against A0's,
``e0-compare`` 11 of 11 runs and 1,034,370 cycles, ``e0-directed`` 5 of 5, ``MONITORS PASS``). Its last lines:

.. code-block:: text

   not signed off: floorplan-check-final
   not signed off: b2-checks
   not signed off: b3-checks
   not signed off: c1-checks
   make: *** [Makefile:119: signoff] Error 1

The first three are the base's utilization (54.7%, as above), the fourth C1's fill-path bound in lane 3 (0.880 ns
at ``tone_bits[11]`` from ``u_queue.count[1]``, 0 of 12 worst paths from the fill scrambler). E0's and D0's own checks
passed in it with the figures above.

CI
--

``.ci/run`` in a fresh clone of commit 830b4a1 with an empty ``HOME`` passed 31 of 31 steps in 34 minutes 6 seconds
(``31 passed, 0 failed``), beside the clean-clone run. It places A0, whose fanout trees the changed tree
step builds, and the base, and checks both placements.

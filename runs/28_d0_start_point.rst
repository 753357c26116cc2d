28: D0's start point, C0's layout at 7.142 ns
=============================================

Revision D0 is C0's function with ``core_clk`` at 140 MHz. Before any change for it, C0's final layout was timed at
D0's period and with D0's constraints, so that each class of path that the speed grade must close has a figure to
start from.

Runs: on commit f4cd5e6, D0's sign-off configuration (``signoff/dtu_enc4_d0.toml``, not yet committed at the time,
with the locked ``signoff/dtu_enc4_d0.limits.toml``) pointed at C0's sources and final layout:

.. code-block:: text

   signoff run signoff/dtu_enc4_d0.toml -D home=build/enc4_c0 -D layout=build/flow_c0 --only slack,electrical --out build/signoff/d0_start

The layout is ``build/flow_c0/results/ihp-sg13g2/dtu_enc4/eco/6_final.def`` as built from release 1.4's scripts
(commit 1af10fa). Its SHA-256 begins db3611cd, as in C0's mask record. Sign-off extracted its own parasitics and read
``constraints/func_d0.sdc`` and ``constraints/shift_d0.sdc`` at the slow, typical and fast corners. The two checks
took 65 s.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 64 s
   FAIL  slack        34 of 36 items passed, 65 s
           fail recovery/func/slow_1p08V_125C: -1.1602 ns (at least 0), core_rst_n to u_core_reset.held$_DFF_PN0_/RESET_B; 2 of 5974 endpoints miss, by 2.32 ns in all
           fail setup/func/slow_1p08V_125C: -1.0976 ns (at least 0), core_rst_n to _29816_/A1; 4 of 13272 endpoints miss, by 1.099 ns in all
   figures: period_ns=7.142 setup_slack_ns=-1.1602 hold_slack_ns=0.019256

Paths by class
--------------

Each endpoint in sign-off's slack list (``timing/MODE/CORNER/sta.tsv`` in the out folder) was put in a class by the
start and end of its worst path. That list keeps one path for each endpoint, so a loop's own paths can hide behind a longer
path into the same register. The two loops were therefore timed from their own registers in a timer session outside
sign-off (see below). Slack is in ns, setup at the slow corner and hold at the fast and slow corners, in the
functional mode.

======================  =========  ===========  =======  ==========  =======  ==========
class                   endpoints  setup, slow  failing  hold, fast  failing  hold, slow
======================  =========  ===========  =======  ==========  =======  ==========
memory reads, DFB       128        -0.001       3        +2.033      0        +5.616
memory reads, tables    512        +0.004       0        +1.986      0        +5.530
memory inputs, DFB      344        +1.205       0        +0.060      0        +0.144
memory inputs, tables   1,120      +0.329       0        +0.019      0        +0.192
packing loop            1,081      +0.411       0        +0.128      0        +0.376
RS feedback             812        +0.383       0        +0.159      0        +0.458
core reset bound        3          -1.160       3        ..          ..       ..
input ports             272        +0.105       0        +0.065      0        +0.271
output ports            163        +0.941       0        +0.116      0        +0.396
crossings               123        +2.914       0        ..          ..       ..
core reset tree         5,905      +4.281       0        +0.693      0        +1.629
scan paths              6,039      +4.546       0        +0.065      0        +0.259
other                   4,336      +0.088       0        +0.125      0        +0.409
======================  =========  ===========  =======  ==========  =======  ==========

The endpoint counts are those timed for setup at slow. The core reset bound and the crossings have no hold check, by
their ``set_false_path -hold``. The core reset tree is recovery and removal from the synchronizer's output, and scan
paths end at a scan flop's scan input or enable. In the shift mode every class meets, the least setup slack at slow
being the crossings' +2.914 ns and every hold figure at fast equal to the functional mode's.

Worst slack by path group, from sign-off's path reports:

============  ==============  ==============  ==============  ===============  ===============
group         func, setup     func, hold      func, hold      shift, setup     shift, hold
              at slow         at fast         at slow         at slow          at fast
============  ==============  ==============  ==============  ===============  ===============
core_clk      -0.001          +0.019          +0.144          +24.845          +0.019
ahb_clk       +7.868          +0.078          +0.311          +25.868          +0.078
path delay    -1.160          ..              ..              +2.914           ..
asynchronous  +4.281          +0.253          +0.715          ..               ..
============  ==============  ==============  ==============  ===============  ===============

The core reset bound
--------------------

``core_rst_n`` enters 3.9 ns after the mean clock arrival at the registers (2.249 ns at slow), passes the port's
input buffer and 16 repair buffers strung along the wire from the north edge (1.958 ns from the pin), and reaches
both synchronizer flops and the test-mode bypass multiplexer (``_29816_``, its A1 input). Against the one-period bound
of 7.142 ns less 0.195 ns of recovery time, the synchronizer misses by 1.160 ns. That is C0's +0.393 ns at 8.695 ns
less the 1.553 ns by which the period shrank, as the plan estimated.

Memory reads
------------

C0's memory clock pins were already taken up the tree, so that each memory is clocked no later than the registers
behind its outputs. On lane 3's DFB the read clock reaches ``B_CLK`` at 1.776 ns, ``B_DOUT[30]`` follows 6.915 ns
later, and the capture flop's clock arrives at 1.967 ns (early, with the 5% derate) with 0.149 ns of common-path credit,
against 0.308 ns of setup and 0.260 ns of uncertainty. The read misses by 0.8 ps. On the tightest table (lane 3,
table 0) the clock reaches ``A_CLK`` at 2.045 ns, ``A_DOUT[27]`` takes 6.774 ns and the capture clock arrives at
2.105 ns, leaving +0.004 ns. Every read keeps at least +1.986 ns of hold at fast.

Setup at slow by memory, the worst bit, with the bits under +0.1 ns in parentheses:

====  ===============  ===============  ===============
lane  DFB              table 0          table 1
====  ===============  ===============  ===============
0     +0.181 (0)       +0.085 (34)      +0.303 (0)
1     +0.010 (32)      +0.163 (0)       +0.080 (45)
2     +0.011 (32)      +0.162 (0)       +0.147 (0)
3     -0.001 (32)      +0.004 (64)      +0.028 (64)
====  ===============  ===============  ===============

Memory inputs
-------------

Every memory input meets at both corners on C0. The least hold is on the tables' data inputs (+0.019 ns at fast on
lane 3's table 1 ``A_DIN[59]`` from the bridge's write data, +0.192 ns at slow) and on the DFB's byte masks at slow
(+0.144 ns, lane 1 ``A_BM[14]``). By pin at fast, 26 of 640 data inputs, 26 of 640 byte masks and 16 of 144 addresses
keep under +0.1 ns, and at slow none does. The least setup is on the tables' memory enables. Lane 3's table 0
``A_MEN`` keeps +0.329 ns at slow from the lane's ``active_tones`` register through 14 cells (5.808 ns of data path,
0.474 ns of setup). An earlier memory clock comes off this slack one for one, so a larger table offset shows first
on the enables, not on the data inputs.

Loops and other paths
---------------------

The loops were timed with openroad on sign-off's own database (``layout/final.odb``) and its slow and fast SPEF. The
session read ``constraints/func_d0.sdc`` as sign-off reads it, with propagated clocks, on-chip variation and the
recovery and gating checks, and listed every endpoint with ``find_timing_paths``. The session is not kept in the
project. It gives sign-off's figures where the two meet (+0.366 ns from the scrambler into the RS stages, +0.128 ns of
hold in the window).

- Packing loop, from the mapper's pointer, window word, window halves, their valid bits and the data stage to every
  mapper and tone output register: setup +0.411 ns at slow (lane 2, ``window_word[6]`` to ``c_index[9]``). Its least
  hold is a scan path (``window_low[1]`` to ``window_high[1]``).
- RS feedback, from the stage registers and ``parity_phase`` to the stage registers: +0.383 ns at slow (lane 2,
  ``parity_phase`` to ``stage[57]``). The scrambler's output into the same stages keeps +0.366 ns.
- Other: the tightest is the mapper's tone sizing from the lane's configuration (lane 2, ``active_frame[1]`` to
  ``remaining[11]``, +0.088 ns), then the bridge's access address into a lane's read data (+0.110 ns).
- Input ports: ``tone_ready`` into the tone output register's hold enable keeps +0.105 ns within its budget.
  Outputs keep +0.941 ns.
- Crossings: the bridge's request address into ``u_bridge_core.access_req`` keeps +2.914 ns under the one-period bound.

Electrical
----------

All 19 items passed in both modes at each corner. No pin is over its limit of slew (worst 0.453 ns at slow against
0.595 ns, on a table address input), capacitance (worst 11.25 fF against 64 fF, a table output) or fanout (8 against
8), and every switching port has a buffer.

What D0 changes for each class
------------------------------

From the plan, section Speed grade, and the design review's rows S1 and S4:

- Memory reads: memory clock offsets built by the tree, at least 0.6 ns at slow for each DFB and 0.45 ns for each
  table (S1).
- Memory inputs: hold repair works on the slow and fast corners together (S4).
- Packing loop and RS feedback: read at placement with their own path reports and closed by placement first, with a
  speed patch only for a loop that placement cannot close.
- Core reset bound: the synchronizer and its test-mode bypass are placed beside the ``core_rst_n`` pin, and the reset
  tree starts at the synchronizer's output.
- Crossings: kept at one period, with both halves of the bridge in the north strip.
- Ports: as on C0.
- Other: no change in the plan is aimed at them.

Not run
-------

Only sign-off's slack and electrical checks ran. The typical corner was timed and is not used here. The figures are on
C0's netlist and layout, so D0's own synthesis, tree and repair will move them.

33: Loop paths from the committed script on D0
===============================================

The figures of the packing loop and the RS feedback in records 28 and 30 came from a timer session that the project
did not keep. ``scripts/loop_paths.tcl`` now lists each lane's worst setup and hold path of both loops at the slow
corner, from a layout's DEF and parasitics, with the mode's sign-off constraints. ``make loops`` runs it on any
layout, and ``make d0-loops`` on D0's placement and final layout. This run checks it against record 30.

Runs: on commit d880b1c, ``make d0-loops`` (2 threads, 29 s, exit 0, ``build/loops/d0_loops.log``). It wrote
``build/flow_d0/placed.def`` from ``base/3_place.odb`` through ``make layout-def`` (sha256 b26e4af9, the DEF that
record 30's session read as ``build/d0_record/3_place.def``) and timed it with wires estimated from the placement and
ideal clocks. It then timed the final ``eco/6_final.def`` (cef5356e) with the slow SPEF of record 30's sign-off run
(``build/signoff/dtu_enc4_d0/parasitics``) and propagated clocks. Both read ``constraints/func_d0.sdc``, which holds
the 5% derates. The reports are ``build/loops/d0_place.txt`` and ``d0_final.txt``, with each worst path in full in
the ``.paths`` files beside them. A second run gave the same two reports. ``make loops`` also ran on the final layout
with the flow's own ``6_final.spef`` and with sign-off's typical SPEF, with other registers for the two narrower
loops below, and once with its defaults on the base's final layout (3 lanes, each listed).

The loops
---------

The registers are those of records 28 and 30, found by name within each lane. A path counts only from and to
registers of one lane, and only a flop's ``D`` pin is an end, so scan paths into ``SCD`` are left out.

=======  ===============================================  ==========================  ===========
loop     start registers                                  end registers               per lane
=======  ===============================================  ==========================  ===========
packing  ``u_mapper``: ``pointer``, ``window_word``,      every flop of ``u_mapper``  105 and 314
         ``window_low``, ``window_high``, ``low_valid``,  and ``u_tone_out``
         ``high_valid``, ``d_*``
RS       ``u_rs``: ``stage``, ``parity_phase``            ``u_rs.stage``              129 and 128
=======  ===============================================  ==========================  ===========

In D0's copy of the mapper, ``pointer`` takes ``advance_sum``, which is ``pointer + d_taken`` (at a strobe the first
tone's load), and the sum's carry (``consume``) advances ``window_word`` and moves the window halves. The ready terms
from ``low_valid``, ``high_valid`` and ``window_word`` gate ``d_fire`` and the control stage's advance. In the encoder
``feedback = (in_data ^ stage[15]) & !parity_phase`` drives the variable-coefficient multiplier of every stage.

Results
-------

Setup at slow in ns, the worst path of each lane:

====  =================  ==============  =================  ==============
lane  packing,           packing,        RS, placement      RS, final
      placement          final
====  =================  ==============  =================  ==============
0     +0.080             +1.011          +2.460             +1.545
1     +1.487             +1.111          +3.020             +2.071
2     +0.473             +1.016          +2.443             +1.837
3     +0.808             +0.954          +3.042             +2.388
====  =================  ==============  =================  ==============

Every setup figure equals the lane's figure in record 30's session (``build/d0_record/loops_place.log`` and
``loops_final.log``), and the worst paths have its start and end. The worst lines of the two reports:

.. code-block:: text

   packing     0 setup  slow_1p08V_125C    +0.080  g_lane[0].u_lane.u_mapper.window_word[7]$_DFFE_PP0P_/Q to g_lane[0].u_lane.u_mapper.c_index[2]$_DFFE_PP0P_/D
   rs          2 setup  slow_1p08V_125C    +2.443  g_lane[2].u_lane.u_rs.parity_phase$_DFFE_PP0P_/Q to g_lane[2].u_lane.u_rs.stage[84]$_DFF_PP0_/D
   packing     3 setup  slow_1p08V_125C    +0.954  g_lane[3].u_lane.u_mapper.low_valid$_DFFE_PP0P_/Q to g_lane[3].u_lane.u_mapper.c_index[0]$_DFFE_PP0P_/D
   rs          0 setup  slow_1p08V_125C    +1.545  g_lane[0].u_lane.u_rs.stage[124]$_DFF_PP0_/Q to g_lane[0].u_lane.u_rs.stage[114]$_DFF_PP0_/D

Against record 30, worst over the lanes in ns:

===================  ===================  ===================  ===================  ===================
figure               record 30,           this run,            record 30, final     this run, final
                     placement            placement
===================  ===================  ===================  ===================  ===================
packing, setup       +0.080               +0.080               +0.954               +0.954
RS, setup            +2.443               +2.443               +1.545               +1.545
packing, hold slow   +0.482               +0.621               +0.420               +0.496
RS, hold slow        +0.500               +0.993               +0.444               +0.960
===================  ===================  ===================  ===================  ===================

The hold figures differ because record 30's were scan paths into ``SCD`` (``d_index[0]`` to ``d_index[2]``,
``window_low[26]`` to ``window_high[27]``), and its final RS figure was one from lane 0's ``stage[52]`` into lane 1's
``stage[84]``. The script takes neither. Its least loop hold is a window word moving from ``window_high`` to
``window_low``, and in the encoder a stage shifting into the next.

Parasitics
----------

The final figures depend on which parasitics are read. Setup at slow on the same DEF, in ns:

====  =========================  =========================  ==========================
lane  packing, sign-off slow /   RS, sign-off slow /        packing and RS, sign-off
      flow's SPEF                flow's SPEF                typical SPEF
====  =========================  =========================  ==========================
0     +1.011 / +1.294            +1.545 / +1.683            +1.318, +1.712
1     +1.111 / +1.317            +2.071 / +2.213            +1.364, +2.243
2     +1.016 / +1.193            +1.837 / +1.983            +1.256, +2.026
3     +0.954 / +1.226            +2.388 / +2.522            +1.245, +2.557
====  =========================  =========================  ==========================

The flow's SPEF reads 0.18 to 0.28 ns more on the packing loop and 0.13 to 0.15 ns more on the RS feedback. Sign-off's
slow SPEF carries ``*C_UNIT 1.12 PF`` and its typical SPEF ``1 PF``, and the typical one reads within 0.07 ns of the
flow's, so the gap is sign-off's scaling of the capacitance at the slow corner rather than the extractor. The
flow's SPEF is therefore optimistic at slow, and ``make d0-loops`` reads sign-off's (``D0_LOOPS_SPEF`` names another).

Placement and final layout
--------------------------

The packing loop gains from placement to the final layout because placement has had no timing repair, which the flow
first makes at the clock tree. Lane 0's worst path at placement has a data path of 6.385 ns and passes ``_31736_``, a
``sg13g2_nand4_1`` driving 56 fF at a slew of 1.027 ns, which record 30 named. On the final layout lane 3's worst
path has 5.473 ns from the clock pin, and lane 0's path still has a ``nand4_1`` (``_31699_``) driving 69 fF at
1.256 ns with 1.178 ns of delay, under the Liberty limit of 2.507 ns.

The RS feedback loses 0.9 ns. At placement the feedback fans out through inverters, and lane 0's worst path reaches
its stage in 4.052 ns. On the final layout lane 0's worst path leaves ``stage[124]`` through the feedback's XOR and
gate and then eight ``load_slew`` repair buffers (``sg13g2_buf_1``) in series, which take 2.75 ns before the
multiplier's XORs:

.. code-block:: text

   6    0.030    0.208    0.253    3.150 ^ _37925_/Y (sg13g2_inv_1)
   6    0.039    0.256    0.345    3.495 ^ load_slew4439/X (sg13g2_buf_1)
   ...
   3    0.012    0.092    0.226    5.897 ^ load_slew4028/X (sg13g2_buf_1)
   1    0.004    0.104    0.108    7.124 ^ _40440_/Y (sg13g2_nor2_1)
                                  1.545   slack (MET)

Both loops meet with room at 7.142 ns, so nothing is changed for this.

Narrower loops
--------------

The packing class's worst paths end at the control stage's ``c_index``, through the window's ready terms and the
stage's advance, not at the pointer. With the ends narrowed (``LOOPS_PACKING_TO=u_mapper.pointer``), the pointer
feedback keeps +2.203 ns at placement and +2.048 ns on the final layout (lane 3 both times). The plan's other
one-cycle count, ``remaining - load``, is not in the class. From ``remaining`` and the control stage to
``remaining`` it keeps +1.421 ns at placement (lane 2) and +1.373 ns on the final layout (lane 1).

Failures
--------

The script was seen to fail on three bad inputs, each with exit 2 from make:

.. code-block:: text

   make d0-loops LOOPS_RS_FROM=u_rs.stages
   loops: FAIL, lane 0 has no rs start register for the patterns u_rs.stages

   make d0-loops D0_LOOPS_SIGNOFF=build/signoff/enc4_d0
   loops: FAIL, no file build/signoff/enc4_d0/parasitics/slow_1p08V_125C.spef

   make loops ... LOOPS_RS_TO=u_rs.coefficient
   loops: rs          0 setup  slow_1p08V_125C      FAIL  no path from 129 to 128 registers
   loops: FAIL, 8 of 16 loop checks found no path

Not done
--------

- Only the slow corner is listed. Hold at fast is left to sign-off.
- The clock gate enables of the window halves (``u_low_gate``, ``u_high_gate``), which ``consume`` drives, are not
  ends of the packing class.
- The script does not check that the SPEF belongs to the DEF. The release build signs D0 off into
  ``build/signoff/enc4_d0``, so after it ``D0_LOOPS_SIGNOFF`` must name that folder.
- The listing judges no slack. It fails only where it finds no path or cannot read its inputs.

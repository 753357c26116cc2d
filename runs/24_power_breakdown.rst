24: Where A2's power goes, and what C0 attacks
==============================================

Run: sign-off of revision A2 in the clean build of release 1.3 (commit 09a805f, record 23), its power check on the
workload (``+test=workload +seed=1``, typical corner, 191,741 core cycles in 1,667,188 ns), summed by
``make power-breakdown CHECKS_SIGNOFF=<that run's folder>`` (``scripts/power_breakdown.py``). The rows of
``power/instances.tsv`` sum to 40.922 mW, 0.000% from ``power_mw``. The script fails on a row that it can't read and
on a sum more than 1% away: it failed on a copy with one field replaced by text (line 500) and on a copy cut to
1,000 rows (100% off).

Sign-off's own figures for A2, in mW:

=================  ======
figure             A2
=================  ======
power              40.922
clock              10.318
sequential         18.996
combinational      3.507
macro              8.100
internal           32.668
switching          8.239
leakage            0.015
=================  ======

By kind of cell (clock buffers are the tree builder's ``clkbuf_*`` and the memories' clock buffers; spare cells are
every ``spare_*`` cell, their flops included; hold buffers are the repair's ``hold*`` and the ECO stage's ``eco_hold_buffer*``):

===================  ======  ======  =======
kind                 cells   mW      share
===================  ======  ======  =======
flops                5,688   17.182  42.0%
clock buffers        1,299   10.280  25.1%
macros               12      8.100   19.8%
combinational cells  37,768  3.444   8.4%
spare cells          2,928   1.815   4.4%
hold buffers         396     0.062   0.2%
clock gates          16      0.038   0.1%
===================  ======  ======  =======

By unit, the four lanes together (lane by lane the units differ by less than 0.03 mW, except the RS encoder, 0.44 to
0.61 mW). Synthesis flattens the combinational cells, so they fall under "other top-level cells" and a unit's figure is
its flops and memories:

=====================  =====  ======  ===========================================
unit                   flops  mW      of it
=====================  =====  ======  ===========================================
clock buffers          ..     10.280  the whole tree of both clocks
tables (``u_tables``)  1,160  8.093   3.300 flops (464 in the word copies), two
                                      table memories a lane
DFB (``u_dfb``)        ..     3.324   the DFB memory, 0.83 a lane
other top-level cells  4      3.448   flattened combinational logic and repair
configuration          680    3.261   every flop of ``u_regs``
(``u_regs``)
mapper (``u_mapper``)  1,024  2.947
RS encoder (``u_rs``)  1,084  2.106   512 in the parity register
queue (``u_queue``)    756    1.955   512 in the entries
spare cells            ..     1.815   366 spare flops at 4.96 uW each
tone output            232    0.958
DFB writer             188    0.633
scrambler, fill, rx    356    1.350
AHB half and bridge    198    0.628   bridge core side 0.418
=====================  =====  ======  ===========================================

Flops: synthesis gave A2 5,689 flops (``dtu_enc4.kinds.txt`` of A2's copy), against the plan's estimate of about
5,000; the layout adds 366 spare flops. A flop clocked on every edge and loading rarely costs 4.5 to 5 uW at sign-off
(the configuration registers, the table copies), and one behind A2's gates 0.05 to 0.12 uW (the RS coefficients,
the table words of the inactive table).

Memory accesses on the workload, per lane, counted by ``scripts/sram_accesses.py`` in the dump of the workload run on
A2's copy (``make power-activity``): a port is read or written at a rising edge of its clock with its memory enable
and its read or write enable high.

==================  =================  =======================  =================
memory              reads              writes                   clock edges
==================  =================  =======================  =================
DFB, port A         0                  92,160                   108,722 to 108,959
DFB, port B         22,578             0                        the same
table 0             512 to 1,536       1,024                    191,741
table 1             20,992 to 22,016   1,088                    191,741
==================  =================  =======================  =================

Each lane runs 45 symbols of 2,048 bytes. The tables give one read a tone word, about 22,500 a lane in all, which
is the plan's 512 a symbol. The DFB writer writes every byte in its own access with a byte mask, so port A is
enabled 2,048 times a symbol, four times the plan's 512 words. C0 keeps every memory access as A2 makes it, since
C0's copy is proved equal to A2's with the memories compared at their pins.

Against the plan's estimate: the macros take 8.1 mW, not about 14, since the workload's 45 symbols a lane fill 92,205 of its
191,741 cycles, about half the full symbol rate; the flops take 17.2 mW and the
spare flops 1.8 more, against about 14 for 5,000 flops; the clock tree's buffers and wires take 10.3 mW, which the
plan did not estimate. The 4.9 mW to recover therefore lies in the flops that load rarely and in the tree below
them, as the plan assumed, with the spare flops as a third share.

Shares that each measure of C0 attacks:

==============================  =============================================  =========
measure                         share attacked                                 A2, mW
==============================  =============================================  =========
register-bank gates             flops of the banks that load on an enable,     11.3 of
                                3,078 flops in 101 banks; their leaf buffers   17.2
spare-flop region gates         spare flops                                    1.8
clock tree, fewest buffers      clock buffers and clock wires                  10.3
short high-activity nets        switching power of logic                       2.3
small hold repair               hold buffers                                   0.06
==============================  =============================================  =========

The plan's measures can reach 36.0 mW: the banks that load rarely and the spare flops hold about 13 mW of flop
power alone.

The flow's own power report (``make power-report``, ``scripts/power_report.tcl``) on A2's final layout with the
same dump gives 36.23 mW: clock buffers 10.37, registers 10.44, spares 1.04, combinational 6.17, macros 8.10, hold
buffers 0.07. It reads a register's clock pin at the Liberty table's energy (21.5 fJ a cycle for a quiet
``sg13g2_sdfrbpq_1``), where sign-off's per-instance power gives 43.1 fJ; its combinational figure is high, since
81% of the pins take propagated activity. The report therefore compares stages and measures with each other, and
sign-off's figure is the one that counts.

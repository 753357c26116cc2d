First synthesis at four lanes
=============================

The first synthesis of the whole RTL with ``LANES`` = 4 ran at 8.695 ns with registers kept, before the RTL's first
commit (the sum of ``rtl/*.sv`` in file-list order was 6e36a9744575). Its cell count by kind, from
``build/synth/dtu_enc.kinds.txt``:

============  ======  ==========
kind          cells   area um2
============  ======  ==========
logic         27,969  273,532
flops          5,428  265,917
ties              54      392
buffers        1,834   17,039
clock gates       16      494
macros            12  1,803,420
total         35,313  2,360,793
============  ======  ==========

Logic and flops alone come to 33,397 cells, against the plan's 26,000 before the clock tree and the 30,000 planned as
placed. Flops are half of the standard-cell area, about 1,350 a lane: the word-0 copies, the registered table and DFB
read data, the prefetch queue, the window, and the encoder's coefficients and LFSR. The requirements accept three
lanes if the trial synthesis runs over, so ``LANES`` was set to 3.

The synthesis estimate met 8.695 ns by 0.03 ns, on the path from the mapper's bit pointer to the prefetch queue.
With ideal clocks and no repair the worst slack was -1.50 ns, in the packing loop (``remaining`` from the table
select).

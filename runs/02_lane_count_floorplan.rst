Floorplan trials at four and three lanes
========================================

Both lane counts were taken through global placement on the netlist of the first synthesis (four lanes) and on its
three-lane synthesis, without spares, before the RTL's first commit.

=========  =======================  ======================  ===========  ===========================
lanes      die um                   core um                 utilization  placed WNS at slow
=========  =======================  ======================  ===========  ===========================
4          1,786.08 x 2,857.68      1,765.92 x 2,835.00     52.5%        +0.617 ns
3          1,606.56 x 2,574.18      1,586.40 x 2,551.50     49.1%        -0.66 ns
=========  =======================  ======================  ===========  ===========================

At four lanes the strips came out at 801, 635, 635 and 635 um, and global route after the clock tree left 2 overflowed
tracks. At three lanes every lane is stacked, and three stacks of about 812 um plus the 120 um north strip need
2,556 um. The 52% outline at 1.6:1 is only about 2,460 um tall, so the outline script grew the core and utilization
fell to 49%, under the target. The review of the three-lane fallback had checked only the width.

With stacked lanes the macros lie at the west end and the logic area east of them reaches the north edge, so the AHB
slave, the bridge and the strobe registers can sit at the top of that area, under the AHB pins. The three-lane
floorplan therefore has no separate north strip, and the lanes share the full core height.

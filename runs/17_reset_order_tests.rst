Reset-order fix: release-order sweep and core reset during writes
=================================================================

Record 14 found that a write in the AHB half's first cycle after ``ahb_hresetn`` rises can be answered ERROR and
still be performed. The fix (``eco/reset_order_fix.patch``) holds the AHB half's request until a flag has counted the
two edges in which the core-state synchronizer still shows its reset value. The patch also carries the testbench
change, two new bench runs written from *Interface*, section Reset order:

- ``+test=reset_order`` moves the release of ``ahb_hresetn`` across that of ``core_rst_n`` from 60 ns before to 60 ns
  after, in steps of 1 ns, with both resets at their minimum length. The offset is the rise of ``ahb_hresetn`` less
  that of ``core_rst_n``. Registers and a table word get random contents before every pair of resets. For each
  offset, each start edge 1 to 3 and each order (write first, read first), four transfers run back to back on one
  register and one table word, 726 pairs of releases in all. Each response and its last cycle is checked against
  the specification's table, a transfer answered ERROR must not have been performed, one answered OKAY must have
  taken effect, and every read must return its own register's or word's value.
- ``+test=core_reset_write`` asserts ``core_rst_n`` in each core cycle of a register write and the read behind it
  (0 to 38 cycles) and of a table write and its read (0 to 40), and checks the outcome that the specification gives:
  ERROR or OKAY, every register of the lane at its reset value after the release, and the table word old or new.

Without the fix
---------------

``make reset-order-sweep`` builds B1's first stage and A0 with the patch's testbench part alone and runs the sweep in
Verilator and in the simulator. It passes only where the sweep fails. All four runs gave the same result::

    reset order: 41 of 121 offsets fail (726 pairs of releases), offsets in ns: -30, -28, -25 to 12, 14
    reset order: 41 pairs with ERROR answered but performed
    reset order: 12 pairs with read with another transfer's data
    reset order: 25 pairs with response or wait outside the table
    reset order: 6 pairs with wrong value

Every failing pair had its first transfer sampled at edge 1. Offsets -29, -27, -26 and 13 passed at the core clock's
phase that they fell on. Two of the failures::

    reset order offset -30.00 ns, s 1, write first at 0x9ab8, core at edges 1 to 12 RRrrrrrrrrrr:
        0x9ab8 holds 0x74efdb1f after both resets, expected 0x004f0479
    reset order offset -24.00 ns, s 1, read first at 0x1104, core at edges 1 to 12 RRrrrrrrrrrr:
        read 0x1104 returned 0x4553ca31, expected 0x00000000

The second is a read that got the data of the table write before it. The fault thus needs ``core_rst_n`` to rise
from 14 ns before to 30 ns after ``ahb_hresetn``, that is ``ahb_hresetn`` released from 30 ns before to 14 ns after
``core_rst_n``. Record 14 gave the window the other way round, as ``ahb_hresetn`` 12 ns before to 28 ns after.

``make reset-order-workaround`` runs the same sweep on the same two copies from start edge 2 on
(``+test=reset_order_late``). It passed at every offset in both simulators on both blocks, which is the workaround
in the integration notes: no transfer sampled at the first edge after ``ahb_hresetn`` rises. The target failed once,
as it must, in both simulators, on A0's sweep copy with its ``reset_order_late`` run made to start from edge 1 again
(41 offsets failing in each). On the first try of that, the Verilator build in the existing copy converted the edited
testbench but kept its old binary, so only the simulator's run failed; the next build recompiled it. Release and CI
builds start from an empty build folder, and both sweep targets now delete their old logs first.

With the fix
------------

``make b2-bench`` and ``make enc4-a2-bench`` ran every bench run of each copy in Verilator and in the simulator, and all
passed, the new runs included (3 min 24 s and about 4 min for the whole targets)::

    reset order: 0 of 121 offsets fail (726 pairs of releases)
    reset order: sampled at edge 1 or 2, 286 ERROR and 198 OKAY; from edge 3, 341 ERROR in cycles n and n + 1,
        0 in n + 1 and n + 2, 2079 OKAY

The sweep itself takes about 0.5 s in Verilator and 2 s in the simulator. Both new runs also passed in the simulator
from its two-state random start with seeds 1 and 2 on the B2 copy. Sign-off's bench check passed 16 of 16 items on
each copy.

Mutant draws
------------

======  =====================  ==============  ==============  ======================================
copy    draw                   all modules     control logic   survivors
======  =====================  ==============  ==============  ======================================
B2      default                27 of 30        20 of 20        13, 18, 23
A2      default                27 of 30        20 of 20        14, 16, 19
B2      seed 3                 27 of 30        19 of 20        17, 27, 30, 103
B2      seed 4                 24 of 30        17 of 20        3, 10, 11, 12, 16, 19, 95, 98, 106
======  =====================  ==============  ==============  ======================================

Every survivor has the number and reason that ``tb/mutants.rst`` gives for the base or the derivative, most of them
fill-path mutants that cannot show while the fill bits are 0. Seed 4 misses the bar of 26 as it did on the base.
Mutant 3, the request synchronizer's first stage without its reset, has a new reason: no request is left high where
the core half can first sample it. No draw held a mutant of the new flag. Of two made by hand, counting one edge
instead of two was caught at 41 offsets, and the flag without its reset survives, because every edge during the AHB
reset of at least 4 cycles loads it with 0.

Not checked
-----------

- The sweep never reaches the row "ERROR in cycles n + 1 and n + 2" at offsets up to 60 ns. Only
  ``core_reset_write`` reaches it, 3 times.
- The testbench takes either core state at an AHB edge within 0.5 ns of the core reset's fall or of the core's first
  running edge. Metastability itself is not modelled.
- A core reset during a write was run with the AHB half running only, not together with an AHB reset.
- The copies now list 12 bench runs, sign-off's maximum. B3 adds the tail fill's run, and ``eco/tail_fill.patch``'s
  hunk on the list of runs no longer applies after this patch. Both are open for B3.

Reset-order tests in one bench run, and both resets together
============================================================

Sign-off allows at most 12 bench runs. With the swap-late run, the reset-order patch's two runs and the tail fill's
run, B3 and A3 would have listed 13, and ``eco/tail_fill.patch`` did not apply after the reset-order patch, because
its hunks on the list of runs and on the list of test cases expected ``late`` to be last. The bench now takes a list
of tests in one ``+test=`` value, separated by commas, and runs each from the bench's initial state and its own
resets. The reset-order patch lists one run, ``+test=reset_order,core_reset_write,reset_both``, before
``+test=resets``, and puts its test cases at the head of the case list. Its RTL part is unchanged, so B2's and A2's
layouts stand. The three patches apply with ``--fuzz=0`` in the order swap-late, reset-order fix, tail fill, also
through the derivative's script. B1's copy is unchanged byte for byte in its RTL, testbench and design description,
and ``eco/swap_late.patch`` and ``eco/tail_fill.patch`` are unchanged. B2 and A2 list 11 runs, B3 and A3 12. The runs
were made on commit 4abb997's patch (``make b2-bench``, ``make enc4-a2-bench`` and the same bench on the B3 and A3
copies, 4 threads).

Combined runs
-------------

==========================  ===================================================  ===============================
run                         tests                                                replaces
==========================  ===================================================  ===============================
``reset_order,``            release-order sweep (record 17), core reset in each   the runs ``reset_order`` and
``core_reset_write,``       core cycle of a write (record 17), both resets in     ``core_reset_write``
``reset_both``              each core and AHB cycle of a write (below)
==========================  ===================================================  ===============================

Each test in the combined run keeps its checks. The run prints each test's own error count and ends on one verdict.
The sweep in it gives record 17's counts exactly (0 of 121 offsets fail, 726 pairs). Run inside the combined run,
``core_reset_write`` starts later than alone, so its measured spans differ: 0 to 35 and 0 to 40 core cycles here
against 0 to 38 and 0 to 40 in record 17. Each still runs from the address phase to past the end of the read, by its
own measurement. ``make reset-order-sweep`` and ``make reset-order-workaround`` run the single tests as before and
passed as before (41 of 121 offsets without the fix, 0 of 121 with the workaround).

The combined run fails on what its parts caught:

========================================  ===========================================================================
case                                      combined run
========================================  ===========================================================================
B1 stage 1 and A0 without the fix,        BENCH FAIL in both simulators: sweep 41 of 121 offsets, ``reset_both`` 49 of
reset-order tests added                   122 releases; ``core_reset_write`` passes, as in record 17
B2, flag loaded with 1 (by hand)          BENCH FAIL in both simulators, the same figures
B2 default draw, mutant 6                 FAIL in all three tests (``core_in_reset`` case match stuck at 0)
B2 default draw, mutant 14                FAIL in all three tests (``request_write`` inverted)
B2 default draw, mutant 15                fails on the watchdog (``abandon`` stuck at 1, no transfer completes)
B2 default draw, mutant 16                fails on the watchdog (request synchronizer's first stage stuck at 0)
B2 default draw, mutant 19                FAIL in all three tests (core reset synchronizer's first stage stuck at 0)
no mutant                                 BENCH PASS
========================================  ===========================================================================

The mutants were run from sign-off's own mutant folder of the B2 copy (``--only bench,mutants``, 27 of 30 and 20 of
20, survivors 13, 18 and 23 as in *Mutants that the ports cannot show*) with the combined run alone, in Verilator
only. A hang counts as caught in sign-off's mutant check.

Both resets together
--------------------

``reset_both`` asserts ``core_rst_n`` and ``ahb_hresetn`` at the same instant, each for its minimum length (80.1 ns,
4 ``ahb_hclk`` and 9 ``core_clk`` cycles). ``core_rst_n`` rises then and ``ahb_hresetn`` at the next falling
``ahb_hclk`` edge, so 0 to 20 ns later. The fall is placed in each core cycle (0 to 38 for a register write, 0 to 40
for a table write) and in each AHB cycle (0 to 18 and 0 to 19) of a write and the read behind it, from before the
address phase to past the end of the read. From the first edge after the release, even releases write and read a
second address and odd releases read the written one, and both then write and read another lane's register. The
test checks against *Interface*, sections Resets and Reset order:

- a transfer in flight either completed with OKAY before the fall or got no response;
- each response after the release follows the table of the section Reset order;
- a write after the release is performed exactly when it is answered OKAY, and every read answered OKAY returns its
  own address's value;
- every register of the lane reads its reset value after the release;
- the table word is old or new, and new if its write completed before the fall.

======================================  ==========  ==========  ============================================
copy                                    Verilator   simulator   combined run
======================================  ==========  ==========  ============================================
B2 (11 runs)                            11 pass     11 pass     0 of 121 offsets, 0 of 119 releases fail
A2 (11 runs)                            11 pass     11 pass     same
B3 (12 runs)                            12 pass     12 pass     same
A3 (12 runs)                            12 pass     12 pass     same
======================================  ==========  ==========  ============================================

Of the writes that both resets cut off, 28 were on a register and 30 on a table word, of which 16 kept the new value
and 14 the old one, which the specification leaves open. The first transfer after the release got ERROR 62 times and
OKAY 57 times. No case fails on the patched copies. Without the fix the faults are writes answered ERROR and still
performed::

    both resets in core cycle 2 (17.69 ns) of the register write 0x1210, write first, core at edges 1 to 8 Rrrrrrrr:
        0x1208 holds 0x0554056b, expected 0x00000000 after a write answered ERROR

The specification leaves open whether a register write that the resets cut off was performed before the reset,
which the reset then clears, so it cannot be seen. It gives no release order for resets that fall together. The test
releases ``ahb_hresetn`` on a falling ``ahb_hclk`` edge, as the bench's other tests do.

Mutant draws on B3 and A3
-------------------------

The default draws (``signoff run ... --only bench,mutants`` on configurations that point at the B3 and A3 copies):

======  ============  ==============  ==========
copy    all modules   control logic   survivors
======  ============  ==============  ==========
B3      30 of 30      20 of 20        none
A3      28 of 30      20 of 20        16, 17
======  ============  ==============  ==========

B3's fill survivors of B2 (13, 18 and 23) are caught once the fill is live. A3's 16 is the derivative's default 16
(``run_last`` never reset). A3's 17, lane 3's fill-enable tie-low net stuck at 0 at the enable inverter's input, also
survived A1's draw. After the tail fill that net is driven by a kept tie-low cell, so the mutant changes nothing; it
is listed in *Mutants that the ports cannot show*.

Not run or not covered
----------------------

- No skew between the two falls of ``reset_both``, and no AHB release before the core release in it (only the
  sweep, whose resets fall apart, has that order).
- Each fall point gets one order of transfers after the release, by parity.
- A table write performed after the release cannot be told from one performed before the reset, since both old and
  new values are allowed. Only the register case and the second address show it.
- Metastability is not modelled, as in the sweep.
- The mutant runs above were in Verilator only, and mutants 15 and 16 end on the watchdog, not on a check.
- Gate-level runs and coverage with the new patch come from the sign-off runs of records 20 and 23, not from this
  record.

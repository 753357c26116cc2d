FILL after the last tone and the seed-4 survivors
=================================================

Two open items of the testbench were closed on the base, both B1 copies and the derivative. The RTL is unchanged.

FILL at the edge after the last tone
------------------------------------

The interface specification defines ``FILL`` between symbols, from the edge after a symbol's last tone enters the
tone output register. No run read it at that edge, because every read was started after the last tone had been seen.
The fill scrambler applies a step one edge late and reads the register through a select that adds the pending step,
so that select was never exercised by a read.

The resets run now does it on every lane after the timed starts. Since the core reset no table is active, so strobes
every second edge start nothing and hold the lane's accesses. A read of ``FILL`` is started after the first strobe,
and the strobes go on past the transfer's 12-cycle bound, so the read waits at the lane. The last strobe swaps in a
one-tone table, whose tone enters two edges later, and the read is performed at the next edge. It must return
0x0007FF, the state after one step. The test checks that the tone entered exactly two edges after its strobe and that
the hold outlasted the bound, and fails as a bench fault otherwise. The AHB master accepts a longer hold for that one
transfer, because the specification lets strobes closer than three cycles hold an access for as long as they go on.

The check was run on a scratch copy of the tree in which the read path's select of the fill scrambler was made
constant 0 (``pending ? ~inverted_ahead : ~inverted_state`` with ``pending`` replaced by 0), built with Verilator as
``tools/sim.mk`` builds the bench::

    cd /var/cache/dtu_enc/tbmut/fillmut && fillmut/obj_v/Vdtu_enc_tb +test=resets +seed=1 +period_ns=8.695
    ERROR 91355.0 ns: lane 0 FILL at the edge after the last tone: read 0x007fffff, expected 0x000007ff after 1 tone
    ERROR 93775.1 ns: lane 1 FILL at the edge after the last tone: read 0x007fffff, expected 0x000007ff after 1 tone
    ERROR 96215.1 ns: lane 2 FILL at the edge after the last tone: read 0x007fffff, expected 0x000007ff after 1 tone
    BENCH FAIL (3 errors)

The simulator failed the same run with the same three lines. The other eight runs passed on that copy, so no earlier
check saw the fault. Copies of B1 and of the derivative with the same change failed on all three and all four lanes.

Seed 4's survivors
------------------

The seed-4 draw (``signoff run signoff/dtu_enc.toml --only bench,mutants --seed 4 -j 4``) was first rerun on a copy of
the committed tree. It caught 23 of 30, one fewer than the figure of 24 in the list of mutants: mutant 26,
``need_high`` stuck at 0 in lane 0's mapper, had been caught only by the timing of the other lanes' traffic, which an
earlier change to the corners run had moved. That mutant sends a tone reaching into the window's high word before the
word is valid. Loads of 8, which every starved case used, never cross a word boundary. A slow link (40% valid) under
loads of 12, started on an empty buffer, now closes each lane's restarts, and catches it.

Of the nine survivors that the list names, none could be caught by a check that the specification supports. Mutants
12 and 16 change only fill bits, which are 0 in the base. Mutants 10, 19, 95 and 106 lose a reset on a register that
the lane clock reloads before any byte or tone depends on it. Mutants 11 and 98 reload unchanged coefficients,
because the parity count is taken from ``CODE`` only when ``ENABLE`` rises, which the corners run's ``CODE`` write
while running confirms. Mutant 3 does show at the ports, but only in the effect of a write answered ERROR: the
listed reason was wrong, since the AHB half launches a request in its first cycle after an AHB reset even while the
core is in reset. A sweep of the release order outside the testbench gave these outcomes for a write in that cycle:

=====================================  ===========================  ===========================
``core_rst_n`` rise after the AHB's    unchanged RTL                mutant 3
=====================================  ===========================  ===========================
48 to 16 ns before                     OKAY, written                OKAY, written
12 ns before to 28 ns after            ERROR, written               ERROR, written
32 to 40 ns after                      ERROR, not written           ERROR, written
44 and 48 ns after                     ERROR, not written           ERROR, not written
=====================================  ===========================  ===========================

The specification does not say whether a write answered ERROR around the core reset's release takes effect, so a
check that judged it would fail the unchanged RTL too. The reasons in the list of mutants were corrected for mutant 3
and sharpened for 11 and 98.

========================  =========================  =========================  ================================
draw                      before                     after                      folder after
========================  =========================  =========================  ================================
base, seed 4              23 of 30, 17 of 20         24 of 30, 17 of 20         ``build/signoff/t_mut4``
base, default             27 of 30, 20 of 20         27 of 30, 20 of 20         ``build/signoff/t_mut_default``
base, seed 3              27 of 30, 18 of 20         27 of 30, 18 of 20         ``build/signoff/t_mut3``
derivative, default       27 of 30, 20 of 20         27 of 30, 20 of 20         ``build/signoff/t_enc4_mut``
========================  =========================  =========================  ================================

The seed-4 figure before is the rerun in ``build/signoff/t_mut4_head``. The other figures before are the list of
mutants' own, not rerun. The seed-4 draw stays under the bar of 26, with six survivors that the ports of the base
cannot judge.

The base's sign-off bench passed 13 of 13 runs in 25 s (``build/signoff/t_bench`` before the slow-link case, and again
within each draw). Every run of the two B1 copies (``make b1-bench`` into ``build/t_b1``) and of the derivative
(``make enc4-bench`` into ``build/t_enc4``) passed in Verilator and in the simulator. The resets run also passed in the
simulator from three random start states.

Open
----

The derivative's draw ran on a copy of its sources in a scratch tree, not on ``build/enc4``, whose sources differ only
in the testbench. The B1 copies' mutant draws, gate-level runs and coverage were not run. The effect of a write
answered ERROR at the core reset's release is not specified, and the unchanged RTL performs it in a window of about
40 ns. No run starts a transfer in the AHB reset's first cycle while the core reset is still to be released, so the
testbench never meets that window.

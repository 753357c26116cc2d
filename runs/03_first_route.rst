First routed layout and first whole sign-off run
================================================

The three-lane RTL of commit 3035b65 with the layout scripts of commit 4bb66cf was synthesized (27,212 cells) and
taken through the clock tree, global and detailed routing, fill and GDS, at 8 threads. The whole sign-off run
(``signoff run signoff/dtu_enc.toml``, folder ``build/signoff/full1``) followed on that layout, with the configuration
of commit b3d53f5.

Clock tree
----------

The first tree, built without a skew bound, spread the core_clk insertion delay from 1.15 to 1.88 ns over 12 levels.
That delay counted against the port budgets and made the ``tone_first`` output the worst path. With the skew bounded
the tree builder's estimate became 1.589 to 1.711 ns (123 ps) over at most 10 levels, and the SRAM clock pins arrive 0
to 90 ps ahead of their ``DOUT`` registers. A buffer distance of 200 um at the root grew the tree to 36 levels and about
3 ns, so none is set.

Global route
------------

The register buses from the bridge at the top run down the die beside the macro stacks. Without room there, the mouth
of lane 1's shared channel was 101% full and 5 tracks overflowed. A strip of 45 um east of each stack is kept free of
logic, and global route then had no overflow, with the tightest area at 88%. A 30 um strip left one track over.

Figures
-------

======================  ================  ======  ========  ======  ================
stage                   setup WNS / TNS   hold    overflow  DRC     cell area um2
======================  ================  ======  ========  ======  ================
placement               +1.067 / 0        -0.183  ..        ..      578,420
clock tree              +1.057 / 0        +0.101  ..        ..      584,081
global route            +1.147 / 0        +0.100  0         ..      586,906
final, flow extraction  +1.141 / 0        +0.063  ..        0       587,036
sign-off                +1.135 / 0        +0.033  ..        0       587,040
======================  ================  ======  ========  ======  ================

Setup is at the slow corner and hold at the fast one. The worst setup path in sign-off runs from lane 1's DFB
``B_DOUT`` to the prefetch queue's register, and the worst hold path from the bridge's write data into
``A_DIN[57]`` of lane 2's table 0. Antenna repair after global route added 11 diodes, and detailed routing ended with
no violation.

Sign-off
--------

The verdict was SIGNOFF FAIL, with 20 checks passed. Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 856 s
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 414 crossings with no [[crossing]] entry
    FAIL  structure    5 of 6 items passed
            fail unread_input: ... ahb_htrans[0]
    ERROR bench        0 of 1 items passed
            error run: the bench does not build
    figures: synth_cells=27212 die_area_um2=3.8764e+06 core_area_um2=3.7914e+06 setup_slack_ns=1.1346 hold_slack_ns=0.033435

The testbench was not finished, so bench, coverage, mutants, gatesim, power, IR drop and the goals could not run, and
count as failed. The crossings were then listed (commit 85f48c5): request and acknowledge and each half's reset state
as synchronizers, address, write data and read data as qualified by them. ``ahb_htrans[0]`` is allowed as unread,
since bit 1 alone tells a transfer from IDLE or BUSY. ``signoff run --only crossings,structure`` then passed both.
DRC checked the kit's main and extra rules but not density.

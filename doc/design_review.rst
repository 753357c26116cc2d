Design review
=============

The design review works concrete cases through the architecture before design work starts, and keeps every fault that
it can show with a failing case. Each fault was fixed in *DTU encoder array: architecture* or in *Interface*, or is
listed as open with its reason.

The table gives the failing case, its severity, the fix or the reason for none, and the run that covers it. Testbench
runs are named by their plusarg (``+test=NAME``). Rows R14 to R18 come from a second reading of the fixed
architecture, and R19 from the change to three lanes after the first synthesis. Rows F1 to F3 come from the review of
the respin design-in, which closes R16, rows D1 to D3 from the review of the four-lane derivative, rows G1 to
G4 from the review of the reset-order fix, rows P1 to P5 from the review of the power-recovery mask set C0, rows S1
to S4 from the review of the speed grade D0, and rows M1 to M5 from the review of the single-port memories of E0.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a registered ``tone_ready`` that is low in cycle c only, the output register loads tone n + 1 at edge
       c + 1 although tone n was not taken, so that tone is lost. Holding each tone until the registered ready confirms
       it halves the rate to about 4,100 cycles a symbol.
     - serious
     - ``tone_ready`` drives the hold enable of the tone output register directly. One multiplexer level fits the
       4.1 ns left of the tone link budget.
     - ``+test=backpressure``, with ``tone_ready`` low for 1, 2 and 3 cycles inside symbols and every tone compared
       with the reference model.
   * - R2
     - The bit pointer advanced by the load, so leftover bits used up the next frame. With F = 1 and 2,048 tones of
       load 12 the next symbol started at byte 3,072, and with F = 2,000 and 48 leftover tones of load 8 every symbol
       skipped 48 bytes.
     - serious
     - The pointer advances by the bits taken, the smaller of the load and the remaining bits, and refill stops at the
       frame's last word. The saturating count of remaining bits is a second one-cycle loop.
     - ``+test=leftover`` with F = 1, F = 2,000 under loads of 8, and 8F equal to the table's bits less 1 to 11. The
       reference model checks the same cases. Setup timing of both loops in the sign-off run.
   * - R3
     - Counting strobe, table address, SRAM capture, ``DOUT`` register, table select, pointer and extraction puts the
       first tone at edge 6. That leaves no margin against the limit of 6, and a register stage for the 1 mm route
       from table A makes it 7.
     - serious
     - Each lane keeps a register copy of entries 0 to 3 of both tables, written together with the table. The first
       tone is in the output register at edge 2, and a 2,048-tone symbol ends at edge 2,049.
     - ``+test=first_tone`` (``first_tone_cycles`` at most 6, with and without a swap) and ``+test=workload``
       (``symbol_cycles`` at most 2,060).
   * - R4
     - Scrambler tail fill took 12 spare gates a lane, 48 in four lanes, against 30 for one change. The limit had been
       read per lane, which turned the requirement around.
     - serious
     - In the base every tail-term bit is a kept select cell with its fill input on a kept tie-low cell, so the respin
       only moves the 12 fill nets a lane onto scrambler state in metal. The limit is counted per change over all
       lanes. The swap-late flag takes 24 gates.
     - The respin's ECO run, which counts the spare gates of each change over all lanes. The base sign-off run, which
       must keep 1 ns of setup slack from the scrambler state to the tone output register.
   * - R5
     - A registered ``ahb_hreadyout`` fed only by registered inputs cannot depend on the current transfer. If it is
       high by default a read completes with stale data, and if it is low an IDLE transfer gets a wait state, which
       AHB-Lite does not allow.
     - serious
     - The address-phase inputs are decoded straight into ``ahb_hreadyout`` and the address registers, within 9.4 ns
       of the 10 ns budget.
     - ``+test=ahb`` with IDLE and BUSY transfers under ``ahb_hsel``, and back-to-back reads and writes.
   * - R6
     - With a two-stage synchronizer on ``ahb_hresetn``, a write in the first cycle after release meets address
       registers that are still in reset while ``ahb_hreadyout`` is high, and is lost with an OKAY response.
     - serious
     - The fabric releases ``ahb_hresetn`` synchronously, and it resets the AHB half of the bridge directly. Only the
       core half sees a synchronized copy.
     - ``+test=resets`` with a write and a read in the first cycle after each reset, and each reset alone in
       mid-traffic and mid-access.
   * - R7
     - With three lanes the core is about 1,498 um wide, but two tables side by side with their halos need 1,609 um.
     - serious
     - The floorplan script derives the arrangement from ``LANES``. With three lanes every lane takes the stacked
       arrangement of lane 0.
     - A flow run through global placement with ``LANES`` = 3, held to outline, macros and keep-out by the
       floorplan check.
   * - R8
     - In the swap cycle the select changes at edge 1, so a bridge write issued with the old select and the mapper's
       read of the new active table reach the same macro at edge 2.
     - moderate
     - The lane holds every bridge access in the strobe cycle and the cycle after it. A table write lands in the table
       that is shadow in the cycle in which it is performed.
     - ``+test=swap_collision`` with a table write in every cycle from 3 before to 3 after a swap strobe.
   * - R9
     - Lane 0's shared channel of 60 um had to carry 2 x 348 pins and 128 ``DOUT`` registers, less than the 40 um a
       side that had failed global route. With 60 um a table the stack is 812 um tall against a strip of 760 um.
     - moderate
     - The shared channel is 120 um. Lane 0's strip is 812 um and the other strips 603 um with 172 um logic bands,
       2,741 um of the 2,750 um core.
     - Global route of the full floorplan with no overflow, with its congestion map.
   * - R10
     - The cell estimate left out about 1,800 tied macro pins and a tie cell for every flop without a reset.
     - moderate
     - Tied pins share tie cells within a fanout of 8, about 60 cells a lane. Every flop has a reset, and the ties are
       part of the estimate.
     - The first synthesis run, with its cell count by kind (logic, flops, ties, buffers).
   * - R11
     - The AHB domain has about 100 flops against about 300 on a core chain, so nine chains cannot be balanced to
       within 10%.
     - moderate
     - The 10% rule applies to the eight ``core_clk`` chains. The ``ahb_clk`` chain is about a third as long.
     - The scan shift simulation through every chain, which reports the chain lengths.
   * - R12
     - Spares of 3% of cell area cannot give one flop and five gates in each 100 um square. The 255 squares need about
       28,000 um2, near 5% of cell area.
     - minor
     - Spares are sized by the density rule, above the 3% floor, and their area is part of the outline.
     - The spare count for every 100 um square of the placed design, with the share of cell area.
   * - R13
     - Metal5 over the macros was taken to be free apart from the pin edges, but the Metal4 supply pins of each macro
       run its full height.
     - minor
     - Metal5 straps cross every macro at a regular pitch, and west-east signals pass between them.
     - The power grid and static IR drop checks of the sign-off run.
   * - R14
     - An AHB reset during an access could clear the crossing address or data registers while the core half reads
       them, so a lane could act on a partly cleared address or data word.
     - serious
     - The crossing address, write-data and read-data registers have no reset and change only while the handshake is
       idle. The minimum reset lengths of 4 ``ahb_hclk`` and 9 ``core_clk`` cycles cover an access in flight.
     - ``+test=resets`` with each reset at its minimum length, alone and together, in each cycle of a crossing.
   * - R15
     - A strobe that arrives before the previous symbol has sent its last tone, and a DFB that runs empty inside a
       symbol, had no defined outcome, so neither could be checked.
     - moderate
     - *Interface* now defines both. An early strobe ends the symbol, drops its unsent tones, discards the rest of its
       frame and sets ``OVERRUN``. On an underrun the mapper waits with ``tone_valid`` low, sets ``UNDERRUN`` and
       skips no bit.
     - ``+test=corners`` and the reference model's checks. ``+test=workload`` reports ``underruns`` = 0.
   * - R16
     - Leftover bits filled from the live scrambler state repeat one value while the DFB is full, because the
       scrambler stops with the DTU link. The value then depends on the link's timing, and no model can predict it.
     - serious
     - Closed by a fill rule of its own, in *Interface*, section Fill scrambler. Each lane has a fill scrambler that
       steps once for each tone sent and returns to its start state when the lane stops, so the fill depends only on a
       tone's place in the lane's tone stream. The base builds it behind a fill enable held at 0, so its tones keep
       the zero fill, and reads its state back in ``FILL``. The fill itself arrives in revision B1, where a metal
       change sets the enable (rows F1 to F3).
     - ``+test=leftover`` checks the zero fill of the base. The reference model's checks of the fill sequence and of
       each fill bit in both revisions. The base testbench reads ``FILL`` between symbols, and the B1 testbench checks
       every fill bit.
   * - R17
     - After a core reset the word-0 copies are zero while the SRAMs keep their data, so a swap to an unwritten table
       would send its first four tones from zeros and the rest from old entries.
     - serious
     - A core reset marks both tables invalid. A swap is refused with ``SWAP_ERR`` until entries 0 to 3 of the shadow
       table have been written.
     - ``+test=resets`` with a swap after a core reset, with and without the first two window words written. The
       reference model checks the refusal.
   * - R18
     - The encoder wrote whole DFB words, so when the DTU link paused the last one to three bytes of a partial word
       stayed in the encoder, and the mapper could not send them.
     - serious
     - Each byte is written with a byte mask as soon as it is encoded, and the write pointer counts bytes. The next
       frame reads its first word again, since that word may have been partial when it was first read.
     - ``+test=backpressure`` with ``dtu_valid`` pauses at every byte position of a word.
   * - R19
     - The first synthesis at four lanes gave 35,313 cells, so the design moved to three lanes, all stacked. Three
       stacks of about 812 um and a 120 um north strip need 2,556 um, but the 52% outline at 1.6:1 is only about
       2,460 um tall. A three-lane trial placed at 49% utilization, under the target.
     - serious
     - With stacked lanes the logic area east of the stacks reaches the north edge, so the AHB slave, the bridge and
       the strobe registers sit at the top of it, under the AHB pins, and there is no separate north strip.
     - The floorplan check on the placed design (utilization, outline, keep-out, pin sides, macro orientation), and
       global route of the three-lane floorplan.

Respin design-in
----------------

The change that gives the tail fill a rule of its own was reviewed in the same way, against the requirements, the
respin part of *DTU encoder array: architecture*, *Interface* and the RTL as built. It adds a fill scrambler to each
lane, built in the base behind a fill enable that the respin sets in metal, and it keeps the nets that the swap-late
flag taps as named cells with live loads. This replaces the tie-low fill inputs of R4. The three-lane floorplan without
a north strip (R19) was read in the same round, and no fault was found in it.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A kept tie-high cell that has no load in the base, left for the respin to connect, is removed by the layout
       flow's dead-logic step at floorplan, because the keep mark of synthesis does not reach the layout. The respin
       then finds no cell, and adding one changes Activ, GatPoly and Cont, so the XOR against the base fails. The same
       holds for a swap-late tap whose output nothing reads in the base.
     - serious
     - Every kept cell has a live load in the base. Each fill-enable net, two a lane, is driven by a kept inverter
       from a kept tie-high cell and feeds six kept AND cells, one for each fill bit. The respin moves each
       inverter's input to a tie-low net. The swap-late taps (``u_late_decision``, ``u_status_write``,
       ``u_wdata_bit8``) and the reserved bit's read leg (``u_late_and`` on ``u_late_tie``) are kept cells with live
       loads.
     - The floorplan check, which must find every kept cell in the placed and the final DEF and fail once on a DEF
       with one removed. The ECO report, which lists the cells that each change used.
   * - F2
     - With s(-23) to s(-1) all 1, s(0) to s(17) are 0, so every fill bit of tones 0 and 2 after a start is 0 in B1
       as in the base, and tone 1 has ones only in bits 6 to 10. A B1 test that looks only at the first tones
       after a start can pass with the enable left on its tie.
     - minor
     - *Interface* states the zero start and lists the first fill patterns. The B1 testbench checks the fill on tone 3
       and later, and the base testbench checks the fill scrambler through ``FILL``, so a fault inside it is visible
       in the base.
     - The reference model's checks against s(0) to s(63) worked out by hand, as a sequence and as ``FILL`` after k
       tones. The base testbench reads ``FILL`` between symbols, and the B1 testbench checks every fill bit over
       several symbols.
   * - F3
     - After a core reset ``SYMBOL`` is 0, so a ``SWAP`` for ``TARGET`` 0 before the first strobe gives d = 0. It is
       late and sets the flag, although no symbol has visibly begun.
     - minor
     - *Interface* states that symbol 0 begins when the core reset is released. The command is late, sets
       ``SWAP_LATE`` in B1 and swaps at the first strobe.
     - The reference model's swap-late checks. The B1 testbench with a ``TARGET`` 0 command before the first strobe,
       on-time and late commands, a replaced command, and the flag cleared by writing 1.

The same review fixed when the fill scrambler steps, once as a valid tone enters the tone output register and never
for a tone that a strobe drops. Base timing sees the fill paths as constant, so a what-if report with the fill enable
at 1 holds them to 1 ns of setup slack at the slow corner, and their hold is first judged at the sign-off of B1.

Four-lane derivative
--------------------

The four-lane derivative ``dtu_enc4`` (twelve SRAMs, the RTL of B1's first stage at ``LANES`` = 4, the tail fill
still programmable in metal) was reviewed in the same way, against the requirements and the derivative's part of
*DTU encoder array: architecture*. The macro area of 1.803 mm2, the strips within the core, the two tables side by
side, the keep-out inside lane 0's strip, the pin counts per edge, the AHB map at four lanes, the memory read path,
the chain lengths and the reset and scan-enable trees were worked through and hold. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Databases and GDS are not kept, so a metal stage on the derivative after its tape-out starts from a rebuild.
       A tool or kit update in between can move a cell in the rebuild, and the stage's XOR against its own start
       then stays empty while the new metal is drawn for a placement that differs from the masks. The plan also
       named the base's final database as the start of B1's second stage on the derivative.
     - serious
     - The checksums of the derivative's final DEF and GDS are kept in the run records with the tool versions and
       the checksums of the kit views that built them, and the GDS is written with fixed stream dates so that equal
       layouts give equal files. A later stage on the derivative has a configuration of its own with a [frozen]
       table on the derivative's final database, and its first step compares the rebuilt start with the record
       and stops on any difference (``make enc4-masks-compare``).
     - The mask record of the derivative, and ``make signoff`` from a clean clone, which rebuilds the derivative and
       compares its DEF and GDS with the record byte for byte. The comparison failed once on a record with one
       digit changed.
   * - D2
     - The fill paths are constant in base timing, so hold repair never sees them. With 48 fill endpoints over four
       lanes and at most 30 spare gates a change, of which the fill-enable drivers may take 8, a hold miss on the
       fill bits of two lanes cannot be mended in metal, and it would first be seen at the respin's sign-off.
     - serious
     - The fill what-if times hold at the fast corner as well as setup at the slow corner, with at least 0 and
       1 ns of slack, and runs among the derivative's own checks. A hold miss there is repaired in the
       derivative's own flow, before tape-out.
     - The fill what-if at both corners on the derivative's final layout, worst setup and hold per lane, and on the
       base. It failed once with the hold bar raised to 0.6 ns.
   * - D3
     - Renaming only the top cell leaves every lower module name shared by both blocks, and the module that the
       swap-late patch changes differs between them. Compiled into one library for chip simulation, one
       definition replaces the other, so the base shows a flag that its silicon lacks or the derivative loses it.
     - minor
     - Every module of the derivative carries the prefix ``dtu_enc4_``, and its top is ``dtu_enc4``. A check of
       both blocks' RTL fails on a module name that both define.
     - The module-name check on both RTL trees, in CI. It failed once on the base against a copy without the prefix.

Reset-order fix
---------------

The metal-only fix of a transfer that is answered with ERROR and still performed (revisions B2 and A2, with the
reroute of the tree nets that the router flags for crosstalk) was reviewed in the same way, against the requirements
and the architecture's sections on the fix, the respin and the derivative. The reset orders, the first transfers
after each reset, the stage order and the start databases were worked through. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A fix that holds only a transfer in the AHB half's first cycle leaves a gap. With ``core_rst_n`` released
       5 ns before the first ``ahb_hclk`` edge after the AHB reset, an IDLE first cycle and a ``SWAP`` write
       sampled at the second edge, the request may launch while the synchronizer still shows its reset value.
       ERROR is answered an edge later, and the core domain, out of reset by then, performs the swap. A read
       launched the same way is performed, and its late acknowledge can complete the next transfer with that
       read's data.
     - serious
     - No request rises and no ERROR is decided until a flag, cleared by the AHB reset, has counted the
       synchronizer's two stages, for every transfer after the AHB reset (*Interface*, section Reset order).
     - ``+test=reset_order``: the release of ``ahb_hresetn`` swept across that of ``core_rst_n`` with a write and a
       read in each of the first three cycles after the AHB reset and back to back, every read checked against
       its own register. It fails on the copies without the fix (record 17).
   * - G2
     - B2 starts from a rebuild of B1's first stage, for which no checksum was recorded. A tool or kit update that
       moves one cell in the rebuild leaves B2's frozen table and XOR against that rebuild passing, while its
       metal no longer fits the base's masks below Metal1.
     - serious
     - The base's and B1 stage 1's final DEF and GDS checksums are recorded with the tool and kit versions
       (``runs/dtu_enc_masks.txt``). B2's stage first compares its rebuilt start with them and stops on a
       difference.
     - ``make b2-start``, which passes on a clean rebuild and failed once on a start with one cell moved by one
       site (record 18).
   * - G3
     - The tail fill could not be rerun on B2 or A2 as on B1 and A1. A1's proof uses the tail-fill patch alone,
       its stage compares against A0's checksums only, and the revision carrying both changes had no name.
     - minor
     - The fill revisions after B2 and A2 are B3 and A3, with the patches swap-late, reset-order fix and tail fill
       in that order, their own configurations and frozen tables on B2 or A2. B2's and A2's checksums are
       recorded at their sign-off. B3 and A3 are built and signed off ahead of the amendment and held until it
       is approved, each stage starting with a comparison of its rebuilt start against B2's or A2's record.
     - The checksums of B2 and A2 in their sign-off records (record 18) and mask records, and the B3 and A3 stages
       with their start checks and sign-off (record 20).
   * - G4
     - The rule "a transfer answered ERROR has no effect, in every reset order" cannot hold for a table write.
       The core domain writes the SRAM word, ``core_rst_n`` falls 5 ns later and clears the acknowledge before
       the AHB half sees it, and the AHB half answers ERROR while the word keeps the new data.
     - minor
     - The rule is that no transfer answered ERROR is performed after the core domain has left reset. A transfer
       in flight when the core reset is asserted may have been performed before it. The registers are then
       cleared, and the tables are invalid until written again.
     - ``+test=core_reset_write``: the core reset asserted in each cycle of a register write and of a table write,
       with the outcome that *Interface* gives.

Power recovery
--------------

The plan for revision C0 (*DTU encoder array: architecture*, section Power recovery) was reviewed in the same way,
against the requirements, the plan's budget and the Liberty figures. The gates' enables, the RS encoder's parity
cycles, the equivalence with A2, the outline rule on a gated netlist, the new routes of the tree nets and the cost of
gating spare flops were worked through. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The RS parity register was gated while no byte is taken. With N = 255 and R = 16 the encoder shifts 16 parity
       bytes out with ``dtu_ready`` low, so the register would stop, the DFB would get the last stage 16 times, and
       the next codeword would start from a state other than zero.
     - serious
     - The gate opens when a byte is taken, a parity byte is shifted out or the register clears (``!run |
       advance``). The register still clocks on 92,160 of 108,959 lane-clock edges of the workload; the gate is kept
       for about 0.2 mW.
     - The bench's check of every codeword's parity against the model, on C0's copy in both simulators; the proof
       of C0's copy against A2's (``make c0-equiv-a2``), which a parity gate without ``!run`` fails.
   * - P2
     - Nothing held C0 to A2's cycles. A registered gate enable can move the first tone to edge 3 and the symbol to
       2,050 cycles, both within the goals of 6 and 2,060, and a proof against A2's copy would then end undecided.
     - serious
     - Each gate's enable is the old load condition, and C0's copy is proved equal to A2's copy register by register
       with each gate taken as its registers' enable; an undecided proof fails. The locked limits hold the
       workload's figures at A2's (2,049 and 2).
     - ``make c0-equiv-a2`` (exit 0; a shadow, a parity and a one-cycle-late symbol gate each end in exit 2 and
       fail); sign-off's goals on ``bench_symbol_cycles`` and ``bench_first_tone_cycles``.
   * - P3
     - The plan kept A0's outline and pins, but gating removes a multiplexer from each gated flop, so the
       derivative's rule gives a smaller die; forced into A0's die, starting utilization falls below the
       specification's 52%, and nothing compared pins or straps with A0.
     - serious
     - C0's outline follows the rule on its own netlist (1.6:1 at 52%) and is frozen under its own key; pins keep
       A0's sides, order and grouping; the integration notes give C0's abstract and its differences from A0's.
     - The floorplan check on C0 (utilization, keep-out, pin sides); the integration notes' abstract against the
       built LEF.
   * - P4
     - C0 routes from scratch and adds test-enable loads to the ``scan_en`` tree, but A2's rule that no reset or
       ``scan_en`` tree net is in the router's crosstalk warnings was in neither C0's nor C1's targets.
     - serious
     - A2's rule holds for C0 and C1, read from the router's own report. C0 routes the tree nets above the leaves at
       six times the spacing on Metal4 and Metal5.
     - ``make c0-checks`` and ``make c1-checks``: the crosstalk report on C0's and C1's final layouts, none flagged.
   * - P5
     - One gate per spare flop saves almost nothing: ``sg13g2_slgcp_1`` costs about 21.7 fJ a cycle against the
       flop's 25 fJ. Eight flops spread over several squares load a gate with 0.1 to 0.15 pF, about 0.6 to 0.95 ns
       of slew at slow.
     - minor
     - A region holds at least eight spare flops on one clock, with a buffer below its gate where the slew needs one;
       the breakdown gives the region gates' share.
     - The power breakdown of C0 against A2's (spare cells and clock gates); the clock report's slew on C0; the
       spare-flop trial stage (``make c0-trial``).

Speed grade
-----------

The plan for revision D0 (*DTU encoder array: architecture*, section Speed grade) was reviewed in the same way,
against the requirements, the plan and the locked limits, with its budgets worked again from the kit's Liberty files
at slow and fast. The port budgets at 7.142 ns, the core reset's bound with the synchronizer at its pin, the bridge's
crossing bounds and power at 140 MHz held. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A memory clock offset of 0.4 ns leaves the DFB read at about zero. The register behind each ``DOUT`` bit is a
       scan flop with reset, whose setup at slow is about 0.30 ns, and ``B_DOUT`` at 0.19 ns of clock slew and 5 fF
       takes 6.62 ns, so a read with balanced clocks needs 6.62 x 1.05 + 0.30 + 0.26 = 7.51 ns against 7.142 ns.
       An offset of 0.4 ns leaves about +0.03 ns, before the derate on the clock branches below their split takes
       0.02 to 0.04 ns of it. A table read (6.48 ns) keeps about +0.13 ns. The clock report failed only on a memory
       clocked later than its registers, so too small an offset passed it.
     - serious
     - The least offsets are sized from the Liberty files with the real capture flop and load: 0.6 ns at slow for
       each DFB and 0.45 ns for each table, built 0.1 ns further. The clock report fails on a memory under its
       least. The memory inputs keep more than 5 ns (the enables' setup is about 0.46 ns), and the reads more than
       1 ns of hold at fast.
     - The clock report in ``make d0-checks``, with each memory's offset at slow and fast. It failed once with a
       least of 0.7 ns for the DFBs, on three DFBs of an earlier layout at 0.647 to 0.690 ns. On D0's final layout
       the offsets at slow are 0.658 to 0.768 ns for the DFBs and 0.536 to 0.784 ns for the tables (record 30).
       Sign-off's setup at slow on the memory reads, +0.408 ns at worst on a table and +0.474 ns on a DFB (record
       30). The memory inputs keep +0.829 ns, not more than 5 ns, since the least is a memory enable decoded in the
       cycle (record 30).
   * - S2
     - The die goal and the 52% rule could conflict with no budget. C0's die leaves about 97,000 um2 under the
       locked 5,170,000 um2. A synthesis at 7.142 ns that upsizes widely and comes out more than about 45,000 um2 of
       standard cells above C0's gives a die by the rule that exceeds the slot, and the plan did not say which gives
       way.
     - moderate
     - Synthesis upsizes only the critical paths, and its first run is checked against the figure. The 52% rule
       is kept, and a die over the slot is a listed miss with its figure and cause.
     - D0's first synthesis, 540,324 um2 of standard cells against C0's 536,168 um2 (+4,156 um2), whose rule gives
       a die of 1,781.28 x 2,850.12 um (5,076,862 um2, 93,138 um2 under the slot, record 30). The floorplan check
       in ``make d0-checks`` (52.0% planned and 54.0% placed over the core less the keep-out) and sign-off's
       die-area goal (5,076,862 um2 against at most 5,170,000 um2, passed, record 30).
   * - S3
     - Only D1 read the fill paths in the new way. D0's fill what-if, kept as on C0, bounds them by the worst slack
       at the tone register's D pins, which other paths bring under 1 ns at 7.142 ns. Dropping it instead leaves
       a hold miss on a fill path to be found first on D1, where spares cannot mend it.
     - moderate
     - D0's flow times the paths from each lane's fill scrambler through the kept cells to the tone register with
       the fill enables at 1, on extracted parasitics, to at least 1 ns of setup at slow and 0 of hold at fast and
       at slow, and a miss is repaired in D0's flow. D1 reads the same paths on its own layout.
     - ``make d0-fill-path`` per lane at both corners. On D0's final layout every lane keeps at least +2.675 ns of
       setup at slow, +0.575 ns of hold at fast and +1.485 ns at slow (record 30). D1's fill paths on its sign-off
       parasitics, to be read once D1 is built (not yet run).
   * - S4
     - "Hold is closed at fast" leaves out the memory inputs, whose hold is largest at slow (1.04 to 1.05 ns on the
       data inputs, up to 0.97 ns on the address, against 0.39 to 0.41 ns at fast). With the early clock and about
       0.34 ns of clock-to-output, the data inputs are about 0.4 ns short at slow and 0.17 ns at fast. A repair
       sized at fast gives about 0.4 ns at slow, since delay cells are about 2.4 times slower there, and leaves
       about 800 memory input pins at or just below zero at slow.
     - minor
     - Hold repair works on the slow and fast corners together. The larger offset of S1 cuts the shortfall at slow
       to about 0.2 ns.
     - Sign-off's hold at slow and fast in both modes. The memory input pins' worst hold is listed in D0's record,
       +0.229 ns at slow and +0.066 ns at fast, both on DFB inputs (record 30).

Single-port memories
--------------------

The plan for revision E0 (*DTU encoder array: architecture*, section Single-port memories) was reviewed in the same
way, against the requirements, the plan, the locked limits and C0's mapper, table port, DFB writer and prefetch
queue, with its budgets worked again from the kit's Liberty and LEF files and the outline rule. The die by the rule
(about 1,618 x 2,589 um before E0's own additions), lane 0's macro row (1,241 um against about 1,278 um beside the
keep-out), the table read at balanced clocks (+0.18 to +0.50 ns at slow before the offset), the macro inputs' setup
(at most 0.97 ns) and power (about 20.9 mW, of which the macros take about 5.2 mW) held. Five faults were found. The
review did not check the AHB-Lite access bound with the added wait, which the plan derives since, E1's fill paths,
lane 0's logic area or scan shift.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The mapper reads a table word while it fetches entry 4w + 2 and takes it at the fetch of entry 4w + 3, which
       a stalled tone link can delay. C0's active macro is used by nobody in between, so its output holds. On E0,
       with ``tone_ready`` low one cycle after word 2's read, a bridge read-back of the shadow half in the gap
       replaces the macro's output, and tones 8 to 11 take their index and load from the shadow table. Loading the
       mapper's word in the cycle after the read instead gives tone 7 the entry of tone 11 under the locked
       back-pressure test.
     - serious
     - The macro's output is loaded into a holding register in the cycle after each mapper read, and moves to the
       mapper's word when the mapper takes it, as C0's word register is loaded from the macro. The bridge's read
       data have a register of their own.
     - ``+test=backpressure`` (locked) on E0's copy. ``make e0-directed``, run M1: a bridge read-back of the
       shadow half while the tone link stalls between word 2's read and its capture, seen to fail with the fault
       planted. ``make e0-compare``: every locked bench run on C0's and E0's RTL, with the DTU and tone link ports
       compared in every core cycle.
   * - M2
     - Forwarding after the ``DOUT`` register misses a word written in the cycle after its read. With the reader
       just behind the writer and a frame ending at byte 402, word 100 completes at a + 1, meets the reader's read
       at a + 2 and waits, and is written at a + 3, so at the merge in a + 4 nothing of word 100 is still in the
       writer, and the frame's last 24 bits leave from the old word. A full word fails in the same way after a
       restart burst.
     - serious
     - The writer's bytes and byte mask for the read address are captured beside the word as ``DOUT`` enters the
       read register, and merged at that register's output (about 36 flops a lane).
     - ``make e0-directed``, run M2: bytes that join their word in the cycle of its read and in the cycle after it,
       frames that end in mid-word, and a full word after a restart burst, seen to fail with the fault planted.
       ``make e0-compare``.
   * - M3
     - A table write deferred by a mapper read can cross a swap. With an overrun, the mapper reads at s - 1, and a
       write requested then waits, meets the swap hold at s and s + 1, and is performed at s + 2 in the new shadow
       half, where C0 performed it at s - 1 in the half that becomes active. The new symbol's tones then differ
       from C0's.
     - moderate
     - An access that a mapper read defers is performed in the next cycle even if that is the strobe cycle, since
       the select changes only at its end.
     - ``make e0-directed``, run M3: a table write deferred into the strobe cycle of an overrun, seen to fail with
       the fault planted. ``make e0-compare``.
   * - M4
     - The die slot left about 56,000 um2 of standard cells over C0's, and E0's own additions (the assembly
       register, a waiting word, the forwarding capture and the table's holding register, about 140 scan flops a
       lane at 63.5 um2 each with their multiplexers) take about 45,000 um2 of it before any upsizing.
     - minor
     - The slot is at least 14% under C0's die, at most 4,360,000 um2, which leaves about 80,000 um2 of standard
       cells over C0's. The first synthesis is checked against the estimate of 45,000 um2, and the 52% rule is
       kept.
     - E0's first synthesis (``make e0-synth``): 598,930 um2 of standard cells against C0's 536,168, 62,763 um2
       more, over the estimate and within the headroom (run 34). Sign-off's die-area goal: 4,346,472 um2 by the
       rule, PASS (run 34).
   * - M5
     - The power goal of 24.0 mW was described as no more than C0's 23.89 mW. The memory patch's file list left out
       the lane, which must carry the reader's enable to the writer and the forwarded bytes to the queue, so the
       file-for-file check would have failed on it.
     - minor
     - The goal is described as C0's figure rounded up, and the patch's list includes the lane.
     - Sign-off's power goal on the workload, at most 24.0 mW: 23.897 mW, PASS (run 34). ``make e0-same-modules``,
       which holds every module that the memory patch leaves to C0's file for file: 21 equal, 6 changed, PASS.

Lane data-path repair
---------------------

The repair of the lane's data path (*DTU encoder array: architecture*, section Lanes, and *Interface*, sections
Timing, Underrun and Early strobe) was reviewed in the same way, against the requirements, the plan, the
specification and the repaired mapper, queue and table port of the base, C0 and E0, with cases worked cycle by cycle:
the refill in the cycle of the last tone, one-tone symbols and strobes in consecutive cycles, the 2,048-byte distance,
the queue passed by a word that finds it empty and the window's high word taken from the queue's head, the 32-bit
lead and its saturation, ``UNDERRUN`` around the refill, the stated first-tone bounds for a first tone that needs two
DFB words and for frames shorter than 8 bytes, and E0's free port cycles at each restart. Four faults were found, one
of them shown in a directed simulation. The review did not check timing, power or area of the added logic, the
table-port bounds, the tail-fill patch or B1 and B3.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - E0's waiting words overflow when strobes come 9 cycles apart. With frames of 28 bytes that start at byte 1, 2
       or 3 of a word and a full DFB, the reads after a restart in cycle r run from r + 2 to r + 8, a crossing in
       r + 7 allows the seventh, and r + 9 is the next restart, so the writer gets 2 free cycles in 9 while it
       completes 2.25 words. The waiting words reach 3 on lanes 0 to 2 and their tones differ from C0's. E0 as
       signed off before the repair fails the same case on the lane whose frames start at byte 3.
     - serious
     - The reader makes no seventh read in a row after a restart, on C0 as on E0, so r + 8 is free and strobes 9
       to 12 cycles apart leave 3 free cycles for at most 3 words. No tone needs the deferred word before r + 18.
     - ``make e0-directed``, run m2_offsets: strobes 8 to 13 cycles apart at each of the four start offsets, seen
       to fail with the deferral removed (``make e0-directed-planted``). ``make e0-monitors``.
   * - R2
     - A first tone that takes the high word from the queue's head leaves a gap: the early ready of the stages
       before the data stage did not count the head, so tone 1 followed tone 0 by 2 cycles.
     - minor
     - The early ready counts the head as the exact one does.
     - The testbench's locked runs and ``make e0-compare``. No run measures the second tone's edge after such a
       start.
   * - R3
     - The plan's first step of E0's read run said that the read dropped in the restart cycle still uses the port,
       while the same section and the RTL keep it off the macro.
     - minor
     - The step says that the read never reaches the macro.
     - *DTU encoder array: architecture*, section Single-port memories.
   * - R4
     - *Interface*, section Underrun, put the lane's wait past a count of 2^32 - 1, while the count stops at that
       value.
     - minor
     - The section says that the wait starts once the count reaches 2^32 - 1.
     - *Interface*, section Underrun.

Interface
=========

The DTU encoder array has one DTU input link, one tone output link and one symbol strobe for each of its lanes, an
AHB-Lite slave for configuration, two clocks, two resets and the scan ports. The number of lanes, ``LANES`` (L in the
tables), is 3 in the block ``dtu_enc`` and 4 in the block ``dtu_enc4`` (see `Address map`_), which also has the
``SWAP_LATE`` flag of revision B1 (see `Revision B1`_). Lane ``i`` uses bit ``i`` of each one-bit vector and field
``i`` of each wider one, for example ``dtu_data[8*i+7:8*i]``.

Ports
-----

====================  =====  =========  ==========================================================
port                  dir    clock      use
====================  =====  =========  ==========================================================
``core_clk``          in     ..         core clock, 115 MHz
``core_rst_n``        in     async      core reset, active low
``ahb_hclk``          in     ..         AHB-Lite fabric clock, 50 MHz, asynchronous to ``core_clk``
``ahb_hresetn``       in     ahb_hclk   AHB reset, active low, released synchronously to ``ahb_hclk``
``dtu_valid[L]``      in     core_clk   DTU byte valid
``dtu_data[8L]``      in     core_clk   DTU byte
``dtu_first[L]``      in     core_clk   first byte of a DTU
``dtu_ready[L]``      out    core_clk   lane accepts a byte
``sym_start[L]``      in     core_clk   symbol strobe
``tone_valid[L]``     out    core_clk   tone valid
``tone_first[L]``     out    core_clk   first tone of a symbol
``tone_index[11L]``   out    core_clk   tone index from the bit table
``tone_load[4L]``     out    core_clk   bits carried by the tone, 0 to 12
``tone_bits[12L]``    out    core_clk   the tone's bits, first bit in bit 0
``tone_ready[L]``     in     core_clk   constellation encoder takes the tone
``ahb_*``             ..     ahb_hclk   AHB-Lite slave, see below
``scan_en``           in     ..         scan shift enable, 0 in functional mode
``test_mode``         in     ..         test mode, 0 in functional mode
``scan_in[9]``        in     ..         scan chain inputs
``scan_out[9]``       out    ..         scan chain outputs
====================  =====  =========  ==========================================================

Every output is driven by a register. Every input is registered at the block edge, with two exceptions: ``tone_ready``
drives the hold enable of the tone output register, and the AHB address-phase inputs are decoded straight into
``ahb_hreadyout`` and the address registers.

DTU link
--------

A byte is transferred in every ``core_clk`` cycle in which ``dtu_valid`` and ``dtu_ready`` are both high. ``dtu_data``
and ``dtu_first`` are read only in such cycles. ``dtu_ready`` may fall in any cycle, and the sender may raise or drop
``dtu_valid`` in any cycle. While the lane runs, a transferred byte is never lost. The lane accepts bytes only while
it runs (see `Lane control`_) and while its data-frame buffer has room. While the parity bytes of a codeword are
produced the encoder takes no new byte, and the lane accepts no more than its input stages hold (see `Data-frame
buffer`_), so it accepts at most K bytes in every N cycles on average.

A DTU is Q codewords of data, Q times K bytes, with K = N - R (see `Reed-Solomon encoding`_). The lane counts the
bytes of each DTU. The first byte of each DTU must carry ``dtu_first`` = 1 and every other byte ``dtu_first`` = 0.
Any byte that breaks this rule sets ``DTU_ERR`` in the lane's status. The byte is still encoded, and the count goes
on, so framing follows the count and not ``dtu_first``. ``DTU_ERR`` is set when the byte is encoded, which can be long
after it is accepted while the DFB is full. A stop drops the accepted bytes that are not yet encoded, and they set
nothing.

Scrambler
~~~~~~~~~

Each accepted byte passes the self-synchronizing scrambler x^23 + x^18 + 1, least significant bit first. For each
input bit ``d`` the output bit is ``y = d ^ s[17] ^ s[22]``, where ``s[0]`` is the previous output bit and ``s[k]`` the
output bit ``k + 1`` bits earlier. The state holds 23 bits. It is cleared by the core reset and while the lane is
stopped. Bit 0 of the scrambled byte is the first bit scrambled.

Reed-Solomon encoding
~~~~~~~~~~~~~~~~~~~~~

The scrambled bytes are encoded in codewords of N bytes (32 to 255), each of K = N - R data bytes followed by R parity
bytes (2 to 16). The code is over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the primitive element
alpha = 2. The generator polynomial is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^(R-1)). The first data byte is
the coefficient of x^(N-1). The parity bytes are the remainder of d(x) x^R divided by g(x), sent highest power first.
Codewords follow each other with no gap in the byte stream, across DTU boundaries.

Data-frame buffer
~~~~~~~~~~~~~~~~~

The encoded byte stream is written in order into the data-frame buffer (DFB), 2,048 bytes in 512 words of 4 bytes.
Byte ``b`` of the stream goes to word ``(b / 4) mod 512``, byte lane ``b mod 4`` (bits ``8*(b mod 4)+7`` down).
Each byte is written as soon as it is encoded, with a byte mask, and the mapper reads a word once its four bytes are
in, or, for the last word of a frame, once every byte of the frame is. The DFB is full when the writer would need a
word that the tone mapper still holds. The writer then stalls, and the lane takes no DTU byte until a word is freed.
Besides the DFB's 2,048 encoded bytes, parity included, the lane's input stages hold up to 3 accepted bytes that are
not yet encoded.

Symbols and tones
-----------------

Each ``core_clk`` edge that samples ``sym_start`` high at the block edge is a strobe, so strobes may come in
consecutive cycles and a pulse of n cycles is n strobes. Each strobe that a running lane samples starts a symbol. A
symbol is a walk through the active bit table from entry 0 to entry T - 1, where T is the active tone count, and
carries a data frame of the next F bytes of the encoded stream, where F is the active frame size. T and F swap
together with the tables (see `Table swap`_).

Bit table entries
~~~~~~~~~~~~~~~~~

Each entry is 16 bits.

========  ==============  ===================================
bits      field           use
========  ==============  ===================================
3:0       load            bits carried by the tone, 0 to 12
14:4      tone index      sent as ``tone_index``
15        spare           ignored
========  ==============  ===================================

A load of 13 to 15 is sent and used as 12, and sets ``LOAD_ERR``.

Packing
~~~~~~~

The data bits of a frame are its bytes in stream order, each least significant bit first, 8F bits in all. The tones
take them in entry order. Tone ``t`` takes ``taken(t) = min(load(t), remaining(t))`` data bits, where ``remaining``
starts at 8F and falls by ``taken`` at each tone. ``tone_bits`` carries the taken bits in bits 0 up, in stream order,
then fill bits up to bit ``load - 1``, then zeros. Tones after the frame's bits have run out carry only fill bits.
``tone_load`` is the load as used (at most 12).

Fill bits are 0 in the base revision. Revision B1 takes them from the lane's fill scrambler (see `Fill scrambler`_).

A frame always starts on a byte boundary: the next symbol's frame starts at the byte after the last byte of this
frame, whatever the loads of the leftover tones.

If the T tones offer fewer than 8F bits, the symbol ends after tone T - 1, the frame's unsent bytes are discarded, so
that the next frame still starts F bytes after this one, and ``FRAME_ERR`` is set.

Fill scrambler
~~~~~~~~~~~~~~

Each lane has a fill scrambler, which generates the bit sequence s(i) = s(i - 18) xor s(i - 23) for i >= 0, with s(-23)
to s(-1) all 1. This is the data scrambler's polynomial run on a zero input from an all-ones state. The 23-bit state
after k steps holds s(12k - 23) to s(12k - 1), with s(12k - 23 + j) in bit j, and each step moves it on by 12 bits.
The start state (k = 0) is all ones, 0x7FFFFF. The fill scrambler returns to it at the core reset and whenever the lane
stops, and holds it while the lane is stopped.

The fill scrambler steps once each time a valid tone enters the tone output register, which happens once for every tone
that the lane sends. A tone that an early strobe drops before it enters does not step it. Tone k, the k-th tone that
the lane sends after it starts (k from 0, counted across symbols and swaps), therefore meets the state after k steps,
whatever the timing of either link.

In revision B1, bit n of tone k is s(12k + n) wherever that bit is a fill bit, that is for ``taken`` <= n < ``load``.
In the base the fill scrambler steps in the same way, but its bits do not reach the tones.

Because s(0) to s(17) are 0, every fill bit of tones 0 and 2 after a start is 0, and every fill bit of tone 1 is 0
except bits 6 to 10, which are 1. The first values are given below, with s(12k + n) in bit n of the pattern.

======  =============  ======================
tone k  fill pattern   ``FILL`` after k tones
======  =============  ======================
0       0x000          0x7FFFFF
1       0x7C0          0x0007FF
2       0x000          0x3E0000
3       0x3FF          0x0003E0
4       0x7C0          0x1FF800
5       0x1F0          0x3E01FF
======  =============  ======================

``FILL`` reads the state in both revisions. Its value is defined between symbols, after the last tone of a symbol has
entered the tone output register and before the first tone of the next symbol does. It is then the state after as many
steps as tones have entered since the lane started. A read performed while the tones of a symbol are entering returns
the state for some k from the number of tones entered before the read to the number entered after it, and which one
is not specified.

Tone link
~~~~~~~~~

A tone is transferred in every cycle in which ``tone_valid`` and ``tone_ready`` are both high. While ``tone_valid`` is
high and ``tone_ready`` low, all tone outputs hold. ``tone_ready`` may change in any cycle. ``tone_first`` is high on
the first tone of each symbol and low on the others. Tones of a symbol are sent in entry order, with none lost,
repeated or reordered.

Timing
~~~~~~

With ``tone_ready`` high, the first tone of a symbol is on the link at edge E + 2, E being the edge that samples the
strobe, when the previous symbol's last tone was on the link by edge E - 4 and the DFB word that holds the frame's
first byte and the word after it were complete in the DFB by edge E - 2. A data byte is in the DFB 3 edges after the
edge that accepts it while the DFB has room. The symbol's tones then follow one a cycle while the DFB word that holds
each tone's last data bit (for a tone without data bits, the frame's next bit, if any) and the word after it are
complete in the DFB 3 edges before the tone is due on the link.

A strobe that ends no symbol early (see `Early strobe`_) has its first tone on the link by edge E + 6, however late the
previous symbol's last tone went onto the link, when ``tone_ready`` is high and those two words were complete in the
DFB by edge E + 2. The limits are given as figures of the workload run.

==========================  ======  ================================================================================
figure                      limit   definition
==========================  ======  ================================================================================
``first_tone_cycles``       6       largest number of ``core_clk`` edges from the edge that samples ``sym_start`` high
                                    to the first edge at which that symbol's first tone is on the link
``symbol_cycles``           2,060   largest number of edges from the edge that samples ``sym_start`` high to the first
                                    edge at which that symbol's last tone is on the link, for 2,048-tone symbols with
                                    2,048-byte frames
``underruns``               0       cycles, summed over lanes, after a symbol's first tone is on the link and before its
                                    last tone is, in which ``tone_valid`` is low
==========================  ======  ================================================================================

A tone "is on the link" at an edge when the outputs that the edge loads show it with ``tone_valid`` high.

Underrun
~~~~~~~~

A tone is sent only when the DFB word that holds its last data bit has been read. Until then the mapper waits with
``tone_valid`` low, and it sets ``UNDERRUN`` in each cycle of the wait in which the word that it must read next is not
yet complete in the DFB (for the last word of a frame, while a byte of the frame is missing), so the refill of the
window after a strobe (see `Timing`_) sets nothing. The tone and the
rest of the symbol then follow as the words complete, and no bit is skipped. The lane counts how far the next frame
lies ahead of the encoded stream. Once that count reaches 2^32 - 1 bytes, which takes at least 2,097,152 strobes with
frames of 2,048 bytes, the mapper waits until the lane is stopped.

Early strobe
~~~~~~~~~~~~

A strobe sampled at edge E ends the previous symbol if one of its tones has not gone onto the link by edge E + 1. A
tone on the link stays there until it is taken. The tones that have not gone onto it are dropped, the frame's unsent
bytes are discarded, so that the next frame starts F bytes after the one cut short, and ``OVERRUN`` is set. The new
symbol then starts as usual, with any swap due at that strobe. While the window is refilled its first tone comes
later than usual, and it is on the link by edge E + 7 when ``tone_ready`` is high and the DFB word that holds the
frame's first byte and the word after it were complete in the DFB by edge E + 3.

A strobe that arrives while the lane is stopped only counts (see `Table swap`_).

Bit tables
----------

Each lane has two bit tables of 2,048 entries, table 0 and table 1. One is active and is read by the mapper, the other
is the shadow table, which firmware writes through the table window. After a core reset table 0 is active, the active
tone count and frame size are 0, and both tables are invalid: their contents must be written again in full, because
the lane keeps a register copy of entries 0 to 3 of each table, which the reset clears. A strobe with an active tone
count of 0 starts no symbol and sends nothing.

Table swap
~~~~~~~~~~

Each lane counts the strobes it samples, running or not, in the 16-bit ``SYMBOL`` register, which wraps from 65,535 to 0.
A strobe increments the count, and the new count is the number of the symbol that the strobe starts. After a core reset
the count is 0, so the first strobe starts symbol 1.

Writing ``SWAP`` with ``ARM`` = 1 arms a swap for symbol ``TARGET``. When the lane performs the write it computes
``d = (TARGET - SYMBOL) mod 65536``. The command is on time when d is 1 to 32,767, and the swap then happens at the
strobe that makes ``SYMBOL`` equal to ``TARGET``. Otherwise the target symbol has already started (d = 0) or lies in the
past, the command is late, and the swap happens at the next strobe. At the swap strobe the tables, the tone count and
the frame size swap together, so the first tone of that symbol comes from the new active table, ``ARM`` clears and
``SWAP_DONE`` is set.

A second ``SWAP`` write replaces a pending command, and is judged afresh. Writing ``ARM`` = 0 cancels a pending
command. ``SWAP`` reads back the last ``TARGET`` written, with ``ARM`` high only while a command is pending.

A swap is refused if, at its strobe, the shadow tone count or frame size is outside 1 to 2,048, or entries 0 to 3 of the
shadow table have not all been written since the last core reset. The tables then stay as they are, ``ARM`` clears and
``SWAP_ERR`` is set.

Requests that meet
~~~~~~~~~~~~~~~~~~

The lane holds every register and table access from the bridge at the first and second ``core_clk`` edges after the
edge that samples the strobe at the pin, so an access and a swap never act at the same edge. A table write lands in the table that is shadow in the
cycle it is performed.

- A table write whose AHB transfer completes before the edge that samples the strobe lands in the table that the strobe
  makes active. One whose address phase starts after that edge lands in the new shadow table. One that overlaps the
  edge lands whole in one of the two, and which one is not specified.
- A table read returns an entry of the shadow table. One that overlaps a swap strobe returns the entry from either
  table.
- A ``SWAP`` write performed in the cycle after a strobe is judged against the count that the strobe set.
- A register that the core changes in the cycle in which a read is performed reads its value from before that edge.
- A status bit that is set in the same cycle in which a write clears it stays set.
- A strobe sampled at the edge that performs a write of ``CTRL`` acts on the lane as the write leaves it. It starts a
  symbol when the write starts the lane, and it only counts when the write stops it.

Lane control
------------

A lane runs while ``CTRL.ENABLE`` is 1 and the ``CODE`` that it took when ``ENABLE`` rose is valid: R of 2 to 16, N of
32 to 255 and Q of 1 to 16. ``CODE`` written while the lane runs takes effect only when ``ENABLE`` next rises. If
``CODE`` is invalid when ``ENABLE`` rises, ``CFG_ERR`` is set and the lane stays stopped until ``ENABLE`` is written 0
and then 1 with a valid ``CODE``.

When ``CTRL`` is written with ``ENABLE`` = 1 while ``ENABLE`` is 0 and ``CODE`` is valid, the lane starts at the
``core_clk`` edge that performs the write, the edge from which ``ENABLE`` reads 1. ``dtu_ready`` rises at the next
edge, exactly one edge later, because the DFB is empty after a start. A write of ``ENABLE`` = 0 stops a running lane at
the edge that performs it, and ``dtu_ready`` falls at that edge.

While a lane is stopped its data path is held in its reset state: ``dtu_ready`` and ``tone_valid`` are low, the DFB is
empty, the scrambler and encoder are cleared, the fill scrambler holds its start state and a partly sent symbol is
dropped. Registers, tables, the table select and the symbol count keep their values, and swaps still happen at their
strobes.

AHB-Lite slave
--------------

The slave decodes a 64 KiB space on ``ahb_haddr[15:0]`` and supports single transfers and bursts of 32-bit accesses.
A transfer is sampled when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response. Every NONSEQ or SEQ transfer holds ``ahb_hreadyout`` low in its first data-phase cycle, and
then for as long as its access takes to cross to the core domain and back, at most 12 ``ahb_hclk`` cycles while the
lane's strobes come at least 3 ``core_clk`` cycles apart. Strobes closer than that can hold a lane's access for as long
as they go on. Write data
is taken from ``ahb_hwdata`` in the data phase.

A transfer with ``ahb_hsize`` other than 2 (word), or with ``ahb_haddr[1:0]`` other than 0, gets an ERROR response and
has no effect. While the core domain is in reset every transfer except one to ``ID`` gets an ERROR response. An ERROR
response is the usual two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. Addresses that the
map does not name read 0, ignore writes and respond OKAY.

Address map
~~~~~~~~~~~

=====================  ==========================================================
address                contents
=====================  ==========================================================
0x0000                 ``ID``, read only: 0x4454_0100 plus ``LANES``
0x1000 + 0x100 * i     register page of lane i, 256 bytes
0x8000 + 0x1000 * i    shadow table window of lane i, 4 KiB
=====================  ==========================================================

The pages and the windows follow each other at a fixed stride, so the register at offset ``o`` of lane ``i`` (see
`Lane registers`_) is at 0x1000 + 0x100 * i + o, and word ``w`` of its window at 0x8000 + 0x1000 * i + 4w. For example,
``CTRL`` of lane 3 is at 0x1300 and its window starts at 0xB000. In the map the two blocks differ only in the number of
lanes.

============  ======  ===========  ==================  ==================
block         lanes   ``ID``       register pages      table windows
============  ======  ===========  ==================  ==================
``dtu_enc``   0 to 2  0x4454_0103  0x1000 to 0x12FF    0x8000 to 0xAFFF
``dtu_enc4``  0 to 3  0x4454_0104  0x1000 to 0x13FF    0x8000 to 0xBFFF
============  ======  ===========  ==================  ==================

Pages and windows of lanes at or above ``LANES`` read 0 and ignore writes, so in ``dtu_enc`` the addresses 0x1300 to
0x1FFF and 0xB000 to 0xFFFF, and in ``dtu_enc4`` 0x1400 to 0x1FFF and 0xC000 to 0xFFFF, respond OKAY, read 0 and change
no lane.

Table window
~~~~~~~~~~~~

Word ``w`` of the window (byte offset 4w, w from 0 to 1,023) holds entry 2w in bits 15:0 and entry 2w + 1 in bits
31:16 of the shadow table. Writes and reads reach the shadow table only.

Lane registers
~~~~~~~~~~~~~~

All registers reset to 0 with the core reset, except ``FILL``, which reads 0x7FFFFF.

========  ==========  ======  ==================================================================
offset    register    access  fields
========  ==========  ======  ==================================================================
0x00      ``CTRL``    RW      0 ``ENABLE``
0x04      ``CODE``    RW      4:0 parity count R, 15:8 codeword length N, 20:16 DTU size Q in codewords
0x08      ``SHADOW``  RW      11:0 tone count, 27:16 frame size in bytes, of the shadow table
0x0C      ``ACTIVE``  RO      11:0 tone count, 27:16 frame size, of the active table
0x10      ``SWAP``    RW      15:0 ``TARGET``, 16 ``ARM``; reads back the last command written
0x14      ``STATUS``  W1C     sticky bits below; 16 ``SELECT`` (read only, 1 when table 1 is active)
0x18      ``SYMBOL``  RO      15:0 symbol count
0x1C      ``FILL``    RO      22:0 fill scrambler state (see `Fill scrambler`_)
========  ==========  ======  ==================================================================

Bits outside the named fields read 0, and writes to read-only registers and bits are ignored. ``SHADOW`` and
``ACTIVE`` swap with the tables. Writing ``SHADOW`` changes only the shadow values.

The status bits below are each set by their event and cleared by writing 1. A tone leaves the mapper when it goes onto
the link or, while the link stalls, when it waits behind the tone on the link, so it leaves at most one tone before it
is sent. ``LOAD_ERR`` is set when a tone of load 13 to 15 leaves the mapper, and a waiting tone that a strobe or a stop
then drops has set it too. A symbol that a strobe cuts short before its last tone leaves the mapper sets ``OVERRUN``
alone.

===  ==============  ==========================================================
bit  name            set when
===  ==============  ==========================================================
0    ``CFG_ERR``     ``ENABLE`` rose with an invalid ``CODE``
1    ``DTU_ERR``     a DTU byte broke the ``dtu_first`` rule
2    ``UNDERRUN``    the mapper waited for bytes inside a symbol, set in every
                     cycle of the wait, so a clear during a wait does not end it
3    ``OVERRUN``     a strobe dropped a tone of the previous symbol
4    ``FRAME_ERR``   the last tone of a symbol whose tones offer fewer bits than
                     its frame left the mapper
5    ``LOAD_ERR``    a tone of load 13 to 15 left the mapper
6    ``SWAP_ERR``    a swap was refused
7    ``SWAP_DONE``   a swap happened
8    reserved        reads 0 in the base, ``SWAP_LATE`` in revision B1
===  ==============  ==========================================================

Resets
------

Each reset alone clears its own domain. No port accepts a transfer while the logic behind it is in reset.

``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer, so the core domain leaves
reset on the second ``core_clk`` edge after ``core_rst_n`` rises. It clears the lanes, their registers, the word-0
copies and the core half of the bridge. The table SRAMs are not cleared but are invalid afterwards. While it is in
reset, ``dtu_ready`` and ``tone_valid`` are low and every AHB transfer except one to ``ID`` gets an ERROR response. A
transfer in flight when the core reset is asserted ends with ERROR, or with OKAY if the core domain answered it before
the reset. A read then returns the value from before the reset. Either way it may have been performed (see `Reset
order`_). A write in flight either takes effect whole or not at all, before the reset clears the registers. The AHB
half learns of the release through a synchronizer. A transfer whose address phase starts 5 or more ``ahb_hclk`` cycles
after ``core_rst_n`` rises gets its normal response. One that starts earlier gets ERROR or its normal response.

``ahb_hresetn`` resets the AHB half of the bridge directly. A transfer in its first cycle after release is accepted.
The lanes run on undisturbed, and the core half of the bridge returns to idle. A write in flight when
``ahb_hresetn`` falls either takes effect whole or not at all, and never with part of its address or data, because the
address, write-data and read-data registers that cross between the clocks have no reset and change only while the
handshake is idle.

In revisions B2 and A2 no transfer that is answered with ERROR is performed after the core domain has left reset,
whatever the order of the two resets, and every transfer after an AHB reset waits until the AHB half has seen the
state of the core domain (see `Reset order`_). The integration notes list the earlier revisions' behaviour as an
erratum.

Each reset must be held low for at least 4 ``ahb_hclk`` cycles and at least 9 ``core_clk`` cycles (80 ns at the
nominal clocks). This covers the two-stage synchronizers of request and acknowledge on both sides, and the return of
the four-phase handshake to idle: the other half sees the reset within 3 cycles of its clock, and drops its side of the
handshake in the next.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional mode. In test mode the core reset synchronizer is bypassed and
``core_rst_n`` acts directly. In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clock ports are driven at 25 MHz.
Chains 0 to 7 hold the ``core_clk`` registers, chain 8 the ``ahb_hclk`` registers. Each chain shifts from ``scan_in[n]``
to ``scan_out[n]`` on the rising edge of its clock.

Revision B1
-----------

Revision B1 is made from the base layout by a change of metal alone. It differs from the base in the two points below,
and all else in this document holds for both revisions.

================  =================  ======================================
item              base               revision B1
================  =================  ======================================
fill bits         0                  s(12k + n), see `Fill scrambler`_
``STATUS`` bit 8  reserved, reads 0  ``SWAP_LATE``, sticky, write 1 clears
================  =================  ======================================

``SWAP_LATE`` is set when the lane performs a ``SWAP`` write with ``ARM`` = 1 that is late by the rule of `Table
swap`_, with d = 0 or d from 32,768 to 65,535, whether the lane runs or not. A write with ``ARM`` = 0 never sets it, and
a later command that is on time does not clear it. Symbol 0 counts as begun when the core reset is released, so a
command for ``TARGET`` = 0 before the first strobe (``SYMBOL`` = 0, d = 0) is late and sets ``SWAP_LATE``, and its swap
happens at the first strobe.

``SWAP_LATE`` is cleared by writing 1 to bit 8 of ``STATUS`` and by the core reset, and keeps its value through an AHB
reset. As for every status bit, a set and a clear in the same cycle leave it set. Both come from register writes,
which the lane performs one at a time, so they never fall in the same cycle.

Revisions B2, B3, A2, A3, C0, C1, D0, D1, E0 and E1
---------------------------------------------------

Revisions B2 of ``dtu_enc`` and A2 of ``dtu_enc4`` are made by a change of metal alone. B2 is made from the first
stage of revision B1, which has the swap-late flag and fill bits of 0, and A2 from A0. Both differ from the layouts
they are made from only in the reset order of the bridge, and all else in this document holds for them. Revisions B3
and A3 are the tail fill of B1 and A1 made on B2 and A2, again in metal alone, so they have both the fill bits of
`Revision B1`_ and the reset order below. B3 and A3 are held until the tail-fill amendment is approved.

Revision C0 of ``dtu_enc4`` is a new mask set with the function of A2 at every port and register and in every cycle:
it carries the swap-late flag and the reset order below in its RTL, and gates the clocks of register banks that load
rarely, which is not seen at the ports. Revision C1 is the tail fill made on C0 in metal alone, and is held as B3 and
A3 are.

Revisions D0 and D1 of ``dtu_enc4`` have the function of C0 and C1 at every port and register and in every cycle,
with ``core_clk`` at 140 MHz (7.142 ns). D1 is the tail fill made on D0 in metal alone, and is held as C1 is.
``ahb_hclk`` stays at 50 MHz and the shift clocks at 25 MHz. Everything that this document gives in cycles holds for
them unchanged, the minimum reset lengths of `Resets`_ included. At 140 MHz, 9 ``core_clk`` cycles take 64 ns, so the
4 ``ahb_hclk`` cycles (80 ns) set the length. In the reasoning of `Reset order`_ the core domain's request
synchronizer then first samples no earlier than ta + 80 ns + 2 x 7.14 ns = ta + 94.3 ns, when the request has been
low for at least 14.3 ns.

Revision E0 of ``dtu_enc4`` is a mask set with the function of C0 at every port and register, with ``core_clk`` at
115 MHz, on single-port memories: one macro for both bit tables of a lane and one for its DFB. The DTU and tone links
behave as C0's in every cycle, and only a transfer to a table window can take longer. `Single-port memories`_ gives
the rules where the two users of a macro meet and the two points in which E0 differs from C0 in this document. E1 is
the tail fill made on E0 in metal alone, and is held as D1 is.

========  ============  ============================================  ==============  ===============  ===========  ==========  ==========
revision  block         made from                                     ``SWAP_LATE``   fill bits        reset order  core clock  status
========  ============  ============================================  ==============  ===============  ===========  ==========  ==========
base      ``dtu_enc``   ..                                            no              0                first        115 MHz     issued
B1        ``dtu_enc``   base, in two stages of metal                  yes             s(12k + n)       first        115 MHz     issued
B2        ``dtu_enc``   B1's first stage                              yes             0                fixed        115 MHz     issued
B3        ``dtu_enc``   B2                                            yes             s(12k + n)       fixed        115 MHz     held
A0        ``dtu_enc4``  ..                                            yes             0                first        115 MHz     issued
A1        ``dtu_enc4``  A0                                            yes             s(12k + n)       first        115 MHz     issued
A2        ``dtu_enc4``  A0                                            yes             0                fixed        115 MHz     issued
A3        ``dtu_enc4``  A2                                            yes             s(12k + n)       fixed        115 MHz     held
C0        ``dtu_enc4``  ..                                            yes             0                fixed        115 MHz     issued
C1        ``dtu_enc4``  C0                                            yes             s(12k + n)       fixed        115 MHz     held
D0        ``dtu_enc4``  ..                                            yes             0                fixed        140 MHz     signed off
D1        ``dtu_enc4``  D0                                            yes             s(12k + n)       fixed        140 MHz     held
E0        ``dtu_enc4``  frozen tree, C0's patches and memory patch    yes             0                fixed        115 MHz     signed off
E1        ``dtu_enc4``  E0                                            yes             s(12k + n)       fixed        115 MHz     held
========  ============  ============================================  ==============  ===============  ===========  ==========  ==========

"First" is the behaviour of `Resets`_ with a transfer in the first cycle after ``ahb_hresetn`` rises passed to the
core domain at once. "Fixed" is the behaviour below.

Reset order
~~~~~~~~~~~

No transfer answered with ERROR is performed after the core domain has left reset. A transfer in flight when
``core_rst_n`` is asserted may have been performed before that reset, whatever its response. The reset then clears
the registers, so every register reads its reset value after the release, and the tables are invalid until they are
written again, so a table write in flight may or may not have reached its table. A read in flight gets ERROR, or OKAY
with the value that its register or table word had before the reset. Firmware must load the tables again after a core
reset.

The AHB half sees the reset state of the core domain through a two-stage synchronizer that the AHB reset sets to
"core running". Edge 1 is the first ``ahb_hclk`` edge after ``ahb_hresetn`` rises, and cycle k is the cycle after edge
k. The state that the synchronizer takes at edge k is shown from edge k + 1. For it, the core domain is in reset from
the fall of ``core_rst_n`` to the third ``core_clk`` edge after its rise, the first edge at which the core domain
runs. A flag that the AHB reset clears counts
edges 1 and 2, and until it is set the AHB half passes no request to the core domain and decides no ERROR. A transfer
whose address phase is sampled at edge 1 or 2 is decided by the state at edge 1:

====================  ===========================================  =======================================
address phase         core domain running at edge 1                core domain in reset at edge 1
====================  ===========================================  =======================================
edge 1                ``ahb_hreadyout`` low in cycles 1 and 2,     ``ahb_hreadyout`` low in cycles 1 and 2,
                      request to the core domain at edge 3, then   ERROR in cycles 3 and 4
                      the normal wait
edge 2                ``ahb_hreadyout`` low in cycle 2, request    ``ahb_hreadyout`` low in cycle 2, ERROR
                      at edge 3, then the normal wait              in cycles 3 and 4
====================  ===========================================  =======================================

A transfer sampled at edge n, from n = 3 on, gets ERROR in cycles n and n + 1 if the core domain was in reset at edge
n - 2. Otherwise it gets ERROR in cycles n + 1 and n + 2 if the core domain was in reset at edge n - 1, and else its
request rises at edge n + 1, followed by the normal wait.

A transfer to ``ID`` is answered by the AHB half alone. Sampled at edge n from 3 on, it gets ERROR in cycles n and
n + 1 if the core domain was in reset at edge n - 2, and otherwise OKAY in cycle n + 1. Sampled at edge 1 or 2, it gets
OKAY in cycle n + 1.

A transfer sampled at edge 1 thus waits one cycle longer than the same transfer sampled at edge 2, and its wait
stays within the bound of 12 ``ahb_hclk`` cycles of `AHB-Lite slave`_. From edge 3 on the flag changes nothing. IDLE
and BUSY transfers, and transfers refused for their size or alignment, get their responses as in `AHB-Lite slave`_
in every cycle.

No other reset order leaves a request that the core domain can take after the AHB half has answered ERROR:

- Only the core-domain state can make the AHB half answer a transfer with ERROR after it has raised a request. The
  request rises only two edges after a sample that showed the core domain running, and after an AHB reset the first
  such sample is taken at edge 1, after the release. If the AHB half later answers ERROR, the core reset was
  therefore asserted after that sample, at time ta, while the request was high.
- The reset state of the core domain is set at ta itself. The AHB half's synchronizer takes it at the first or, after
  a metastable sample, the second ``ahb_hclk`` edge after ta and shows it one edge later, so the AHB half drops the
  request and decides ERROR at the fourth edge after ta at the latest, within 4 cycles of 20 ns (80 ns).
- ``core_rst_n`` is held low for at least 4 ``ahb_hclk`` and 9 ``core_clk`` cycles, so it rises no earlier than ta +
  80 ns. The core domain leaves reset at the second ``core_clk`` edge after that, and its request synchronizer first
  samples at the third, so no earlier than ta + 80 ns + 2 x 8.7 ns = ta + 97.4 ns. By then the request has been low
  for at least 17.4 ns.
- An AHB reset clears the request at once, and the transfers it cuts off get no response at all.

A request that the AHB half has dropped after ERROR was therefore taken by the core domain, if at all, before ta,
and the core reset has cleared its effect on the registers. Because the AHB half raises a request only while its
synchronized acknowledge is low, and takes an acknowledge only while its own request is high, every acknowledge
completes the request that raised it, and every read returns the value of its own register.

Single-port memories
~~~~~~~~~~~~~~~~~~~~

In E0 each lane keeps both of its bit tables in one single-port macro and its DFB in another. Each macro has two
users, and one of them always has the port first. The DTU and tone links behave as C0's in every cycle for the same
stimulus and register contents, and every register and table reads as on C0.

Table 0 is the lower half of the lane's table macro and table 1 the upper half, so the table select picks the half.
The mapper reads only the active half, and the bridge writes and reads only the shadow half. The mapper has the port
first. A bridge access that meets a mapper read is performed in the next cycle, which never holds a mapper read,
because the mapper's reads are at least 2 cycles apart. The lane still holds bridge accesses at the first and second
edges after the edge that samples the strobe (see `Requests that meet`_), but an access that a mapper read has
deferred is performed at the next edge even when that is the first of them, the edge at which a swap acts. The access
uses the half that was shadow before that edge, the half in which C0 performed it, so a table write lands in the table
that was shadow when the bridge requested it. This is the one case in which a table access and a swap act at the same
edge. A bridge access thus waits at most 1 ``core_clk`` cycle for the mapper. The word-0 copies are written when the
bridge requests a write, as on C0. The mapper keeps its table word in registers of its own from the cycle after its
read, so bridge reads while the tone link stalls leave its tones unchanged.

The reader of the DFB has the port whenever it reads, so it reads in the same cycles as on C0, and like C0's it
makes no seventh read in a row after a restart. Unlike C0, which writes each byte as soon as it is encoded, E0's
writer assembles the encoded bytes into words and writes each word once, when its fourth byte is in, in a cycle
without a read. A completed word that meets a read waits in the writer, which holds
two waiting words besides the word it assembles, and waiting words are written oldest first, one in each cycle without
a read. The reader's longest run of reads is 6 consecutive cycles, after a restart (the refill of the window at a
symbol's end or at a strobe that cuts a symbol short), and at most 2 words complete in that time, since the writer
takes at most one byte a cycle. Bytes that the writer has not yet written are forwarded: for each read, the bytes of
the read word that were encoded before the read's edge and are still in the writer are taken in the cycle after the
read and replace the macro's bytes. Every word that the reader takes therefore holds the bytes that C0's reader takes
in the same cycle, a partly filled word included. ``dtu_ready`` is judged on the accepted bytes, as on C0. When the
lane stops, the writer writes out the words that it still holds, the waiting words first and a partly filled word
last with its byte mask, within 4 ``core_clk`` cycles, so that the DFB then holds every accepted byte, as C0's does.

===========================================  =================================================================
the two users meet                           outcome
===========================================  =================================================================
mapper read and bridge access                the mapper reads, and the access is performed at the next edge
deferred access and swap                     performed at the swap's edge, in the half that was shadow before
bridge access and strobe hold                held as on C0, then performed, or deferred by a mapper read
mapper read and bridge read in a tone stall  the mapper's word and tones are unchanged
DFB read and completed word                  the reader reads, and the word waits for a cycle without a read
DFB read of a word still in the writer       the writer's bytes encoded before the read's edge are forwarded
===========================================  =================================================================

A table access is performed at most 1 ``core_clk`` cycle later than on C0, and its AHB-Lite transfer can therefore
hold ``ahb_hreadyout`` low for at most one ``ahb_hclk`` cycle more than the same transfer on C0. The bound of
`AHB-Lite slave`_ holds unchanged: at most 12 ``ahb_hclk`` cycles while the lane's strobes come at least 3
``core_clk`` cycles apart, because the core domain's share of the longest transfer grows from 10 to 11 ``core_clk``
cycles (95.7 ns), which is still within 5 ``ahb_hclk`` cycles. Register transfers take as long as on C0. *DTU encoder
array*, section Single-port memories, derives these figures.

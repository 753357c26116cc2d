39: UNDERRUN at a strobe whose frame ends in a part-filled DFB word
===================================================================

``UNDERRUN`` was reported set on B2, C0 and E0 at a strobe that starts a symbol without a refill (the first after a
start, or one that finds the previous symbol ended) while every byte of the frame is in the DFB and the frame's last
DFB word is only partly filled. No tone of such a symbol waits for a byte, so the bit must stay clear. This record
gives the test, the cause and the change, and the runs on the RTL. The layouts and sign-off are in record 40.

Test
----

The bench run ``partial_word`` was written from *Interface* (status table, Underrun, Data-frame buffer) into the
project's testbench (commit 01641c7). On every lane it runs the reported case, with ``CODE`` N = 255, R = 2, Q = 8, a
table of six tones (loads 8, 4, 4, 2, 10, 8) and F = 1 swapped in at the first strobe: symbol 1 on stream byte 0 and
symbol 2 on byte 1, with byte 3 not yet sent. It then runs frames of 3, 2, 6, 1, 5, 8 and 4 bytes, which start at
each byte of a word. Before each strobe the bench checks that the frame is in the DFB and its last word part-filled,
and after each symbol it reads ``STATUS``, which must hold no ``UNDERRUN``, ``OVERRUN`` or ``FRAME_ERR``. The lane model
checks every tone. Sign-off takes at most twelve bench runs, so the test runs in the run of ``leftover``
(``+test=leftover,frame_two,idle_link,early_status,end_strobe,partial_word``).

On the RTL of commit 6294ee0 (release 1.7) the run fails in both simulators, and on C0's and E0's copies of that
commit in the four-state simulator:

.. code-block:: text

   Verilator        BENCH FAIL (13 errors), every one from partial_word
   ERROR 5293.3 ns: partial_word: lane 0 symbol 1, frame bytes 0 to 0, DFB word 0 holding bytes 0 to 0:
                    STATUS 0x10084 has UNDERRUN, though every byte of the frame was in the DFB
   ERROR 6753.3 ns: partial_word: lane 0 symbol 2, frame bytes 1 to 1, DFB word 0 holding bytes 0 to 2:
                    STATUS 0x10004 has UNDERRUN, though every byte of the frame was in the DFB
   ERROR 15893.5 ns: partial_word: lane 0 symbol 4, frame bytes 5 to 6, DFB word 1 holding bytes 4 to 6: ...
   four-state       BENCH FAIL (12 errors); C0 and E0 copies: BENCH FAIL (17 errors)

Symbols 1, 2, 4 and 6 fail on every lane. The runs differ by one error because the two simulators draw different
random tables.

Cause and change
----------------

Such a strobe makes no refill, and the window holds no full word, so the first tone enters the data stage and waits
there. The frame's end is registered from the strobe's F, and the prefetch queue learns it two cycles after the
strobe. In the cycle between, the queue held back the part-filled last word as it would any incomplete word, its
``data_wait`` was high, and the mapper set ``UNDERRUN`` for a wait of the reader's own making. The earlier repair of
``UNDERRUN`` around a refill (record 37) masked only the cycle after a refill.

The mapper now passes the queue the pending flag of the frame's end and the values that ``frame_end`` and
``last_offset`` take next, and in that cycle ``data_wait`` judges the last word on them (commit 122a7f8). A wait then
counts only while a byte of the frame is missing. The reads, and so the tones and their timing, are unchanged, since
``data_wait`` feeds only the ``UNDERRUN`` event. The power and memory patches carry the same lines. They were made
again from the patched copies, and every locked patch still applies with no fuzz.

Runs on the RTL
---------------

=====================================  ======================  ===========================================
run                                    before (6294ee0)        after (122a7f8 with the bench of 01641c7)
=====================================  ======================  ===========================================
``partial_word``, base, Verilator      13 errors               pass
``partial_word``, base, four-state     12 errors               pass
``partial_word``, C0 and E0 copies     17 errors (four-state)  pass in both simulators
combined run, base, Verilator          13 errors               pass in 1.6 s
combined run, C0 and E0, Verilator     not run                 pass in 4.5 s
every base bench run, Verilator        ..                      14 of 14 pass
=====================================  ======================  ===========================================

The combined run was not run in the four-state simulator on C0's and E0's copies, and C1's and E1's copies ran the
test only in sign-off's bench (record 40).

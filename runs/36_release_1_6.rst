36: Release 1.6
================

Release 1.6 is the build of commit a1fe1f8 with E1's record rows added at commit aed582a, which changes only
documents, run records and ``runs/signoff.csv`` against a1fe1f8.

``make signoff`` from a clean clone of a1fe1f8, with the lock beside it (``/var/cache/dtu_enc/rel11``, started
22:30), rebuilt all fifteen revisions to GDS and views in four streams side by side (the base with B1 stage 1, B1, B2
and B3; A0 to A3; C0, C1, D0 and D1; E0 and E1), at 8 threads a layout, and ended with exit 2 after 111 minutes 22
seconds, beside E1's run with ``--record`` in the main checkout. Its verdicts:

.. code-block:: text

   stream base: SIGNOFF PASS dtu_enc: 30 passed          stream c: SIGNOFF PASS dtu_enc4_c0: 30 passed
   stream base: SIGNOFF PASS dtu_enc_b1_swap: 31 passed  stream c: SIGNOFF PASS dtu_enc4_c1: 31 passed
   stream base: SIGNOFF PASS dtu_enc_b1: 31 passed       stream c: SIGNOFF PASS dtu_enc4_d0: 30 passed
   stream base: SIGNOFF PASS dtu_enc_b2: 31 passed       stream c: SIGNOFF PASS dtu_enc4_d1: 31 passed
   stream base: SIGNOFF PASS dtu_enc_b3: 31 passed       stream e: SIGNOFF PASS dtu_enc4_e0: 30 passed
   stream enc4: SIGNOFF PASS dtu_enc4: 30 passed
   stream enc4: SIGNOFF PASS dtu_enc4_a1: 31 passed
   stream enc4: SIGNOFF PASS dtu_enc4_a2: 31 passed
   stream enc4: SIGNOFF PASS dtu_enc4_a3: 31 passed
   stream e: SIGNOFF FAIL dtu_enc4_e1 (not signed off): 30 passed; failed: record
   not signed off: e0-checks
   not signed off: signoff/dtu_enc4_e1.toml: SIGNOFF FAIL ...
   not signed off: e1-checks

E1 failed only its record check: a1fe1f8 held no rows of E1 in ``runs/signoff.csv``, since E1's first run with
``--record`` had been killed by the out-of-memory handler (record 35). E1 was then signed off with ``--record`` in the
main checkout, its rows were committed (aed582a), and in the same release build, checked out at aed582a,
``signoff run signoff/dtu_enc4_e1.toml --release`` was run again (``build/signoff/enc4_e1_rows.log``, 23 minutes):
``SIGNOFF PASS dtu_enc4_e1: 31 passed; not applicable: rebuilt, levels, faults``, its figures equal to its rows.

``e0-checks`` and ``e1-checks`` failed on their crosstalk check alone (``reset_tree_4_0_net`` at 0.63 of the supply,
the open item of record 34); their other checks passed. Every other own check passed. The thirteen XORs were empty (E1
against E0 among them), every rebuild equalled its record byte for byte (E0's before E1's stage, 26 comparisons in
all), E0's and E1's figures equalled their records, and across streams the abstracts of C0, D0 and E0 kept A0's pins,
``make e0-compare`` matched 11 of 11 locked runs over 835,392 cycles, and ``make e0-directed`` and ``make
e0-monitors`` passed.

CI passed 34 of 34 steps in 18 minutes 52 seconds in a fresh clone of commit c265350 (the release's sources and
scripts) with an empty home folder, beside E0's sign-off.

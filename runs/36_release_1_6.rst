36: Release 1.6
================

Release 1.6 is commit a1fe1f8. Its ``make signoff`` from a clean clone, with the lock beside it, was started at
22:30 on the day of this record (``/tmp/release.sh a1fe1f8``, in ``/var/cache/dtu_enc/rel11``), and runs the base and
its revisions, A0 to A3, C0 to D1, and E0 and E1 in four streams side by side. Its verdict is not yet in.

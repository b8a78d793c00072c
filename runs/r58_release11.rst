R58: release 1.1 from a clean checkout
======================================

R58 is ``make signoff`` on a fresh clone of commit 692fcc0 with an empty
build folder, from 21:57 to 01:12. It rebuilt the bank, the 1.0 top and
ECO 1, and ran each sign-off, the own checks and the views.

::

  SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF FAIL rsp_top_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
        error run: runs/signoff.csv has no row for rsp_top_eco1: run once with --record, and commit it

Release 1.0's layouts were rebuilt byte for byte (top ``final.def``
0c0d6924..., bank ``final.def`` 5c7eedd0..., as R54), and the ECO's
``final.def`` equals R57's (4bfb0aac...). Every own check of 1.0 passed. On
the ECO'd top, flat timing, skew, hold buffers (1.16%), scan shift,
four-state and idle ratio passed, the sweep list matched the frozen
exceptions, and utilization failed at 54.6% against 54%, as in R57. The ECO
configuration's figures: setup +0.205 ns, hold +0.084 ns, power 95.70 mW,
slot latency margin 84 cycles.

Not done: the ECO configuration's run with ``--record`` (for the record
check's row) and ``signoff run --release`` on it. Both stand open in
signoff/pending and the README.

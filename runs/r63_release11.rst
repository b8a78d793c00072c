R63: release 1.1 from a clean checkout
======================================

R63 is ``make signoff`` on a fresh clone of commit 43fe368 with an empty
build folder, from 04:40 to 06:33 (1 h 53 min). It rebuilt the bank, the
1.0 top and ECO 1, and ran each sign-off, the own checks of both releases
and, last, the views of every level. make ended with status 2, from the
ECO's utilization check alone.

::

  SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS rsp_top_eco1: 32 passed; not applicable: rebuilt, faults
  CHECK utilization FAIL rsp_top 54.6% against 54%          (ECO'd top, the only failing check)
  views-check: passed                                        (release 1.0's views, then the ECO'd top's)

Release 1.0's layouts came out byte for byte as R54 (top ``final.def``
0c0d6924..., bank ``final.def`` 5c7eedd0...), and the ECO's ``final.def``
equals R62's (388792d9...). Every record check passed within 2% of
runs/signoff.csv, the ECO configuration's included.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.0 (R63)
     - ECO 1 (R63)
   * - flat setup and hold (func, slow and fast)
     - +0.205, +0.050 ns
     - +0.205, +0.050 ns
   * - flat skew, slow and fast; insertion at slow
     - 0.570, 0.223 ns; 3.657 ns
     - 0.571, 0.221 ns; 3.658 ns
   * - hold buffers, top
     - 482 cells, 1.15%
     - 489 cells, 1.16%
   * - idle ratio, bank and top
     - 3.43%, 14.09%
     - 3.43%, 14.10%
   * - scan shift (chain 13), four-state
     - pass (1,181 cycles), pass
     - pass (1,188 cycles), pass
   * - utilization, top
     - 54.4%, pass
     - 54.6%, fails
   * - bank drop in context
     - 0.029% VDD, 0.028% VSS
     - 

Release 1.1 is therefore not signed off: every sign-off check passes, but
the project's utilization check on the ECO'd top does not (signoff/pending,
DR-28).

R87: Release 1.3.1, clean build and sign-off
============================================

``make signoff`` ran on a fresh clone of commit 179ad51 with an empty build
folder and an empty HOME, with the lock beside the clone, in 1 h 31 min,
while other checks ran on the same machine. It rebuilt both levels from the
checkout to GDS, and their final DEFs equal release 1.3's byte for byte:
the bank's as R78 and R82 (23c311dd), the top's as R81 and R82 (89207184).
No design, constraint or flow file differs from 19f5009, and none of the
layout figures moved.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   CHECK flat_timing PASS
   CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.47%, rsp_top 0.85%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.1%
   CHECK scan-shift PASS
   four-state: netlist: 122 clock gates watched: rsp_top 102 bank 0 5 bank 1 5 bank 2 5 bank 3 5
   four-state: netlist: every gated clock known in time after every reset
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.032%, VSS 0.030% (limit 1.5%)
   views-check: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R82)
     - R87
   * - whole sign-off, bank and top
     - PASS, OPEN on the mutant bar
     - PASS, PASS
   * - top mutants, all and control
     - 25 of 30 (83.3%), 17 of 20 (85%)
     - 26 of 30 (86.7%), 17 of 20 (85%)
   * - top lines and branches covered
     - 97.8%, 97.1%
     - 98.1%, 97.3%
   * - bank mutants; lines and branches
     - 86.7%, 85%; 97.5%, 97.2%
     - 86.7%, 85%; 97.5%, 97.2%
   * - the top's twelve runs in the bench check
     - 33.2 s
     - 27.2 s (``fifo_reset`` 1.2 s, ``ring`` 1.1 s)
   * - sign-off setup, hold: bank and top
     - +0.513, +0.053; +0.126, +0.070 ns
     - the same
   * - flat timing, setup and hold
     - +0.126, +0.053 ns
     - +0.126, +0.053 ns
   * - flat skew at slow and fast, insertion
     - 0.515, 0.247, 3.180 ns
     - 0.515, 0.247, 3.180 ns
   * - idle ratio, bank and top
     - 8.99%, 13.05%
     - 8.99%, 13.05%
   * - power on the whole workload, bank and top
     - 10.853, 62.266 mW
     - 10.853, 62.266 mW

The bench check printed no note on the runs' time, which it does above
40 s. The gate-level runs (gatesim) passed the two extended runs on the
synthesized and the final netlists at both levels. The record check passed
at both levels against runs/signoff.csv, which was not renewed, because no
recorded figure moved. The four-state check's new cases passed on the RTL
and on the netlists.

The lock holds 31 files, release 1.3's RTL and the specification's limits,
and the clean run's lock check passed. ``signoff lock`` on a fresh clone of
each earlier release commit gave:

.. code-block:: text

   19f5009 (1.3)    LOCK PASS, 0 of 31 locked files missing or changed
   09fac9f (1.2)    LOCK FAIL, 9 of 31 (RTL files)
   43fe368 (1.1)    LOCK FAIL, 12 of 31 (RTL files)
   6f99531 (1.0)    LOCK FAIL, 12 of 31 (RTL files)

CI (``.ci/run`` on a clean clone of commit 5867e54, whose code is the
release's, with an empty HOME) passed its 9 checks, 0 failed, in 13.4 min.

R71: Release 1.2, clean make signoff
====================================

``make signoff`` on a fresh clone of commit 09fac9f, with an empty build
folder and an empty HOME, the lock beside the clone: 1 h 05 min wall time,
3.5 GB at most.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   CHECK flat_timing PASS
   CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.34%, rsp_top 1.10%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.029%, VSS 0.028% (limit 1.5%)
   views-check: passed

The bank's final DEF is 5c7eedd0, byte for byte as release 1.0's (R54), and
the top's is 95fe4543, byte for byte as the working build of R69 and R70, so
the record check passes against runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - Release 1.2 (R71)
   * - top setup, hold at sign-off
     - +0.205, +0.084 ns
     - +0.337, +0.075 ns
   * - flat timing, setup and hold over both levels
     - +0.205, +0.050 ns
     - +0.296, +0.050 ns
   * - flat skew, slow and fast
     - 0.570, 0.223 ns
     - 0.394, 0.245 ns
   * - insertion, slow
     - 3.657 ns
     - 2.733 ns
   * - top's hold buffers
     - 1.15%
     - 1.10%
   * - top's idle ratio
     - 14.09%
     - 14.91%
   * - top's IR drop
     - 0.117%
     - 0.141%
   * - utilization, top
     - 54.4%
     - 54.4%
   * - die, top
     - 7,785,032 um2
     - 7,786,090 um2
   * - longest scan chain
     - 1,182 cycles
     - 1,183 cycles

``make views`` wrote both levels' views and ``views-check`` read each back.
Through the views' SDC, with one reference pin a clock, the top's shift hold
at fast reads +0.022 ns (``scan_out``), where sign-off reads +0.075 ns, and
functional setup at slow +0.326 ns against +0.337 ns; the views' figures are
the stricter ones. The idle ratio is 0.09 points under its limit. Nothing was
skipped.

R109: Clean sign-off of release 1.4.3 under the release bars
============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of the
release commit f0109ca, with an empty build folder and HOME and the lock
beside it. It took 83 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   rsp_bank: verdict PASS, release true, nothing unrun; record 21 of 21
   rsp_top:  verdict PASS, release true, nothing unrun; record 22 of 22, levels 1 of 1
   CHECK flat_timing PASS, CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.41%, rsp_top 0.62%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK spare PASS rsp_bank 39 groups 2.16% 168 um taps judged, 0 in use, rsp_top 38 groups 1.66% 180 um taps judged, 0 in use
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   CHECK scan-shift PASS, CHECK four-state PASS, CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.022% (limit 1.5%)
   views-check: passed

Both final DEFs are byte for byte the working build's R108 (SHA-256 bank
2f7f7f38, which is release 1.4.2's, and top 2702a505), and every figure of
the sign-off, the own checks and the idle ratio equals R108's: setup and
hold +0.636 and +0.046 ns (bank), +0.347 and +0.055 ns (top), flat
``clk_core`` skew 0.361 ns at slow and 0.167 ns at fast, mutants 26 of 30
and 17 of 20 at both levels, coverage 97.5% and 97.2% (bank), 98.2% and
97.4% (top).

The release bars ran in these same two runs, so no separate
``signoff run --release`` was made. CI (``.ci/run``, empty HOME) on a clean
clone of f0109ca passed 11 checks with none failed, in 925 s.

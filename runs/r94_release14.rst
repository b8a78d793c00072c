R94: Clean sign-off of release 1.4
==================================

``make signoff`` ran on a fresh clone of commit 450fd4d, with an empty
build folder and HOME and the lock beside the clone. It took 1 h 21 min
and ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   CHECK flat_timing PASS
   CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.34%, rsp_top 0.89%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.2%
   CHECK spare PASS rsp_bank 39 groups 2.18% 168 um taps judged, rsp_top 38 groups 1.66% 180 um taps judged
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.028% (limit 1.5%)
   views-check: passed

Both final DEFs are byte for byte R93's (bank a50de4ea, top df9ef6fe), so
the record check passed at both levels against the figures that R93 wrote,
and every figure of R93 holds for the release. The flat skew read 0.575 ns
at slow and 0.235 ns at fast, as in R93. That passes the specification's
0.6 ns, which the clock-skew check judges, and misses the release's
0.50 ns aim, which stays in signoff/pending.

Not run here: CI, which ran on a clean clone of 21d93ab (code as the
release, without the renewed record) with an empty HOME and passed its 11
checks in 14 min.

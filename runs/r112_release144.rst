R112: Clean sign-off of release 1.4.4 under the release bars
============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of the
release commit 9d66ad4, with an empty build folder and HOME and the lock
beside it. It took 77 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   rsp_bank: verdict PASS, release true, nothing unrun; record 21 of 21
   rsp_top:  verdict PASS, release true, nothing unrun; record 22 of 22, levels 1 of 1
   CHECK flat_timing PASS, CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.41%, rsp_top 0.70%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK spare PASS rsp_bank 39 groups 2.16% 168 um taps judged, 0 in use, rsp_top 38 groups 1.67% 180 um taps judged, 0 in use
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   CHECK scan-shift PASS, CHECK four-state PASS, CHECK idle-ratio PASS
   reset-skew: 80 runs in 29 s; CHECK reset-skew PASS (80 runs)
   reset-skew-bad: the check fails at the read taken at the 3rd clk_fab edge, as it must
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.022% (limit 1.5%)
   views-check: passed

Both final DEFs are byte for byte the working build's R111 (SHA-256 bank
2f7f7f38, which is release 1.4.2's, and top aff3f5e6), and every figure of
the sign-off, the own checks and the idle ratio equals R111's: setup and
hold +0.636 and +0.046 ns (bank), +0.265 and +0.051 ns (top), flat setup
+0.265 ns and hold +0.038 ns, flat ``clk_core`` skew 0.402 ns at slow and
0.188 ns at fast, idle ratio 8.57% and 12.44%, mutants 26 of 30 and 17 of
20 at the top and 26 of 30 and 16 of 20 at the bank, coverage 97.5% and
97.2% (bank), 98.2% and 97.4% (top). The bank's mutant 90 again ended with
an undecided proof and counts as a survivor (see R111).

The release bars ran in these same two runs, so no separate
``signoff run --release`` was made. CI (``.ci/run``, empty HOME) on a clean
clone of c5b3f1e, which adds only documents and run records to 9d66ad4,
passed 13 checks with none failed, in 858 s.

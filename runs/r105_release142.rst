R105: Clean sign-off of release 1.4.2
=====================================

A fresh clone of commit d74b48f, with an empty build folder and HOME and the
lock beside it, ran ``make signoff``. It took 1 h 30 min and ended with no
failed target.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       21 of 21 items passed   (rsp_bank)
   PASS  record       22 of 22 items passed   (rsp_top)
   PASS  mutants      rsp_bank 26 of 30 and 16 of 20, rsp_top 27 of 30 and 17 of 20
   checks: failed: none
   clock_skew: slow clk_core skew 0.404 ns over 17813 pins, with clk_fab 0.404 ns, insertion 2.677 ns (limits 0.6 and 5.1 ns)
   CHECK hold_buffers PASS rsp_bank 1.41%, rsp_top 0.67%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK spare PASS rsp_bank 39 groups 2.16% 168 um taps judged, 0 in use, rsp_top 38 groups 1.68% 180 um taps judged, 0 in use
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.022% (limit 1.5%)
   views-check: passed

Both final DEFs are byte for byte the working build's (bank 2f7f7f38, top
59cbf288, R104), so the record check passed at both levels against the
figures that R104 wrote, and every figure of R104 holds for the release.
The mutant check of the top, which R104 ran before the wrap slots were
changed, now catches 17 of 20 control mutants (survivor 91 caught).

CI ran on a clean clone of 9573562 (same code, later documents) with an
empty HOME and passed its 11 checks in 14 min.

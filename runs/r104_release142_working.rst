R104: Release 1.4.2 laid out again and signed off in the working build
=====================================================================

Both levels were laid out from rtl/ with the mended RTL (R103) and release
1.4's flow, floorplans and spare groups unchanged. No ECO stage runs. The
flow takes each level to GDS in about five minutes; sign-off takes the rest.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bank, whole sign-off
     - every layout check passed; bench, coverage, mutants and the workload
       failed on the profile SRAM assertion, which fired at time zero in
       the compiled bench (fixed in 9a99dd5)
   * - bank, whole sign-off with ``--record``, at 57d2adb
     - 28 passed; gatesim failed on the top's ready and group-valid
       assertion at time zero from random and all-ones starts (fixed in
       bdfb729); gatesim alone then passed 24 of 24
   * - top, whole sign-off with ``--record``, at bdfb729
     - 29 passed; levels failed, since the bank's report was that of the
       run above
   * - own checks and views, at bdfb729
     - all passed

The top's mutant check at bdfb729 caught 27 of 30 and 16 of 20. Survivor 91
was in the new logic: the command unit's start-group match inverted, which
no run told apart because every slot's start group shared its high tag bits
with the hand-over. The ``timebase +fast_wrap`` run now arms two slots
before the tag wrap with start groups after it (c3b7367), which fails the
mutant (bank 2 and 3 timestamps 2^21 groups low) and passes the RTL.

.. code-block:: text

   rsp_bank: setup +0.636 ns, hold +0.046 ns, power 10.863 mW, die 1,517,270 um2, mutants 26/30 and 16/20, lines 97.5%, branches 97.2%
   rsp_top:  setup +0.209 ns, hold +0.092 ns, power 62.131 mW, die 7,785,000 um2, mutants 27/30 and 16/20, lines 98.2%, branches 97.4%
   flat_timing: func slow setup WNS 0.209 ns, hold 0.168 ns; func fast hold WNS 0.046 ns; across boundaries setup 0.75, hold 0.176
   clock_skew: slow clk_core skew 0.404 ns over 17813 pins, with clk_fab 0.404 ns, insertion 2.677 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.191 ns over 17813 pins, with clk_fab 0.263 ns, insertion 1.261 ns
   CHECK hold_buffers PASS rsp_bank 1.41%, rsp_top 0.67%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK spare PASS rsp_bank 39 groups 2.16% 168 um taps judged, 0 in use, rsp_top 38 groups 1.68% 180 um taps judged, 0 in use
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   idle-ratio: bank load 8.978 mW worst of four, ratio 8.57%; top load 18.888 mW, idle 2.175 mW, ratio 11.52%
   CHECK scan-shift PASS, CHECK four-state PASS, CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.022% (limit 1.5%); IR at sign-off 0.017% bank, 0.116% top

The flat ``clk_core`` skew now meets the release's 0.50 ns aim at slow,
which release 1.4's tree missed at 0.575 ns. The flow is unchanged; the
latest pin is a bank register at 2.677 ns and the earliest a lockup latch
at 2.273 ns, so the late-bank branches that set release 1.4's skew no
longer end last. The balance fix held back after release 1.4 (1e25e13) was
not applied.

Against release 1.4.1 the bank gained 67 synthesized cells (the read-only
answers, now built from the RTL), and the top's own logic gained the port
reset synchronizers and the start-tag registers. Power rose a little at both
levels: the bank's load power from 8.717 to 8.978 mW (release aim 9.026 mW)
and its sign-off power from 10.715 to 10.863 mW, the top's load power from
18.414 to 18.888 mW (aim 19.062 mW) and its sign-off power from 61.534 to
62.131 mW (goal at most 96.250 mW). The layouts are those of commit
d74b48f, which the clean run R105 rebuilds.

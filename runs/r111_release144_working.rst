R111: Release 1.4.4 laid out again and signed off in the working build
======================================================================

The top was laid out from rtl/ at a9007fc with release 1.4's flow,
floorplan and spare groups unchanged. Every bank stage ran again in this
build folder from the unchanged bank RTL and gave release 1.4.2's DEF byte
for byte (2f7f7f38). The top's DEF is aff3f5e6. No ECO stage runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - top, mutants alone, at a9007fc
     - 26 of 30 and 17 of 20
   * - top, whole sign-off with ``--record``, first attempt
     - stopped by hand after lvs failed: the bank's GDS had been written
       again, and no sign-off of it was on record yet
   * - bank, whole sign-off, at 4b408b6
     - SIGNOFF PASS, 30 passed, the record check included
   * - top, whole sign-off with ``--record``, at 4b408b6
     - SIGNOFF PASS, 30 passed (record not applicable while recording)
   * - own checks, ``make reset-skew`` and ``reset-skew-bad``, views
     - all passed

The commits between a9007fc and 4b408b6 change the testbench (the
``+sync_late`` plusarg, which no sign-off run sets), the harness and the
documents, not the RTL.

.. code-block:: text

   rsp_bank: setup +0.636 ns, hold +0.046 ns, power 10.863 mW, mutants 26/30 and 16/20, lines 97.5%, branches 97.2%
   rsp_top:  setup +0.265 ns, hold +0.051 ns, power 62.282 mW, die 7,786,095 um2, mutants 26/30 and 17/20, lines 98.2%, branches 97.4%
   flat_timing: func  slow setup WNS   0.265 ns, hold WNS   0.168 ns, across boundaries setup 1.351 hold 0.628
   flat_timing: func  fast setup WNS   2.213 ns, hold WNS   0.046 ns, across boundaries setup 4.687 hold 0.179
   flat_timing: shift fast setup WNS  17.119 ns, hold WNS   0.038 ns, across boundaries setup 17.199 hold 0.038
   clock_skew: slow clk_core skew 0.402 ns over 17813 pins, with clk_fab 0.402 ns, insertion 3.068 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.188 ns over 17813 pins, with clk_fab 0.228 ns, insertion 1.382 ns
   CHECK hold_buffers PASS rsp_bank 1.41%, rsp_top 0.70%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
   CHECK spare PASS rsp_bank 39 groups 2.16% 168 um taps judged, 0 in use, rsp_top 38 groups 1.67% 180 um taps judged, 0 in use
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um
   idle-ratio: bank load 8.980 mW worst of four, ratio 8.57%; top load 18.734 mW, idle 2.331 mW, ratio 12.44%
   CHECK scan-shift PASS, CHECK four-state PASS, CHECK idle-ratio PASS, CHECK reset-skew PASS (80 runs)
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.022% (limit 1.5%); IR at sign-off 0.017% bank, 0.132% top

Against release 1.4.3 (R108):

.. list-table::
   :header-rows: 1

   * - rsp_top
     - 1.4.3 (R108)
     - 1.4.4 (R111)
   * - setup, hold at sign-off
     - +0.347, +0.055 ns
     - +0.265, +0.051 ns
   * - flat setup, hold
     - +0.347, +0.042 ns
     - +0.265, +0.038 ns
   * - flat ``clk_core`` skew at slow, insertion
     - 0.361, 3.034 ns
     - 0.402, 3.068 ns
   * - load power, idle power, ratio
     - 18.882 mW, 2.452 mW, 12.99%
     - 18.734 mW, 2.331 mW, 12.44%
   * - sign-off power
     - 62.333 mW
     - 62.282 mW
   * - cell area, hold buffers
     - 489,946 um2, 0.62%
     - 486,916 um2, 0.70%

The top's worst setup path runs from a profile SRAM's read data into the
read word register (``u_profile.data``), at +0.265 ns against the +0.10 ns
aim. The
flat hold margin of 0.038 ns is in shift mode at the fast corner, across a
bank's boundary, above the 0.03 ns aim. The bank's control mutants fell
from 17 to 16 of 20. Mutant 90 (``rsp_lane.sv:34``, ``clear`` held at 0 in
the lane's add flag) is in release 1.4.3's draw too, where the clean run
R109 recorded it as equivalent and replaced it. Here its proof ended undecided
(ABC reached its frame limit), so it counts as a survivor. The bank's RTL is
unchanged, and the cause of the different proof outcome was not found.

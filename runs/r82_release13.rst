R82: Release 1.3, clean build and sign-off
==========================================

``make signoff`` ran on a fresh clone of commit 19f5009 with an empty build
folder and an empty HOME, with the lock beside the clone, in 1 h 22 min.
It rebuilt both levels from the checkout to GDS, and their final DEFs equal
the working builds' byte for byte: the bank's as R78 (23c311dd), the top's
as R81 (89207184).

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN rsp_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   CHECK flat_timing PASS
   CHECK clock_skew PASS
   CHECK hold_buffers PASS rsp_bank 1.47%, rsp_top 0.85%
   CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.1%
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.032%, VSS 0.030% (limit 1.5%)
   views-check: passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R82
     - Target for 1.3
   * - sign-off setup, hold: bank
     - +0.694, +0.050 ns
     - +0.513, +0.053 ns
     - setup at least +0.10 ns
   * - sign-off setup, hold: top
     - +0.337, +0.075 ns
     - +0.126, +0.070 ns
     - setup at least +0.10 ns
   * - flat timing, setup and hold
     - +0.296, +0.050 ns
     - +0.126, +0.053 ns
     - setup at least +0.10 ns
   * - flat skew at slow and fast, insertion
     - 0.394, 0.245, 2.733 ns
     - 0.515, 0.247, 3.180 ns
     - 0.5 ns aim, 5.1 ns
   * - bank load, idle ratio (worst of four)
     - 31.768 mW, 3.43%
     - 8.763 mW, 8.99%
     - at most 28.59 mW, 15%
   * - top load, idle, ratio
     - 21.385, 3.188 mW, 14.91%
     - 18.507, 2.415 mW, 13.05%
     - 19.25, 2.55 mW, 13.5%
   * - power on the whole workload, bank and top
     - 18.716, 96.250 mW
     - 10.853, 62.266 mW
     - no rise
   * - utilization, bank and top
     - 51.9%, 54.4%
     - 51.9%, 54.1%
     - 52% and 54%, within 0.5 points
   * - die, bank and top
     - 1,517,268, 7,786,090 um2
     - 1,500,053, 7,701,807 um2
     - 1,520,000 and 7,800,000 um2
   * - hold buffers, bank and top
     - 1.34%, 1.10%
     - 1.47%, 0.85%
     - at most 10%
   * - IR drop: bank in context, top
     - 0.029%, 0.141%
     - 0.032%, 0.112%
     - 1.5% a level
   * - top mutants, all and control
     - 90%, 85%
     - 83.3%, 85%
     - 85%, 70%

The record check passed at both levels against runs/signoff.csv. The top's
mutant bar and the flat-skew aim are the two open items in signoff/pending.
The views were written and read back: the top's Liberty and netlist read
setup +0.123 ns at slow and hold +0.070 ns at fast.

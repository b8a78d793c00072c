R13: bank whole sign-off passes
===============================

``signoff run signoff/rsp_bank.toml -j 6 --record --out build/signoff-bank``
on the R11 layout (RTL of commit 0aa2fbe, testbench of commit 0761122, and
the design description that lists the profile SRAM among its macros).
The run took 26 minutes and wrote the bank's row of runs/signoff.csv::

  PASS  bench        16 of 16 items passed, 780 s
  PASS  coverage     3 of 3 items passed, 877 s
  PASS  gatesim      24 of 24 items passed, 1181 s
  PASS  mutants      2 of 2 items passed, 1320 s
  PASS  drc          3 of 3 items passed, 1530 s
  SIGNOFF PASS rsp_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack at slow, func and shift
     - +0.694 ns, +2.943 ns
   * - Hold slack at fast, func and shift
     - +0.050 ns, +0.050 ns
   * - ``clk_core`` latency and skew at the bank's own registers
     - 1.258 ns, 0.120 ns
   * - Power on the workload, of it clock
     - 17.99 mW, 4.14 mW
   * - Static IR drop
     - 0.02% (0.244 mV)
   * - Placed cells, cell area, utilization
     - 20,715, 383,016 um2, 52.6%

Caveats: the IR drop is fed at every top-layer strap, not at the feed points
that the top gives the bank, so it understates the bank's share of the drop.
The hold slack at fast is 0.05 ns. The SRAMs are black boxes to DRC and LVS.

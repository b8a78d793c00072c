R37: top whole sign-off passes
==============================

``signoff run signoff/rsp_top.toml -j 8 --record --out build/signoff-top``
on the R36 layout (flow of commit 5822c4b, RTL of commit 431af84), after
the bank's whole run R35 had passed on the GDS that the top merges. The run
took 20 minutes, with the kit's DRC deck run without its extra rules, as a
release of a block of this size runs it, and wrote the top's rows of
runs/signoff.csv::

  PASS  crossings    10 of 10 items passed, 339 s
  PASS  electrical   19 of 19 items passed, 584 s
  PASS  slack        48 of 48 items passed, 598 s
  PASS  clocks       28 of 28 items passed, 685 s
  PASS  ir           2 of 2 items passed, 786 s
  PASS  lvs          11 of 11 items passed, 935 s
  PASS  drc          3 of 3 items passed, 950 s
  PASS  mutants      2 of 2 items passed, 1201 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R26
     - R37
   * - Setup slack at slow, func
     - +0.192 ns
     - +0.110 ns (read pointer into the writer's head register)
   * - Hold slack at fast
     - +0.060 ns
     - +0.138 ns
   * - Shift setup and hold
     - pass
     - +13.827 ns, +0.138 ns
   * - ``clk_core`` latency and skew at the top's own registers
     -
     - 2.639 ns, 0.516 ns
   * - Port skew, worst clock
     -
     - 0.368 ns (limit 0.5)
   * - Capacitance items over the limit
     - 3
     - 0
   * - Static IR drop, VDD and VSS
     - 4.20%, 3.22%
     - 0.096%, 0.107% (1.29 mV)
   * - Power on the workload, banks included
     -
     - 95.34 mW
   * - DRC markers, LVS faults
     - not reached
     - 0, 0
   * - Line and branch coverage
     - pass
     - 97.8%, 97.1%
   * - Mutants caught, all and control
     -
     - 86.7% (26 of 30), 80% (16 of 20)
   * - Placed cells of both levels
     -
     - 75,154

The mutants that survive are listed in tb/README.rst. The IR drop is static
and fed over the top's TopMetal2 pins. The project's own checks on this
layout are in the README's table: flat timing passes, while the flat skew
against ``clk_fab`` (0.667 ns at slow), the idle ratio (15.15%) and the top's
utilization (52.1%) miss their targets.

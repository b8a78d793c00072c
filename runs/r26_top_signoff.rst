R26: whole sign-off of the top on the R24 layout
================================================

``signoff run signoff/rsp_top.toml -j 6 --out build/signoff-top`` on the
layout of R24, started once the bank's whole run had ended with
``SIGNOFF PASS``. The layout is built from the RTL of commit 0aa2fbe and the
bank's current routed views. The flow as it stood for R24, before the
stitching change of R27, builds it again to the same DEF. The constraints are those of R25, whose shift exceptions name the D
pins as endpoints. The run was still going when this record was written.
The table holds the checks that had reported by then.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, antenna, placement, equiv, rtl, grid,
       routing, bench, parasitics, slack, corners, macros, constrained,
       exceptions, clocks, sdc, coverage, lvs, power, gatesim, mutants
     - pass
   * - crossings
     - 10 of 11 items
   * - electrical
     - 17 of 19 items
   * - ir
     - 0 of 2 items

The slack check passes all 48 items, with setup at +0.192 ns and hold at
+0.060 ns. Against R23, the setup miss into the profile SRAMs, the three
shift hold misses, the scan wiring's slew and capacitance, the unbuffered
``scan_out`` ports, the unmatched shift exception, the banks' ``scan_in``
pins in equiv and rtl, and the bank's LEF in macros are all closed.

Three checks fail:

.. code-block:: text

   fail reset/rst_core_n: ... stage 1 of 2 (u_core_reset_fab_sync.stage1) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_13_1,
        u_core_reset_fab_sync.stage2
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer5384/Y 312.1 fF (at most 300)
   fail drop/VDD: 4.1957 % (at most 1.5), 50.3 mV at _14827_ (1616.05, 1281.09)
   fail drop/VSS: 3.2229 % (at most 1.5), 38.7 mV at _13286_ (1615.84, 1187.17)

The crossing fault comes from the stitching. Chain 13 leaves ``clk_fab`` right
after the first stage of the ``rst_core_n`` synchronizer for ``clk_fab``, so
that flop also drives the chain's lockup latch. R27 moves such a first stage
back in its chain.

The capacitance misses are those of R24, on functional nets that the
flow's nominal extraction reads about 11% lighter than sign-off's maximum RC.
A margin on the repairs (R25) cleared them but cost 0.17 ns of setup.

The voltage drop is new at this level, since R23 did not reach the ir
check. Both peaks lie in the channel between the banks, near x = 1616 um
and y = 1190 to 1280 um. The grid and the power sources were not changed
here.

Not judged when this record was written, an hour into the run: drc, levels,
goals, faults and record, which report after mutants.

R75: First 1.3 build on release 1.2's bank flow
===============================================

The clock-gated RTL (commit bceedeb) was built on release 1.2's bank flow,
before the bank's own parasitics (R74) were merged, in a folder of its own.
The bank routed cleanly. Its tree came out tight despite the four new gates
behind the root gate: at slow the registers' clock arrivals spanned 1.260 to
1.362 ns (0.102 ns) on the flow's final extraction, against 0.206 ns for
release 1.2's bank in the flat check of R71.

The top stopped twice.

- The outline script stopped at the floorplan (FLW-0703). The gated top
  holds 394,503 um2 of cells against release 1.2's 427,398 um2, because
  the FIFO's write multiplexer is gone, and the bank die is smaller too. At
  1.6:1 the width then left an 18.24 um channel between the bank columns,
  under the 18.51 um that the 54 south ports need. The outline now widens
  the core to the channel that the ports need and lowers it to keep 54%
  (commit c642de2, aspect 1.601).
- The routed clock balance then stopped (ODB-0362). Banks 1 and 3 read
  0.319 ns late on the routes, and taking out the chain ahead of their pins
  reached the tree stage's own delay cells, which are dont_touch against
  the repairs.

.. code-block:: text

   outline: core 3454.08 x 2158.38 um at 54.0%, channel 18.24 um for 54 south ports (at least 18.51, at most 40.00)
   [ERROR FLW-0703] The channel between the bank columns is 18.24 um, under the 18.51 um that 54 south ports need.
   clock_balance: g_bank\[1\].u_bank/clk_core 0.319 ns late over 1 pins, 0.264 ns taken out
   [ERROR ODB-0362] Attempt to destroy dont_touch instance clock_balance5453

.. list-table::
   :header-rows: 1

   * - Figure, bank at slow, flow's final extraction
     - Release 1.2 (R71)
     - R75
   * - setup, functional mode
     - +0.737 ns
     - +0.678 ns
   * - cells, cell area
     - 20,692, 383,016 um2
     - 19,624, 372,781 um2

No sign-off and no own check ran on this build. R76 repeats it on the
bank's new parasitics flow with both fixes.

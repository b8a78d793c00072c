R2: bank placed at 32 lanes
===========================

The first run of the bank's flow through detailed placement, on the 32-lane
RTL of commit 2c8ddfe and the flow of commit e1c8dc7, timed at the slow
corner with the functional constraints, scan flops, the root clock gate,
5% OCV and setup uncertainty, with ideal clocks and wires estimated from the
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS
     - -0.176 ns, -0.699 ns (9 endpoints)
   * - Cells, standard-cell area
     - 28,748, 508,640 um2 (SRAMs 385,067 um2)
   * - Utilization after global placement
     - 51.9%
   * - Core
     - 1,848.96 x 926.10 um
   * - Scan
     - 4 chains of 1,071 or 1,072 flops, one lockup latch

The worst path ran from the rotating chip register through the ternary select
into a lane's 23-bit sum, 33 cell levels::

  u_correlator.chip_register[116][1] -> ... a22oi, xor ... carry chain
    -> u_correlator.g_lane[11].g_group[0].u_lane.sum_q[22]

The chip register drives every lane, and 1.25 ns was gone before the operand
was selected. The second path, -0.066 ns, was the window store's load select
with a chain of 24 repair buffers on its high fan-out net.

Fix: each lane registers its signed term (the sample, inverted for a chip of
-1) and adds it in the next cycle (commit 3dde1bf). The pass ends one cycle
later, which the latency budget absorbs. The next placed run is R4.

R4: bank placed at 16 lanes
===========================

The bank's flow through detailed placement on the 16-lane RTL with the
registered lane terms (commit 47f52c7), timed as in R2.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (32 lanes)
     - R4 (16 lanes)
   * - Synthesized cells, flops
     - 25,112, 4,287
     - 16,133, 3,553
   * - WNS, TNS at slow
     - -0.176 ns, -0.699 ns
     - +0.305 ns, 0
   * - Placed cells, standard-cell area
     - 28,748, 508,640 um2
     - 19,175, 373,639 um2
   * - Utilization after detailed placement
     - 52.2%
     - 51.8%
   * - Core, die
     - 1,848.96 x 926.10 um
     - 1,705.44 x 858.06 um, 1,725.60 x 880.74 um

The worst path now is the fold's SRAM read into the capture register
(u_fold.capture[51], +0.305 ns), which the plan budgets at about 0.9 ns before
clock spread; the lanes' adders no longer appear among the worst paths. The
ring crossings sit 3.2 ns inside their one-period bounds.

Open: the channel between the two SRAM rows holds placement blockages that
the macro placer set from the halos, so the lower row's fold registers sit in
the gap between the SRAM columns instead of in the channel the plan gives
them. Routing will show whether the channel must be
opened. Hold is not repaired at this stage.

R27: synchronizer first stages kept off the lockup latches
==========================================================

The crossings check of R26 failed because chain 13 changed clock right after
``u_core_reset_fab_sync.stage1``, so that the first stage of a synchronizer
also drove a lockup latch. The top's stitching now walks each chain after the
banks are spliced in. Where a first stage (``*stage1*``) would launch into a
lockup latch, it trades places with the nearest earlier flop of its own clock
that is no first stage. On this layout one pair traded:

.. code-block:: text

   scan: chain 13: u_core_reset_fab_sync.stage1$_DFF_PN0_ trades places with u_core_reset_fab_sync.stage2$_DFF_PN0_

The change acts at the stitching, before the last global placement, so the
whole layout after it differs from R24. It was built in a folder of its own
and judged with a copy of the sign-off configuration that points at it
(``--only crossings,slack,electrical,exceptions,equiv,macros,clocks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R27
   * - crossings
     - 10 of 11
     - 11 of 11
   * - func setup WNS at slow, flow's extraction
     - +0.352 ns
     - +0.345 ns
   * - func setup WNS at slow, sign-off
     - +0.192 ns
     - -0.093 ns (4 endpoints)
   * - hold WNS, sign-off
     - +0.060 ns
     - +0.088 ns
   * - capacitance items at slow
     - 3 pins, worst 312.1 fF
     - 2 pins, worst 334.9 fF (``scan_out_buffer5187/X``, shift)
   * - equiv, macros, exceptions, clocks
     - pass
     - pass
   * - Hold buffers
     - 147 (1,363 um2)
     - 271 (2,970 um2)
   * - flat skew on estimated wires, slow (with ``clk_fab``)
     - 0.472 (0.528) ns
     - 0.532 (0.574) ns
   * - flat skew on estimated wires, fast (with ``clk_fab``)
     - 0.343 (0.788) ns
     - 0.293 (0.417) ns

The setup miss is again the profile writer's queue head into the profile
SRAMs' data pins:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.093002 ns (at least 0),
        u_search.u_profile_writer.read_pointer[1]$_DFFE_PP0P_/Q to
        u_profile.g_memory[1].u_sram.u_macro/A_DIN[45]; 4 of 10482 endpoints miss

Across R23 to R27 this path read from -0.42 ns to better than +0.19 ns at
sign-off with small changes elsewhere in the layout, while the flow's own
extraction read it between about +0.1 and +0.7 ns. It starts at the read pointer, decodes
it, selects one of the queue's 18 entries and drives the 64 data pins of
four SRAMs across the profile block. Registering the queue head in the RTL,
so that the SRAMs' data pins are driven from flops and the pointer decode
and entry select end on that register, would take the decode and the select
out of the path to the SRAMs. A one-hot read pointer would shorten the decode
alone.

This layout has not had a whole sign-off run. R26 judged R24.

The reordering is not in the committed flow: the flow rebuilds the R24
layout that R26 judged, and the crossing that R27 closes stays open until the
profile writer's queue head is registered, so that the reordered layout can
meet setup too.

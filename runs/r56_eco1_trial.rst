R56: first ECO 1 stage run (failed)
===================================

R56 is the first run of the ECO 1 stage (``make eco1-final``) on the
released routed top, made while the stage was written, with the
configuration's layout checks run by ``signoff run --only`` (every group but
the bench's). The stage copied 288 cone cells and 16 flops, swept 125 cells
and routed with no violation left. Two checks failed::

  FAIL  grid         6 of 7 items passed
        fail pins: 153614 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1001/VDD, ...
  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_75__00544_/X 15 (at most 8)

The fill cells were on no supply net because the edit marked every net
dont_touch, the supplies too, and the global connection then skipped them
(ODB-0379). The supplies are now left out of dont_touch, the stage joins the
refilled rows to the supplies itself, and it stops when any supply pin is
left open.

The fanout fault came from the clock connection. Each new flop took the clock
leaf of its nearest released neighbour, and seven of them found the same leaf
of the search clock (``u_search.u_peak_edge.product_low[6]``), which already
had eight sinks. A new flop now takes the nearest neighbour whose leaf has
fewer than eight sinks, so the tree is extended within its fanout limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R56
   * - cells added, removed, resized, moved
     - 328, 125, 0, 0
   * - nets rerouted
     - 758
   * - worst clock leaf fanout
     - 15
   * - grid
     - 153,614 fill supply pins open

The targets in signoff/rsp_top_eco1.toml were written down from the
patch's synthesized size (doc/plan.rst, ECO 1) after this run, which had not
yet had the goals checked.

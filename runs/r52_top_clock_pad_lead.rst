R52 and R53: clk_fab moved into the clk_core range
===================================================

R51 left ``clk_fab`` 0.16 ns before the earliest ``clk_core`` register at
slow, because the routed trim of its pad chain aimed at the top's
``clk_core`` mean as the router's extraction reads it, and that extraction
reads the ``clk_core`` tree about 0.35 ns shorter than sign-off. R52 keeps
everything of R49 and raises ``CLOCK_PAD_LEAD`` from 0 to 0.45 ns, so that
``clk_fab`` trails that mean on the router's extraction::

  clk_fab padding: 7 cells lengthened; clk_fab 3.227 ns slow, 1.286 ns fast against clk_core 2.771 and 1.133 ns

R52 was built in a separate build folder, with the lead given on make's
command line and the rest of the checkout as committed. Synthesis under the
committed settings gives the same netlist, byte for byte, so the committed
flow builds the same layout. The layout was then copied into the build
folder, and R53 ran the whole sign-off of the top on it with ``signoff run
signoff/rsp_top.toml -j 8 --record --out build/signoff-top``.

.. list-table::
   :header-rows: 1

   * - Figure (make clock-skew on sign-off's parasitics)
     - R51
     - R52
   * - Banks' clk_core registers at slow
     - 3.090 to 3.407 ns
     - 3.087 to 3.404 ns
   * - Top's clk_core registers and SRAMs at slow
     - 3.096 to 3.663 ns
     - 3.093 to 3.657 ns
   * - clk_fab at slow
     - 2.932 to 3.000 ns
     - 3.345 to 3.417 ns
   * - Skew with clk_fab, slow
     - 0.731 ns
     - 0.570 ns
   * - Skew with clk_fab, fast
     - 0.349 ns
     - 0.223 ns
   * - Insertion, slow and fast
     - 3.663 and 1.627 ns
     - 3.657 and 1.625 ns

The skew check passes, with 0.03 ns to spare at slow. The top's own
registers set that figure: the search's ungated and row-gated branches end
at 3.09 ns and the profile control's branch with its SRAMs at 3.66 ns. The
0.5 ns that the plan aims at is not reached.

Moving ``clk_fab`` 0.41 ns later cost hold on the paths from ``clk_core`` to
``clk_fab``: the top's hold buffers on the fabric crossing rose from 2 to 90
cells, and its hold-buffer share from 0.97% to 1.15%.

The own checks on R52: flat timing, clock skew, scan shift, four-state,
hold buffers (bank 1.34%, top 1.15%) and the idle ratio (bank 3.43%, top
14.09%) pass. Utilization is that of R47's placement (54.4%), which R52
keeps.

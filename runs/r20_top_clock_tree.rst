R20: top clock trees and hold repair
====================================

The top's clock tree stage on the placed top (R5 floorplan with the SRAM
column gap of R21), with the bank's routed abstract. The trees are built in
clusters of eight sinks, within the library's fanout limit, with a skew bound
of 0.25 ns. The constraints are then read again with ``clock_tree_built`` set,
so that the port budgets follow the tree, and setup and hold are repaired at
both corners with a hold margin of 0.1 ns.

The first tree left ``clk_fab`` 1.5 ns ahead of ``clk_core``, because the tree
builder balances each clock on its own:

.. code-block:: text

   CTS-0901  Latency 1934.5 - 2159.2 ps, skew 224.7 ps     (clk_core)
   CTS-0901  Latency 522.5 - 530.0 ps, skew 7.6 ps         (clk_fab)

The two clocks are timed both ways with no exception, so that gap would have
cost hold buffers on every fabric path and broken the skew target against
``clk_fab``. A chain of delay cells (sg13g2_dlygate4sd1_1) is now inserted at
the ``clk_fab`` port until the mean ``clk_fab`` register arrival meets the
mean ``clk_core`` arrival at the slow corner:

.. code-block:: text

   clk_core mean arrival 2.006 ns, clk_fab 0.647 ns before padding
   clk_fab padded by 6 cells to 2.000 ns

The functional constraints alone left shift hold unrepaired (-0.76 ns at
slow, from ``clk_ring`` into the ring node's synchronizer). Those paths end on
data pins that the scan flops ignore in shift, so the shift constraints now
leave their hold between the functionally asynchronous clocks unchecked, with
the reason written beside the exception. The remaining shift paths are
repaired with the shift constraints read over the functional ones.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - slow
     - fast
   * - func setup WNS, TNS
     - +0.137 ns, 0
     - +1.918 ns, 0
   * - func hold WNS, TNS
     - +0.238 ns, 0
     - +0.104 ns, 0
   * - shift hold WNS, TNS
     - +0.238 ns, 0
     - +0.104 ns, 0
   * - ``clk_core`` insertion, banks with their view's latency
     - 1.592 to 2.054 ns
     - 0.785 to 1.033 ns
   * - ``clk_fab`` insertion
     - 1.833 to 2.036 ns
     - 0.817 to 0.914 ns
   * - spread over both clocks
     - 0.46 ns
     - 0.25 ns

The stage holds 22,158 standard cells (458,154 um2), of which 1,001 are clock
tree cells and 76 are hold buffers (876 um2, 0.19% of the cell area). These
figures come from placement estimates, one corner a session. Hold into the
banks' broadcast inputs reads about 0.15 ns worse on global routes than here
(R21).

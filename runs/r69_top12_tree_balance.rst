R69: Banks balanced behind the tree
===================================

R68 balanced the banks only on the routes, so the repairs behind the tree
and at global routing saw them 0.29 ns early. R69 runs the same balance
behind the tree too, on the slow placement estimate, where it finds only the
four banks off (0.29 ns early each, 2 or 3 cells each); the routed balance
then finds the banks within 0.08 ns and mends the gated branches as in R68
(commit 4a6a474). Build in a folder of its own, ``signoff run --only slack``
and ``make clock-skew``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - R68
     - R69
   * - setup, hold at sign-off
     - +0.205, +0.084 ns
     - +0.171, +0.082 ns
     - +0.337, +0.075 ns
   * - flat clk_core skew, slow and fast
     - 0.570, 0.223 ns
     - 0.396, 0.219 ns
     - 0.394, 0.245 ns
   * - insertion
     - 3.657 ns
     - 2.745 ns
     - 2.733 ns
   * - hold buffers
     - 1.15%
     - 
     - 1.10% (flow's count)

Setup gains 0.17 ns on the paths between the banks and the top, which the
repairs now time with the banks where they end. This is the flow kept for
release 1.2.

Correlation on R69's layout, the flow's final extraction against sign-off's
(each mode and corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock arrivals, mean and worst
     - Setup, flow and sign-off
     - Hold, flow and sign-off
   * - func, slow
     - +0.013, +0.025 ns
     - +0.289, +0.337 ns
     - +0.283, +0.284 ns
   * - func, fast
     - +0.001, -0.011 ns
     - +2.329, +2.325 ns
     - +0.072, +0.075 ns
   * - shift, slow
     - as func
     - +13.987, +14.033 ns
     - +0.211, +0.284 ns
   * - shift, fast
     - as func
     - +17.025, +17.039 ns
     - +0.035, +0.075 ns

Three figures miss the 20 ps aim. The worst clock arrival at slow is 25 ps
late (mean 13 ps): the flow's extraction puts 4.9% more capacitance on clock
nets than sign-off's (R65). Setup at slow is 48 ps pessimistic at
``u_command.word[30]``: 11 ps of it is the flow's timer on sign-off's own
SPEF, the rest that net's extraction. Shift hold reads 40 to 73 ps low at the
``scan_out`` ports: on sign-off's own SPEF the flow's timer gives
``scan_out[6]`` 0.021 ns at fast, where sign-off's worst hold is 0.075 ns at a
register, so the difference is the flow's timing of output ports. Every miss
is pessimistic.

After the tree, the placement estimate read against R69's routed layout:
the top's registers -0.032 ns on average at slow, -0.176 ns (6.8%) at worst,
the profile SRAMs -0.152 ns (5.6%), the clk_fab registers -0.048 ns (at worst
3.5%), the bank pins +0.010 ns (at worst 0.097 ns, 10.5%, a ``clk_ring`` pin). The worst
are the branches that the routed balance changes afterwards, so the 5% aim
is met on average and missed on the profile branch and the ring pins.

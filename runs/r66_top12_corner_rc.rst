R66: Release 1.2 top on each corner's parasitics
================================================

The first build of release 1.2's top: the RTL with FLOOR, estimates on the
fitted layer and wire RC of each corner, the routed repairs and reports on
each corner's extraction with 20 ohm cuts, and none of release 1.0's three
offsets (no bank clock delay, no clk_fab lead, a setup margin of 0.12 ns
behind the tree). Working build of the flow that commit ec5216a holds
without its clock balance; ``signoff run --only slack,electrical`` and
``make clock-skew`` on its sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - R66
   * - setup, hold at sign-off
     - +0.205, +0.084 ns
     - +0.170, +0.048 ns
   * - flat clk_core skew, slow and fast
     - 0.570, 0.223 ns
     - 0.714 (FAIL), 0.284 ns
   * - insertion
     - 3.657 ns
     - 2.898 ns
   * - flow's extraction against sign-off, clock arrivals at slow
     - -0.534 ns mean
     - +0.012 ns mean, +0.025 worst

The flow now reads what sign-off reads, and the tree is 0.76 ns shorter,
but the skew failed. At slow the banks' registers ran from 2.184 to
2.449 ns and the top's from 2.329 to 2.898 ns. The late end is the profile
control's gated branch with its SRAMs: the placement estimate had it at
2.53 to 2.56 ns, balanced with the rest, and on the routes it came 0.32 ns
later, every stage of its chain (which crosses the crowded channel between
the profile SRAM columns, the tightest gcells of global routing) carrying
10 to 48% more load than estimated. The banks came 0.27 to 0.32 ns before
the top's mean: the tree builder balances a bank by the early end of its own
tree. DR-33 holds both; R67 adds a balance on the routed wires.

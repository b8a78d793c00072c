R61: ECO 1 and the skew margin
==============================

R57 made the flat skew at slow 3 ps larger (0.570 to 0.573 ns, against
0.6 ns, DR-25). R61 finds the cause and removes most of it. Each variant
was built with ``make eco1-final`` in a build folder of its own, and each
DEF was extracted at slow in one session (the kit's RCX rules, the
functional constraints, propagated clocks); the figure is the clock arrival
at ``u_profile.g_memory[2]``'s ``A_CLK``, the latest clk_core pin of the
flat skew, and the count of released nets whose wiring differs from
release 1.0's DEF.

.. list-table::
   :header-rows: 1

   * - Variant
     - SRAM clock arrival, slow
     - Released nets rewired
     - Released clock nets rewired
   * - release 1.0
     - 3.0636 ns
     -
     -
   * - R57 stage
     - 3.0667 ns (+3.2 ps)
     - 312
     - 21 (9 with new sinks)
   * - clock nets routed first (``detailed_route -first_nets``)
     - DEF byte for byte as R57
     - 312
     - 21
   * - the ECO's routes held to Metal2 and Metal3
     - 3.0674 ns (+3.8 ps)
     - 332
     - 19
   * - the ECO's nets at three times the spacing on Metal4 and Metal5
     - 3.0645 ns (+0.9 ps)
     - 602
     - 48
   * - the ECO's nets at twice the spacing on Metal4 and Metal5 (kept)
     - 3.0644 ns (+0.8 ps)
     - 339
     - 20

Cause: the rewired clock nets were not it. Along the path to the SRAM, two
released nets gained wire capacitance with no change of their own wiring:
``clknet_leaf_6_clk_core``, which feeds the profile control's clock gate,
+4.9 fF, and ``clknet_3_0__f_clk_core`` +1.7 fF. The new net ``eco1_net_7``
ran 84 um beside the first on Metal4 and Metal5, and two new nets beside
the second, and their coupling slowed the whole profile branch by 3 ps.

Holding the ECO's routes below the trunks (Metal2 and Metal3) made the new
wires longer, with more repair buffers, and the branch later still. With the
ECO's nets at twice the spacing on Metal4 and Metal5 (a non-default rule,
``eco1_spacing``, on the 460 nets that the ECO made or changed) the branch
moves 0.8 ps and the router rewires 27 more released nets than in R57; three
times the spacing left the branch 0.1 ps later than twice and moved 602
released nets. The stage now
applies twice the spacing (commit 05fe273).

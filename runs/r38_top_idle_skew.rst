R38 to R41: idle power, the flat skew against clk_fab and slews
================================================================

R37 signed the top off, but three of the project's own checks missed on its
layout: the idle ratio (15.15% against 15%), the flat ``clk_core`` skew
against ``clk_fab`` (0.667 ns at slow against 0.6 ns) and the top's
utilization (52.1% against 54%, the cause given in DR-11). R38 to R41 are
rebuilds of the top, each judged with
``signoff run --only crossings,slack,electrical,...``.

Idle power
----------

In the idle window the 16 lockup latches behind the banks drew 0.098 mW,
because their ``clk_core`` comes straight from the top's ungated tree, and
that alone is 0.47% of the load window's 20.77 mW. From R38 on each of
these latches takes the clock of the ``clk_core`` flop that it feeds, which
stops behind that flop's gate between rounds, and the ratio fell to 13.96%.

Skew against clk_fab
--------------------

Flat, on sign-off's parasitics, ``clk_core`` spans 2.624 to 3.190 ns at the
slow corner, and ``clk_fab`` 2.523 to 2.611 ns. The padding at the
``clk_fab`` port had been chosen behind the tree on placement estimates,
which read the ``clk_core`` tree 0.38 ns and the ``clk_fab`` tree 0.12 ns
faster than sign-off. From R39 on, the routed repair first lengthens the pad
chain's delay cells within their footprint (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd2_1``), until ``clk_fab`` leads the top's ``clk_core``
mean by 0.2 ns on the flow's extraction:

.. code-block:: text

   clk_fab padding: 2 cells lengthened; clk_fab 2.763 ns slow, 1.063 ns fast against clk_core 2.522 and 1.029 ns

Slews
-----

R38 missed output setup on ``res_data[26]`` by 0.285 ns: a ``sg13g2_buf_2``
drove 508 fF, with a slew of 1.43 ns at sign-off, which the routed repair had
read as 0.6 ns faster. R39 held every net to a 1 ns slew from the repair after
global routing on. That strung a dozen more buffers along the ``rst_core_n``
net, and its recovery check missed by 0.546 ns. From R40 on the 1 ns slew
limit holds in the routed repair alone, which upsizes drivers.

R40 left one shift-mode net over its capacitance limit (310.9 fF): the buffer
beside a bank's ``scan_out`` pin had been shrunk to ``sg13g2_buf_1`` by the
functional repairs, which see that net as constant. From R41 on the scan
output buffers keep their size.

Resets in shift
---------------

R41 missed the functional recovery of ``rst_core_n`` at the sample FIFO's
``clk_core`` reset synchronizer by 0.258 ns. The shift repair had put three
delay cells (1.5 ns) after the gate that joins ``rst_core_n`` and
``rst_smp_n``, to meet the removal check of ``rst_smp_n``, which the shift
constraints counted from the early ``clk_smp`` tree. The tester holds the
resets inactive while it shifts, so from R42 on the shift constraints hold
the reset ports at 1, the functional constraints alone time them, and the
shift repair's hold margin is back at 0.05 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R37
     - R38
     - R39
     - R40
     - R41
   * - setup at slow, func
     - +0.110 ns
     - -0.285 ns (``res_data[26]``)
     - -0.546 ns (``rst_core_n`` recovery)
     - +0.198 ns
     - -0.258 ns (``rst_core_n`` recovery)
   * - hold at fast
     - +0.138 ns
     -
     -
     - +0.030 ns
     -
   * - capacitance items over 300 fF
     - 0
     - 0
     - 0
     - 1 (shift, 310.9 fF)
     - 0
   * - idle ratio (make idle-ratio)
     - 15.15%
     - 13.96%
     -
     -
     - 13.97%

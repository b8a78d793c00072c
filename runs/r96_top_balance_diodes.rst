R96: Routed balance with the clock pin diodes
=============================================

The top of R93 was built again from its tree stage with commit 1e25e13,
whose routed balance counts a chain's loads without the antenna diodes at
the bank pins (DR-52), on R93's bank. This is a working build. Its
parasitics come from sign-off's extraction (``signoff run --only
parasitics``) and the flat checks ran on them, but the top was not signed
off as a whole.

.. code-block:: text

   clock_balance: g_bank\[1\].u_bank/clk_core 0.236 ns late over 1 pins, 0.242 ns taken out
   clock_balance: g_bank\[3\].u_bank/clk_core 0.237 ns late over 1 pins, 0.242 ns taken out
   skew: slow: g_bank[1].u_bank   clk_core  3485 pins, 2.821 to 3.017 ns
   skew: slow: rsp_top            clk_core  3834 pins, 2.662 to 3.185 ns
   skew: slow: clk_core latest   3.185 ns at scan_lockup_6_8/GATE_N
   clock_skew: slow clk_core skew 0.523 ns over 17774 pins, with clk_fab 0.523 ns, insertion 3.185 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.229 ns over 17774 pins, with clk_fab 0.236 ns, insertion 1.412 ns (limits 0.6 and 5.1 ns)

The banks are balanced again (2.80 to 3.02 ns at slow). The skew still
misses the 0.50 ns aim by 0.023 ns, because the profile control's branch
now ends last: two lockup latches on one of its leaves (scan_lockup_6_8
and scan_lockup_11_13, at x = 1,560 um in the band) arrive at
3.185 ns, 0.37 ns after the top's mean. The balance read the whole branch
0.355 ns late and took 0.379 ns out of it, so its mean is on target and
its far leaf is not. In R92 the same leaf was inside the spread. A fix is
to hang those latches, which serve chain hops near the banks, on a leaf of
their own, or to balance each leaf of the profile branch rather than its
mean. Neither is built yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - R93
     - R96
   * - flat skew at slow, fast
     - 0.575, 0.235 ns
     - 0.523, 0.229 ns
   * - insertion at slow
     - 3.237 ns
     - 3.185 ns
   * - flat setup, hold
     - +0.310, +0.049 ns
     - +0.322, +0.049 ns

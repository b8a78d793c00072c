R92: Release 1.4 candidate
==========================

Both levels were built with commit f4931e6's flow (spare tie nets renamed)
in a working tree of their own, signed off, and measured by every own
check. The bank is R89's with the renamed nets, and the top is R91's on it.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  antenna      0 of 1 items passed, 446 s
           fail nets: 1 nets break an antenna rule: clknet_leaf_0_clk_ring on Metal4 at g_bank[2].u_bank/clk_ring (ratio 252.44, at most 200.00)
   SIGNOFF FAIL rsp_top (not signed off): 29 passed; failed: antenna
   clock_skew: slow clk_core skew 0.352 ns over 17774 pins, with clk_fab 0.352 ns, insertion 2.962 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.158 ns over 17774 pins, with clk_fab 0.158 ns, insertion 1.305 ns (limits 0.6 and 5.1 ns)
   CHECK spare PASS rsp_bank 39 groups 2.18% 168 um taps judged, rsp_top 38 groups 1.66% 180 um taps judged
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um

The top failed one antenna rule. The bank's clocks moved beside its
broadcast block, and the ``clk_ring`` leaf net now reaches bank 2's pin on
a Metal4 run that the bank's abstract does not protect. The flow put diodes
beside every bank input except the clock pins (commit f0540e5 adds them),
so R93 rebuilds the top from global routing.

Every other figure met its release 1.4 target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3.1 (R78, R81)
     - R92
   * - setup at sign-off, bank and top
     - +0.40 and +0.20 ns
     - +0.513, +0.126 ns
     - +0.478, +0.307 ns
   * - hold at sign-off, bank and top
     - +0.03 ns
     - +0.053, +0.070 ns
     - +0.049, +0.095 ns
   * - flat timing, setup and hold
     - at least 0
     - +0.126, +0.053 ns
     - +0.307, +0.049 ns
   * - flat clk_core skew, slow and fast
     - 0.50 ns
     - 0.515, 0.247 ns
     - 0.352, 0.158 ns
   * - insertion at slow
     - 5.1 ns
     - 3.180 ns
     - 2.962 ns
   * - profile SRAM clock pins against their capturing registers, slow
     - balanced
     - +0.39 ns (R79)
     - -0.005 to +0.067 ns
   * - idle ratio, bank and top
     - 10% and 13.5%
     - 8.99%, 13.05%
     - 9.29%, 12.45%
   * - standard-cell power under load, bank (worst) and top
     - 9.026 and 19.062 mW
     - 8.763, 18.507 mW
     - 8.717, 18.306 mW
   * - hold buffers, bank and top
     - 10%
     - 1.47%, 0.85%
     - 1.34%, 0.78%
   * - static IR drop, bank in context
     - 1.5%
     - 0.032%
     - 0.028%
   * - utilization after global placement, bank and top
     - 52% and 54%
     - 51.9%, 54.1%
     - 51.9%, 54.2%
   * - die, bank and top
     - 1,520,000 and 7,800,000 um2
     - 1,500,053, 7,701,807 um2
     - 1,516,423, 7,779,715 um2
   * - sign-off power, bank and top
     - 
     - 10.853, 62.266 mW
     - 10.715, 61.399 mW

At slow the four banks' registers lay at 2.72 to 2.96 ns and the top's at
2.61 to 2.95 ns, with banks 1 and 3 only 0.04 ns after banks 0 and 2. The profile SRAMs' clock pins now arrive with
their capturing registers (+0.067 ns at worst, against +0.39 ns in R79).
Scan shift, four-state (122 gated clocks), equivalence and the gate-level
runs of sign-off passed with the spares in.

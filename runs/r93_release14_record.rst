R93: Release 1.4 layouts signed off with --record
=================================================

The top of R92 was built again from its tree stage with commit f0540e5,
which puts an antenna diode beside each bank clock pin as well, and both
levels were signed off with ``--record`` (the bank's layout is R92's, byte
for byte). Its figures are in runs/signoff.csv (commit 450fd4d).

.. code-block:: text

   SIGNOFF PASS rsp_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  antenna      1 of 1 items passed, 825 s
   clock_skew: slow clk_core skew 0.575 ns over 17774 pins, with clk_fab 0.575 ns, insertion 3.237 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.235 ns over 17774 pins, with clk_fab 0.241 ns, insertion 1.418 ns (limits 0.6 and 5.1 ns)

Every own check passed, but the flat skew at slow rose from R92's 0.352 ns
to 0.575 ns, inside the specification's 0.6 ns and over the release's
0.50 ns aim. The banks now end late (banks 0 and 2 at 3.10 ns, banks 1 and 3
at 3.24 ns, against the top's mean of 2.82 ns), and the routed balance took
nothing out of them:

.. code-block:: text

   clock_balance: g_bank\[1\].u_bank/clk_core 0.236 ns late over 1 pins, 0.000 ns taken out
   clock_balance: g_bank\[3\].u_bank/clk_core 0.237 ns late over 1 pins, 0.000 ns taken out

The balance shortens a late bank by bypassing the single-load buffers
ahead of its pin, and it stops at a net with more than one load. The new
diode is a second load on the pin's net, so it stopped at once. In R92 the
same step took 0.10 to 0.13 ns out of each bank. Commit after 450fd4d
counts the chain's loads without the diodes (DR-52), and R96 builds the top
with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R92
     - R93
   * - top sign-off setup, hold
     - +0.307, +0.095 ns
     - +0.310, +0.093 ns
   * - flat setup, hold
     - +0.307, +0.049 ns
     - +0.310, +0.049 ns
   * - flat skew at slow, fast
     - 0.352, 0.158 ns
     - 0.575, 0.235 ns
   * - insertion at slow
     - 2.962 ns
     - 3.237 ns
   * - profile SRAM clock pins against their registers, slow
     - -0.005 to +0.067 ns
     - -0.002 to +0.060 ns
   * - top power under load, idle ratio
     - 18.306 mW, 12.45%
     - 18.413 mW, 12.70%
   * - top hold buffers, sign-off power
     - 0.78%, 61.399 mW
     - 0.89%, 61.532 mW
   * - bank pin drivers
     - 16.7 um
     - 16.7 to 17.6 um

R67: Clock balance on the routed wires, first try
=================================================

R66's layout with a clock balance right after detailed routing: on the slow
extraction, each clock gate's branch and each bank more than 0.08 ns from
the top's register mean is shortened (buffers of the single-fanout chain
ahead of the gate) or delayed (delay cells at its root). Same checks as R66.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - R66
     - R67
   * - setup, hold at sign-off
     - +0.205, +0.084 ns
     - +0.170, +0.048 ns
     - +0.172, +0.052 ns
   * - flat clk_core skew, slow and fast
     - 0.570, 0.223 ns
     - 0.714, 0.284 ns
     - 0.549, 0.278 ns
   * - banks' registers at slow
     - 
     - 2.184 to 2.449 ns
     - 2.575 to 2.892 ns
   * - top's registers at slow
     - 
     - 2.329 to 2.898 ns
     - 2.349 to 2.898 ns

Two faults. The router's buffer removal refused the four chain buffers
(``RSZ-0097``, DR-34), so the profile branch stayed at 2.898 ns. And the
banks overshot by 0.13 ns: one delay cell right at each bank's clock pin
slowed the edge there, and the bank's view gives its own tree more delay
for a slower edge (DR-35). The next run takes the buffers out through the
database and drives each bank's pin from a sg13g2_buf_8.

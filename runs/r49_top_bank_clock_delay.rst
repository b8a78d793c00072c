R49 to R51: the banks' clocks delayed, and both levels signed off again
========================================================================

R49 rebuilt the top from R47's tree with a buffer and delay cells ahead of
each bank's ``clk_core`` pin, and the ``clk_fab`` trim aimed at the top's
``clk_core`` mean (``CLOCK_PAD_LEAD`` 0 in place of 0.2)::

  clock balance: g_bank[0].u_bank/clk_core delayed by 0.442 ns at slow with 2 cells (target 0.450)
  clk_fab padding: 2 cells lengthened; clk_fab 2.813 ns slow, 1.106 ns fast against clk_core 2.771 and 1.133 ns

It routed with no violation left. R50 ran the bank's whole sign-off again on
the bank's GDS as it now stands (SIGNOFF PASS, same figures as R35), and R51
the top's, with ``signoff run signoff/rsp_top.toml -j 8 --record --out
build/signoff-top``::

  PASS  slack        42 of 42 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R48
     - R51
   * - Setup at slow, func (sign-off)
     - +0.186 ns
     - +0.230 ns
   * - Hold at fast (sign-off)
     - +0.082 ns
     - +0.084 ns
   * - Banks' clk_core registers at slow (make clock-skew)
     - 2.557 to 2.810 ns
     - 3.090 to 3.407 ns
   * - Top's clk_core registers and SRAMs at slow
     - 2.995 to 3.545 ns
     - 3.096 to 3.663 ns
   * - clk_core skew over both levels at slow
     - 0.988 ns
     - 0.573 ns
   * - clk_fab at slow
     - 3.054 to 3.144 ns
     - 2.932 to 3.000 ns
   * - Skew with clk_fab, slow and fast
     - 0.988 and 0.366 ns
     - 0.731 and 0.349 ns
   * - Flat timing (make flat-timing)
     - setup -0.225 ns at slow on ``res_valid``
     - pass: setup +0.209 ns, hold +0.050 ns
   * - Static IR drop
     - 0.144%
     - 0.117%

The delay cells moved the banks by about 0.55 ns on sign-off's parasitics,
against 0.44 ns on the estimate, and the tree above them also came out
0.1 ns later than R48's. The banks now lie inside the top's own range, and
the flat outputs pass, since the mean that their budgets count from moved
with the banks.

The trim went the wrong way. With the lead at 0, the router's extraction
saw ``clk_fab`` 0.04 ns after the top's ``clk_core`` mean, but sign-off reads
the ``clk_core`` tree about 0.35 ns longer than that extraction at slow and
the short ``clk_fab`` tree much less, so ``clk_fab`` ended 0.16 ns before the
earliest ``clk_core`` register. R48's lead of 0.2 had put it 0.06 ns inside
the range. A lead of about 0.45 ns would put it near the middle of R51's
range, using five of the seven cells that the trim can lengthen. That run
was not made in this session, so the skew with ``clk_fab`` stays listed.

The top's own registers still spread 0.567 ns at slow, from the search's
ungated and row-gated branches (3.10 ns) to the profile control's branch
and its SRAMs (3.66 ns), so clk_core alone keeps only 0.027 ns of the 0.6 ns.

The own checks on R51: scan-shift, four-state, hold-buffers (bank 1.34%,
top 0.97%), idle-ratio (bank 3.43%, top 14.09%), utilization (top 54.4%),
bank-ir-context (0.029%) and the views' read-back all pass.

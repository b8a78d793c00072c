R42 and R43: the top signed off again, with the own checks' fixes
==================================================================

R42 rebuilt the top from the checkout of commit 7cd373c, with the gated
lockup latches behind the banks, the trimmed ``clk_fab`` padding, the
routed slew limit, the kept scan buffers and the reset ports held in shift
(runs R38 to R41). Its checks of sign-off all passed, and R43 ran the whole
sign-off on it with ``signoff run signoff/rsp_top.toml -j 8 --record --out
build/signoff-top``, after the bank's R35, in 20 minutes::

  PASS  slack        42 of 42 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       28 of 28 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed, 1273 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slack check has 42 items instead of 48, because the reset ports are
constant in shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - R37
     - R43
   * - Setup at slow, func (sign-off)
     - +0.110 ns
     - +0.378 ns
   * - Hold at fast (sign-off)
     - +0.138 ns
     - +0.037 ns
   * - ``clk_core`` and ``clk_fab`` mean arrival at slow (sign-off)
     - 2.639 and 2.431 ns
     - 2.662 and 2.757 ns
   * - Static IR drop
     - 0.107%
     - 0.099% (1.19 mV)
   * - Idle ratio (make idle-ratio)
     - 15.15%
     - 13.88%
   * - Hold buffers (make hold-buffers)
     - 2.81%
     - 1.32%
   * - Flat timing (make flat-timing)
     - pass
     - hold -0.034 ns at fast, 8 endpoints
   * - Flat skew with ``clk_fab`` at slow (make clock-skew)
     - 0.667 ns
     - 0.602 ns, with ``clk_fab`` inside the ``clk_core`` range

The flat hold misses are the scan inputs into the heads of their chains,
such as ``scan_in[9]`` to ``u_ring_node.read_value[26]``, in both modes at
the fast corner. Sign-off's own timing of the top reads those paths 0.07 ns
better, and the paths that cross into the banks keep +0.275 ns. The routed
repair aims at 0.05 ns of shift hold, which is too little for this
difference.

The flat skew misses by 2 ps at slow: the top's own ``clk_core`` registers
spread from 2.580 ns (``u_search.u_peak_edge.high_value[1]``) to 3.182 ns
(``u_profile.data[34]``, behind the profile control's gate), while the tree
was built to a bound of 0.25 ns. ``clk_fab`` now lies inside that range
(2.875 to 2.946 ns), where R37 left it 0.1 ns below.

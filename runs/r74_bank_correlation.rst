R74: Bank on each corner's parasitics
======================================

Release 1.2's bank flow timed its routed layout on the platform's RC script,
whose cuts (Via1 to Via4) are 2 ohm against the technology LEF's 20 ohm, and
on one nominal extraction for both corners. Before routing it estimated
wires from the kit's extraction rules at nominal. On release 1.2's routed
bank (final DEF 5c7eedd0) that extraction read the clock arrivals 0.059 ns
early on average at slow and 0.103 ns at worst, and setup 0.043 ns
optimistic. The estimate read near-critical data paths short by more than
0.298 ns at 1% of endpoints, where the setup margin was 0.05 ns.

The bank's flow now reads parasitics as the top's does (commits ff0a559 to
e680206). The scripts of the top's fit moved to ``flow/parasitics`` and
serve both levels. ``make fit-rc-bank`` fitted each corner's layer and wire
RC to release 1.2's routed bank (``flow/rsp_bank/layer_rc.tcl``), and every
stage takes them in place of the rule-based estimates. The stage reports
after routing extract with the kit's rules at the corner's capacitance
(``make rules-bank``) and the technology's cuts, one mode and corner a
session. ``SETUP_SLACK_MARGIN`` is 0.13 ns, the 1st percentile of the fitted
estimate's data-path shortfall (doc/plan.rst, Bank parasitics). The
extraction alone, applied to release 1.2's layout, reads the clock arrivals
+0.010 ns late on average at slow (+0.016 ns at worst) and +0.004 ns at fast
(+0.006 ns).

The bank was then built with ``make THREADS=4 final-bank`` from the RTL and
constraints of this checkout, which are release 1.2's (no change since
09fac9f), and signed off with ``signoff run signoff/rsp_bank.toml --only
slack -j 4``. Sign-off's report (``build/signoff-bank-r74``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 52 s
   figures: period_ns=7.1428 setup_slack_ns=0.61462 hold_slack_ns=0.068226
   SIGNOFF PARTIAL rsp_bank (not signed off): 1 passed; not run: lock, design, ...

The correlation compares the flow's final extraction with sign-off's own
extraction of the same layout. Each mode and corner is timed in a session of
its own, with propagated clocks, by ``flow/correlation/clock_dump.tcl``
(``compare.py`` for the arrivals). The reference side reads sign-off's SPEF
into the same timer, and its slack agrees with sign-off's report within
1 ps. The arrivals are the late arrivals at all 3,562 clock pins (3,477
clk_core registers, 77 clk_ring registers and 8 SRAM clock pins), flow minus
sign-off. They are the same in both modes. Release 1.2's columns repeat its
flow's extraction (the platform's RC script and the nominal rules) in the
same sessions, on its own layout and against its own sign-off
(``build/signoff-bank`` of R71).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock arrivals, mean and worst: release 1.2's flow
     - Clock arrivals, mean and worst: R74
     - Setup, flow and sign-off: release 1.2
     - Setup, flow and sign-off: R74
     - Hold, flow and sign-off: release 1.2
     - Hold, flow and sign-off: R74
   * - func, slow
     - -0.059, -0.103 ns
     - +0.010, +0.015 ns
     - +0.737, +0.694 ns
     - +0.608, +0.615 ns
     - +0.161, +0.180 ns
     - +0.253, +0.238 ns
   * - func, fast
     - -0.015, -0.049 ns
     - +0.003, +0.005 ns
     - +1.908, +1.906 ns
     - +1.874, +1.882 ns
     - +0.074, +0.050 ns
     - +0.070, +0.068 ns
   * - shift, slow
     - as func
     - as func
     - +3.114, +2.943 ns
     - +3.269, +3.268 ns
     - +0.161, +0.180 ns
     - +0.253, +0.238 ns
   * - shift, fast
     - as func
     - as func
     - +5.500, +5.527 ns
     - +5.634, +5.646 ns
     - +0.074, +0.050 ns
     - +0.070, +0.068 ns

Every arrival now lies within 15 ps of sign-off's, late. Setup is within
12 ps of sign-off in each mode and corner, pessimistic but for shift at
slow (+1 ps). Hold reads 15 ps optimistic at slow, which has 0.24 ns in
hand, and 2 ps at fast, where it binds. Release 1.2's flow read hold at fast
24 ps optimistic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R74
   * - setup, hold at sign-off
     - +0.694, +0.050 ns
     - +0.615, +0.068 ns
   * - cells, cell area
     - 20,715, 383,016 um2
     - 20,986, 385,954 um2
   * - hold buffers (flow's count)
     - 407, 1.3%
     - 428, 1.4%
   * - clk_core register spread at slow (flow)
     - 0.166 ns
     - 0.133 ns
   * - placement estimate's clock arrivals at slow, mean and worst
     - +0.028, +0.071 ns (fitted values on release 1.2's cells)
     - +0.030, +0.064 ns
   * - placement estimate's data-path shortfall at 1%
     - 0.132 ns (fitted values), 0.298 ns (release 1.2's estimate)
     - 0.091 ns

Setup at sign-off falls by 0.079 ns. The worst path is now an SRAM read into
``u_fold.capture[48]``, whose DOUT net the repair drove with sg13g2_buf_2
(0.326 ns) where release 1.2 had sg13g2_buf_8 (0.170 ns). The flow's
extraction reads that path within 7 ps of sign-off. The correlator's carry
chain (``u_lane.sum_q[22]``), release 1.2's worst path, is no longer the
worst.

On release 1.2's layout the new extraction reads setup at slow 0.109 ns
pessimistic at ``u_correlator.g_lane[11].g_group[0].u_lane.sum_q[22]``. The
flow's extraction puts up to 1 fF more on most nets of that chain of about
30 cells than sign-off's, which adds 0.118 ns to its data arrival. The path
has more than 0.6 ns in hand, and the bank has no routed repair that would
act on it.

Not checked: only sign-off's slack check ran, so this layout is not signed
off (DRC, LVS, antennas, electrical, clocks and equivalence did not run),
and the timing views (``make abstract-bank``) and the top were not rebuilt
on it. The global router's last report notes an overflow of 4 before a
reroute whose result was not read; the detailed router reports 0
violations. The hold margin is kept and was not derived, and the fast
corner's estimate was not compared with sign-off path by path. The RTL of
the bank is changing on main (clock gates), so these figures belong to
release 1.2's RTL.

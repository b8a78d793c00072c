R100: ECO 2 working build signed off with --record
==================================================

The working build (the code of commit 15d21e9) made both
changes on release 1.4's routed databases, which make rebuilt byte for byte
(bank a50de4ea, top df9ef6fe), and signed off both ECO configurations with
``--record``. runs/signoff.csv was committed with their rows (15d21e9)
before the clean run.

.. code-block:: text

   SIGNOFF PASS rsp_bank_eco2: 30 passed; not applicable: rebuilt, levels, faults, record   (28 min)
   SIGNOFF PASS rsp_top_eco2: 31 passed; not applicable: rebuilt, faults, record            (36 min)
   rsp_bank_eco2: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17
   rsp_top_eco2: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 29
   PASS  equiv        6 of 6 items passed          (both levels, against the patched synthesis)
   PASS  levels       1 of 1 items passed          (the top, on the bank ECO's run)

The routes: the bank's 17 nets in 775 um and 154 vias on Metal2 to Metal4,
the top's 29 nets in 3,494 um and 340 vias, both with no router violation on
a changed net and no antenna fault. Hold through the changed nets is at
least 0.283 ns at fast in either mode at both levels (the stage's own
report, against 0.03 ns).

Every own check passed on the changed layouts (``make eco2-checks``) and the
views were written and read back (``make eco2-views``):

.. code-block:: text

   CHECK clock-wires PASS rsp_bank: 1094 clock nets, all wires equal
   CHECK clock-wires PASS rsp_top: 1361 clock nets, all wires equal
   CHECK changed-layers PASS rsp_top: own 6 masks (Metal2 Metal3 Metal4 Via1 Via2 Via3), whole 6 masks (Metal2 Metal3 Metal4 Via1 Via2 Via3), no base layer differs
   CHECK spare PASS rsp_bank 39 groups 2.18% 168 um taps judged, 7 in use, rsp_top 38 groups 1.66% 180 um taps judged, 10 in use
   clock_skew: slow clk_core skew 0.575 ns over 17774 pins, with clk_fab 0.575 ns, insertion 3.237 ns (limits 0.6 and 5.1 ns)
   clock_skew: fast clk_core skew 0.235 ns over 17774 pins, with clk_fab 0.241 ns, insertion 1.418 ns (limits 0.6 and 5.1 ns)
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.028% (limit 1.5%)

``make clock-wires-bad`` and ``make changed-layers-bad`` failed as they
must, on one moved clock wire and on a changed GatPoly shape.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (R93, R94)
     - ECO 2 (R100)
   * - bank setup, hold at sign-off
     - +0.478, +0.049 ns
     - +0.478, +0.049 ns
   * - top setup, hold at sign-off
     - +0.310, +0.093 ns
     - +0.310, +0.093 ns
   * - flat setup, hold
     - +0.310, +0.049 ns
     - +0.310, +0.049 ns
   * - flat skew at slow, fast; insertion
     - 0.575, 0.235 ns; 3.237 ns
     - 0.575, 0.235 ns; 3.237 ns
   * - idle ratio, bank and top
     - 9.29%, 12.70%
     - 9.29%, 12.70%
   * - load power, worst bank and top
     - 8.717, 18.413 mW
     - 8.717, 18.414 mW
   * - sign-off power, bank and top
     - 10.715, 61.532 mW
     - 10.715, 61.534 mW
   * - hold buffers
     - 1.34%, 0.89%
     - 1.34%, 0.89%
   * - IR drop, bank (in context) and top
     - 0.018% (0.028%), 0.118%
     - 0.018% (0.028%), 0.118%
   * - utilization, die
     - 51.9%, 54.2%; 1,516,423 and 7,779,715 um2
     - 51.9%, 54.2%; 1,516,423 and 7,779,715 um2
   * - bank wire length at sign-off
     - 975,353 um
     - 975,733 um

The top's sign-off power is 0.002 mW higher and its load power 0.001 mW
higher, under 0.01% of each. The cause was not traced further. Every other
figure is release 1.4's within the measurement's rounding.

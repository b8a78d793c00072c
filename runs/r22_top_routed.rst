R22: top routed, filled and merged
==================================

The top from the tree (R20) through global route (R21), antenna repair,
detailed route, hold repair on extracted wires, fill cells (no decap) and the
final DEF, with the GDS merged with the bank's routed GDS and the profile
SRAMs' GDS. The bank's routed views (LEF, Liberty and GDS) replaced the placed
abstract, and the top was built again from synthesis on them.

Detailed routing ended clean, and the repair on extracted wires kept its
first round:

.. code-block:: text

   DRT-0199    Number of violations = 0.
   RCX-0910    Routed: setup slack 0.124, total 0.000, hold slack 0.090, pins at or over limits 1.
   ANT-0002    Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted, one corner a session
     - slow
     - fast
   * - func setup WNS, TNS
     - +0.124 ns, 0
     - +2.157 ns, 0
   * - func hold WNS, TNS
     - +0.281 ns, 0
     - +0.087 ns, 0
   * - shift hold WNS, TNS
     - +0.048 ns, 0
     - -0.048 ns, -0.087 ns
   * - ``clk_core`` insertion at the top's registers and SRAMs
     - 1.959 to 2.401 ns
     - 0.923 to 1.109 ns
   * - ``clk_fab`` insertion
     - 2.204 to 2.222 ns
     - 0.947 to 0.956 ns

The routed top holds 23,261 standard cells (464,724 um2) at 54.1%
utilization of its own area. Hold buffers are 126 cells and 1,328 um2, 0.29%
of the cell area: 103 on the profile SRAMs' pins, 9 on scan hops, 3 on the
window buses, 11 elsewhere, and none on the sample broadcast or the fabric
crossing.

Timed flat with the bank's netlist under each instance, on estimated wires,
``clk_core`` spreads over 0.619 ns at slow (2.415 ns at a profile SRAM to
3.034 ns inside bank 0) and 0.689 ns with the ``clk_fab`` registers, whose
padding aims at the mean of the top's own registers. The top's registers
span 2.415 to 2.862 ns and each bank's 2.74 to 3.03 ns, so the tree places
the bank pins about 0.3 ns later than the bank's view asks for. At fast the
spreads are 0.383 and 0.592 ns. Both slow figures miss the specification's
0.6 ns, and the insertion (3.03 ns) is well within 5.1 ns.

Open after this run: the shift hold at fast on ``scan_out[13]`` and
``scan_out[14]`` (-0.05 and -0.03 ns). Chains 13 to 15 end on the ingress
storage flops, which run on ``clk_smp`` (about 0.5 ns of insertion at fast),
while the shift constraints time every ``scan_out`` against the mean
``clk_core`` arrival (about 1.0 ns). The flat skew above is open too.

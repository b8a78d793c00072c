R10: bank clock tree and repair at both corners
===============================================

The bank's flow from the placed database through the clock tree and its
setup and hold repair (``make cts-bank``), on the RTL of commit 0aa2fbe.
Every stage from here on loads the slow and the fast corner, the SRAM views
in both. The constraints are read again once the tree is built, so that the
port budgets count from the mean register arrival. Repair aims at 0.05 ns of
setup and 0.1 ns of hold slack. Figures are from the stage's own timing, with
wire estimates taken from the extraction rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (R4)
     - After the tree and repair
   * - WNS, TNS setup at slow (func)
     - +0.305 ns, 0 (ideal clocks)
     - +0.821 ns, 0
   * - Hold WNS at fast (func, shift)
     - not run
     - +0.097 ns, +0.097 ns
   * - ``clk_core`` insertion at slow, at fast
     - 
     - 1.14 to 1.30 ns, 0.50 to 0.58 ns
   * - ``clk_core`` register spread at slow, at fast
     - 
     - 0.161 ns, 0.085 ns
   * - SRAM clock pins at slow
     - 
     - 1.14 to 1.21 ns
   * - ``clk_ring`` insertion at slow
     - 
     - 1.26 to 1.27 ns
   * - Clock buffers
     - 
     - 965 (``clk_core``), 26 + 5 (``clk_ring``)
   * - Hold buffers
     - 
     - 401, 5,104 um2 (1.3% of the cell area)
   * - Cells, cell area, utilization
     - 19,175, 373,639 um2, 51.8%
     - 20,647, 383,165 um2, 52.6%

The tree builder reported::

  [INFO CTS-0901]  Latency 1096.3 - 1248.9 ps, skew 152.6 ps, largest slew at a register 95.8 ps, wire 69530 um
  [INFO CTS-0100]  Leaf buffers 790

Leaves drive eight sinks at most, as the library's fanout limit requires. The
gated and ungated branches of ``u_root_gate`` are balanced, and the SRAM clock
pins arrive with the registers, none of them early. The root gate's own clock
pin is reached about 1.1 ns before the registers, which costs its enable path
that much and leaves the skew report's figure at about 1.4 ns.

Two faults showed in the first trees.

The ``clk_ring`` tree was 0.64 ns shorter than the ``clk_core`` tree. In
shift both clocks come in phase from the tester, so every path from the ring
node into ``clk_core`` missed hold at fast by up to 0.122 ns (TNS -2.06 ns).
The flow now pads the ``clk_ring`` root with buffers until its mean arrival
at slow is within 0.06 ns of the ``clk_core`` mean (five ``sg13g2_buf_2``
cells), and shift hold then passes without repair of its own.

With the platform's wire values the estimates put about 0.3 ns more on the
short paths into the SRAMs than extraction later found. Hold looked met at
0.1 ns before routing and missed by 0.178 ns at fast after it, on SRAM data
and address pins. The clock and repair steps now take their estimates from
the extraction rules. Setup at slow then reads within 0.03 ns and hold
within 0.01 ns of the final extracted timing.

Hold buffers by the class of their end point, on the final layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - SRAM pins
     - 307
     - 4,019
   * - flops (D and scan input)
     - 87
     - 989
   * - other
     - 13
     - 144

The SRAM inputs need up to 0.39 ns of hold at fast, so most of their pins
take a chain of two delay cells, not the single cell that the plan counted.
All hold buffers together stay at 1.3% of the cell area, against the limit
of 10%.

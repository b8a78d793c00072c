R24: top rebuilt with shift repair on its own constraints
=========================================================

The top was built again from synthesis on the RTL of commit 0aa2fbe and the
bank's routed views, with six threads at every stage. Three changes from R22
decided the run.

Shift hold is now repaired in a session of its own that reads the shift
constraints alone, once behind the clock tree and once on the detailed
routes. Until R23 the shift constraints were read over the functional ones,
whose hold exceptions between asynchronous clocks, at the lockup latches and
at the reset ports hid the three shift misses that sign-off found. The
repairs see them now:

.. code-block:: text

   Shift hold before repair: wns -0.063 ns
   Shift hold after repair: wns 0.102 ns
   RCX-0910  Routed: setup slack 14.729, total 0.000, hold slack -0.054
   RCX-0911  Round 2 kept: setup slack 14.729, total 0.000, hold slack 0.065

The ``clk_fab`` chain at its port is now chosen at both corners. Delay cells
alone had met the mean ``clk_core`` arrival at the slow corner and left
``clk_fab`` 0.17 ns early at the fast one. The chain now mixes delay cells
and buffers until the larger of the two gaps is least:

.. code-block:: text

   clk_core mean arrival 2.017 ns slow, 0.946 ns fast; clk_fab 0.843 and 0.356 ns before padding
   clk_fab padded by 5 cells (sg13g2_dlygate4sd1_1 4 sg13g2_buf_2 1) to 2.146 ns slow, 0.828 ns fast

The shift constraints' crossing loop was written out as one exception for
each clock pair.

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted, one corner a session
     - R22
     - R24
   * - func setup WNS at slow
     - +0.124 ns
     - +0.352 ns
   * - func hold WNS at fast
     - +0.087 ns
     - +0.095 ns
   * - shift hold WNS at fast
     - -0.048 ns
     - -0.029 ns
   * - Standard cells
     - 23,261 (464,724 um2)
     - 23,625 (466,381 um2)
   * - Hold buffers
     - 126 (1,328 um2)
     - 147 (1,363 um2, 0.29%)

The shift hold left in the flow's own report is ``scan_out[15]`` at the fast
corner. Chains 13 to 15 end on ``clk_smp`` flops, about 0.55 ns earlier than
the mean ``clk_core`` arrival that the shift constraints time every
``scan_out`` against. The routed repair read it as met (+0.065 ns), and
sign-off's shift timing passes it.

Sign-off on this layout
-----------------------

``signoff run signoff/rsp_top.toml --only slack,electrical,exceptions,equiv,macros,clocks``:

.. list-table::
   :header-rows: 1

   * - Check
     - R23
     - R24
   * - slack
     - 41 of 48, setup -0.415 ns, shift hold -0.154 ns
     - 48 of 48, setup +0.192 ns, hold +0.060 ns
   * - electrical
     - 13 of 19
     - 17 of 19
   * - exceptions
     - 2 of 3
     - 2 of 3
   * - equiv
     - 5 of 6
     - 5 of 6
   * - macros
     - 10 of 11
     - 11 of 11
   * - clocks
     - 28 of 28
     - 28 of 28

The setup miss into the profile SRAMs' data pins is gone. Those paths now
read +0.72 ns on the flow's extraction and about +0.31 ns with the wire
capacitance raised by 12%, so the setup margin in the flow covers sign-off's
maximum RC there.

The scan wiring passes its limits, and every port now has a buffer. Three
functional nets remain over their capacitance limit at the slow corner:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer5384/Y 312.1 fF (at most 300),
        u_result_queue.res_data[40]$_DFFE_PP_/Q 311.1 fF (at most 300)

All four split crossing exceptions match no path in sign-off's reading:

.. code-block:: text

   fail paths: 4 of 21 exceptions match no path in any mode: set_false_path at
        constraints/rsp_top.shift.sdc:63, ... :66, ... :69, ... :72

A scan flop's hold check at D does not apply while scan_en is 1, so these
exceptions covered nothing. They are removed in R25.

The equiv check still compared the banks' ``scan_in`` pins, which the
stitching moves from the ports to the lockup latches. A bank reads
``scan_in`` only while ``scan_en`` is 1, so the [[inserted]] entry now holds
those pins at 0 for the functional comparison. The check then passes all six
items on this layout (``--only equiv``).

Flat clock skew
---------------

``make clock-skew`` reads each level's DEF with wires estimated from the
placement, because it looks for sign-off's parasitics under names that
sign-off does not write. The same target run with the sign-off netlists and
parasitics of both levels (``CHECK_BANK_SIGNOFF`` and ``CHECK_TOP_SIGNOFF``
set to folders that hold them under those names) gives the figures in the
last two columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - estimated, slow
     - estimated, fast
     - extracted, slow
     - extracted, fast
   * - ``clk_core`` skew
     - 0.472 ns
     - 0.343 ns
     - 0.443 ns
     - 0.179 ns
   * - with ``clk_fab``
     - 0.528 ns
     - 0.788 ns
     - 0.443 ns
     - 0.207 ns
   * - top registers and SRAMs
     - 2.615 to 3.037 ns
     - 1.570 to 1.913 ns
     - 2.278 to 2.721 ns
     - 1.016 to 1.177 ns
   * - bank registers
     - 2.827 to 3.087 ns
     - 1.636 to 1.802 ns
     - 2.344 to 2.562 ns
     - 1.049 to 1.195 ns
   * - ``clk_fab`` registers
     - 2.559 to 2.680 ns
     - 1.125 to 1.258 ns
     - 2.630 to 2.687 ns
     - 0.988 to 1.040 ns

On extracted wires the banks' registers lie within the top's own spread, and
both clocks meet the specification's 0.6 ns at both corners. The 0.3 ns by
which the banks seemed late in R22 comes from the estimate, which gives the
``clk_core`` tree about 0.3 ns more insertion at slow and 0.55 to 0.75 ns
more at fast than extraction does, and the short ``clk_fab`` tree far less.
The estimated run still fails on ``clk_fab`` at the fast corner (0.788 ns).
Padding ``clk_fab`` by the 0.4 ns that the estimate asks for would put it
well behind every ``clk_core`` register on extracted wires, so the tree was
not changed for it.

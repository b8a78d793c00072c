R23: first whole sign-off of the top
====================================

``signoff run signoff/rsp_top.toml -j 4`` on the R22 layout, started once the
bank's own whole run had finished. The RTL changed while it ran (the root
clock gates now open during reset), so the rtl check and the levels check
judge a layout that is one RTL change old. The figures below are from the
checks that had reported when this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, grid, routing,
       lvs, parasitics, corners, clocks, constrained, sdc, bench
     - pass
   * - slack
     - 41 of 48 items
   * - electrical
     - 13 of 19 items
   * - exceptions
     - 2 of 3 items
   * - macros
     - 10 of 11 items
   * - equiv
     - 5 of 6 items

Setup at slow fails on the profile SRAMs' data inputs, which the flow's own
extraction had passed with +0.124 ns. Sign-off times setup on maximum RC,
the rules' capacitance times 1.12:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.41547 ns,
        u_search.u_profile_writer.read_pointer[1]$_DFFE_PP0P_/Q to
        u_profile.g_memory[1].u_sram.u_macro/A_DIN[48]; 24 of 10482 endpoints miss

The flow now repairs setup with a margin of 0.45 ns up to global route and
0.3 ns on extracted wires.

Shift hold fails on one scan hop, from a bank's ``scan_out`` into its lockup
latch (-0.154 ns at fast), on ``scan_out[13]`` (-0.078 ns at fast, a chain
that ends on a ``clk_smp`` flop), and on the removal of ``rst_smp_n`` at its
``clk_core`` synchronizer (-0.011 ns at fast). The flow repairs shift with
the shift constraints read over the functional ones, whose hold exceptions
between asynchronous clocks and on the reset ports hide these three.

The electrical items are the same scan wiring. The bank's ``scan_out`` pins
drive the long wire to their lockup latches (417 fF against 300, slew
2.69 ns against 2.51), and the 16 ``scan_out`` ports are driven by their
gates with no buffer. The flow now puts a buffer beside each bank
``scan_out`` pin and one at each ``scan_out`` port before the repair after
the tree.

The equiv check compares the bank's ``scan_in`` pins, which the stitching
moves from the ports to the lockup latches. ``scan_in*`` is now listed with
the inserted ports. One of the four ``set_false_path -hold`` calls of the
shift constraints' crossing loop matches no path in sign-off's reading, and
the loop is to be split by clock pair. The macros item fails because the
bank's abstract was written again during the run, so its LEF no longer
matches the one that the layout was made with. The top's next build takes
the new views.

Not run or not judged here: the checks that report after this record,
among them drc, power, ir, rtl, gatesim, coverage, mutants, crossings and
levels. The levels check needs the bank's own run to pass and stays open.

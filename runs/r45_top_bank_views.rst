R45 to R47: the bank's views with wires, the reset arc and placement without timing
===================================================================================

The bank's Liberty views had been written without parasitics: the timing
session extracted the routed bank but never read the result, so the views
held no wire delay. At slow their clk_core insertion was 0.87 ns, where the
bank's registers sit 1.19 to 1.40 ns behind its clock pin on sign-off's
parasitics, and their input pins carried 1.6 fF on average. The top's tree
therefore balanced the banks against a latency 0.34 ns short, and its
repairs drove the bank pins without the bank's own wiring.

The views now come from the routed bank's DEF, extracted with the kit's
rules at nominal, with capacitance 12% up for the slow view and 12% down
for the fast one, as sign-off's corners take it. The router's own
extraction was not used, because on R43's top it read the clock tree 0.06
to 0.18 ns shorter than those rules at nominal::

  max_clock_tree_path at slow, R35 views:   0.872 ... 1.354 ns
  max_clock_tree_path at slow, R45 views:   1.210 ... 1.648 ns
  input pin capacitance, mean and largest:  1.6 and 16 fF before, 23 and 154 fF after

R45: the reset arc
------------------

R45 rebuilt the top on these views, and with timing-driven placement. Its
routed timing missed the ``rst_core_n`` bound into the western banks::

  g_bank[0].u_bank/rst_core_n (rsp_bank)    4.24    4.49   -0.25 (VIOLATED)
  g_bank[2].u_bank/rst_core_n (rsp_bank)    4.24    4.49   -0.25 (VIOLATED)

The port's net was already a chain of ``sg13g2_buf_16`` across the band, at
0.12 ns a stage. The arc itself was wrong: the views' constraints dropped
every case analysis, to keep the scan arcs, and so ``scan_mode`` was free.
In test mode each reset synchronizer passes its port straight through, and
the bank's raw ``rst_core_n`` then reaches the asynchronous resets of its
registers through 2.9 ns of wiring. No functional path does that. The views
now hold ``scan_mode`` at 0 and leave only ``scan_en`` free, and the arc is
-0.436 ns at slow. In shift the top holds every reset port constant, so the
test-mode path needs no arc.

R45 also ended its routed repair with 17 pins still over their limits,
after 46 rounds that began at 766. The top's drivers into the bank pins now
see the bank's own wire load.

R46 and R47: placement without timing
-------------------------------------

Timing-driven placement had left 0.15 ns more setup at placement on R44's
netlist (0.578 against 0.428 ns). R46 ran it on the corrected views and was
stopped after placement, because its buffers took the top's utilization to
55.3%. R47 places without timing and measures 54.4%:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Cells after global placement
     - Cell area (um2)
     - Utilization
   * - R46
     - timing-driven
     - 20,332
     - 436,499
     - 55.3%
   * - R47
     - without timing
     - 18,769
     - 426,135
     - 54.4%

The outline script counted 417,914 um2 of cells for R46's netlist and
422,850 um2 for R47's, so timing-driven placement added about 15,000 um2
beyond the count. The two netlists differ, since the synthesis reads the
flow's settings.

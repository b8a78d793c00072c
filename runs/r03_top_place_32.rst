R3: top placed around the 32-lane bank abstract
===============================================

The first run of the top's flow through detailed placement (commit 9703cc8),
with the four banks as abstracts of the R2 bank (1,869.12 x 948.78 um) and
ideal clocks, timed at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top core, die
     - 3,778.56 x 2,362.50 um, 3,818.88 x 2,407.86 um
   * - Band, channel
     - 464.94 um high, 40.32 um wide
   * - Standard cells
     - 19,901, 396,711 um2 (profile SRAMs 372,722 um2)
   * - Utilization (cells and SRAMs over the core less the banks)
     - 42.0%, against the specification's 54%
   * - WNS before and after setup repair
     - -0.485 ns, +0.453 ns
   * - Hold at the fast corner (not yet repaired)
     - -0.49 ns worst, into profile SRAM pins and scan paths

The worst path after repair is the profile SRAM's read word into its
``clk_core`` register (DOUT 5.49 ns, then a buffer and a two-level select).
The utilization miss is the one that the plan's review (DR-11) predicts from
the 2x2, channel and 1.6:1 rules: the top's own area after the banks is at
least one bank's core, and the top holds less than a bank.

R5: top placed around the 16-lane bank abstract
===============================================

The top's flow through detailed placement (commit 47f52c7) with the R4 bank
abstract (1,725.60 x 880.74 um), ideal clocks, slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - Standard cells, area
     - 19,901, 396,711 um2
     - 21,443, 428,073 um2
   * - Core less the banks
     - 1,833,313 um2
     - 1,549,193 um2
   * - Utilization
     - 42.0%
     - 51.7%
   * - WNS, TNS after setup repair
     - +0.453 ns, 0
     - +0.276 ns, 0

The smaller bank shrinks the whole outline, and the top's own area with it,
so the utilization rises to 51.7%. It is still under the specification's 54%
for the reason in R3. The worst path is again the profile SRAM's read word
into its ``clk_core`` register. The search instantiates a clock gate for each
of its 64 magnitude rows behind its root gate, 71 clock gates in all at the
top; the clock tree stage must balance them.

R1: first count of the bank at 16 and 32 lanes
==============================================

The first synthesis of ``rsp_bank`` at the slow corner, with every register
kept and the ABC buffers left out of the count, was run at both lane counts
that the plan allows. The 16-lane run read a build copy of the package.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Standard-cell area (um2)
     - With SRAMs (um2)
   * - 32
     - 23,096
     - 4,287
     - 394,979
     - 780,046
   * - 16
     - 14,112
     - 2,784
     - 243,915
     - 628,982

RTL at commit 2c8ddfe, synthesis recipe at 073ac63 (``make count-bank``).

The plan sets ``LANES`` to the value whose bank is nearer the planned 16,000
cells, so ``LANES`` is 16. At 16 lanes the required latency bound is
162 + 508 = 670 cycles, against 633 in the plan's budget. The window store
was built from flops at both values. At 32 lanes the bank would have been 44%
over its planned size, and its worst path had only about 0.03 ns to spare in
synthesis.

The change to 16 lanes splits the profile word's two taps (2w and 2w+1)
across passes, so the search now writes each tap as a half word under the
profile SRAM's bit mask (commit febb131).

Runs
====

Each decisive run has a short record beside this table. Slack is at the slow
corner with the functional constraints; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - R1
     - rsp_bank at 32 and 16 lanes
     - 2c8ddfe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 394,979 and 243,915
   * - R2
     - rsp_bank, 32 lanes
     - e1c8dc7
     - detailed placement
     - -0.176
     - -0.699
     - not run
     - not run
     - not run
     - 508,640
   * - R3
     - rsp_top
     - 9703cc8
     - detailed placement
     - +0.453
     - 0
     - -0.49
     - not run
     - not run
     - 396,711
   * - R4
     - rsp_bank, 16 lanes
     - 47f52c7
     - detailed placement
     - +0.305
     - 0
     - not run
     - not run
     - not run
     - 373,639
   * - R5
     - rsp_top
     - 47f52c7
     - detailed placement
     - +0.276
     - 0
     - not run
     - not run
     - not run
     - 428,073

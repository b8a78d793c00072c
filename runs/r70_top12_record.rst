R70: Release 1.2's figures recorded
===================================

R69's flow rebuilt in the working build (final DEF 95fe4543, byte for byte
as R69's own folder), the bank signed off again on the RTL with FLOOR, then
``signoff run signoff/rsp_top.toml --record`` (commit 0664c5d's layout).

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (recorded)
     - Release 1.2 (R70)
   * - setup, hold slack
     - +0.205, +0.084 ns
     - +0.337, +0.075 ns
   * - synthesized cells
     - 17,120
     - 17,135
   * - cell area
     - 482,081 um2
     - 491,378 um2
   * - die area
     - 7,785,030 um2
     - 7,786,090 um2
   * - timed endpoints, excepted endpoints
     - 22,098, 689
     - 22,168, 709
   * - wire length
     - 2,915,140 um
     - 2,912,990 um
   * - power
     - 95.64 mW
     - 96.25 mW

The earlier whole run on R68's layout had failed ``levels``, because the
bank's report predated the RTL with FLOOR, and ``record``, on the excepted
endpoints (709 against 689); both pass here. The cell area grows by the
routed clock balance's 92 cells and the repairs of the new timing.

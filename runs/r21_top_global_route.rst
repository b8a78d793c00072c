R21: top global route and the profile SRAM column gap
=====================================================

The first global route of the top, with the R5 floorplan and layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, overflowed in
the band beside the profile SRAMs:

.. code-block:: text

   Total          3979000        402723  10.12%   13 / 13 / 12089
   GRT-1285  1090 nets must cross the edge of the area from (1843.2, 1051.2)
             to (2613.6, 1166.4) um, but at these settings the router counts
             598 tracks across it ... Macros there: u_profile.g_memory[0],
             u_profile.g_memory[2]

The eastern banks' signal pins lie between x = 2452 and 2845 um, and the gap
between the two SRAM columns was only 40 um wide at x = 2627 um. The SRAMs
block Metal2 to Metal4, so every bus of banks 1 and 3 had to reach the band
through that gap or along the 42 um strips below and above the SRAMs. Lower
layer adjustments alone (0.3, 0.1, 0.1 and 0.05) left 1,432 tracks of
overflow.

The SRAM columns now stand 200 um apart (``PROFILE_COLUMN_GAP``), with the
gap over the eastern banks' pins and free of rows, and the east column 20 um
from the core edge. The channel between the SRAM rows is 140 um
(``PROFILE_CHANNEL``), and Metal3 and Metal5, which carry the band's buses
past the SRAMs, keep 90% and 95% of their tracks.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - before
     - after
   * - Overflow, tracks (max H / max V)
     - 12,089 (13 / 13)
     - 844 (3 / 7)
   * - Gcell edges with more wires than free tracks
     - 54
     - 9
   * - func setup WNS at slow (flow's estimate)
     - +0.288 ns
     - +0.161 ns
   * - func hold WNS (flow's estimate)
     - +0.063 ns
     - +0.100 ns
   * - Antenna violations after repair
     - 2 nets
     - 0

The overflow that remains is local, at the east end of SRAM 0's pin row
(135% of what detailed routing can fill at 2477, 1080 um), and detailed
routing finished it without a violation (R22). A diode (sg13g2_antennanp)
stands beside each bank input and beside each gate that a bank drives, 822
in all, because the bank's abstract states no antenna areas.

Hold into the banks' broadcast inputs reads 0.15 ns worse in a fresh
session of one corner than in the flow's own session of two (-0.087 ns
against +0.063 ns on ``bc_data[28]``). The hold margin was therefore raised
from 0.05 to 0.1 ns, and hold is repaired once more on extracted wires after
detailed routing.

R11: bank routed, with its views for the top
=============================================

The bank's flow from R10 through global route, antenna repair, detailed
route, fill cells, the final database and GDS, and the views that the top
reads (``make abstract-bank``). Routing tracks lie on the cells' grid, 0.48 um
on the upright layers and 0.42 um on the level ones. Global routing leaves
65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 unused. Timing on
the final layout is on extracted wires. The RTL is that of commit 0aa2fbe,
whose core is 1,702.56 x 858.06 um in a die of 1,722.72 x 880.74 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - WNS, TNS setup at slow (func)
     - +0.736 ns, 0
     - +0.737 ns, 0
   * - WNS setup at slow (shift)
     - +3.095 ns
     - +3.104 ns
   * - Hold WNS at fast (func, shift)
     - +0.097 ns, +0.097 ns
     - +0.074 ns, +0.074 ns
   * - ``clk_core`` insertion at slow, register spread
     - 1.14 to 1.31 ns, 0.168 ns
     - 1.13 to 1.29 ns, 0.166 ns
   * - Overflow
     - 0
     - 
   * - Antenna diodes, antenna violations left
     - 17, 0
     - 21, 0
   * - Router violations
     - 
     - 0
   * - Cells, cell area
     - 20,709, 382,984 um2
     - 20,715, 383,016 um2
   * - Hold buffers
     - 407, 5,151 um2
     - 407, 5,151 um2
   * - Utilization
     - 52.6%
     - 52.6%
   * - Signal wire, vias
     - 
     - 1,051,642 um, 153,817

Global routing ended clean after three extra passes::

  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  Total           844276        146894           17.40%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (993.6, 345.6) (1022.4, 374.4) um: 78% of what detailed routing can fill; 0.0% of the die is above 100%.

The tightest places lie at the ends of the upper SRAM row. The lower row's
SRAM inputs come from the fold registers above the upper row, and
the routes to their outer ends pass the upper SRAMs in the 10 um margins at
the die's edges. An earlier run left 19 gcell edges there one track over the
Metal2 share. A region share for the margins made that worse (76 tracks on
38 edges), so it was dropped. The later runs, with the four scan output
buffers added, ended with no overflow. The margins and the gap between the
SRAM columns remain the first places to look if the bank grows.

Detailed routing reached zero violations in its third pass. The antenna
check after it found 59 violations, which four diodes in two rounds and one
more pass cleared. The whole route took 3 s.

The picture ``rsp_bank_routed.png`` shows the routed bank.

Views
-----

Each Liberty view is written in a session with its corner alone loaded, on
extracted wires, from the constraints without ``set_driving_cell``. The
views' constraints also leave out the case analysis on ``scan_en`` and
``scan_mode``, so that each view holds the shift arcs (``scan_in`` checks,
``scan_out`` from ``clk_core``) beside the functional ones. The LEF has the
supply pins on TopMetal1.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - LEF
     - ``build/rsp_bank/abstract/rsp_bank.lef``
   * - Liberty at slow, typical, fast
     - ``build/rsp_bank/abstract/rsp_bank_slow.lib``, ``rsp_bank_typ.lib``,
       ``rsp_bank_fast.lib``
   * - GDS
     - ``build/rsp_bank/abstract/rsp_bank.gds`` (copy of
       ``build/rsp_bank/final.gds``)

Note that with scan free the views also carry the scan arcs in functional
mode, where the top's case analysis cannot reach inside the bank. The paths
through them are short hops and were not checked at the top.

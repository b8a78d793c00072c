Bismuth-RSP integration notes
=============================

``rsp_top`` is the Bismuth-RSP block as a chip places it, a single hard
macro in IHP SG13G2 that contains the four hardened correlator banks
(``rsp_bank``) and the four profile SRAMs. You integrate it from the views
that ``make views`` writes, and you drive its ports as *Bismuth-RSP
interface* specifies. This edition describes release 1.4.4. Its RTL is
release 1.4.3's with one fault mended (see Resets), and the top is laid out again from it with release 1.4's flow,
floorplan and spare groups. The bank is release 1.4.2's, unchanged. Figures
that come from the release 1.4.4 build name R111. Sections that quote
release 1.4's layouts (R92, R93), ECO 2 (R97 to R101) or release 1.3's
layouts (R78, R81) say so; those layouts came from the same flow and
floorplans, and their figures are not re-measured on release 1.4.4.
runs/index.rst gives the commit of each run, and the records in runs/ give
the reports.

Views
-----

``make views`` writes the views of both levels from the routed layouts and
from the parasitics that sign-off extracted, into build/views/rsp_top/ and
build/views/rsp_bank/. The views of release 1.3.1 are those of its clean
run R87, which runs ``make views`` and ``make views-check`` on layouts equal
byte for byte to R78 and R81, as release 1.3's clean run R82 did. A level's files are written into a folder
``LEVEL.new`` and moved into place only when all of them exist, so a view
folder that you find is complete. The log of each step is kept in its
logs/ subfolder. Write the views only from a layout that has passed the
whole sign-off (see Open items).

.. list-table::
   :header-rows: 1

   * - File in build/views/rsp_top/
     - Contents
     - Read by
   * - ``rsp_top.gds``
     - the final layout, with the banks and the SRAMs merged into it
     - the chip's GDS merge, DRC and LVS
   * - ``rsp_top.lef``
     - abstract with the outline, the pins and the obstructions, supply
       pins on TopMetal2 alone
     - floorplanning, placement and the router
   * - ``rsp_top_slow.lib``, ``rsp_top_typ.lib``, ``rsp_top_fast.lib``
     - timing model of one corner each, functional (``scan_en`` and
       ``scan_mode`` held at 0)
     - static timing and synthesis of the chip, power at typ
   * - ``rsp_top.v``
     - routed netlist without supply pins, physical-only cells left out
     - flat static timing, gate-level simulation, equivalence checking
   * - ``rsp_top.pg.v``
     - the same netlist with supply pins
     - LVS and simulation with supplies
   * - ``rsp_top_slow.spef``, ``rsp_top_typ.spef``, ``rsp_top_fast.spef``
     - the parasitics that the level was signed off on
     - flat static timing, with the netlist
   * - ``rsp_top.func.sdc``, ``rsp_top.shift.sdc``
     - the constraints of each mode, written out resolved on the routed
       layout
     - flat static timing of the block inside the chip

Sign-off extracts the wires once and scales their capacitance for each
corner, by 1.12 at slow for maximum RC, by 1 at typ and by 0.88 at fast for
minimum RC.

======  ==============  ==============  ==========
Corner  Standard cells  SRAMs           Wires
======  ==============  ==============  ==========
slow    1.08 V, 125 C   1.08 V, 125 C   maximum RC
typ     1.20 V, 25 C    1.20 V, 25 C    nominal
fast    1.32 V, -40 C   1.32 V, -55 C   minimum RC
======  ==============  ==============  ==========

The committed constraints in constraints/ source a Tcl file of the
sign-off command that lies outside this repository. The views' SDC files
have it resolved: every port delay names its reference pin, nothing is sourced, and
the driving cell carries no library name, so the same file reads at every
corner. Use these files and not the committed ones.

Each view SDC names one reference pin for each clock's port budgets,
picked with all three corners loaded, while sign-off picks the register
nearest the mean at each corner alone. At the other corners that register
can lie a little off the mean. In release 1.0 (R54) the shift mode's
``clk_core`` reference pin arrived 1.480 ns at fast against sign-off's
mean of 1.414 ns, so ``make views-check`` read the top's shift hold at fast
as +0.032 ns where sign-off read +0.084 ns. The views' figures are the
stricter ones. In release 1.2 (R71) the views read the top's shift hold at
fast as +0.022 ns at ``scan_out`` where sign-off reads +0.075 ns, and its
functional setup at slow as +0.326 ns against +0.337 ns. In release 1.3
(R82) the views read the top's functional setup at slow as +0.123 ns
against sign-off's +0.126 ns, and its hold at fast as +0.070 ns in both
modes, as sign-off does.

The bank's views in build/views/rsp_bank/ carry the same names with
``rsp_bank``. You need them only to time, simulate or check the top flat,
because the top's GDS already holds the banks and its netlist instantiates
``rsp_bank`` four times (``g_bank[0].u_bank`` to ``g_bank[3].u_bank``).
For flat timing, read the bank's netlist once and its SPEF once for each
instance with ``read_spef -path``. The bank's LEF is the abstract that the
top was built with, and its Liberty views keep the scan arcs beside the
functional ones (``scan_en`` free, ``scan_mode`` held at 0). The top's
Liberty views have no scan arcs, so time shift from the netlist, the SPEF
and ``rsp_top.shift.sdc``.

``make views-check`` reads every view back and stops at the first view
that fails. It checks that each LEF macro is of class BLOCK, has
the routed die's size and a pin for every netlist port in the same
direction, and that its supply pins lie on one layer alone (TopMetal2 at
the top, TopMetal1 in the bank). It loads each Liberty view, and at every
corner and mode it reads the netlist with its SPEF and SDC, fails on a
loaded net without parasitics or an SDC name that matches nothing, and
reports the worst setup and hold slack. Finally it compares the top's
Liberty arcs with the top's own timing at each corner, bus by bus. Its logs
are in build/views/check/.

Earlier releases
----------------

Release 1.3.1 changes no design file of release 1.3, and its layouts and
views are 1.3's byte for byte. Release 1.3 changes no function. ``make rtl-lockstep`` runs the
testbench's twelve runs on the RTL of release 1.3 and on that of release
1.2 and finds every port of the top and of each bank equal in every cycle,
so software and benches written for 1.2 run unchanged. Both levels are new
layouts, and the views of 1.3 replace those of 1.2 as a whole. The commit,
sign-off and figures of every release are listed in doc/releases.rst.

The bank is new in 1.3. It carries its own clock gates (see Power), was
built on each corner's fitted parasitics (run R74), and its die is smaller.
Its pins keep their order along the north edge but not their coordinates,
so the bank's views of 1.2 do not fit the top of 1.3. What changes at the
boundary of each level:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (R71)
     - Release 1.3 (bank R78, top R81)
   * - top's setup and hold slack at sign-off
     - +0.337 ns, +0.075 ns
     - +0.126 ns, +0.070 ns
   * - bank's setup and hold slack at sign-off
     - +0.694 ns, +0.050 ns
     - +0.513 ns, +0.053 ns
   * - ``clk_core`` insertion, slow (flat)
     - 2.733 ns
     - 3.180 ns
   * - flat skew, slow and fast
     - 0.394 ns, 0.245 ns
     - 0.515 ns, 0.247 ns
   * - top's die
     - 3,515.04 x 2,215.08 um
     - 3,494.88 x 2,203.74 um
   * - bank's die
     - 1,722.72 x 880.74 um
     - 1,717.92 x 873.18 um
   * - channel between the bank columns
     - 29.28 um
     - 18.72 um
   * - scan chain lengths (shift cycles), top and bank
     - 1,180 to 1,183, 888 to 889
     - 1,180 to 1,183, 888 to 889
   * - top's standard cells, cell area
     - 24,794, 491,378 um2
     - 23,256, 479,978 um2
   * - bank's standard cells, cell area
     - 20,692, 383,016 um2
     - 19,965, 377,769 um2
   * - power at sign-off on the whole workload, bank and top
     - 18.716 mW, 96.250 mW
     - 10.853 mW, 62.27 mW

Release 1.1 (commit 43fe368) is release 1.0's routed top with ECO 1, which
adds the FLOOR field (THRESHOLD bits 15:8). Its views come from that commit
(``make views`` there writes them into build/eco1/views/), and its
utilization of 54.6% misses the outline's 54% within half a point, so it is
not signed off. Release 1.2 carries FLOOR in its RTL and is a new top
layout, so its views replace both earlier releases' as a whole. With FLOOR
at 0 every result and register read equals release 1.0's, so software
written for 1.0 runs unchanged. What changed at the top's boundary between
those releases:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (R54)
     - Release 1.2 (R71)
   * - setup and hold slack at sign-off
     - +0.205 ns, +0.084 ns
     - +0.337 ns, +0.075 ns
   * - ``clk_core`` insertion, slow (flat)
     - 3.657 ns
     - 2.733 ns
   * - flat skew, slow and fast
     - 0.570 ns, 0.223 ns
     - 0.394 ns, 0.245 ns
   * - die
     - 3,514.56 x 2,215.08 um
     - 3,515.04 x 2,215.08 um
   * - channel between the bank columns
     - 28.80 um
     - 29.28 um
   * - scan chain lengths (shift cycles)
     - 1,179 to 1,182
     - 1,180 to 1,183
   * - standard cells, cell area
     - 24,604, 482,081 um2
     - 24,794, 491,378 um2

The bank of release 1.2 is release 1.0's, rebuilt byte for byte, and its
views are the same files.

Outline and pins
----------------

==================================  =============================  ==========================
Item                                rsp_top (R92 layout)           rsp_bank (abstract of the
                                                                   R92 layout)
==================================  =============================  ==========================
Die                                 3,512.16 x 2,215.08 um         1,721.76 x 880.74 um
                                    (7,779,715 um2)                (1,516,423 um2)
Core                                3,471.84 x 2,169.72 um         1,701.60 x 858.06 um
Margin from die to core, x and y    20.16 and 22.68 um             10.08 and 11.34 um
Signal pins                         286 on the west, east and      205 on the north edge,
                                    south edges, Metal2 to Metal4  Metal4
Supply pins                         ``VDD``, ``VSS`` on TopMetal2  ``VDD``, ``VSS`` on
                                                                   TopMetal1
Signal routing inside               Metal2 to Metal5               Metal2 to Metal5
Placement halo inside               20 um round each profile SRAM  4 um round each phase SRAM
                                    and at the banks' sides, 6 um
                                    at their port edges
==================================  =============================  ==========================

The top's outline is that of R92. It is derived from the top's own content,
its spare cells included, at 54% utilization plus the four bank dies, at
1.6:1 (doc/plan.rst, Spare cells). ``make utilization`` reads 54.2% after
global placement for the top and 51.9% for the bank (R92). Both dies stay
under the specification's ceilings, the bank's by 3,577 um2 and the top's
by 20,285 um2. The outline moves a little with the netlist, and the LEF in
the views is the binding one.

rsp_top
~~~~~~~

The banks stand in a 2x2 at the corners of the core. Banks 0 and 1 form the
southern row and banks 2 and 3 the northern one, each row from west to
east, and the northern pair is mirrored (MX) so that every bank's pins face
the central band.

.. table:: Placement of the banks in R92 (lower left corner of each die, um)

   ====================  ========  ========  ===========
   Instance              x         y         Orientation
   ====================  ========  ========  ===========
   ``g_bank[0].u_bank``  20.16     22.68     N
   ``g_bank[1].u_bank``  1,770.24  22.68     N
   ``g_bank[2].u_bank``  20.16     1,311.66  MX
   ``g_bank[3].u_bank``  1,770.24  1,311.66  MX
   ====================  ========  ========  ===========

The band is therefore 408.24 um high (y = 903.42 to 1,311.66 um) and the
channel between the bank columns is 28.32 um wide (x = 1,741.92 to
1,770.24 um). The band holds the top's logic and, in its eastern half, the
four profile SRAMs in a 2x2 with columns at x = 1,703.04 and 2,687.52 um.
The gap between the SRAM columns (x = 2,487.52 to 2,687.52 um) is kept
clear of cells for the eastern banks' buses, except for 50 um strips along
the bank edges. There the drivers of banks 1 and 3's ``clk_core`` pins
stand, 16.7 um from the pins, as the drivers of banks 0 and 2 do in the
band's western half. The bank halos cover the channel, so no cell is placed
in it and it carries only the south ports' wires.

=====  ======================================  =====  =================  ===========================
Edge   Ports                                   Count  Layer              Pin centres in R81 (R92 alike)
=====  ======================================  =====  =================  ===========================
west   ``smp_*``, ``clk_smp``, ``rst_smp_n``   51     Metal3             y = 918.96 to 1,018.92 um
east   ``cmd_*``, ``res_*``, ``prf_*``,        181    Metal3             y = 919.38 to 1,272.18 um
       ``clk_core``, ``rst_core_n``,
       ``clk_fab``, ``rst_fab_n``
south  ``ring_*``, ``clk_ring``,               54     Metal2 and Metal4  x = 1,719.36 to 1,775.04 um
       ``rst_ring_n``, ``scan_*``
north  none                                    0
=====  ======================================  =====  =================  ===========================

The west and east pins are placed within the band's height. Each pin is
0.72 x 0.20 um on Metal3 and 0.20 x 0.72 um on Metal2 and Metal4, at least
one track from the next. The south pins sit at the foot of the channel,
within one channel width on either side of it, because the banks block
Metal1 to Metal5 and the channel is the only way from the south edge to the
band.

The block uses Metal1 to Metal5 for signals and TopMetal1 and TopMetal2 for
its grid. Its LEF keeps every strap that is not a supply pin as an
obstruction, so route nothing of the chip across the die. The project sets
no halo outside the die, and the core ring lies inside the margin, between
4.5 and 16.5 um outside the core.

rsp_bank
~~~~~~~~

Every bank pin is 0.20 x 0.72 um on Metal4 at the north edge, with centres
from x = 663.84 to 1,057.44 um. The pins are grouped by interface, from west
to east the broadcast, the clocks and resets, the slot ports, the window
bus, the ring and scan. Inside a group they stand at least 0.96 um (two
Metal4 tracks) apart, and the groups are separated by gaps of 10 um or
more. From release 1.4 the clocks follow the broadcast block (``clk_core``
at x = 797.28 um, ``clk_ring`` at 796.32 um), so that in the eastern banks
they lie in the gap between the top's SRAM columns. Up to release 1.3 they
stood in the middle of the edge (``clk_core`` at x = 883.68 um).
The abstract obstructs Metal1 to TopMetal1 and leaves TopMetal2 free, which
the top's straps cross.

Spare cells
-----------

From release 1.4 both levels carry spare cells for a fix in the metal and
via layers alone. Each group stands in one row and holds one
sg13g2_sdfrbpq_1, two sg13g2_inv_1, one each of sg13g2_nand2_1,
sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_xor2_1,
sg13g2_xnor2_1, sg13g2_mux2_1, sg13g2_buf_2, sg13g2_dlygate4sd3_1 and
sg13g2_antennanp, and two sg13g2_tielo and two sg13g2_tiehi (214.1 um2).
Every input is tied, at most eight to a tie cell, and every output is open.
The instances are named ``spare_gNN_ROLE`` and the tie nets
``spare_gNN_ROLE_out``, so an ECO finds them by name and sign-off's
[frozen] check can list them under ``except``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells, area
     - Share of the standard-cell area, routed
     - Farthest site from a group
   * - rsp_bank
     - 39
     - 663, 8,349.9 um2
     - 2.18%
     - 168.5 um
   * - rsp_top
     - 38
     - 646, 8,135.8 um2
     - 1.66%
     - 180.3 um

``make spare-report`` lists every group's place, its cells and its clock
tap: the nearest clock net with fewer than eight loads, which a new flop
joins directly within 100 um or through the group's sg13g2_buf_2 up to
300 um away. The spare flops have their clock pins tied, so timing tools
report them as unclocked registers. They hold no state that a port can
see, and they are on no scan chain.

ECO 2: read-only answers (release 1.4.1)
----------------------------------------

From release 1.4.2 these answers are built from the RTL, and the layout
has no ECO. This section describes release 1.4.1 as it was made.

Release 1.4.1 is release 1.4's bank and top with one functional change made
in the metal and via layers alone, with spare cells. A ring write to a
read-only register (ID and STATUS at the top, STATUS in each bank) is
answered with status 3 and the register's value, where release 1.4 answers
status 0, and ID reads 0x52535002 in place of 0x52535001. Reads, writes to
writable registers, status 1 during a ``clk_core`` reset and status 2 for an
unmapped address are unchanged, and every other port behaves as in release
1.4 cycle for cycle (R99). *Bismuth-RSP interface*, Register ring, gives the
answers. A driver that checks the ID's low byte can tell the two releases
apart.

Every cell of release 1.4 keeps its master and place, and the clock nets
keep every wire (``make clock-wires``, R100, R101). The changed layers are
these (``make changed-layers``, R100, R101):

.. list-table::
   :header-rows: 1

   * - Layout
     - Layers that differ from release 1.4
   * - ``rsp_bank``
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
   * - ``rsp_top``, its own shapes
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
   * - ``rsp_top`` with the four banks, the masks of the change
     - Metal2, Metal3, Metal4, Via1, Via2, Via3

The spares used and left:

.. list-table::
   :header-rows: 1

   * - Level
     - Used
     - Left
   * - ``rsp_bank``
     - 7 of group 31: NAND2, NOR2, INV, AOI21, OAI21, XOR2, MUX2
     - 38 whole groups, and group 31's flop, second INV, XNOR2, BUF2, delay
       cell, diode and ties
   * - ``rsp_top``
     - 6 of group 2 (OAI21, NAND2, NOR2, AOI21, XNOR2, MUX2) and 4 of group
       36 (NOR2, NAND2, XOR2, XNOR2)
     - 36 whole groups and the rest of groups 2 and 36

The changed bank is pin-compatible with release 1.4's: its LEF is release
1.4's file, and the LEF written from the changed layout has the same size
and pins and needs no obstruction outside it (R97). Its GDS, Liberty views,
netlist and SPEF are written again, and the top's views come from the
changed top on the changed bank. ``make eco2-views`` writes both levels'
views into build/eco2/views/ as ``make views`` does, and reads each back.
The views of release 1.4 stay in build/views/.

Power grid
----------

The grid of both levels is that of release 1.2.

=========  ==========================================  =================================
Layer      rsp_top                                     rsp_bank
=========  ==========================================  =================================
Metal1     rails, 0.44 um, along the rows              rails, 0.44 um, along the rows
Metal5     horizontal straps, 2.2 um at 37.8 um, each  2.2 um at 20 um over the phase
           in the middle of a row, and 2.2 um at       SRAMs' Metal4 supply pins
           15 um over the profile SRAMs' Metal4
           supply pins
TopMetal1  vertical straps, 2.2 um at 75.6 um, and a   vertical straps, 4.0 um at 60 um,
           5 um ring                                   which are the supply pins
TopMetal2  horizontal straps, 2.2 um at 75.6 um,       none
           which are the supply pins, and a 5 um
           ring, with vias to the banks' TopMetal1
           pins at every crossing
=========  ==========================================  =================================

A pitch is the distance between two straps of one net. The bank has 28
TopMetal1 straps of each net, ``VSS`` from x = 38.08 um and ``VDD`` from
x = 68.08 um. TopMetal2 is the kit's top metal, so no layer of the chip
passes over the block, and your grid must reach the top's supply pins on
TopMetal2 from outside the die.

Static IR drop is at most 3% a rail in all, shared as 1.5% inside the bank
and 1.5% at the top. The top's figure is taken from its TopMetal2 pins held
at the supply, so the drop in your grid up to those pins is outside the 3%
and belongs to the chip's own budget.

========  =========================  ============================  ===========================
Level     Fed at                     Worst drop                    Source
========  =========================  ============================  ===========================
rsp_bank  every TopMetal1 strap      0.026% on ``VDD`` (0.31 mV)   sign-off, R78
rsp_bank  only the crossings with    0.032% on ``VDD`` (0.39 mV),  ``make bank-ir-context``,
          the top's TopMetal2        0.030% on ``VSS`` (0.36 mV)   R82, at 1.2 V and
          straps                                                   10.85 mW
rsp_top   its TopMetal2 pins         0.112% on ``VSS`` (1.35 mV)   sign-off, R81
========  =========================  ============================  ===========================

The bank of release 1.3 draws 10.85 mW at sign-off (R78). Fed only where the
top's straps cross it, its drop is 0.032% (R82), well inside the 1.5%
share.

Clocks
------

============  ==========================  =====================  ==============================
Clock         Source                      Period                 Relation
============  ==========================  =====================  ==============================
``clk_core``  system PLL                  7.1428 ns (140 MHz)    reference of the block
``clk_fab``   the same PLL divided by     14.2856 ns (70 MHz)    rising edges aligned with
              two, on its own port                               ``clk_core``, paths timed both
                                                                 ways with no exception
``clk_smp``   receiver front end          8.0128 ns (124.8 MHz)  asynchronous
``clk_ring``  its own port                40.0 ns (25 MHz)       asynchronous
============  ==========================  =====================  ==============================

Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns, with
5% on-chip variation on cells and nets. ``clk_core`` and ``clk_fab`` share
no tree inside the block. Deliver them to their ports with the rising edges
together, because the block times the paths between them as if both ports
rose at once. How much offset between the two ports those paths tolerate is
not measured, so time the crossing flat with your trees in place.

Clock arrival and skew
~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers.
When the constraints are read after the tree, every port delay gets a
``-reference_pin``, the clock pin of the register nearest the mean arrival
of that clock at that corner, and the views' SDC carries those pins. The
input budget of ``cmd_data``, for example, counts from the moment that
``clk_core`` reaches that register, not from the edge at the ``clk_core``
port. Your tree must therefore deliver each clock to the block's port
earlier than to your own registers on that interface by the block's mean
arrival, so that both sides see the same edge at the same time. Any
difference between the two adds to your side of a port path or takes from
it, one for one.

.. table:: Mean clock arrival that the port budgets count from (ns, sign-off's means on the top's extracted parasitics, R81)

   ============  =====  =====  =====
   Clock         slow   typ    fast
   ============  =====  =====  =====
   ``clk_core``  2.745  1.818  1.284
   ``clk_fab``   2.752  1.737  1.157
   ``clk_smp``   0.912  0.588  0.405
   ``clk_ring``  2.444  1.501  0.978
   ============  =====  =====  =====

These are the means that sign-off's clock check reports for each clock,
mode and corner of R81, and the effective constraints that sign-off writes
for each corner carry the reference pin nearest each mean. At slow, for
example, the ``clk_core`` budgets count from
``u_command.result_data[18]$_DFFE_PP0P_/CLK`` and the ``clk_fab`` budgets
from ``u_profile.prf_rdata[44]$_DFF_P_/CLK``. The shift mode gives the same
arrivals.

The bank's own sign-off gives means of 1.414, 0.885 and 0.584 ns for
``clk_core`` and 1.418, 0.882 and 0.591 ns for ``clk_ring`` at slow, typ and
fast, from its clock pins (R78). Inside the top each bank's ``clk_core`` pin
is reached through the top's tree, a strong buffer at the pin and delay
cells that the clock balance places (doc/plan.rst, Clock tree), so these
figures matter only where you take the bank alone. In R81 the pins of banks
1 and 3 are driven by sg13g2_buf_16 and those of banks 0 and 2 by
sg13g2_buf_8.

``clk_core`` skew is at most 0.6 ns over every register and SRAM clock pin
of both levels, timed flat at both corners, and the ``clk_fab`` registers
must lie within the same window. Insertion is at most 5.1 ns. The
``clk_fab`` tree is padded at its port with delay cells, so that its
registers fall inside the ``clk_core`` range. These limits cover the block
alone, and the skew of your tree between the block's clock ports is outside
them.

.. table:: Flat clock arrival over both levels (ns, make clock-skew on sign-off's parasitics, R81)

   ======  ==============  ==============  ==============  =====  ===========  =========
   Corner  ``clk_core``,   ``clk_core``,   ``clk_fab``     Skew   Skew with    Insertion
           top's           banks'                                 ``clk_fab``
           registers       registers
   ======  ==============  ==============  ==============  =====  ===========  =========
   slow    2.665 to 3.180  2.905 to 3.148  2.877 to 2.917  0.515  0.515        3.180
   fast    1.263 to 1.488  1.322 to 1.510  1.194 to 1.226  0.247  0.316        1.510
   ======  ==============  ==============  ==============  =====  ===========  =========

.. table:: Flat ``clk_core`` arrival of each bank's registers (ns, make clock-skew, R81)

   ====================  ==============  ==============
   Instance              slow            fast
   ====================  ==============  ==============
   ``g_bank[0].u_bank``  2.905 to 3.018  1.326 to 1.377
   ``g_bank[1].u_bank``  3.036 to 3.148  1.460 to 1.510
   ``g_bank[2].u_bank``  2.905 to 3.017  1.322 to 1.373
   ``g_bank[3].u_bank``  3.032 to 3.144  1.459 to 1.509
   ====================  ==============  ==============

At slow the earliest pin is the lockup latch ``scan_lockup_4_6`` and the
latest the profile control's ``u_profile.read_issued``. Banks 1 and 3 end
about 0.13 ns after banks 0 and 2, because their pin buffers can be placed
no nearer than the channel between the profile SRAMs. The slow skew of
0.515 ns is inside the 0.6 ns limit but over the project's aim of 0.5 ns
(see Open items). At fast the ``clk_fab`` registers start 0.069 ns before
the earliest ``clk_core`` pin, which sets the skew with ``clk_fab``.

The skew check counts 17,774 ``clk_core`` pins (17,738 register and 36 SRAM
clock pins) and 83 ``clk_fab`` pins. It takes the late arrival at each pin,
which carries the 5% derate, so compare its figures with each other and not
with sign-off's means.

Port budgets
------------

.. table:: Port delays of the functional mode (ns, from constraints/rsp_top.func.sdc)

   ===================================================  ============  ==============  ==============
   Ports                                                Clock         Input delay,    Output delay,
                                                                      min and max     min and max
   ===================================================  ============  ==============  ==============
   ``smp_valid``, ``smp_data``                          ``clk_smp``   0.0 and 3.6
   ``cmd_valid``, ``cmd_data``, ``res_ready``           ``clk_core``  0.0 and 3.2
   ``cmd_ready``, ``res_valid``, ``res_data``           ``clk_core``                  0.0 and 3.6
   ``prf_valid``, ``prf_addr``                          ``clk_fab``   0.0 and 5.0
   ``prf_ready``, ``prf_rvalid``, ``prf_rdata``         ``clk_fab``                   0.0 and 7.2
   ``ring_in_valid``, ``ring_in_data``                  ``clk_ring``  0.0 and 16.0
   ``ring_out_valid``, ``ring_out_data``                ``clk_ring``                  0.0 and 16.0
   ``scan_in``                                          ``clk_core``  0.0 and 3.5714
   ``scan_out``                                         ``clk_core``                  0.0 and 3.5714
   ===================================================  ============  ==============  ==============

An input's maximum is the time that your side may take from the clock edge
to the port, and an output's maximum is the time that your side may take
from the port up to your register, its setup included. A minimum of zero
assumes no delay on your side for hold. The reset ports have an input delay
of 0.0 ns against their own clocks and a bound of 7.1428 ns from the port
to their flops, with no hold check, and ``scan_en`` and ``scan_mode`` are
held at 0. In shift every signal port has 0.0 and 16.0 ns in and out
against its own clock.

Every input, clocks included, is driven by ``sg13g2_buf_4`` (pin X) in the
constraints, and every output drives 20 fF (``set_load 0.020``). Keep your
drivers at least that strong and your loads no larger, or time the ports
flat with your own.

Resets
------

Each clock has its own active-low reset port. A reset asserts
asynchronously in its own domain and is released through a two-flop
synchronizer in every clock domain and level that takes it, and the banks
synchronize ``rst_core_n`` and ``rst_ring_n`` themselves. Where a reset
clears logic of another running domain (``rst_smp_n`` the ``clk_core`` side
of the sample FIFO and the command port, ``rst_core_n`` the ``clk_smp`` side
of the FIFO and the fabric port), it enters that domain through two flops and
asserts there at the second edge after the port falls, or the third when
the fall meets the first edge's setup window, so ``cmd_ready``,
``prf_ready`` and ``prf_rvalid`` change only at an edge of their own clock
while that clock's own reset is high. The top samples each reset port with
one synchronizer in each clock domain, so all of a domain's logic sees the
change at the same edge. Your resets therefore need no relation to any
clock. A reset must be held low for three periods of the
slowest clock that synchronizes it, so that every synchronizer samples it
low on at least two edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does alone
     - First transfer accepted, at the latest
   * - ``rst_core_n``
     - 120 ns
     - Every ``clk_core`` register of the top and the banks returns to its
       reset value. The round closes, slots in progress are dropped without
       a result, the result queue empties, the settings and codes return to
       their reset values and both FIFO pointers clear. A ring access to a
       ``clk_core`` register is answered with status 1. The tag counter and
       the profile store keep their contents. ``prf_ready`` falls at the
       second ``clk_fab`` edge after the fall, so the port takes reads at
       the first two edges and at none after them. Every read taken before
       it falls is answered with its word as usual, the last in the cycle
       after the fourth edge, so no read is lost. When the fall meets the
       setup window of the first edge, ``prf_ready`` falls at the third
       edge, the port takes its last read there, and that read is answered
       in the cycle after the fifth edge, so again no read is lost.
     - ``cmd_*`` on the 4th ``clk_core`` edge, ``prf_*`` on the 4th
       ``clk_fab`` edge
   * - ``rst_smp_n``
     - 25 ns
     - The sample port register, the tag counter and both FIFO pointers
       clear. From the second ``clk_core`` edge after the fall, ``cmd_ready``
       is low, an open round closes, and every slot still armed or folding
       ends with status 4 (aborted). A word taken up to that edge is handled
       as taken before the reset.
     - ``cmd_*`` on the 4th ``clk_core`` edge, unless an open round taken
       before the reset still waits for its status-6 group: then on the
       17th, if the output register can take its result
   * - ``rst_fab_n``
     - 43 ns
     - The fabric port registers clear, and a read in flight is lost.
       Nothing on ``clk_core`` is affected.
     - ``prf_*`` on the 4th ``clk_fab`` edge
   * - ``rst_ring_n``
     - 120 ns
     - Every ring node clears and a frame in progress is lost. The
       registers keep their contents.
     - ``ring_in_*`` on the 4th ``clk_ring`` edge

The edges are counted from the rising edge of the reset port, or of the
later one where two resets hold a port. When that rise meets the setup
window of the first edge, the 4th edge becomes the 5th. You may offer a transfer during the
reset, and no port accepts one while the logic behind it is in reset. With
``scan_mode`` high and ``scan_en`` low each synchronized reset follows its
port, so each limit is two edges shorter.

The testbench's ``reset_min`` run applies every reset at its minimum length,
alone at several phases of a FIFO write, a ring access and a fabric read,
and all together in mid-traffic, and checks every slot after it against the
model. It passes in sign-off's bench check (R81). ``make reset-skew`` runs
it and four more reset runs with each reset synchronizer, and then all of
them, taking its input an edge late, as a change in a setup window would
be taken, and every run passes (R110).

Scan
----

Every flop is a scan flop. The top has 16 chains from ``scan_in[n]`` to
``scan_out[n]`` on the south edge, and chain 4b + i runs through top flops,
bank b's chain i and more top flops. Each chain starts on ``clk_core``
flops, so every ``scan_in`` meets the clock that times it in the functional
mode, and the hops into and out of the banks stay on ``clk_core``. An
``sg13g2_dllrq_1`` lockup latch stands wherever a chain changes clock domain
or crosses a partition edge. Each ``scan_out`` is gated by ``scan_en`` and
is 0 in the functional mode.

.. table:: Chains (make scan-shift on the R78 bank and the R81 top)

   ========  ======  ======================  ==============  ============
   Level     Chains  Flops a chain           Lockup latches  Shift cycles
                                             a chain         a chain
   ========  ======  ======================  ==============  ============
   rsp_bank  4       888, 888, 888 and 889   0, 0, 0 and 1   888 to 889
   rsp_top   16      292 to 294 of the       3 or 4          1,180 to
                     top's, plus the bank's                  1,183
                     chain
   ========  ======  ======================  ==============  ============

A full load of the longest chain takes 1,183 cycles at 40 ns, which is
47.3 us.

==========  ===========  =============  ===========================  ====================
Mode        ``scan_en``  ``scan_mode``  Clocks                       Resets
==========  ===========  =============  ===========================  ====================
functional  0            0              their own periods            timed as above
shift       1            1              all four ports at 25 MHz     held inactive (1) by
                                        (40 ns) from the tester, in  the tester
                                        phase
==========  ===========  =============  ===========================  ====================

In shift the clock gates are forced open through their test enable, and
each synchronized reset follows its port. The bank takes the same settings
in each mode (constraints/rsp_bank.sdc). ``scan_en`` and ``scan_mode`` are
constant in both modes, so no check times their switching, and a capture
with ``scan_mode`` high and ``scan_en`` low is timed by neither mode. Allow
the ``scan_en`` tree to settle between the last shift edge and a capture
pulse.

Constraints of each mode
------------------------

Both modes share the uncertainty, the derates, the driving cell and the
load given above. Each exception carries its reason in the SDC.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Functional
     - Shift
     - Reason
   * - ``scan_en``, ``scan_mode``
     - case analysis 0
     - case analysis 1
     - In shift every scan flop takes its scan input and the clock gates
       are open.
   * - reset ports
     - 7.1428 ns from the port, ignoring clock latency, no hold check
     - case analysis 1
     - The release is synchronized. The tester holds the resets inactive
       while it shifts, and timed in shift their removal drew hold delay
       onto nets that the functional recovery checks share.
   * - ``clk_smp`` and ``clk_ring`` to and from ``clk_core``
     - 7.1428 ns, ignoring clock latency, no hold check
     - no hold check into the functional D pins
     - The crossings pass Gray pointers and handshakes through
       synchronizers. In shift those D pins carry nothing, and the scan
       paths keep every check.
   * - the banks' ``scan_out`` pins
     - case analysis 0
     - timed
     - The banks gate them with ``scan_en``, and the bank's functional
       views have no arcs for them.
   * - lockup latches
     - 7.1428 ns, ignoring clock latency, no hold check
     - timed
     - They carry no data while ``scan_en`` is 0.

In the bank's functional mode every ``clk_core`` port has 60% of the period
outside (4.2857 ns) and the bank keeps 40% between its pin and its flop,
the ring ports have 16 ns, and the ring crossings and the reset ports are
bounded as at the top.

Hold buffers
------------

Hold repair adds buffers and delay cells, and they may take at most 10% of
a level's standard-cell area. ``make hold-buffers`` traces each one forward
to the pins it feeds and back to its nearest launch points, and takes its
rules in order. A buffer with any end at an SRAM pin counts under SRAM
pins, and one whose ends are all scan data pins counts under scan hops,
since it serves shift alone. Otherwise an end on the sample, window or
fabric paths names the class, or failing that the nearest launch point on
another clock branch does. A buffer left over that serves a scan hop counts
under scan hops, and the rest under other.

- SRAM pins are the paths from flops into the SRAMs' address, data and
  enable pins.
- Sample broadcast covers ``clk_smp``, the ``smp_*`` ports, the ingress and
  broadcast units and the banks' ``bc_*`` pins.
- Window buses are the banks' ``win_*`` and ``end_*`` pins.
- Fabric crossing covers the ``clk_fab`` registers and the ``prf_*`` ports,
  so it holds the paths between ``clk_core`` and ``clk_fab`` both ways.
- Scan hops are the chain hops between partitions and clock domains,
  through the lockup latches and the scan ports.
- Other is every remaining path, such as the banks' slot pins and the SRAM
  read data.

.. table:: Hold-buffer area by crossing class (make hold-buffers on the R78 bank and the R81 top)

   ================  =====  =========  =====  =====  =========  =====
   Class             rsp_bank                 rsp_top
   ----------------  -----------------------  -----------------------
   \                 Cells  Area       Share  Cells  Area       Share
                            (um2)                    (um2)
   ================  =====  =========  =====  =====  =========  =====
   SRAM pins         344    4,530.6    1.20%  206    2,692.6    0.56%
   sample broadcast  62     762.0      0.20%  0      0          0%
   window buses      0      0          0%     1      7.3        0.00%
   fabric crossing   0      0          0%     8      88.9       0.02%
   scan hops         9      72.6       0.02%  108    1,264.6    0.26%
   other             16     196.0      0.05%  1      14.5       0.00%
   total             431    5,561.2    1.47%  324    4,067.9    0.85%
   limit                    37,776.9   10%           47,997.8   10%
   ================  =====  =========  =====  =====  =========  =====

Delay cells that hold repair did not add (six in the bank, seven at the
top) are not counted. Against release 1.2 (R71) the top's share fell from
1.10% to 0.85%, mostly in the class other, and the bank's rose from 1.34% to
1.47% on the SRAM pins.

Power
-----

Release 1.3 stops the clock of registers that hold their value through most
cycles. Every gate is an sg13g2_slgcp_1 whose test enable is ``scan_en``, so
all of them are open in shift. doc/plan.rst (Clocks and Power) gives each
gate's enable and the reasons.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Registers behind a gate of their own
   * - rsp_bank
     - ``clk_core``
     - the lanes and chip register, the window store and window outputs,
       the code register, the ring node's read value
   * - rsp_top
     - ``clk_smp``
     - each of the eight ingress FIFO entries, the tag counter's upper 27
       bits
   * - rsp_top
     - ``clk_fab``
     - the profile port's read data, its request address
   * - rsp_top
     - ``clk_core``
     - the ring node's read value

The FIFO entries take the running tag through an AND with the write
strobe, so that their data pins stand still between writes. None of this
changes a port's behaviour.

Power is measured on the standard cells alone, at the typical corner.
Idle power must be at most 15% of full-load power at each level. Release
1.3 also holds each bank to 28.59 mW under load and the top's own cells to
19.25 mW under load, 2.55 mW idle and a ratio of 13.5%, all in the same run,
and sign-off's power on the whole workload may not rise above release 1.2's.

``make idle-ratio`` runs the testbench's workload (``+test=workload``) on
the routed netlists from a fixed random flop state, dumps the switching
activity of the two windows that the bench prints, and reads each window's
power at the typical corner with extracted parasitics. The SRAMs' power is
left out.

The load window runs from ``load_start_ns`` to ``load_end_ns``, from the
``clk_smp`` edge of group S + 16 to that of group S + 507, where S is the
start group of the first round's first slot, while all four banks fold
that slot. The idle window runs from
``idle_start_ns`` to ``idle_end_ns``, the 21 us gap between the two rounds,
which opens 20 ``clk_core`` cycles after the first round is closed and its
profiles read, and in which only the clocks run.

.. table:: Windows of the workload (ns)

   ======  ============================  ============================
   Window  Sign-off's bench at RTL, R81  make idle-ratio on the
                                         netlists, R81
   ======  ============================  ============================
   load    53,097 to 57,031              52,265 to 56,199
   idle    164,287 to 185,287            159,816 to 180,816
   ======  ============================  ============================

.. table:: Load and idle power of the standard cells (make idle-ratio on the R78 bank and the R81 top)

   =================================  ===========  ===========  ======  ==================
   Level                              Load window  Idle window  Ratio   Limits
   =================================  ===========  ===========  ======  ==================
   rsp_bank, worst of the four        8.763 mW     0.784 mW     8.99%   28.59 mW, 15%
   instances
   rsp_top, its own cells             18.507 mW    2.415 mW     13.05%  19.25 mW, 2.55 mW,
                                                                        13.5%
   =================================  ===========  ===========  ======  ==================

The bank's load figure is that of ``g_bank[2].u_bank`` and its idle figure
and ratio are those of ``g_bank[3].u_bank``. The four banks differ by under
0.6%. In release 1.2 (R71) the same check read 31.768 mW and 1.089 mW
(3.43%) for a bank and 21.385 mW and 3.188 mW (14.91%) for the top. The
bank's load power fell to 28% because its lanes, window store and code
register no longer clock during the fold. Its ratio rose for the same
reason, since its idle power fell far less.

.. table:: Power at sign-off on the whole workload (typical corner, every cell and macro of the level)

   ========  ================  ==================
   Level     Release 1.2, R71  Release 1.3
   ========  ================  ==================
   rsp_bank  18.716 mW         10.853 mW (R78)
   rsp_top   96.250 mW         62.27 mW (R81)
   ========  ================  ==================

The top's figure counts each bank at the 10.85 mW of the bank's own
sign-off. The split by class and by unit is in doc/plan.rst, Power.

Verification
------------

The testbench of release 1.3.1 keeps the twelve runs of release 1.3 and
adds checks at the end of two of them, since the sign-off allows twelve
runs. ``make bench-lockstep`` shows each earlier run to be equal, port for
port, to the start of the same run now (R86).

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
     - Shown to fail on
   * - ``+test=fifo_reset``
     - Fills the sample FIFO by holding ``clk_core``, finds the last group
       kept and the first written after the drop, and checks the tag gap
       against STATUS bits 15:8, the count's stop at 255 and its clearing
       by each reset (interface specification, Time base).
     - mutant 11, ``~full`` held at 1 in the FIFO's write strobe, which
       release 1.3's testbench let survive (R84)
   * - ``+test=ring``
     - Reads top STATUS, each bank's STATUS and THRESHOLD while the
       register changes just after the answering node sends its first
       byte, and checks the value from before the change (interface
       specification, Register ring).
     - every ring node's read gate held open (R85)
   * - ``make four-state``
     - Offers ``prf_valid`` and ``smp_valid`` across every reset and checks
       that all 122 gated clocks are known by the fourth edge of their
       clock.
     - a gate enable that depends on a request without reset, in the RTL
       and in the netlist

Both new runs pass on release 1.2's RTL with every port equal to 1.3's
(``make rtl-lockstep``, R86). The sign-off's mutants check catches 26 of 30
mutants and 17 of 20 in control logic at the top, and coverage is 98.1% of
lines and 97.3% of branches (R85). Survivor 20 (``~rst_n`` inverted in the
top registers' gate enable) changes only power, but its proof stays
undecided within the check's time limit, and tb/README.rst lists it with
the other survivors.

Open items
----------

Check the Status section of README.rst for release 1.4.4's commit and its
sign-off. The flat ``clk_core`` skew meets the 0.50 ns aim in release 1.4.4
(0.402 ns at slow, 0.188 ns at fast, make clock-skew, R111), so no aim is
open in signoff/pending. The items below stay open from earlier releases.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Note
   * - the test-mode capture
     - not timed
     - A capture with ``scan_mode`` high and ``scan_en`` low is timed by
       neither mode (see Scan).
   * - offset between the ``clk_core`` and ``clk_fab`` ports
     - not measured
     - Time the crossing flat with your trees in place (see Clocks).
   * - known limits of the new checks
     - listed, not closed
     - The four-state check's samples reach only the port register, since
       no round is open during its resets. The ``ring`` reads show a held
       read gate of the top's node only through THRESHOLD under
       ``rst_core_n``, and a fault in one node alone was not simulated.
       The reset-edge checks give a reset that falls on an edge one edge
       more and are off in test mode. A fall of ``rst_core_n`` in the
       first ``clk_fab`` edge's setup window is simulated by holding the
       synchronizer's first stage for one edge (R110): the port takes its
       last read at the 3rd edge, the last answer comes in the cycle after
       the 5th, and no read is lost. Those runs hold one synchronizer late
       or all of them, never two against the rest, and run at one seed
       with ``scan_mode`` low. Four of the top's 30 drawn mutants and
       three of its 20 control mutants survive (tb/README.rst, Mutants).

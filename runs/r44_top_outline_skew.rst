R44: the top at 54%, a tree built for skew, and flat hold read on its reference
===============================================================================

R44 rebuilt the top with three changes made at their causes. The bank stayed
at its R35 layout and views.

Outline
-------

The top's outline had been two bank dies and a full 40 um channel wide,
which left it at 52.1%. The outline script now counts the top's content
from the netlist before placement (flops at their scan twins' area, the
cells that scan, ties and port buffers add) and sizes the core at 54% of
what the four bank dies leave, at 1.6:1. The channel is what the width
leaves, and the script stops when it is over 40 um or under the 18.5 um
that the 54 south ports need on 70% of Metal2's and Metal4's tracks::

  outline: 4676 flops, cells 404339 um2 with scan, added 19131 um2, SRAMs 372722 um2, banks 6069074 um2
  outline: core 3474.24 x 2169.72 um at 54.2%, channel 28.80 um for 54 south ports (at least 18.51, at most 40.00)
  outline: die 3514.56 x 2215.08 um, band 408.24 um high

The die is 7,785,058 um2, under the 7,800,000 um2 goal. It routed with no
violation left.

Flat hold
---------

The flat check read hold 0.07 ns worse than sign-off's timing of the top on
the same parasitics. The port budgets count from the register nearest the
mean clock arrival, which the constraints pick when they are read, and the
flat check read them before the parasitics. Without wires it picked
``u_search.u_peak_edge.g_row[12].row_value[11]``, whose early arrival at
fast is 0.990 ns against a mean of 1.152 ns with wires, so every input
launched 0.1 ns early. Sign-off reads the parasitics first and picked a
register at the mean. The flat check now reads each level's parasitics,
then the constraints, then the parasitics again for the loads that the
constraints set. A first version read only the top's again, which left
1,700 bank nets without parasitics, and the check failed on it, so the
fix was measured on R44 alone.

The flat check's parasitics and the top's repair were never apart here: the
difference was the check's own.

Clock tree
----------

On R43 the top's registers spread from 2.580 to 3.182 ns at slow. The
search's gated rows were the early end and the profile control's gated
branch the late end, while the tree had been built to 0.25 ns. The tree
builder spends skew on the data paths unless told not to, and a bound on
skew holds only between registers that share a path. Rebuilt on R43's
placement, its own estimate spread the top's registers over 0.200 ns, and
over 0.106 ns when built for skew alone (``-no_timing``). Extraction adds
more: the router's own extraction reads the late branch 0.18 ns shorter
than the kit's rules at nominal, and sign-off's slow corner adds 12% of
capacitance on top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R43
     - R44
   * - Die (um2)
     - 7,850,535
     - 7,785,058
   * - Setup at slow, func (sign-off's timing, ``--only``)
     - +0.378 ns
     - +0.328 ns
   * - Hold at fast (sign-off's timing)
     - +0.037 ns
     - +0.046 ns
   * - Static IR drop
     - 0.099%
     - 0.116%
   * - Flat hold at fast (make flat-timing)
     - -0.034 ns
     - +0.046 ns, pass
   * - Flat clk_core skew at slow, with clk_fab (make clock-skew)
     - 0.602 ns
     - 0.418 ns
   * - Flat clk_core skew at fast, with clk_fab
     - 0.311 ns
     - 0.243 ns
   * - Insertion at slow
     - 3.182 ns
     - 3.121 ns

Sign-off ran on R44 with ``--only crossings,slack,electrical,power,ir,
exceptions,constrained,clocks,sdc,equiv,macros,routing,antenna,structure``,
all passing. DRC, LVS, the bench and the levels were not run on it, because
R45 followed with new bank views.

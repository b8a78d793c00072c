R31 to R33: the top's supply rails, scan chains and profile writer
==================================================================

Three rebuilds of the top from synthesis, each judged with
``signoff run signoff/rsp_top.toml --only crossings,slack,electrical,...``
in an output folder of its own. They answer the failures of the whole run
R26: the scan hop through a synchronizer's first stage, the static IR drop
and, once the chains were reordered, the profile writer's setup.

IR drop
-------

R26 read 4.20% of drop on VDD and 3.22% on VSS, rising smoothly from the
west and east edges of the band to its middle. The rails were not fed where
they cross the TopMetal1 straps. The top's horizontal Metal5 straps stood
with their edges within 0.02 um of a rail, and the grid generator leaves out
a via stack that would pass a strap of the other net. One rail in five of
each net had no stack at all and was fed only from the core's edge. The
straps now lie in the middle of a row (offset 9.45 um instead of 10.0 um),
and every rail gets its stacks.

Scan chains
-----------

R31 moved each synchronizer's first stage away from the end of its clock's
part of a chain, which closed the crossing of R26. Its setup then failed on a
functional path from ``scan_in[15]`` into a ``clk_smp`` flop's scan-data pin:
the chain started in ``clk_smp``, so the input, timed against ``clk_core``,
became a crossing bounded by one core period that its 1.3 mm of wire could
not meet. From R32 on, every chain starts with a share of the ``clk_core``
flops and continues through a share of the other domains (18 lockup latches
instead of 3), and from R33 on each bank sits in the middle of its chain's
``clk_core`` part, so the hops into and out of the banks stay on
``clk_core`` and the crossing entry for them was removed.

Profile writer
--------------

R31 is the first layout with the head register in the profile writer, and
the SRAMs' data pins met setup there. In R32 the head register's own load
enable failed: synthesis folded the take decision into the 18-way entry
select, which read 0.317 ns of slack on the flow's extraction and -0.236 ns
at sign-off, with slews up to 1.3 ns on weak cells. From R33 on the head
register has a clock gate of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R26
     - R31
     - R32
     - R33
   * - crossings
     - fail (first stage into a latch)
     - pass
     - stale entry for bank hops
     - pass
   * - setup at slow, func
     - +0.192 ns
     - -0.197 ns (``scan_in[15]``)
     - -0.236 ns (writer head)
     - +0.070 ns
   * - hold and removal at fast
     - +0.060 ns
     - +0.027 ns
     - -0.060 ns (``rst_smp_n`` removal, shift)
     - +0.116 ns
   * - capacitance items over 300 fF
     - 3
     - 1 (shift, 330.5 fF)
     - 0
     - 3 func, 4 shift (320.7 fF)
   * - static IR drop, VDD and VSS
     - 4.20%, 3.22%
     - 0.09%, 0.11%
     - 0.09%, 0.13%
     - 0.09%, 0.11%

The IR figures of R31 to R33 leave out the banks' own power, because the
bank's whole run was being repeated at the time and sign-off took the
banks' Liberty power alone. The shift removal miss of R32 was met in R33 by
a wider hold margin in the shift repair (0.15 ns instead of 0.05 ns).

In R33 the routed repair held each output to its Liberty capacitance over
1.15 and inserted buffers, but on the routed nets it could only add a
``sg13g2_buf_1`` beside each driver, which leaves the whole wire, over 1 mm
from the east ports to the command unit, on that buffer. R34 applies the
same limits before the repair after global routing.

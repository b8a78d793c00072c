R89: Spare cell groups in the bank
==================================

The bank was built with the spare cell stage of commit e27c28e, from its
working tree before that commit, in three placements and one routed build.
The stage puts 39 groups of 17 cells (214.1 um2 each) on a staggered
lattice of six rows before global placement, and ``scripts/spare_report.tcl``
reads the result.

The first lattice dropped no points and gave every point the nearest row,
so the ten points over the SRAMs piled their groups at the SRAMs' upper pin
edge. The second moved those groups to the free place farthest from the
others, but still the western half of the channel between the SRAM rows was
364 um from a group:

.. code-block:: text

   spare: farthest site 364.0 um from a group, at 430.5 156.9
   CHECK spare FAIL rsp_bank site 364.0 um from a group, over 200 um

The channel carries soft placement blockages from the SRAM halos, and the
stage counted every blockage as a keep-out. In release 1.3's routed bank
the same channel holds 397 cells (ties and hold delays of the SRAM pins),
so it is a site area that a fix needs. Only hard blockages are keep-outs
now, and the macro pin keep-outs are taken per macro edge:

.. code-block:: text

   CHECK spare PASS rsp_bank 39 groups 2.24% 168 um taps not judged before the tree

On the routed bank five groups in the upper corners found no clock net
with a free load within 200 um. No register stands within 250 um of them,
so a new flop there is clocked through the group's own sg13g2_buf_2, and
the report now accepts a tap up to 300 um away (100 um directly).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R78)
     - R89
   * - die
     - 1,717.92 x 873.18 um, 1,500,053 um2
     - 1,721.76 x 880.74 um, 1,516,423 um2
   * - utilization after global placement
     - 51.9%
     - 51.9%
   * - spare groups, share, farthest site
     - none
     - 39, 2.24%, 168.5 um
   * - flow setup at slow, hold at fast (extracted)
     - +0.513, +0.053 ns at sign-off
     - +0.456, +0.052 ns

The bank's equivalence check (``make equiv-bank``) passed with the spares,
whose cells only load tie nets. ``make ci-bank`` failed on the constraint
check, which counted the 39 spare flops as unclocked registers, and the
floorplan check failed on 39 scan flops off the chains. Both now count the
spares apart (DR-51).

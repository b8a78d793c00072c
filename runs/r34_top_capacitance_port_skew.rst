R34 and R36: capacitance on long nets and the scan inputs' port skew
====================================================================

Two more rebuilds of the top, judged like R31 to R33 with
``signoff run --only crossings,slack,electrical,...`` in folders of their own.

Capacitance
-----------

R33 left 3 functional and 4 shift pins over the 300 fF limit at the slow
corner on maximum RC, all ``sg13g2_buf_1`` cells that the routed repair had
put beside the driver of a net of 1 to 2 mm, from the east ports (``cmd_*``)
to the command unit and from a bank's ``scan_out`` pin to its lockup latch.
A buffer added on a routed net drives the whole wire. R34 applies the limits
cut to their Liberty value over 1.15 before the repair after global routing
as well, where repeaters split such a net along its route (231 buffers). One
pin remained at 301.8 fF, again a ``sg13g2_buf_1`` of the routed repair, so
from R36 on the routed repairs may not use that cell.

Port skew
---------

R34 failed the port skew of ``clk_core``:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.62004 ns (at most 0.5),
        u_profile.data[33]$_DFFE_PP_/CLK at 3.164, mean 2.544; 1 of 245 port registers over

That flop headed chain 6, so it was a port register of ``scan_in[6]``, and it
sits behind the profile control's clock gate, the latest branch of the tree.
From R36 on each chain is headed by an ungated ``clk_core`` flop, one taken
from every sixteenth of the ungated flops along the walk:

.. code-block:: text

   scan: chain 0 starts at u_search.request\[1\]$_DFF_PP0_
   scan: chain 7 starts at u_profile.write_ready$_DFF_P_
   scan: chain 15 starts at u_ingress.u_read.read_pointer\[1\]$_DFFE_PP_

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R33
     - R34
     - R36
   * - setup at slow, func
     - +0.070 ns
     - +0.245 ns
     - +0.110 ns
   * - hold at fast
     - +0.116 ns
     - +0.096 ns
     - +0.138 ns
   * - capacitance items over 300 fF
     - 3 func, 4 shift
     - 1 (301.8 fF)
     - 0
   * - port skew of ``clk_core``
     - pass
     - 0.620 ns
     - pass
   * - static IR drop, VDD and VSS, with the banks' power
     - not measured
     - 0.10%, 0.11%
     - 0.10%, 0.11%
   * - hold buffers (flow's count)
     - 569, 6,662 um2
     -
     - 1,504, 13,666 um2 (2.81%)

The hold buffers grew with the shift repair's wider margin. The R36 layout
is the one that the whole run R37 judges.

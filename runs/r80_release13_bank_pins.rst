R80: Strong buffers at the late banks' pins
===========================================

The top of commit 9c938d7 was built on R78's bank. The routed balance found
banks 1 and 3 0.175 and 0.179 ns late once the delay cells ahead of their
pins were gone, and gave each pin's buffer the sg13g2_buf_16 of the new
rule. ``make clock-skew`` on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R79
     - R80
   * - banks 1 and 3, slow
     - 2.517 to 2.724 ns
     - 3.043 to 3.158 ns
     - 3.015 to 3.133 ns
   * - top's own registers, slow
     - 2.339 to 2.733 ns
     - 2.645 to 3.131 ns
     - 2.646 to 3.124 ns
   * - flat skew, slow and fast
     - 0.394, 0.245 ns
     - 0.513, 0.253 ns
     - 0.487, 0.250 ns
   * - insertion, slow
     - 2.733 ns
     - 3.158 ns
     - 3.133 ns
   * - top load, idle, ratio
     - 21.385 mW, 3.188 mW, 14.91%
     - 18.482 mW, 2.389 mW, 12.92%
     - 18.510 mW, 2.413 mW, 13.03%

The flat skew now meets the 0.5 ns aim with 0.013 ns to spare, and the
top's own registers set it, since its earliest register is a lockup latch
at 2.646 ns and its latest 3.124 ns. The stronger buffers cost 0.024 mW
between rounds. Sign-off timed setup at +0.091 ns on the same profile SRAM
read as R79, so R81 builds the top again with the routed repair at
0.13 ns. The sign-off run was stopped once its slack was read.

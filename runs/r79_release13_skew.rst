R79: Second release candidate, flat skew over its aim
=====================================================

The top was built again with the outline of commit 659efad on R78's bank,
and signed off with ``--record``. Its utilization is 54.1% and its die
3,494.88 x 2,203.74 um. Sign-off passed 29 checks and failed the mutants
(25 of 30 against 26, see signoff/pending), and so did ``make idle-ratio``
(18.482 mW under load, 2.389 mW idle, 12.92%), scan shift, four-state and
hold buffers (0.84%). Its setup slack was +0.092 ns, under the +0.10 ns
that release 1.3 keeps, on the profile SRAM's read into ``u_profile.data``:
the SRAM's clock pin arrives 0.39 ns after the capturing register's, and the
routed repair, aiming at 0.05 ns, left a sg13g2_buf_2 on the SRAM's 172 fF
output net. The routed repair now aims at 0.13 ns (commit 7b6a5ba,
DR-48).

The flat skew failed the 0.5 ns aim that every clock measure is judged on:

.. code-block:: text

   skew: slow: g_bank[0].u_bank   clk_core  3485 pins, 2.885 to 2.998 ns
   skew: slow: g_bank[1].u_bank   clk_core  3485 pins, 3.043 to 3.155 ns
   skew: slow: g_bank[3].u_bank   clk_core  3485 pins, 3.045 to 3.158 ns
   skew: slow: rsp_top            clk_core  3834 pins, 2.645 to 3.131 ns
   clock_skew: slow clk_core skew 0.513 ns over 17774 pins, with clk_fab 0.513 ns, insertion 3.158 ns (limits 0.6 and 5.1 ns)

Banks 1 and 3 end 0.16 ns after banks 0 and 2. The routed balance read them
0.30 ns late and could take out only 0.127 ns, the delay cells ahead of the
sg13g2_buf_8 at their pins. Those buffers stand 155 and 163 um from the
pins, in the channel between the profile SRAMs, because the placer finds no
site nearer, so their edge at the bank pin is slow and the banks' own trees
read long. In release 1.2 the same placement left the banks within the
tolerance. A bank that stays late now gets sg13g2_buf_16 at its pin
(commit 9c938d7), and R80 is built with it. The flat skew at fast was
0.253 ns.

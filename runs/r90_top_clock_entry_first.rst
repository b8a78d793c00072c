R90: First top with the new clock entry
=======================================

The top was built on R89's bank with the spare groups, the bank's clocks
moved beside its broadcast block and rows kept along the bank edges in the
SRAM column gap, from the working tree before commit e27c28e. The outline
came out at 3,512.16 x 2,215.08 um (7,779,715 um2, 20,285 um2 under the
ceiling), with 38 spare groups.

The eastern banks' ``clk_core`` pins now lie at x = 2,567.5 um in the middle
of the gap, and the tree stage found all four banks alike (0.31 to 0.34 ns
early on the estimate, three cells each). But the bank halo of 20 um kept
every row at least 20 um from the pins, and the buffers stood too far:

.. code-block:: text

   clock_entry: g_bank\[0\].u_bank clk_core at 817.44 903.06, driven by clock_balance5272 (sg13g2_buf_8) 42.4 um away, 1 loads
   clock_entry: g_bank\[1\].u_bank clk_core at 2567.52 903.06, driven by clock_balance5275 (sg13g2_buf_8) 31.3 um away, 1 loads
   CHECK clock_entry FAIL g_bank\[0\].u_bank driver 42.4 um away, ...

The routed top read setup +0.236 ns and hold +0.105 ns in the flow. On the
routes the balance still took 0.10 to 0.11 ns out of banks 1 and 3. The
profile SRAMs' clock pins lay within 0.02 ns of their capturing registers
on the placement estimate, so the new SRAM clock step moved none.

The bank's sign-off of this build stopped in every netlist check: each
spare tie's net had its cell's name (``spare_g00_tiehi0``), which a Verilog
netlist cannot hold (DR-49). The tie nets now end in ``_out``.

R91: Rows within 6 um of the banks
==================================

The top of R90 was built again with the rows cut 6 um from the banks
(``BANK_EDGE_HALO``) and the SRAMs' 20 um halo kept as hard blockages, from
the working tree of commit e27c28e. Every bank's pin buffer now stands
beside its pin, of one type:

.. code-block:: text

   clock_entry: g_bank\[0\].u_bank clk_core at 817.44 903.06, driven by clock_balance5321 (sg13g2_buf_8) 16.7 um away, 1 loads
   clock_entry: g_bank\[1\].u_bank clk_core at 2567.52 903.06, driven by clock_balance5324 (sg13g2_buf_8) 16.7 um away, 1 loads
   clock_entry: g_bank\[2\].u_bank clk_core at 817.44 1312.02, driven by clock_balance5326 (sg13g2_buf_8) 16.7 um away, 1 loads
   clock_entry: g_bank\[3\].u_bank clk_core at 2567.52 1312.02, driven by clock_balance5329 (sg13g2_buf_8) 16.7 um away, 1 loads
   CHECK clock_entry PASS 4 banks, drivers sg13g2_buf_8 4 within 30.0 um

.. list-table::
   :header-rows: 1

   * - Figure
     - R90
     - R91
   * - bank pin drivers
     - 30.4 to 42.4 um
     - 16.7 um at every bank
   * - flow setup at slow, hold at fast (extracted)
     - +0.236, +0.105 ns
     - +0.291, +0.095 ns
   * - spare report, top
     - not run
     - 38 groups, 1.66% routed, farthest site 180.3 um, every tap within 124 um

The flow's setup gained 0.055 ns. R92 signs this layout off, on the bank
rebuilt with the renamed tie nets.

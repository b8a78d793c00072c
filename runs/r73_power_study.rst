R73: Release 1.2 power study
============================

Release 1.2 (commit 09fac9f) was broken down cell by cell before any design
change. ``make power-study`` reads R71's layouts of both levels with their
extracted parasitics into OpenROAD at the typical corner (the Liberty views,
LEFs and constraints that ``make idle-ratio`` uses) and annotates the
activity of the locked workload's load and idle windows, from the two VCD
files that ``idle-ratio`` leaves in ``build/sim/idle_ratio/``. The bank is
measured as ``g_bank[0]``, since the four banks differ by under 0.2%
(``g_bank[2]``, the worst, reads 31.8204 mW in the load window). The
simulation has no delays, so the figures contain no glitch power.

For every register and latch the dump also holds the internal power with the
data pins held still, which is the clock pin's part. ``scripts/power_study.py``
sums the rows into the tables below. It stops with an error on a missing
column, a field that is not a number and a table whose rows do not add up to
its total. The standard-cell totals agree with ``idle-ratio`` (R71): bank
31.7727 mW against 31.7722 mW under load, 1.0890 mW idle, top 21.3848 mW and
3.1882 mW (14.91%). The bank's clock network reads 7.7863 mW, as in
``idle-ratio``.

Power by class
--------------

Clock power is split by where it is spent. The register clock pins carry
each register's clock-pin internal power. The SRAM clock pins and the clock
wires carry the share of the clock-net drivers' switching power that goes
into the SRAM pins and into the wire, by capacitance. The clock cells keep
their internal power and the switching into the pins of the tree, the gates
and the registers. The figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10

   * - Class
     - Load
     - Share
     - Idle
     - Share
   * - Clock tree buffers and inverters
     - 5.9173
     - 18.6%
     - 0.3080
     - 28.3%
   * - Clock gates
     - 0.0078
     - 0.0%
     - 0.0021
     - 0.2%
   * - Clock delay, pad and balance cells
     - 0.0024
     - 0.0%
     - 0.0024
     - 0.2%
   * - Register clock pins
     - 17.2022
     - 54.1%
     - 0.5357
     - 49.2%
   * - SRAM clock pins
     - 0.0061
     - 0.0%
     - 0.0000
     - 0.0%
   * - Clock wires
     - 1.8524
     - 5.8%
     - 0.1031
     - 9.5%
   * - Registers, the rest
     - 5.6527
     - 17.8%
     - 0.1330
     - 12.2%
   * - Combinational logic
     - 1.1270
     - 3.5%
     - 0.0000
     - 0.0%
   * - Leakage
     - 0.0046
     - 0.0%
     - 0.0046
     - 0.4%
   * - Standard cells
     - 31.7727
     - 100%
     - 1.0890
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10

   * - Class
     - Load
     - Share
     - Idle
     - Share
   * - Clock tree buffers and inverters
     - 3.8013
     - 17.8%
     - 1.0700
     - 33.6%
   * - Clock gates
     - 0.0287
     - 0.1%
     - 0.0147
     - 0.5%
   * - Clock delay, pad and balance cells
     - 0.0861
     - 0.4%
     - 0.0861
     - 2.7%
   * - Register clock pins
     - 8.3898
     - 39.2%
     - 1.0296
     - 32.3%
   * - SRAM clock pins
     - 0.0475
     - 0.2%
     - 0.0451
     - 1.4%
   * - Clock wires
     - 1.4828
     - 6.9%
     - 0.5641
     - 17.7%
   * - Registers, the rest
     - 3.6346
     - 17.0%
     - 0.2805
     - 8.8%
   * - Combinational logic
     - 3.9076
     - 18.3%
     - 0.0917
     - 2.9%
   * - Leakage
     - 0.0064
     - 0.0%
     - 0.0064
     - 0.2%
   * - Standard cells
     - 21.3848
     - 100%
     - 3.1882
     - 100%

The register clock pins are the largest class at both levels, 54% of the
bank and 39% of the top under load. Combinational logic is only 3.5% of the
bank and 18% of the top. Leakage is negligible at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10

   * - Part
     - Load
     - Share
     - Idle
     - Share
   * - Internal
     - 25.9663
     - 81.7%
     - 0.8803
     - 80.8%
   * - Switching
     - 5.8018
     - 18.3%
     - 0.2040
     - 18.7%
   * - Leakage
     - 0.0046
     - 0.0%
     - 0.0046
     - 0.4%
   * - Switching into cell pins
     - 3.0695
     - 52.9%
     - 0.1009
     - 49.5%
   * - Switching into wires
     - 2.7322
     - 47.1%
     - 0.1031
     - 50.5%

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10

   * - Part
     - Load
     - Share
     - Idle
     - Share
   * - Internal
     - 13.1378
     - 61.4%
     - 2.1172
     - 66.4%
   * - Switching
     - 8.2406
     - 38.5%
     - 1.0646
     - 33.4%
   * - Leakage
     - 0.0064
     - 0.0%
     - 0.0064
     - 0.2%
   * - Switching into cell pins
     - 3.5368
     - 42.9%
     - 0.4386
     - 41.2%
   * - Switching into wires
     - 4.7037
     - 57.1%
     - 0.6260
     - 58.8%

Power by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 12 10

   * - Unit
     - Cells
     - Load
     - Share
     - Idle
     - Share
   * - correlator lanes
     - 8424
     - 9.2449
     - 29.1%
     - 0.0019
     - 0.2%
   * - clock network
     - 996
     - 7.7863
     - 24.5%
     - 0.4158
     - 38.2%
   * - fold
     - 3261
     - 5.3496
     - 16.8%
     - 0.0007
     - 0.1%
   * - window store
     - 3984
     - 4.9333
     - 15.5%
     - 0.0009
     - 0.1%
   * - correlator control
     - 1613
     - 1.9126
     - 6.0%
     - 0.0004
     - 0.0%
   * - registers
     - 1038
     - 1.5657
     - 4.9%
     - 0.0003
     - 0.0%
   * - slot control
     - 609
     - 0.6208
     - 2.0%
     - 0.3136
     - 28.8%
   * - ring node
     - 759
     - 0.3409
     - 1.1%
     - 0.3409
     - 31.3%
   * - reset synchronizers
     - 8
     - 0.0146
     - 0.0%
     - 0.0146
     - 1.3%
   * - scan lockup latches
     - 1
     - 0.0040
     - 0.0%
     - 0.0000
     - 0.0%
   * - unassigned
     - 22
     - 0.0000
     - 0.0%
     - 0.0000
     - 0.0%
   * - Standard cells
     - 20715
     - 31.7727
     - 100%
     - 1.0890
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 12 10

   * - Unit
     - Cells
     - Load
     - Share
     - Idle
     - Share
   * - clock network
     - 1450
     - 5.4470
     - 25.5%
     - 1.7807
     - 55.9%
   * - broadcast
     - 2144
     - 4.9271
     - 23.0%
     - 0.0019
     - 0.1%
   * - ingress
     - 3099
     - 4.7878
     - 22.4%
     - 0.5824
     - 18.3%
   * - command unit
     - 2036
     - 2.6984
     - 12.6%
     - 0.0188
     - 0.6%
   * - scan lockup latches
     - 1162
     - 1.6638
     - 7.8%
     - 0.0161
     - 0.5%
   * - profile control and writer
     - 2308
     - 1.3244
     - 6.2%
     - 0.3029
     - 9.5%
   * - ring node
     - 535
     - 0.3424
     - 1.6%
     - 0.3412
     - 10.7%
   * - search
     - 9860
     - 0.1068
     - 0.5%
     - 0.0683
     - 2.1%
   * - reset synchronizers
     - 49
     - 0.0810
     - 0.4%
     - 0.0753
     - 2.4%
   * - registers
     - 210
     - 0.0053
     - 0.0%
     - 0.0001
     - 0.0%
   * - result queue
     - 1846
     - 0.0008
     - 0.0%
     - 0.0004
     - 0.0%
   * - unassigned
     - 95
     - 0.0000
     - 0.0%
     - 0.0000
     - 0.0%
   * - Standard cells
     - 24794
     - 21.3848
     - 100%
     - 3.1882
     - 100%

The SRAMs are left out of the standard cells above. Each bank's fold SRAMs
draw 24.2 mW under load, the top's profile SRAMs 0.87 mW.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Instance
     - Load
     - Idle
   * - u_fold.g_sram[0].u_sram.u_macro
     - 6.0492
     - 0.0002
   * - u_fold.g_sram[1].u_sram.u_macro
     - 6.0533
     - 0.0002
   * - u_fold.g_sram[2].u_sram.u_macro
     - 6.0481
     - 0.0002
   * - u_fold.g_sram[3].u_sram.u_macro
     - 6.0498
     - 0.0002
   * - SRAMs
     - 24.2004
     - 0.0006

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Instance
     - Load
     - Idle
   * - u_profile.g_memory[0].u_sram.u_macro
     - 0.0038
     - 0.0002
   * - u_profile.g_memory[1].u_sram.u_macro
     - 0.0038
     - 0.0002
   * - u_profile.g_memory[2].u_sram.u_macro
     - 0.0038
     - 0.0002
   * - u_profile.g_memory[3].u_sram.u_macro
     - 0.8560
     - 0.0002
   * - SRAMs
     - 0.8672
     - 0.0008

Clock gating
------------

A register counts as gated when its clock net is traced back through
buffers, inverters and delay cells to a clock gate. The bank's only gate is
``u_root_gate``, at the root of ``clk_core``. It keeps the whole bank's
``clk_core`` tree still in the idle window, so what the bank draws idle is
its ``clk_ring`` side (ring node, slot control) and the tree ahead of the
gate. Clock power ahead of the gates counts the ungated clock cells, the
gates themselves and the ungated register clock pins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 14 10

   * - Window
     - Registers behind a gate
     - Their clock-pin share
     - Clock power
     - Ahead of the gates
     - Share
   * - load
     - 3382 of 3554
     - 96.9%
     - 24.9883
     - 0.9574
     - 3.8%
   * - idle
     - 3382 of 3554
     - 0.0%
     - 0.9513
     - 0.9513
     - 100.0%

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 14 14 10

   * - Window
     - Registers behind a gate
     - Their clock-pin share
     - Clock power
     - Ahead of the gates
     - Share
   * - load
     - 4420 of 4742
     - 87.7%
     - 13.8362
     - 2.8253
     - 20.4%
   * - idle
     - 4420 of 4742
     - 0.0%
     - 2.8097
     - 2.8097
     - 100.0%

Registers that are clocked in the load window but change on under 10% of the
clock edges (Q transitions against half the clock transitions) carry 15.0 mW
of clock-pin power in the bank and 6.2 mW at the top. In the bank's load
window the correlator lanes and the window store never change, so all their
clock-pin power is wasted there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 14

   * - Unit
     - Registers
     - Load
     - Idle
   * - correlator lanes
     - 1504 of 1504
     - 7.4119
     - 0.0000
   * - window store
     - 799 of 799
     - 3.9376
     - 0.0000
   * - correlator control
     - 308 of 308
     - 1.5179
     - 0.0000
   * - registers
     - 254 of 254
     - 1.2517
     - 0.0000
   * - slot control
     - 85 of 94
     - 0.4188
     - 0.2512
   * - ring node
     - 117 of 117
     - 0.2729
     - 0.2729
   * - fold
     - 42 of 473
     - 0.2070
     - 0.0000
   * - reset synchronizers
     - 4 of 4
     - 0.0116
     - 0.0116
   * - scan lockup latches
     - 1 of 1
     - 0.0051
     - 0.0000
   * - All
     - 3114 of 3554
     - 15.0345
     - 0.5357

.. list-table::
   :header-rows: 1
   :widths: 50 8 14 12 12

   * - Register
     - Bits
     - Most changes per edge
     - Load
     - Idle
   * - ``u_correlator.g_lane.g_group.u_lane.sum_q``
     - 368
     - 0.000
     - 1.8136
     - 0.0000
   * - ``u_correlator.g_lane.g_group.u_lane.addend_i``
     - 368
     - 0.000
     - 1.8135
     - 0.0000
   * - ``u_correlator.g_lane.g_group.u_lane.addend_q``
     - 368
     - 0.000
     - 1.8135
     - 0.0000
   * - ``u_correlator.g_lane.g_group.u_lane.sum_i``
     - 368
     - 0.000
     - 1.8135
     - 0.0000
   * - ``u_window_store.store_i``
     - 368
     - 0.000
     - 1.8135
     - 0.0000
   * - ``u_window_store.store_q``
     - 368
     - 0.000
     - 1.8135
     - 0.0000
   * - ``u_correlator.chip_register``
     - 254
     - 0.000
     - 1.2517
     - 0.0000
   * - ``u_registers.code``
     - 254
     - 0.000
     - 1.2517
     - 0.0000
   * - ``u_slot_control.slot_register``
     - 40
     - 0.000
     - 0.1970
     - 0.1970
   * - ``u_correlator.group_sample``
     - 32
     - 0.000
     - 0.1577
     - 0.0000
   * - ``u_ring_node.read_value``
     - 32
     - 0.000
     - 0.1577
     - 0.1577
   * - ``u_window_store.win_i``
     - 23
     - 0.000
     - 0.1133
     - 0.0000

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 14

   * - Unit
     - Registers
     - Load
     - Idle
   * - ingress
     - 687 of 779
     - 3.0255
     - 0.2808
   * - command unit
     - 435 of 435
     - 2.1442
     - 0.0148
   * - broadcast
     - 122 of 392
     - 0.6012
     - 0.0000
   * - ring node
     - 117 of 117
     - 0.2729
     - 0.2729
   * - reset synchronizers
     - 16 of 16
     - 0.0587
     - 0.0587
   * - scan lockup latches
     - 9 of 13
     - 0.0394
     - 0.0086
   * - profile control and writer
     - 13 of 148
     - 0.0363
     - 0.0246
   * - search
     - 4 of 4
     - 0.0197
     - 0.0197
   * - All
     - 1403 of 1904
     - 6.1979
     - 0.6802

.. list-table::
   :header-rows: 1
   :widths: 50 8 14 12 12

   * - Register
     - Bits
     - Most changes per edge
     - Load
     - Idle
   * - ``u_ingress.u_write.storage``
     - 624
     - 0.084
     - 2.7403
     - 0.0000
   * - ``u_command.slot_data``
     - 164
     - 0.000
     - 0.8086
     - 0.0000
   * - ``u_broadcast.bc_group``
     - 68
     - 0.056
     - 0.3351
     - 0.0000
   * - ``u_command.result_data``
     - 64
     - 0.000
     - 0.3154
     - 0.0000
   * - ``u_command.slot_estimate``
     - 44
     - 0.000
     - 0.2168
     - 0.0000
   * - ``u_command.word``
     - 32
     - 0.000
     - 0.1577
     - 0.0000
   * - ``u_ring_node.read_value``
     - 32
     - 0.000
     - 0.1577
     - 0.1577
   * - ``u_command.open_tag``
     - 31
     - 0.000
     - 0.1528
     - 0.0000
   * - ``u_broadcast.first_tag``
     - 27
     - 0.056
     - 0.1331
     - 0.0000
   * - ``u_broadcast.last_tag``
     - 27
     - 0.056
     - 0.1331
     - 0.0000
   * - ``u_command.first_word``
     - 27
     - 0.000
     - 0.1331
     - 0.0000
   * - ``u_ingress.u_write.tag``
     - 27
     - 0.063
     - 0.1186
     - 0.1186
   * - ``u_command.slot_responder``
     - 20
     - 0.000
     - 0.0986
     - 0.0000
   * - ``u_command.order_bank``
     - 8
     - 0.000
     - 0.0394
     - 0.0000

Wires at the top
----------------

Wire power is taken as the wire capacitance times the driver's transition
density over two, at 1.2 V, in the load window. The sample broadcast is every
net driven by a ``u_broadcast.bc_*`` register or feeding a bank's ``bc_*``
pin. The other bank pins are the rest of the nets that touch a bank, and the
profile bus the ``u_profile.*``, ``memory_data`` and ``write_data`` nets. The
nets' total (4.93 mW) is 5% above the cells' switching into wires (4.70 mW),
because the cells' figure takes each driver's own annotated activity.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 14 10

   * - Group
     - Nets
     - Wire (pF)
     - Wire power
     - Share
   * - Sample broadcast
     - 427
     - 36.46
     - 1.2121
     - 24.6%
   * - Other bank pins
     - 532
     - 52.07
     - 0.0156
     - 0.3%
   * - Profile bus
     - 114
     - 3.65
     - 0.0468
     - 0.9%
   * - Other nets
     - 23473
     - 425.58
     - 3.6564
     - 74.2%
   * - All driven nets
     - 24546
     - 517.76
     - 4.9309
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 30 34 10 12 12

   * - Net
     - Driver
     - Wire (pF)
     - Transitions (M/s)
     - Wire power (mW)
   * - ``clknet_5_0_0_clk_core``
     - ``clkbuf_5_0_0_clk_core/X``
     - 0.283
     - 280.0
     - 0.0571
   * - ``clknet_2_0_0_clk_core``
     - ``clkbuf_2_0_0_clk_core/X``
     - 0.249
     - 280.0
     - 0.0501
   * - ``clknet_1_0_0_clk_core``
     - ``clkbuf_1_0_0_clk_core/Y``
     - 0.168
     - 280.0
     - 0.0339
   * - ``clknet_3_0_0__00545_``
     - ``clkbuf_3_0_0__00545_/X``
     - 0.135
     - 280.1
     - 0.0271
   * - ``clknet_4_1_0_clk_core``
     - ``clkbuf_4_1_0_clk_core/Y``
     - 0.128
     - 280.0
     - 0.0259
   * - ``clknet_4_0__f_clk_fab``
     - ``clkbuf_4_0__f_clk_fab/Y``
     - 0.244
     - 140.0
     - 0.0246
   * - ``clknet_3_1_0_clk_core``
     - ``clkbuf_3_1_0_clk_core/Y``
     - 0.120
     - 280.0
     - 0.0242
   * - ``clknet_2_0_0_clk_fab``
     - ``clkbuf_2_0_0_clk_fab/Y``
     - 0.231
     - 140.0
     - 0.0233
   * - ``clknet_0_clk_core``
     - ``clkbuf_0_clk_core/Y``
     - 0.115
     - 280.0
     - 0.0231
   * - ``clknet_5_6__f__00545_``
     - ``clkbuf_5_6__f__00545_/Y``
     - 0.104
     - 280.1
     - 0.0209
   * - ``_00638_``
     - ``_12975_/Y``
     - 0.193
     - 140.1
     - 0.0195
   * - ``clknet_2_0_0__00549_``
     - ``clkbuf_2_0_0__00549_/Y``
     - 0.120
     - 220.6
     - 0.0191
   * - ``clknet_11_0_0_clk_core``
     - ``clkbuf_11_0_0_clk_core/X``
     - 0.094
     - 280.0
     - 0.0190
   * - ``clknet_3_0__f__00549_``
     - ``clkbuf_3_0__f__00549_/Y``
     - 0.115
     - 220.6
     - 0.0182
   * - ``clknet_2_0_0__00546_``
     - ``clkbuf_2_0_0__00546_/X``
     - 0.085
     - 280.1
     - 0.0171

The broadcast takes a quarter of the top's wire power. The single nets with
the most switched wire capacitance are all on the clock tree, led by the
``clk_core`` trunk.

Recoverable items
-----------------

Each item puts registers behind a new ``sg13g2_slgcp_1``. Its saving is the
clock-pin power of those registers plus the leaf clock buffers whose net
clocks only them, scaled by the share of edges on which the gate must stay
closed, less the new gates' own internal power where their clock runs. The
open share is not in the dump, so the most changes per edge of any register
in the item is taken as its least value, and every saving is an upper bound.
In the bank's load window the lanes, window store and code register do not
change at all. The figures are in mW, load and idle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 18 11 11 20

   * - Item
     - Registers behind the new gate
     - Unit
     - Load
     - Idle
     - Order
   * - 1
     - lane registers (``sum_i``, ``sum_q``, ``addend_i``, ``addend_q``,
       ``add``, ``carry``) and ``chip_register``, 1,758 bits, 92 leaf
       buffers; opens while the lanes accumulate or clear
     - correlator lanes
     - 9.282
     - 0
     - bank 1
   * - 2
     - window store entries (``store_i``, ``store_q``) and window outputs
       (``win_i``, ``win_q``), 782 bits, 5 leaf buffers; opens on a transfer
       or a send
     - window store
     - 3.884
     - 0
     - bank 2
   * - 3
     - ``u_registers.code``, 254 bits, 9 leaf buffers; opens on a code write
     - registers
     - 1.298
     - 0
     - bank 3
   * - 4
     - ``u_ring_node.read_value``, 32 bits; opens in the sample state
     - ring node
     - 0.206 bank, 0.186 top
     - 0.208 bank, 0.186 top
     - bank 4, top 2
   * - 5
     - ingress storage, 632 bits in 8 entries, 98 leaf buffers; a gate per
       entry that opens on that entry's write, in place of the shared write
       multiplexer
     - ingress
     - 2.974
     - 0
     - top 5
   * - 6
     - ``u_ingress.u_write.tag[30:4]``, 27 bits; opens on the carry out of
       the low 4 bits
     - ingress
     - 0.137
     - 0.137
     - top 3
   * - 7
     - ``overflow_count`` and ``overflow_gray``, 16 bits
     - ingress
     - 0.101
     - 0.101
     - top 4
   * - 8
     - ``u_profile.prf_rdata``, 64 bits, behind a ``clk_fab`` gate that opens
       on ``data_valid``
     - profile control and writer
     - 0.109
     - 0.195
     - top 1
   * - 9
     - command unit slot and result registers (``slot_*``, ``result_*``),
       302 bits
     - command unit
     - 1.733
     - 0
     - held in reserve

The top's order follows the idle saving, because the top's idle ratio has to
come down to 13.5%, which needs idle at most 0.135 times load. Items 8, 4, 6
and 7 cut both windows and take the ratio from 14.91% to 12.32% (idle 2.569
mW, load 20.853 mW). Item 5 cuts load only, since the storage's clock pins
are already still in the idle window. Added after the others it raises the
ratio to 14.37% (load 17.879 mW), so it is placed last. It meets the target
only with a further 0.16 mW taken off idle. Item 9 is held in reserve for the
same reason: on its own it takes load to 19.652 mW and the ratio to 16.22%,
over the 15% limit, and with items 4 to 8 to 15.91%. In the bank every item
but 4 cuts load only, and items 1 to 4 take the bank's ratio from 3.4% to
5.2%, far below the limit.

Cost in timing and area
-----------------------

Every gate's enable must meet the gate's setup before the clock edge at the
gate, which comes earlier than a register's edge by about the insertion
behind the gate. A gate at the root of a branch therefore takes up to the
branch's insertion from the enable's path: 2.733 ns at the top at slow (R71)
and 1.14 to 1.30 ns in the bank at slow (R10). The release's setup slack is
+0.694 ns in the bank and +0.337 ns at the top (R71), so the enables must come
straight from registers, or the gates must sit near the leaves.

Each gate adds one ``sg13g2_slgcp_1`` (30.84 um2). The bank's items add four
gates (123 um2), the top's twelve (370 um2, eight of them for item 5). Item 5
also removes the storage's hold path: the ingress holds 546
``sg13g2_a22oi_1`` (10.89 um2 each, 5,944 um2), most of them in the shared
write multiplexer, so its net area is likely negative.

The area budgets follow from the locked die-area ceilings and the floorplan
scripts (``flow/rsp_bank/floorplan.tcl``, ``flow/rsp_top/outline.tcl``).
The bank's die is 1,722.72 x 880.74 um (1,517,268 um2) under its ceiling of
1,520,000 um2. Its core is sized at 52% from 759,500 um2 of counted cells and
SRAMs and keeps 227 rows up to 1,472,531 um2 of core, so only the width grows,
one 0.48 um site column (423 um2 of die) at a time. Up to 1,452 um2 of added
bank cells keeps the die under the ceiling. The first 176 um2 leave the die
as it is, so the bank's four gates cost no die area. The top's die, 7,786,090
um2, is 13,910 um2 under its ceiling of 7,800,000 um2. Its core is sized at
54% plus the four banks, and its height steps one row at a time with its
width. With the banks unchanged the top can take 6,465 um2 more of cells.
Each site column that a bank grows takes 4 x 423 um2 of core, which is 913
um2 of the top's cells, so a bank that grows by its whole budget (six
columns) leaves the top 987 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Die now, ceiling
     - Net cell-area budget
     - Items' gates
   * - rsp_bank
     - 1,517,268, 1,520,000 um2
     - 1,452 um2 (176 um2 without growth)
     - 123 um2
   * - rsp_top
     - 7,786,090, 7,800,000 um2
     - 6,465 um2 less 913 um2 for each site column that a bank grows
     - 370 um2, less the multiplexers of item 5

Not checked
-----------

The enables' duty is not measured, so the savings are upper bounds, most of
all for item 5 (open share taken as 0.13) and item 8 (0.44 in the load
window). The enable logic of each gate and its power are not counted. The
timing cost is not measured on a layout. The 95 top cells and 22 bank cells
that could be given no unit draw no measurable power.

R68: Clock balance on the routed wires
======================================

R67's balance with its two faults mended (commit ec5216a): late chains lose
their buffers through the database, and each bank's pin is driven by a
sg13g2_buf_8 with the delay cells ahead of it, the bank's arrival read with
its own tree at the pin's slew. Working build; ``signoff run`` whole and
``make clock-skew`` and ``make utilization`` on its files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - R68
   * - setup, hold at sign-off
     - +0.205, +0.084 ns
     - +0.171, +0.082 ns
   * - flat clk_core skew, slow and fast
     - 0.570, 0.223 ns
     - 0.396, 0.219 ns
   * - insertion
     - 3.657 ns
     - 2.745 ns
   * - utilization (after global placement)
     - 54.4%
     - 54.4% (18,775 cells, 427,398 um2)

The balance took 0.221 ns out of the profile branch and 0.105 to 0.112 ns
out of the result queue's and the register file's, delayed the banks by 0.25
to 0.35 ns and put one or two cells ahead of 64 row gates of the peak and
edge search, which were 0.09 to 0.2 ns early. Banks now run 2.495 to
2.745 ns and the top's registers 2.349 to 2.687 ns at slow.

The whole sign-off run failed on two checks, both expected on a working
build: ``levels`` (the bank's sign-off report predated the RTL with FLOOR)
and ``record`` (excepted endpoints 709 against 1.0's recorded 689). Every
other check passed, DRC and LVS included.

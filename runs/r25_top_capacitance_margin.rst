R25: capacitance margin tried, and the shift crossing exceptions rewritten
==========================================================================

R24 left three routed nets over their 300 fF capacitance limit at the slow
corner (312.1, 311.1 and 302.8 fF) and four shift exceptions that sign-off
found matching no path. This run tried to clear both. The capacitance change
was taken back, and the layout of R24 went to the whole sign-off run (R26).

Capacitance margin
------------------

The top was built again with ``CAP_MARGIN = 20``, so that the repairs after
placement and global route kept every net a fifth below its limit, and the
routed repair got the same margin. The capacitance items passed, but the
extra buffers moved the placement and the clock tree, and the top lost
setup slack that it could not spare:

.. list-table::
   :header-rows: 1

   * - Figure
     - R24
     - R25
   * - func setup WNS at slow, flow's extraction
     - +0.352 ns
     - +0.213 ns
   * - func setup WNS at slow, sign-off
     - +0.192 ns
     - +0.019 ns
   * - Hold buffers
     - 147 (1,363 um2)
     - 300 (3,291 um2)
   * - capacitance items
     - 3 pins over
     - pass
   * - port buffers
     - pass
     - ``scan_in[2]`` meets logic with no buffer
   * - ``clk_fab`` chain
     - 4 delay cells and 1 buffer
     - 7 delay cells and 1 buffer

The margin was removed again. A margin on the routed repair alone would not
act, because that repair calls ``repair_design`` only where a limit is
already broken on the flow's own extraction, which reads the three nets
about 11% lighter than sign-off's maximum RC.

Shift crossing exceptions
-------------------------

The four exceptions of R24 named the scan flops' D pins with ``-through``
and the clocks with ``-from`` and ``-to``. This run tried leaving them out of
the constraints, with the flow's shift repair told to skip hold at D. Sign-off
then timed those pins:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.95474 ns (at least 0),
        u_ingress.u_write.overflow_gray[6]$_DFFE_PP_/Q to
        u_ingress.u_read.g_overflow_sync[6].u_sync.stage1$_DFF_PP0_/D; 99 of 10454 endpoints miss

So the exceptions did act, and only the way they named the pins kept the
exceptions check from counting the paths. Each exception now runs
``-from`` the launching clock ``-to`` the D pins of the scan flops that the
capturing clock reaches, which the shift constraints collect with
``all_registers -clock``. The flow's shift repair reads them again, as in
R24, so the layout of R24 is what these constraints were repaired against.

R110: One synchronizer of each reset port in each domain, and late synchronizers in simulation
==============================================================================================

Release 1.4.3 sampled ``rst_core_n`` on ``clk_fab`` twice. The port closed
on ``u_port_reset_fab_sync``, and the logic that serves a read took its
delayed reset from ``u_core_reset_fab_sync``. A fall in the setup window of
a ``clk_fab`` edge can be taken by the two first stages on different edges.
With the port's synchronizer an edge late, the port took a read at the 3rd
edge and the serving logic reset two edges after the other synchronizer,
before that read was answered.

The top now samples each reset port with one synchronizer in each clock
domain (a9007fc). In ``rsp_profile`` the port reset is
``fab_reset_n & core_reset_fab_n``, and the serving logic's two-flop delay
is timed from ``core_reset_fab_n`` as before, so it always resets two edges
after the port closes. The same pattern stood on ``clk_core``, where
``rst_core_n`` was released by the core and the FIFO synchronizers, on
``clk_smp`` for ``rst_smp_n``, and on ``clk_fab`` for the release of
``rst_fab_n``. Each of those FIFO and port resets is now the AND of the
domain's own reset synchronizer and a synchronizer, without a reset, of the
other domain's reset alone. The banks keep their own synchronizers of
``rst_core_n`` and ``rst_ring_n``, as the plan gives them.

Test
----

A zero-delay simulation never puts a reset edge in a setup window, so the
harness ``tb/rsp_sync_skew.sv`` holds a chosen synchronizer's first stage
for one edge at every change of its input (9cee9b6). With ``+sync_late``
the testbench allows the one extra edge that the interface specification
allows for that case and nothing more (6d86e46). ``make reset-skew`` runs
``reset_min``, ``reset_alone``, ``profile``, ``fifo_reset`` and ``ring``
with each reset synchronizer late alone and with all late, on one seed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synchronizers
     - Runs
     - Result
   * - 1add15e (release 1.4.3)
     - 16
     - 85
     - 3 fail, all with ``u_port_reset_fab_sync`` late
   * - a9007fc
     - 15 (7 in the top, 2 in each bank)
     - 80
     - all pass, 40 s on 8 jobs

.. code-block:: text

   1add15e  reset-skew: FAIL reset_min rsp_tb.dut.u_port_reset_fab_sync: 52 changes late, 2 s, ERROR at 145900.3 ns: no read data for word 1 requested 3 clk_fab edges ago, taken at clk_fab edge 3 after rst_core_n fell
   1add15e  reset-skew: FAIL reset_alone rsp_tb.dut.u_port_reset_fab_sync: 7 changes late, 2 s, ERROR at 57996.6 ns: no read data for word 898 requested 3 clk_fab edges ago, taken at clk_fab edge 3 after rst_core_n fell
   1add15e  reset-skew: FAIL profile rsp_tb.dut.u_port_reset_fab_sync: 6 changes late, 3 s, ERROR at 231718.6 ns: no read data for word 394 requested 3 clk_fab edges ago, taken at clk_fab edge 3 after rst_core_n fell
   a9007fc  reset-skew: PASS reset_min rsp_tb.dut.u_core_reset_fab_sync: 78 changes late, 4 s
   a9007fc  reset-skew: PASS reset_min all: 561 changes late, 4 s
   a9007fc  CHECK reset-skew PASS (80 runs)

On release 1.4.3's RTL the runs with ``u_fifo_core_reset_sync``,
``u_fifo_smp_reset_sync`` or ``u_fab_reset_sync`` late alone passed, so
those three reconvergences lost nothing in these runs. They were removed
because they are the same structure. With all synchronizers late, release
1.4.3 passes too, since its two ``clk_fab`` synchronizers then agree. Only
one synchronizer late alone finds the fault.

With every synchronizer late, ``reset_min`` sees the port take reads at
the 1st to 3rd ``clk_fab`` edge after each of its 13 falls of
``rst_core_n``, all answered, and the first transfer after a release at the
5th edge of the port's clock. The interface specification and the
integration notes now give that 5th edge for a release in a setup window,
where they gave only the 4th.

``make reset-skew-bad`` applies ``tests/skew/two_fab_synchronizers.patch``
(the second ``clk_fab`` synchronizer of release 1.4.3) to a copy of the RTL
and requires the check to fail at the read taken at the 3rd edge. It does.

Not checked: a synchronizer is only ever one edge late, and a run forces
either one synchronizer or all of them, so two late against the rest is not
run. The data synchronizers (``rsp_sync``: the FIFO's Gray pointers, the
round-open level and the ring handshakes) are not forced. Each of them
carries one signal through one synchronizer, and none of those signals is
sampled twice. Only seed 1 is run, and ``scan_mode`` stays low in the
forced cases.

R103: Mended open-round, start-tag and reset faults, and their tests
====================================================================

Four faults of release 1.4.1's RTL were mended in one change (df4feab, with
the RTL assertions of d2824fb, 9a99dd5 and 4b13468) and each was given a
test (7068dfd, 2a85fcb) that fails on release 1.4.1's RTL (f83d5e2) and
passes on the mended RTL.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - An open round taken while an earlier status-6 result waits for a
       full queue gets the tag of a group sampled when the queue drains
     - ``rsp_command`` took the word whenever ``cmd_ready`` was high, and
       decoded an open round only once no status-6 result was pending
     - ``cmd_ready`` is low from an open round's decode until its status-6
       result is in the output register
   * - A slot that had finished folding when ``rst_smp_n`` came got a
       timestamp 2^21 groups low once a new round passed groups
     - ``rsp_search`` formed the start tag from the last broadcast tag at
       the window's first tap, which the new round had moved to the
       restarted count
     - the command unit records each bank's upper 10 tag bits from the
       start group itself, and the search takes them
   * - ``rst_smp_n`` cleared ``cmd_ready`` and the broadcast valids, and
       ``rst_core_n`` cleared ``prf_ready``, ``prf_rvalid`` and the
       ``clk_smp`` side, in the middle of a running domain's cycle
     - the two resets were joined by a gate ahead of a synchronizer whose
       output asserted at once
     - ``rsp_port_reset_sync`` takes the other domain's reset as data
       through two flops; the command unit sees ``rst_smp_n`` from the same
       port reset
   * - ``head_valid``, the profile SRAMs' enable, was cleared
       asynchronously by the core reset while the SRAMs' clock ran
     - an asynchronous reset on a flop that drives an SRAM pin
     - ``head_valid`` takes the reset synchronously

Tests
-----

The new checks sit in existing runs, since the sign-off takes twelve. Each
was seen to fail on the RTL of f83d5e2, in the compiled bench and in the
simulator:

.. code-block:: text

   backpressure  open-round tag 8056 was sampled 532.34 clk_smp cycles after the accepting edge, outside -12 to 8
   fifo_reset    bank 2 responder 26: ... timestamp 0xffc019ca2a ..., expected ... timestamp 0x000019ca2a
   reset_min     the MAC counted 127 open rounds as taken, and 121 status-6 results came
   fifo_reset    cmd_ready changed to 0 4.406 ns after a rising clk_core edge
   reset_alone   prf_ready changed to 0 2.857 ns after a rising clk_fab edge
   reset_min     prf_rvalid changed to 0 0.905 ns after a rising clk_fab edge

The inner nets are checked by assertions in the RTL: the profile SRAM
inputs (``rsp_profile``) under every reset, and ``cmd_ready`` and the
broadcast valids (``rsp_top``, off in test mode) unless the core reset
falls. Added to the RTL of f83d5e2, they fire in the new bench's reset runs:

.. code-block:: text

   reset_min     1 profile SRAM input changed between rising clk_core edges
   reset_min    16 cmd_ready or a group valid changed between rising clk_core edges
   reset_alone   1 cmd_ready or a group valid changed between rising clk_core edges
   fifo_reset   11 cmd_ready or a group valid changed between rising clk_core edges

The first form of the assertions fired at time zero in the compiled bench,
where the simulation settles its initial values, and in the scan-mode part
of ``reset_alone``, where every synchronized reset follows its port; the
first is skipped at time zero, and the second moved to the top, where it is
off in test mode.

The reset checks that counted on the old assertion follow the new rules:
``cmd_ready`` is low from the 2nd ``clk_core`` edge after ``rst_smp_n``
falls and ``prf_ready`` from the 2nd ``clk_fab`` edge after ``rst_core_n``
falls. The first command after ``rst_smp_n`` is taken by the 4th edge, as
after ``rst_core_n``; an open round taken before the reset holds
``cmd_ready`` low until its status-6 group, seen at the 14th or 15th edge.

Limits that stay: a reset that falls on an edge is given one more edge, and
the setup-window case cannot occur in RTL simulation; the edge monitor is
off in test mode; the number of open rounds taken under back-pressure (six)
is not itself checked; the MAC model's last fall of a run comes after the
edge, so it checks no held-over tag (``fifo_reset`` does). Port-by-port
comparison with release 1.4.1 (a lockstep run) was not made for this
change, since the bench itself changed.

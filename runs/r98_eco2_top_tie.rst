R98: ECO 2 top patch that left a spare tie unloaded
===================================================

The first top patch (commit 14aa289's tools with eco/eco2-top.eco of
commit 0060d90) used 11 spares of groups 2 and 36. In group 2 it moved
every input on the second low tie, spare_g02_tielo1_out, onto the change,
and the edit stage first refused the net with one pin left. With the tie's
net taken out (its tie cell left placed, as an unused spare output is), the
29 changed nets routed with no violation and timing equal to release 1.4's.

Sign-off's logic checks (``--only logic``) then passed equivalence against
the patched synthesis, the RTL check and frozen, but the frozen figures
missed the plan's counts:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 21 s
   PASS  frozen       11 of 11 items passed, 35 s
   cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 30

A tie cell with no connection counts as removed, and its net as a 30th
rerouted net. The patch now keeps every tie loaded: group 2's AOI21 takes
the RING_REQUEST net and the node's decode as a NAND2 with B1 left on the
low tie, and header bit 6 takes an XNOR with the inverted select, so the
inverter is no longer needed (10 spares). The edit stage again refuses a
net left with one pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - First patch
     - Ties kept loaded
   * - spares used at the top
     - 11
     - 10
   * - nets connected, rerouted
     - 29, 30
     - 29, 29
   * - cells_removed
     - 1
     - 0
   * - hold through the changed nets, slow and fast
     - 1.011, 0.347 ns
     - 1.011, 0.347 ns

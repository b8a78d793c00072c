R62: ECO 1 recorded, with the skew margin kept
==============================================

R62 is the working build of commit 43fe368 after the machine was replaced:
``make eco1-final`` rebuilt the bank, release 1.0's top and ECO 1 from the
checkout (1.0's final DEFs byte for byte as R54: top 0c0d6924..., bank
5c7eedd0...; before the spacing rule of R61 the ECO's DEF was R57's,
4bfb0aac...), then each level's whole sign-off ran, the ECO configuration
with ``--record``, and the own checks of both releases.

::

  SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults      (15 min)
  SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults               (14 min)
  SIGNOFF FAIL rsp_top_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults   (27 min)
        fail pending/*: nothing fails under the pending row rsp_top_eco1:record: remove the row
        note: 20 figures were written to runs/signoff.csv, not compared

The record run wrote the ECO configuration's figures; its only failure was
the pending row that it made obsolete, which is removed. Its other figures:
setup +0.205 ns, hold +0.084 ns, power 95.70 mW, slot latency margin 84
cycles; goals: 328 cells added, 125 removed, 0 resized, 0 moved, 791 nets
rerouted; mutants 90% (85% control), by the design's own bench alone as
well; coverage 97.8% of lines and 97.1% of branches (96.9% by the design's
own bench alone).

A first try put the five FLOOR runs into the ECO's main bench, so that a
release counts them too. The design check allows at most 12 runs, and
release 1.0's twelve fill it, so they stay an extra bench.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 1.0 (R62)
     - ECO 1 (R62)
     - Limit
   * - flat setup and hold, func and shift
     - +0.205, +0.050 ns
     - +0.205, +0.050 ns
     - 0 or more
   * - flat skew, slow and fast
     - 0.570, 0.223 ns
     - 0.571, 0.221 ns
     - at most 0.6 ns
   * - clk_core insertion, slow
     - 3.657 ns
     - 3.658 ns
     - at most 5.1 ns
   * - hold buffers, top
     - 1.15%
     - 1.16% (489 cells)
     - at most 10%
   * - idle ratio, top
     - 14.09%
     - 14.10%
     - at most 15%
   * - scan shift, four-state
     - pass
     - pass
     -
   * - utilization, top
     - 54.4%
     - 54.6% (fails)
     - 54% within 0.5 points
   * - bank drop in context
     - 0.029% VDD, 0.028% VSS
     -
     - at most 1.5%

The ECO now spends 1 ps of the flat skew's margin (0.570 to 0.571 ns at
slow), against 3 ps in R57. Views were not written in R62; the release run
writes them.

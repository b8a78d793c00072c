R76: 1.3 build on the bank's own parasitics
===========================================

The clock-gated RTL was built again with the bank flow of R74 (each
corner's fitted RC, corner extraction with 20 ohm cuts, 0.13 ns setup
margin) and the outline fix of R75, at commit 91893cb plus the two clock
balance fixes below, in a folder of its own.

The routed balance stopped once more (ODB-0370). A late bank now keeps the
sg13g2_buf_8 at its pin and loses the delay cells ahead of it, but that
buffer, dont_touch from the tree stage, could not take its new input net.
The balance now lifts dont_touch for the reconnection only (commits 906ecef
and 2fd94ed). With that, the routed balance took 0.114 to 0.116 ns out
ahead of banks 1 and 3 and left every branch within -0.075 to +0.219 ns of
the top's register mean.

``make idle-ratio`` on this build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R76
     - Target
   * - rsp_bank load window, worst of four
     - 31.768 mW
     - 8.762 mW
     - at most 28.59 mW
   * - rsp_bank idle window, worst ratio
     - 1.089 mW, 3.43%
     - 0.784 mW, 8.99%
     - ratio at most 15%
   * - rsp_top load window
     - 21.385 mW
     - 18.200 mW
     - at most 19.25 mW
   * - rsp_top idle window
     - 3.188 mW
     - 2.607 mW
     - at most 2.55 mW
   * - rsp_top idle ratio
     - 14.91%
     - 14.32%
     - at most 13.5%

The bank falls to 28% of its load power, because its lanes, window store
and code register no longer clock in the load window, which is the fold.
The top meets its load cap but misses the idle cap by 0.057 mW and the
ratio by 0.8 points. The power dump of this layout (``make power-study``)
showed why: the FIFO entries now take the running tag on their data pins
without a multiplexer, so the tag's low bits toggle 248 data pins between
writes (0.083 mW of register power in the idle window), besides the tag's
own buffer tree. R77 puts an AND with the write strobe in front of them.

Sign-off ran on both levels until R77 superseded the build. Every check
that finished passed: at the bank lock, design, size, structure, antenna,
equivalence, placement, grid, parasitics, electrical, corners, slack,
routing, macros, crossings, LVS, IR and bench; at the top the same and rtl,
clocks, constraints, exceptions and power. DRC and the mutant draws were
stopped before they ended, and no figure of this build is carried into the
release.

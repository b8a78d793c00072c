R59: ECO 1 with reused routed nets (trial, failed)
==================================================

R59 is the second attempt at the utilization miss of R57 (54.6% against 54%
within half a point). R57's cone of ``threshold`` holds the whole adder of
the noise product again, as the synthesizer built it anew, and is about twice
the size of the released cone that it replaces. R59 lets the cones take nets
of the released routed netlist that compute the same function, so that only
what differs is copied. It was made in the working build with
``make eco1-final ECO1_DIR=build/eco1-reuse ECO1_REUSE=1`` (the stage of
commit 3a7ac1d; cones.py's reuse as described in the plan's ECO section).

``cones.py --layout`` simulates the routed netlist and the patched netlist
under the same random words at the registers, ports and macro outputs (8,192
patterns, a quarter each with ones at 1/2, 1/8, 7/8 and 1/32 of the leaves),
and takes a cone net from a routed net with equal words and the same leaves.
A first version that matched on words alone took the threshold's whole new
next state from the released one: the floor changes it only where the
product is below 4,096, which uniform random words never reach. The leaf
rule and the sparse patterns were added for that; sign-off's equivalence
check proves any result.

The stage's lines::

  cones: 53 nets of the changed cones are taken from the routed netlist
  cones: 14 nets of the changed cones repeat an earlier one and are not copied
  copied cells 173                  (R57: 288)
  eco: 43 cells swept               (R57: 125)
  worst slack max -0.683            (global routes, after the repair of the changed nets)
  worst slack max -0.890            (routed, extracted)
  The worst path runs from u_search.u_peak_edge.product_low[5] to u_search.u_peak_edge.threshold[11]

and the utilization check (``make utilization`` with the ECO's DEF)::

  utilization: rsp_top  the ECO adds 3850.2 um2 of cells to the routed layout
  CHECK utilization FAIL rsp_top 54.6% against 54%

Why it failed: the reused nets are inner nets of the released adder, and
the copied rest of the new cone continues from them, so the path from the
product registers through the adder into ``threshold`` grew by about 1 ns.
The repairs may touch only the changed nets and missed setup by 0.89 ns, and
their buffers took more area than the copy saved (3,850 um2 added against
R57's 2,620). Taking fewer released cells alive also left fewer to sweep
(43 against 125). The release keeps R57's copy; reuse stays an option of the
stage (``ECO1_REUSE``), off by default.

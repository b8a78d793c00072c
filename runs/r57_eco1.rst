R57: ECO 1 on the released top
==============================

R57 is the ECO 1 stage after the fixes of R56, on commit 692fcc0 in the
working build, with the configuration's layout checks (``signoff run
--only`` with every group but design, bench, coverage, mutants, gatesim,
power and goals, which need the testbench) and the project's own checks on
the ECO'd layout. Every layout check passed::

  SIGNOFF PARTIAL rsp_top_eco1 (not signed off): 24 passed; not run: design, bench, coverage, mutants, gatesim, power, rebuilt, goals, faults, record
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  figures: cells_added=328 cells_removed=125 cells_resized=0 cells_moved=0 nets_rerouted=765

The stage's own lines::

  cones: 16 new registers or macros, 0 removed, 58 changed endpoints of listed registers
  cones: 2887 endpoints of other registers differ in structure alone and keep their cones
  eco: 125 cells swept
  eco: 436 changed nets open to repair, 0 clock nets kept
  worst slack max 0.324     (global routes, after the repair of the changed nets)

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R54)
     - ECO 1 (R57)
     - Target
   * - cells added, removed, resized, moved
     - 
     - 328, 125, 0, 0
     - at most 380, 154, 0, 0
   * - nets rerouted
     - 
     - 765
     - at most 925
   * - setup, slow (sign-off)
     - +0.205 ns
     - +0.205 ns
     - 0 or more
   * - hold, fast (sign-off)
     - +0.084 ns
     - +0.084 ns
     - 0 or more
   * - flat setup, hold (func)
     - +0.205, +0.050 ns
     - +0.205, +0.050 ns
     - 0 or more
   * - flat skew, slow and fast
     - 0.570, 0.223 ns
     - 0.573, 0.221 ns
     - at most 0.6 ns
   * - clk_core insertion, slow
     - 3.657 ns
     - 3.661 ns
     - at most 5.1 ns
   * - hold buffers, top
     - 482 cells, 1.15%
     - 489 cells, 1.16%
     - at most 10%
   * - idle ratio, top
     - 14.09%
     - 14.11%
     - at most 15%
   * - top cells (placed, without fill)
     - 24,604
     - 24,807
     -
   * - utilization, top
     - 54.4%
     - 54.6%
     - 54% within 0.5 points

Sixteen flops joined five chains: chain 5 and 11 by one, chain 7 by two,
chain 8 by five and chain 13 by seven (1,181 to 1,188 shift cycles). The
scan-shift and four-state checks passed on the ECO'd netlist, as did the
flat-timing, skew and hold-buffer checks.

What failed or is open
----------------------

- Utilization fails: 54.6% against 54% within half a point. The ECO adds
  2,616 um2 of routed cells (the 16 scan flops 1,023 um2, the copied cones
  2,397 um2, less 1,225 um2 swept) to release 1.0's 54.38%, which left
  1,777 um2. The copied cone of ``threshold`` holds the whole adder of the
  noise product again, as the synthesizer restructured it, and is twice the
  size of the cone it replaces. It stands in signoff/pending.
- The flat skew at slow grew by 3 ps to 0.573 ns, with 0.027 ns left. The
  latest clk_core pin is still the profile SRAM ``u_profile.g_memory[2]``,
  whose branch the ECO does not load. Comparing the DEFs, the router
  rewired 312 released nets around the new cells, 21 of them clock nets,
  among them two trunk nets of the search clock and leaves of other gated
  clocks and of ``clk_smp``. They were marked dont_touch, which the detailed
  router does not take as a bar to rewiring. Holding the released clock
  wires in place is the next step for the skew margin. (R61 later found the
  cause elsewhere: coupling from new wires beside unchanged clock nets.)
- The testbench groups (bench, coverage, mutants, gate-level runs, power)
  and the goals were not run here; the release run does.

R54 and R55: release 1.0 from a clean checkout
==============================================

R54 is ``make signoff`` on a fresh clone of commit 6f99531, with an empty
build folder of its own, so that every result came from committed files
and the installed tools. It ran from 15:14 to 16:55 (1 h 41 min), with the
make file's thread counts (6 for the flows and sign-off runs). R55 is
``signoff run signoff/NAME.toml --release`` on each level in the same
clone, each into a folder of its own: the bank's while the top's flow ran,
the top's while the views and the own checks ran, so that no two whole
sign-off runs overlapped.

Reproduction
------------

The clean build gave the same files as the layouts signed off before, byte
for byte:

.. list-table::
   :header-rows: 1

   * - File
     - Earlier run
     - R54
   * - bank netlist from synthesis
     - R50's
     - same sha256 (cd70691f...)
   * - bank ``final.def``
     - R50's
     - same sha256 (5c7eedd0...)
   * - top netlist from synthesis
     - R52's
     - same sha256 (5d8c63aa...)
   * - top ``final.def``
     - R52's, built in a separate folder with the ``clk_fab`` lead on
       make's command line
     - same sha256 (0c0d6924...)

So the committed flow of 3934d2e builds R52's layout, which was not shown
before. The flow's own lines agree as well::

  clock balance: g_bank[0].u_bank/clk_core delayed by 0.442 ns at slow with 2 cells (target 0.450)
  clk_fab padding: 7 cells lengthened; clk_fab 3.227 ns slow, 1.286 ns fast against clk_core 2.771 and 1.133 ns

Sign-off (R54)
--------------

::

  SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares each run's main figures with runs/signoff.csv
(R50 and R53) and passed at both levels (21 and 22 items). The top's
levels check passed on the bank's GDS that R54 built and judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - rsp_bank
     - rsp_top
   * - Setup at slow
     - +0.694 ns
     - +0.205 ns
   * - Hold at fast
     - +0.050 ns
     - +0.084 ns
   * - Static IR drop
     - 0.021% (0.251 mV)
     - 0.117% (1.403 mV)
   * - Die
     - 1,517,268 um2 (1,722.72 x 880.74 um)
     - 7,785,032 um2 (3,514.56 x 2,215.08 um)
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Mutants caught, all and control
     - 86.7% and 85%
     - 86.7% and 85%
   * - Line and branch coverage
     - 97.5% and 97.2%
     - 97.8% and 97.1%
   * - Cells synthesized, placed (sign-off's count)
     - 16,051 and 20,715
     - 17,120 and 24,604
   * - all_levels_cells
     - 14,657
     - 75,158
   * - Power on the workload
     - 18.72 mW
     - 95.64 mW

Own checks (R54)
----------------

::

  flat_timing: func  slow setup WNS   0.205 ns ..., hold WNS   0.180 ns ..., across boundaries setup 0.22 hold 0.762
  flat_timing: func  fast setup WNS   1.968 ns ..., hold WNS   0.050 ns ..., across boundaries setup 4.129 hold 0.231
  flat_timing: shift slow setup WNS  13.555 ns ..., hold WNS   0.180 ns ..., across boundaries setup 14.279 hold 0.762
  flat_timing: shift fast setup WNS  16.689 ns ..., hold WNS   0.050 ns ..., across boundaries setup 17.122 hold 0.128
  clock_skew: slow clk_core skew 0.570 ns over 17758 pins, with clk_fab 0.570 ns, insertion 3.657 ns (limits 0.6 and 5.1 ns)
  clock_skew: fast clk_core skew 0.223 ns over 17758 pins, with clk_fab 0.223 ns, insertion 1.625 ns (limits 0.6 and 5.1 ns)
  CHECK hold_buffers PASS rsp_bank 1.34%, rsp_top 1.15%
  CHECK utilization PASS rsp_bank 51.9%, rsp_top 54.4%
  checks: failed: none
  CHECK scan-shift PASS
  CHECK four-state PASS
  CHECK idle-ratio PASS
  CHECK bank_ir_context PASS VDD 0.029%, VSS 0.028% (limit 1.5%)

``make views`` wrote every view of both levels, and ``make views-check``
read each back and passed. Its timing of the top from the views, with one
resolved SDC a mode, reads functional setup at slow +0.190 ns and shift
hold at fast +0.032 ns, against sign-off's +0.205 and +0.084 ns: the view
SDC names one reference pin a clock, picked with all corners loaded, and
in shift at fast that ``clk_core`` pin arrives 1.480 ns against sign-off's
mean of 1.414 ns. The top's Liberty ports differ from its own timing by at
most 0.009 ns.

Every figure equals the one that the README gave from R50, R52 and R53.
The flat skew keeps its 0.03 ns of margin at slow and misses the plan's
0.5 ns aim (DR-25 in the review table).

Release bars (R55)
------------------

::

  SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults

Both report.json files carry ``release: true``, with nothing open and no
check left unrun. Their figures equal R54's. The checks not applicable are
those with nothing to judge: nothing is frozen, no committed view is listed
for rebuilding, no fault is listed, and the bank holds no hardened block
for levels.

The routed picture of the top, runs/rsp_top_routed.png, is the one that
R54 drew.

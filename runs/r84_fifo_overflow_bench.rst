R84: The FIFO overflow part of the testbench
============================================

The ``fifo_reset`` run now goes on to fill the sample FIFO (commit 9e1f37e,
tb/README.rst, "How the bench fills the FIFO"). The bench holds ``clk_core``
and ``clk_fab`` for 40 ``clk_smp`` cycles, each time from the same phase of
both clocks, and moves one-symbol probe slots until it has found the last
group kept and the first group written after the drop. On release 1.3's RTL
the run prints:

.. code-block:: text

   overflow 0: probes end 4 and 5 groups after the stop, start 1 and 2 after the release
   overflow 1: probes end 6 and 7 groups after the stop, start 3 and 4 after the release
   last group kept at tag 8548, 5 after clk_core stood, first written at tag 8586, 37 dropped
   clk_core held 320 clk_smp cycles from tag 11270 to 11591, STATUS count 111 to 255, probes 0 4 3 0
   clk_core held 40 clk_smp cycles from tag 12966 to 13007, STATUS count 255 to 255, probes 0 4 3 0
   BENCH PASS

The gap of 37 groups equals the overflow count's growth, the probes at the
last kept and first written group fold and match the model with SCALE at 0,
the count stops at 255, and ``rst_smp_n`` and ``rst_core_n`` each clear it.
The part adds 0.6 s to the run in the simulator (1.3 s to 1.9 s). It passes
on release 1.2's RTL. The project's simulator finds the same gap of 37
groups, with the last group kept 5 after the stop.

The part was seen to fail on a copy of the RTL with mutant 11 (``~full``
held at 1 in ``rsp_ingress_write.sv``): every probe of the first overflow is
aborted, because the writes run over the entries still waiting.

.. code-block:: text

   clk_core held 40 clk_smp cycles from tag 7270 to 7311, STATUS count 0 to 12, probes 4 4 4 4
   ERROR at 60371.3 ns: slots starting at release + 1 and 2 gave status 4 and 4
   ERROR at 60371.3 ns: the last kept group or the first written group was not found
   BENCH FAIL

``signoff run --only design,bench,coverage,mutants`` on the top (commit
21faa30, 12 min) then gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 408 s
   PASS  coverage     3 of 3 items passed, 433 s
   FAIL  mutants      2 of 3 items passed, 708 s
           fail pending/all: nothing fails under the pending row rsp_top:mutants:all: remove the row

Mutant 11 is now caught by ``test=fifo_reset``, and its repeat command in
the mutant report fails as above. The draw is R82's, since no RTL changed.
The verdict failed only because signoff/pending still listed the bar, and
the row was removed (commit fb52c8e).

.. list-table::
   :header-rows: 1

   * - Top mutants
     - R82, R83 (locked testbench)
     - R84
   * - all
     - 25 of 30 (83.3%), survivors 0, 11, 18, 20, 30
     - 26 of 30 (86.7%), survivors 0, 18, 20, 30
   * - control
     - 17 of 20 (85%), survivors 90, 104, 108
     - 17 of 20 (85%), survivors 90, 104, 108
   * - lines, branches covered
     - 97.8%, 97.1%
     - 98.1%, 97.3%

The bank's own function checks on the same bench (``--only
design,bench,coverage,mutants`` on ``rsp_bank.toml``) passed: 26 of 30 and
17 of 20 mutants, 97.5% of lines and 97.2% of branches, as in R82. Survivor
20 of the top (``~rst_n`` inverted in the top registers' gate enable) stays
a survivor, because its equivalence proof is still undecided within the
command's time limit.

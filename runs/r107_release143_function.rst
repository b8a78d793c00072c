R107: Fabric reads answered across rst_core_n, and the test that shows it
=========================================================================

Release 1.4.2 took reads at the first two ``clk_fab`` edges after
``rst_core_n`` fell and never answered them. The core reset reaches
``clk_fab`` as data through two flops, so ``prf_ready`` stays high for those
edges, but the logic that serves a read (the ``clk_fab`` toggle, the
``clk_core`` phase and write-slot flops, and the issued and data valids) took
the core reset at once, and ``prf_rvalid`` was cleared by the port reset at
the second edge. Every fall lost two reads, and the reads in flight with
them.

The serving logic now takes the core reset two ``clk_fab`` edges after the
port closes, through a two-flop delay of the port's synchronized reset, and
leaves it with the port (81e22b1). ``prf_rvalid`` is cleared by
``rst_fab_n`` alone, through a new ``clk_fab`` reset synchronizer.

An assertion in ``rsp_profile`` that failed when the serving logic's reset
met a read taken, issued or waiting for ``clk_fab`` fired 32 times in
``reset_min`` with the delay removed, while the old bench still passed. It
was removed again (5212aed and the commit after it): gate-level simulation
from random starts fired it at the first edges, before any reset had acted,
and a guard that waited for the port to open needed a state variable and a
sampled value outside the assertion, which the sign-off's RTL reader
rejects. The bench's check below judges the same property at the ports.

Test
----

The bench now fails any read that the port takes and does not answer,
except reads in flight at a fall of ``rst_fab_n`` (82df306, c82810e). In
``reset_min``, ``rst_core_n`` falls 13 times for 120 ns during full-rate
reads, once 12.9 ns before a ``clk_fab`` edge and once in each twelfth of
the period. RTL simulation, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_min``
     - Other runs
   * - 81e22b1^ (release 1.4.2)
     - BENCH FAIL, every one of the 13 falls loses reads
     - ``reset_alone`` and ``profile`` fail, the other nine pass
   * - 81e22b1
     - BENCH PASS, no ERROR line
     - all eleven pass, no ERROR line

.. code-block:: text

   81e22b1^  ERROR at 145886.1 ns: no read data for word 0 requested 3 clk_fab edges ago, taken at clk_fab edge 2 after rst_core_n fell
   81e22b1^  ERROR at 333495.7 ns: rst_core_n 1.384 ns after a clk_fab edge: 1 of 5 reads answered
   81e22b1   rst_core_n 1.384 ns after a clk_fab edge: 3 reads in flight and 2 taken at edges 1 2, all answered

Both ``workload`` runs print the same lines as before, so the recorded
figures of the workload do not move. ``reset_min`` takes about 3 s, as
before.

Not checked: no fall comes within 0.119 ns of a clock edge, so the case of a
fall in the first edge's setup window, where the port closes an edge later,
is not reached in RTL simulation. The falls all run with ``scan_mode`` low,
and only seed 1 is run by the sign-off.

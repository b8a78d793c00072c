R85: Ring reads that meet a register change, and the testbench as released
==========================================================================

The ``ring`` run now ends with reads whose register changes while the
answer is shifted out (commit 179ad51, tb/README.rst, the ``ring`` row).
The answering node sends its first byte up to eight ``clk_ring`` cycles
before that byte shows at ``ring_out_*``, because every node behind it adds
two. A change made when the byte shows would come after the data bytes had
left, so the bench times the change from the latency that the node showed
on an earlier read at the same ``clk_core`` phase, and repeats the read (up
to 12 times) until the change lands on the edge of the first byte. That
answer must carry the value from before the change, and the next read the
new one. The reads cover top STATUS as a round opens and as it closes, the
STATUS of each bank as a slot is armed, and THRESHOLD as ``rst_core_n``
resets it.

On a copy of the RTL in which every ring node's read gate is held open,
``+test=ring`` fails:

.. code-block:: text

   ERROR at 320011.3 ns: STATUS of bank 0 read while a slot is armed: returned 0x00000001, changed 0 clk_ring edges after the first answer byte, expected 0x00000000
   ERROR at 345211.3 ns: STATUS of bank 3 read while a slot is armed: returned 0x00000001, changed 0 clk_ring edges after the first answer byte, expected 0x00000000
   ERROR at 372771.3 ns: THRESHOLD read while rst_core_n resets it: returned 0x00000000, changed 0 clk_ring edges after the first answer byte, expected 0x0000a5c3
   BENCH FAIL

The top's STATUS part alone passes on that copy, because the top's
registers hold their read data themselves, so only the THRESHOLD part shows
a fault in the top node's gate. The copy breaks all five nodes at once, and
a fault in one node alone was not simulated. The part adds about 0.45 s to
the run (1.3 s to 1.7 s), and passes on release 1.2's RTL.

``signoff run --only design,bench,coverage,mutants`` on the top at
commit 179ad51 (14 min, with the clean run R87 building beside it):

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 518 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 818 s

.. list-table::
   :header-rows: 1

   * - Top
     - R82 (locked testbench)
     - R85
   * - mutants, all
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - lines, branches covered
     - 97.8%, 97.1%
     - 98.1%, 97.3%
   * - the twelve runs in the simulator
     - 33.2 s (R82's logs)
     - 43 s under load, see below

The draw is R82's. No drawn mutant lies in a ring node's read gate, and
survivor 30 (``access_pending`` held at 1 in bank 3's node) still survives:
it only holds the bank's root gate open, which changes power alone. The
runs' time of 43 s was taken while the clean run and two lockstep checks ran
on the same machine. The same runs took 36.9 s of CPU on a loaded machine
by hand, and the clean run R87 gives the figure on a quieter one.

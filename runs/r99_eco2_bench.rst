R99: ECO 2 testbench, lockstep, coverage and mutants
====================================================

The testbench patch (``eco/eco2-bench.patch``, commit 7cf6c4f) checks the
read-only answers of release 1.4.1 at the end of two existing runs, since
the sign-off command takes twelve bench runs and all twelve are in use.
``ring`` writes each of the six read-only registers (top ID and STATUS,
each bank's STATUS) three ways and reads them back, writes every writable
register (answer 0) and unmapped addresses at every node (answer 2), writes
each read-only register during ``rst_core_n`` (answer 1) and sweeps the
reset's release over such writes, with the rise 5, 20 and 35 ns after a
``clk_ring`` edge. ``contention`` writes the read-only registers while four
slots are armed and while they fold. The bench's rule on answer values is
now that status 1 and 2 carry 0 and status 0 and 3 the register's value.

A write whose last byte the node takes at the first ``clk_ring`` edge after
``rst_core_n`` rises is still in the reset (the interface specification's
Resets: two or three edges of each clock), so it must be answered 1; at the
third edge or later 3. On the RTL the second edge gave 3 with the rise at
5 ns and 1 otherwise.

Results on the patched RTL, through the sign-off command:

.. code-block:: text

   rsp_top_eco2 bench: 18 of 18 items, 12 runs, 27.9 s in all
   rsp_bank_eco2 bench: 16 of 16 items
   ring 0.99 -> 2.15 s, contention 0.44 -> 0.59 s in Verilator

Each new check was seen to fail on a bad input: release 1.4's RTL (``ring``
90 errors, ``contention`` 12, ``reset_min`` 1), status 3 while a reset
removed the acknowledge, status 3 on every read-only write, status 3
carrying 0, a STATUS write that also writes SCALE, unmapped top addresses
answered as read-only, CODE7 marked read-only, the core-ready level one
``clk_ring`` cycle late and the answer's data bytes cleared in a core
reset.

``make eco2-lockstep`` runs the twelve runs of the patched testbench on
release 1.4's RTL (450fd4d, today's rtl/) and on the patched RTL, and every
port is equal at every step but ``ring_out_data`` (and the banks'
``ring_in_data``) in answers to read-only writes and ID reads, each of which
must change exactly as specified. It failed as it must on a one-cycle-late
answer, a changed THRESHOLD answer, CODE7 read-only, status 3 carrying 0 and
the release's traces against themselves.

.. list-table::
   :header-rows: 1

   * - Run
     - Answers that differ
   * - ``ring``
     - 89 (of 151 read-only writes and 11 ID reads; 73 are status 1 in both)
   * - ``contention``
     - 12
   * - ``reset_min``
     - 1, its ID read
   * - the other nine
     - 0

Coverage and mutants (``signoff run --only coverage,mutants`` on both ECO
configurations):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all and control
     - Release 1.4
   * - ``rsp_top``
     - 98.12%, 97.33%
     - 27 of 30 (90%), 17 of 20 (85%)
     - 98.1%, 97.3%, 26 and 17
   * - ``rsp_bank``
     - 97.47%, 97.19%
     - 26 of 30 (86.7%), 17 of 20 (85%)
     - 97.5%, 97.2%, 86.7% and 85%

The top's extra one is mutant 20, whose proof that it changes no output
finished this time. Two bank
mutants fell in the new logic (the header status select and
``request_write`` stuck at 1 in ``read_only_answer``) and both were caught.
The survivors are those that tb/README.rst lists (top 0, 18, 30, 90, 104,
108; bank 7, 10, 13, 27, 96, 98, 100), all outside the change. The reference
model holds no register ring, so it has no patch.

R86: The extended testbench against the old one, and against release 1.2
=========================================================================

Both checks ran at commit fb7c182, whose testbench and RTL are release
1.3.1's (179ad51), four simulations at a time, in about five minutes each.

``make bench-lockstep`` runs the twelve runs of the testbench of commit
9c577bb (releases 1.2 and 1.3) and of this checkout's, both on release
1.3's RTL, and compares the port traces of the top and of each bank,
each earlier run as a prefix of the same run now:

.. code-block:: text

   run                    release s    checkout s   result
   workload               14           17           same
   vectors                20           18           same
   ring                   13           16           same, then longer
   timebase_fast_wrap     228          222          same
   fifo_reset             14           19           same, then longer
   CHECK rtl-lockstep PASS

Ten runs are equal from start to end, and ``ring`` and ``fifo_reset`` are
equal up to the end of the earlier run and then go on. So none of the
twelve runs changed in what it did before, and the new checks are added
at the ends of two of them. An earlier try, once the ring part was in
(179ad51), failed on ``ring`` at the earlier run's last time step, where
the simulator had stopped part way through a profile read's step at
``$finish``. The comparison now leaves that step out (commit fb7c182).

The diff of tb/ from 9c577bb to 179ad51 touches 2 of its 3 files:
tb/rsp_tb.sv gains 444 lines and changes 4, and tb/README.rst gains 38 and
changes 2; tb/rsp_tb_pkg.sv is unchanged. The 4 changed lines of the bench
are the clock generator's stop condition and its wait, which now also take
the new ``core_held`` flag, the first line of the slot outcome rules, which
now has a branch for the probe slots of the overflow part in front of it,
and the dispatch of ``fifo_reset``, which now goes on to the overflow part.
No check and no stimulus was removed or loosened.

``make rtl-lockstep`` then ran the extended testbench on release 1.2's RTL
(09fac9f) and on release 1.3's. All twelve runs pass on both, including
both new parts, and every port of the top and of each bank is equal at
every time step ("same" in all twelve). The new checks therefore follow the
specification, which both releases meet, and not 1.3's implementation.

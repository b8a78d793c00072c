R83: Release 1.3 under the release bars
=======================================

``signoff run --release`` ran on R82's build, one level at a time beside the
clean run, each into a folder of its own.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL rsp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

A release allows no open item, so the top's mutant bar (25 of 30 caught on
the locked testbench against 26, signoff/pending) fails it. Every other
check of the top passed. Release 1.3 is therefore not signed off, and the
bank alone is.

R106: Release bars on release 1.4.2's bank
==========================================

``signoff run --release`` ran on the bank of the clean build R105 (commit
d74b48f) and took 30 min:

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict PASS, release true, nothing unrun

The top's run under the release bars was not made in this session, for lack
of time before the landing. The top passed its whole sign-off in R105 with
no open item, and release 1.4's and 1.4.1's tops passed the bars with the
same configuration (R95, R102), but that is no release run; it is the next
step.

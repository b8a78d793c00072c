R88: Release 1.3.1 under the release bars
=========================================

``signoff run --release`` ran on R87's build, one level at a time, each
into a folder of its own (bank 15 min, beside the end of the clean run; top
25 min).

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports give ``release: true`` and nothing not run. The top's mutant
bar, which failed release 1.3 under the same bars (R83), passes at 26 of 30
and 17 of 20. The flat-skew aim in signoff/pending is the project's own
item and no sign-off check, so it does not hold the release.

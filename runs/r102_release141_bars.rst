R102: Release 1.4.1 under the release bars
==========================================

``signoff run --release`` ran on both ECO configurations of the clean build
R101 (commit 5f6d095), one after the other.

.. code-block:: text

   SIGNOFF PASS rsp_bank_eco2: 31 passed; not applicable: rebuilt, levels, faults   (23 min)
   SIGNOFF PASS rsp_top_eco2: 32 passed; not applicable: rebuilt, faults            (30 min)
   release: true, nothing left unrun, at both levels

Both record checks passed against runs/signoff.csv, so the figures are
R100's and R101's. As in earlier releases, the kit's extra DRC rules are
left out of a release of over 10,000 cells, as the sign-off command notes.

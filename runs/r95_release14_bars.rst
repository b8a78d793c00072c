R95: Release bars of release 1.4
================================

``signoff run --release`` ran on R94's clean build of 450fd4d, first on the
bank and then on the top, each in a folder of its own.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass with nothing open and nothing left unrun. Each run notes
that the kit's extra rule decks were not run, as they are not for a release
of over 10,000 cells. The runs overlapped R94's own checks and views,
which read other folders. The release's project aim that stays open (the
flat skew at slow, signoff/pending) is not a sign-off check.

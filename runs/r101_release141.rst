R101: Clean make signoff of release 1.4.1
=========================================

A fresh clone of commit 5f6d095, with an empty build folder and HOME and
the lock beside it, ran ``make signoff``. It took 3 h 0 min and ended with
no failed target.

.. code-block:: text

   SIGNOFF PASS rsp_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rsp_bank_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rsp_top_eco2: 32 passed; not applicable: rebuilt, faults
   PASS  record       22 of 22 items passed, 0 s       (rsp_top_eco2)
   PASS  levels       1 of 1 items passed              (rsp_top_eco2, on the bank ECO's run)

The base rebuilt byte for byte as R94 (bank a50de4ea, top df9ef6fe), and
the ECO layouts came out byte for byte as the working build R100's (bank
c58f0109, top fac1a2c1). Both ECO configurations passed with their record
check, so every figure is R100's. Every own check passed on the base and on
the changed layouts, and both sets of views were written and read back:

.. code-block:: text

   checks: failed: none                       (base, then the ECO layouts)
   CHECK spare PASS rsp_bank 39 groups 2.18% 168 um taps judged, 0 in use, rsp_top 38 groups 1.66% 180 um taps judged, 0 in use
   CHECK spare PASS rsp_bank 39 groups 2.18% 168 um taps judged, 7 in use, rsp_top 38 groups 1.66% 180 um taps judged, 10 in use
   CHECK abstract PASS the release's LEF covers the changed bank
   CHECK clock-wires PASS rsp_bank: 1094 clock nets, all wires equal
   CHECK clock-wires PASS rsp_top: 1361 clock nets, all wires equal
   CHECK changed-layers PASS rsp_top: own 6 masks (Metal2 Metal3 Metal4 Via1 Via2 Via3), whole 6 masks (Metal2 Metal3 Metal4 Via1 Via2 Via3), no base layer differs
   CHECK scan-shift PASS
   CHECK four-state PASS
   CHECK idle-ratio PASS
   CHECK bank_ir_context PASS VDD 0.028%, VSS 0.028% (limit 1.5%)
   views-check: passed                        (base, then the ECO layouts)

The commits after 5f6d095 change documents, run records and the wording of
signoff/pending.

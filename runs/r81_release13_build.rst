R81: Release 1.3's top, routed repair at 0.13 ns
================================================

The top of commit 7b6a5ba (routed repair at 0.13 ns, ``ROUTED_SETUP_MARGIN``)
was built on R78's bank and signed off with ``--record``. It is the layout
of release 1.3: the release commit 19f5009 adds only records and the open
items to it. Sign-off gave SIGNOFF OPEN, 29 checks passed and the mutant bar
open, and the record of its figures is in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R71)
     - R79
     - R80
     - R81
   * - setup, hold at sign-off
     - +0.337, +0.075 ns
     - +0.092, +0.071 ns
     - +0.091 ns, not read
     - +0.126, +0.070 ns
   * - flat timing, setup and hold
     - +0.296, +0.050 ns
     -
     -
     - +0.126, +0.053 ns
   * - flat skew, slow and fast
     - 0.394, 0.245 ns
     - 0.513, 0.253 ns
     - 0.487, 0.250 ns
     - 0.515, 0.247 ns
   * - top load, idle, ratio
     - 21.385, 3.188 mW, 14.91%
     - 18.482, 2.389 mW, 12.92%
     - 18.510, 2.413 mW, 13.03%
     - 18.507, 2.415 mW, 13.05%
   * - power on the whole workload
     - 96.25 mW
     - 62.24 mW
     -
     - 62.27 mW
   * - utilization, die
     - 54.4%, 7,786,090 um2
     - 54.1%, 7,701,807 um2
     - 54.1%, 7,701,807 um2
     - 54.1%, 7,701,807 um2
   * - hold buffers, IR
     - 1.10%, 0.141%
     - 0.84%
     -
     - 0.85%, 0.112%

The repair raised setup on the profile SRAM's read from +0.091 to
+0.126 ns. The flat skew rose to 0.515 ns at slow: the latest register is
now ``u_profile.read_issued`` at 3.180 ns, 0.056 ns later than R80's latest,
while the routed balance took the same decisions as in R80. Three builds
(R79 to R81) met either the skew aim or the setup target but not both, so
the skew aim stands in signoff/pending at R81's 0.515 ns, inside the
specification's 0.6 ns. The mutant bar read 25 of 30 as in R79 and R80
(see signoff/pending).

Own checks on this build: ``make idle-ratio``, ``utilization``,
``hold-buffers``, ``scan-shift`` (top chains of 1,180 to 1,183 cycles),
``four-state``, ``clock-skew`` and ``flat-timing`` passed. The bank's drop
in context and the views ran in the clean run R82.

R30 and R35: bank whole sign-off on the current RTL and testbench
=================================================================

The top's ``levels`` check needs the bank's whole run on the same RTL and
GDS as the top's. The bank's RTL is unchanged since R13, but the testbench
and the top's RTL have changed, so the bank was built again from the
checkout (``make abstract-bank``) and run whole with
``signoff run signoff/rsp_bank.toml -j 6 --record --out build/signoff-bank``.

R30 ran on commit af7fad7 and passed in 28 minutes. The scan stitching
script then changed for the top (commit 048259b), which reran the bank's
flow from global placement. The bank's DEF, LEF and Liberty views came out
byte for byte the same, and only the GDS's time stamp differed, so R35
repeated the whole run on that GDS, the one that the top merges. It passed
in 30 minutes and wrote the bank's rows of runs/signoff.csv::

  PASS  bench        16 of 16 items passed, 1022 s
  PASS  ir           2 of 2 items passed, 1061 s
  PASS  gatesim      24 of 24 items passed, 1116 s
  PASS  mutants      2 of 2 items passed, 1301 s
  PASS  drc          3 of 3 items passed, 1812 s
  SIGNOFF PASS rsp_bank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R13
     - R35
   * - Setup slack at slow, func
     - +0.694 ns
     - +0.694 ns
   * - Hold slack at fast
     - +0.050 ns
     - +0.050 ns
   * - Power on the workload
     - 17.99 mW
     - 18.72 mW
   * - Slot latency on the bench
     - 583 cycles
     - 586 cycles
   * - Cell area
     - 383,016 um2
     - 383,016 um2

The layout is that of R11. The power and latency moved with the top's
profile writer, whose head register adds a cycle to each profile write.
The IR drop is still fed at every TopMetal1 strap of the bank, not at the
crossings with the top's TopMetal2 straps, which understates it.

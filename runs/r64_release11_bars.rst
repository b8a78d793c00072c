R64: release bars on the ECO configuration
==========================================

R64 is ``signoff run signoff/rsp_top_eco1.toml --release`` on R63's build
(fresh clone of 43fe368), 28 minutes::

  SIGNOFF PASS rsp_top_eco1: 32 passed; not applicable: rebuilt, faults
  release: true, nothing not run

At a release the extra bench of the five FLOOR runs does not count, so
coverage and mutants come from release 1.0's twelve runs alone: 97.8% of
lines and 96.9% of branches, mutants 90% and 85% (control), all over their
bars. The other figures equal R62's: setup +0.205 ns, hold +0.084 ns,
328 cells added, 125 removed, 0 resized, 0 moved, 791 nets rerouted, power
95.70 mW, IR drop 0.117%, DRC 0.

The configuration passes under the release bars; the utilization of the
ECO'd top, a project check that the configuration does not hold, still
fails, so release 1.1 is not signed off.

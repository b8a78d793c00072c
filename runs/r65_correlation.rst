R65: Flow against sign-off parasitics
=====================================

Release 1.0's routed top (final DEF 0c0d6924, rebuilt from 6f99531) and
the released bank (final DEF 5c7eedd0) were timed four ways at slow and at
fast, each corner in a session of its own with the functional constraints
and propagated clocks. The reference is sign-off's own extraction of the
same layout (R63's ``build/signoff-top`` and ``build/signoff-bank``), timed
with its files. The figures are the late clock arrival at every clk_core and
clk_fab sink, flow minus sign-off, and the worst setup and hold slack. The
scripts are ``flow/correlation/clock_dump.tcl``, ``compare.py`` and
``spef_nets.py``.

Top, before and after the fix
-----------------------------

.. list-table::
   :header-rows: 1

   * - Corner, sinks
     - Sign-off mean arrival
     - Flow before: mean, worst
     - Flow after: mean, worst
   * - slow, 3,814 top registers
     - 3.310 ns
     - -0.534, -0.594 ns
     - +0.015, +0.026 ns
   * - slow, 4 profile SRAMs
     - 3.580 ns
     - -0.581, -0.593 ns
     - +0.009, +0.012 ns
   * - slow, bank clock pins
     - 1.569 ns
     - -0.278, -0.430 ns
     - 0.000, -0.005 ns
   * - slow, 83 clk_fab registers
     - 3.364 ns
     - -0.134, -0.149 ns
     - +0.012, +0.021 ns
   * - fast, 3,814 top registers
     - 1.485 ns
     - -0.231, -0.249 ns
     - +0.005, +0.009 ns
   * - fast, 83 clk_fab registers
     - 1.487 ns
     - -0.064, -0.078 ns
     - -0.001, -0.010 ns

.. list-table::
   :header-rows: 1

   * - Slack, functional mode
     - Sign-off
     - Flow before
     - Flow after
   * - setup, slow
     - +0.205 ns
     - +0.331 ns (+0.126)
     - +0.182 ns (-0.023)
   * - hold, slow
     - +0.318 ns
     - +0.309 ns (-0.009)
     - +0.321 ns (+0.002)
   * - setup, fast
     - +1.945 ns
     - +2.105 ns (+0.160)
     - +1.834 ns (-0.112)
   * - hold, fast
     - +0.084 ns
     - +0.094 ns (+0.011)
     - +0.092 ns (+0.008)

Causes
------

Each candidate was taken out alone, on the slow corner's top registers:

.. list-table::
   :header-rows: 1

   * - Change from the flow's extraction
     - Mean arrival difference
   * - none (kit's rules at nominal, the platform's RC script)
     - -0.534 ns
   * - the timer alone: the flow's timer on sign-off's own SPEF
     - 0.000 ns (worst 0.001), setup -0.014 ns
   * - cuts at the technology's 20 ohm (Via1 to Via4), not the platform's 2 ohm
     - -0.175 ns
   * - and capacitance at the corner's scale (1.12 at slow, 0.88 at fast)
     - +0.015 ns

The platform's RC script sets the cut resistance of Via1 to Via4 at
2.0e-3 kilohm, a tenth of the technology LEF's 20 ohm, which sign-off's
extraction uses. The flow's extraction takes its cuts from that script, so
every clock path read about 0.36 ns short at slow. Sign-off's corners scale
the nominal extraction's capacitance by 1.12 (slow, maximum) and 0.88 (fast,
minimum), with resistance unchanged (the ``C_UNIT`` of its SPEF files); the
flow extracted at nominal for both. The two extraction engines then differ
little: with the same rules and cuts, the flow's total capacitance is 4.9%
above sign-off's on the 1,187 clock nets and 1.4% on signal nets, and total
resistance is within 0.5%. That leaves the clock arrivals 15 ps late on
average and 26 ps at worst at slow, over the 20 ps aim for a few pins.

The fast corner's setup slack, an output port path (``res_data[11]``), stays
0.11 ns pessimistic after the fix: 43 ps of it is the flow's timer on
sign-off's own SPEF, and the rest its extraction of the port's wire. Setup
at fast has 1.9 ns in hand.

Estimates
---------

The placement estimate of release 1.0's routed cells, with the platform's
wire values, read the top registers 0.937 ns early (worst 1.282 ns). With
each corner's values fitted to this extraction (``make fit-rc``, the plan's
Parasitics section), it reads them 0.389 ns early (worst 0.628 ns): the fit
is exact in sum, but the tree's trunk nets here are up to 2.5 mm long and
their routes detour by up to 49% around the SRAMs and banks, which no
estimate from the placement sees. The global-route estimate with the same
values reads them 0.520 ns late: global routes count more length and cuts
than the detailed routes that the values were fitted to.

Bank
----

The released bank, timed the same way (3,485 clock pins at slow):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before: mean, worst
     - After: mean, worst
     - Setup before, after (sign-off)
     - Hold before, after (sign-off)
   * - slow
     - -0.059, -0.102 ns
     - +0.010, +0.016 ns
     - +0.737, +0.585 (+0.694) ns
     - +0.161, +0.188 (+0.180) ns
   * - fast
     - -0.015, -0.049 ns
     - +0.004, +0.006 ns
     - +1.908, +1.907 (+1.906) ns
     - +0.074, +0.055 (+0.050) ns

The bank's trees are short, so the cut resistance moved them less. Its setup
slack at slow reads 0.11 ns pessimistic after the fix. The bank is not
rebuilt, so its flow keeps its released settings.

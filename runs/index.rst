Runs
====

Each decisive run has a short record beside this table. Slack is at the slow
corner with the functional constraints; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - R1
     - rsp_bank at 32 and 16 lanes
     - 2c8ddfe
     - synthesis
     -
     -
     -
     -
     -
     - 394,979 and 243,915
   * - R2
     - rsp_bank, 32 lanes
     - e1c8dc7
     - detailed placement
     - -0.176
     - -0.699
     - not run
     - not run
     - not run
     - 508,640
   * - R3
     - rsp_top
     - 9703cc8
     - detailed placement
     - +0.453
     - 0
     - -0.49
     - not run
     - not run
     - 396,711
   * - R4
     - rsp_bank, 16 lanes
     - 47f52c7
     - detailed placement
     - +0.305
     - 0
     - not run
     - not run
     - not run
     - 373,639
   * - R5
     - rsp_top
     - 47f52c7
     - detailed placement
     - +0.276
     - 0
     - not run
     - not run
     - not run
     - 428,073
   * - R10
     - rsp_bank
     - b8030fe
     - clock tree and repair
     - +0.821
     - 0
     - +0.097
     -
     -
     - 383,165
   * - R11
     - rsp_bank
     - b8030fe
     - routed, filled, GDS and views
     - +0.737
     - 0
     - +0.074
     - 0
     - 0
     - 383,016
   * - R12
     - rsp_bank
     - b8030fe
     - whole sign-off (run 3): 27 checks pass; design, record fail
     - +0.694
     - 0
     - +0.050
     - 0
     - 0
     - 383,016
   * - R13
     - rsp_bank
     - b8030fe
     - whole sign-off: SIGNOFF PASS
     - +0.694
     - 0
     - +0.050
     - 0
     - 0
     - 383,016
   * - R20
     - rsp_top
     - 95ac030
     - clock trees and repair
     - +0.137
     - 0
     - +0.104
     -
     -
     -
   * - R21
     - rsp_top
     - 95ac030
     - global route
     -
     -
     -
     - 844 (3/7)
     -
     -
   * - R22
     - rsp_top
     - 95ac030
     - routed, filled, GDS merged
     - +0.124
     - 0
     - +0.087 (shift -0.048)
     -
     - 0
     - 464,724
   * - R23
     - rsp_top
     - 95ac030
     - whole sign-off (partial): slack, electrical, exceptions, macros, equiv, rtl fail
     - -0.415
     -
     - shift fails
     -
     -
     - 464,724
   * - R24
     - rsp_top
     - 67988e9
     - rebuilt, routed, shift hold repaired alone
     - +0.352
     - 0
     - +0.095 (shift -0.029)
     -
     - 0
     -
   * - R25
     - rsp_top
     - 67988e9
     - capacitance margin tried, taken back
     - +0.213
     - 0
     -
     -
     -
     -
   * - R26
     - rsp_top
     - 67988e9
     - whole sign-off of R24: crossings, capacitance, IR drop fail
     - +0.192
     - 0
     - +0.060
     -
     - not reached
     - 464,724
   * - R27
     - rsp_top
     - 67988e9
     - scan chains reordered off synchronizers; not in the flow
     - -0.093
     -
     -
     -
     -
     -
   * - R30
     - rsp_bank
     - af7fad7
     - whole sign-off: SIGNOFF PASS
     - +0.694
     - 0
     - +0.050
     -
     - 0
     - 383,016
   * - R31
     - rsp_top
     - af7fad7 and flow in progress
     - routed, checks of sign-off: scan input into clk_smp misses
     - -0.197
     -
     - +0.027
     -
     -
     -
   * - R32
     - rsp_top
     - flow in progress
     - routed, checks of sign-off: writer head enable misses
     - -0.236
     -
     - -0.060 (shift removal)
     -
     -
     -
   * - R33
     - rsp_top
     - 73f8dd7
     - routed, checks of sign-off: capacitance misses
     - +0.070
     - 0
     - +0.116
     -
     -
     -
   * - R34
     - rsp_top
     - flow in progress
     - routed, checks of sign-off: port skew misses
     - +0.245
     - 0
     - +0.096
     -
     -
     -
   * - R35
     - rsp_bank
     - 048259b
     - whole sign-off on the rebuilt GDS: SIGNOFF PASS
     - +0.694
     - 0
     - +0.050
     -
     - 0
     - 383,016
   * - R36
     - rsp_top
     - 5822c4b
     - routed, checks of sign-off pass
     - +0.110
     - 0
     - +0.138
     -
     -
     -
   * - R37
     - rsp_top
     - 5822c4b
     - whole sign-off of R36: SIGNOFF PASS
     - +0.110
     - 0
     - +0.138
     -
     - 0
     - 486,586
   * - R38
     - rsp_top
     - flow in progress
     - lockups behind banks gated: idle 13.96%; res_data[26] misses
     - -0.285
     -
     -
     -
     -
     -
   * - R39
     - rsp_top
     - flow in progress
     - slew limit before routing: reset paths miss
     - -0.546
     -
     -
     -
     -
     -
   * - R40
     - rsp_top
     - flow in progress
     - slew limit on routes only: one shift net at 310.9 fF
     - +0.198
     - 0
     - +0.030
     -
     -
     -
   * - R41
     - rsp_top
     - flow in progress
     - scan buffers kept: reset recovery misses
     - -0.258
     -
     -
     -
     -
     -
   * - R42
     - rsp_top
     - 7cd373c
     - resets held in shift: checks of sign-off pass
     - +0.378
     - 0
     - +0.037
     -
     -
     -
   * - R43
     - rsp_top
     - 7cd373c
     - whole sign-off of R42: SIGNOFF PASS
     - +0.378
     - 0
     - +0.037
     -
     - 0
     - 480,526
   * - R44
     - rsp_top
     - before 092912e
     - 54% outline, tree for skew alone: checks of sign-off pass
     - +0.328
     - 0
     - +0.046
     -
     -
     -
   * - R45
     - rsp_top
     - before 092912e
     - bank views with wires: rst_core_n misses through the test-mode arc
     - -0.253 (flow)
     - -0.504 (flow)
     - +0.095 (flow)
     -
     -
     -
   * - R46
     - rsp_top
     - before 092912e
     - timing-driven placement: 55.3%, stopped
     -
     -
     -
     -
     -
     -
   * - R47
     - rsp_top
     - 092912e
     - placement without timing, scan_mode held in the bank views
     - +0.464 (flow)
     - 0
     - +0.091 (flow)
     -
     -
     -
   * - R48
     - rsp_top
     - 092912e
     - whole sign-off of R47: levels and LVS fail on the bank's new GDS; flat skew 0.988 ns
     - +0.186
     - 0
     - +0.082
     -
     - 0
     - 478,770
   * - R49
     - rsp_top
     - cc208ec
     - banks' clock pins delayed 0.44 ns
     - +0.339 (flow)
     - 0
     - +0.094 (flow)
     -
     -
     -
   * - R50
     - rsp_bank
     - cc208ec
     - whole sign-off of the bank's GDS again: SIGNOFF PASS
     - +0.694
     - 0
     - +0.050
     -
     - 0
     - 383,016
   * - R51
     - rsp_top
     - cc208ec
     - whole sign-off of R49: SIGNOFF PASS
     - +0.230
     - 0
     - +0.084
     -
     - 0
     - 481,286
   * - R52
     - rsp_top
     - 3934d2e
     - R49 with the ``clk_fab`` trim 0.45 ns after the top's ``clk_core`` mean; flat skew 0.570 ns
     - +0.331 (flow)
     - 0
     - +0.094 (flow)
     -
     -
     -
   * - R53
     - rsp_top
     - 3934d2e
     - whole sign-off of R52: SIGNOFF PASS
     - +0.205
     - 0
     - +0.084
     -
     - 0
     - 482,081
   * - R54
     - both levels
     - 6f99531
     - release: ``make signoff`` from a clean checkout with an empty build folder; both SIGNOFF PASS, every own check passes, layouts equal R50's and R52's byte for byte
     - +0.694 bank, +0.205 top
     - 0
     - +0.050 bank, +0.084 top
     -
     - 0
     - 383,016 bank, 482,081 top
   * - R55
     - both levels
     - 6f99531
     - ``signoff run --release`` on R54's build: both SIGNOFF PASS under the release bars
     - +0.694 bank, +0.205 top
     - 0
     - +0.050 bank, +0.084 top
     -
     - 0
     - 383,016 bank, 482,081 top
   * - R56
     - rsp_top ECO 1
     - before 480b3ce (stage not yet committed)
     - first ECO stage run, routed; layout checks fail on fill supply pins and a clock leaf of fanout 15
     - +0.205
     - 0
     - +0.084
     -
     - 0
     - 484,700
   * - R57
     - rsp_top ECO 1
     - 692fcc0
     - ECO stage routed; every layout check passes, own checks pass but utilization (54.6%)
     - +0.205
     - 0
     - +0.084
     -
     - 0
     - 484,701
   * - R58
     - both levels and ECO 1
     - 692fcc0
     - release 1.1: clean ``make signoff``; bank and top SIGNOFF PASS, 1.0 layouts byte for byte, ECO fails only the record check, own checks pass but ECO utilization
     - +0.694 bank, +0.205 top and ECO
     - 0
     - +0.050 bank, +0.084 top and ECO
     -
     - 0
     - 383,016 bank, 482,081 top, 484,701 ECO
   * - R59
     - rsp_top ECO 1, trial
     - 3a7ac1d (``ECO1_REUSE=1``)
     - ECO stage routed with cones that reuse routed nets; setup missed, utilization 54.6%
     - -0.890 (stage)
     -
     - +0.094 (stage)
     -
     - 0 (router)
     - 485,931
   * - R60
     - rsp_top ECO 1, trial
     - 3a7ac1d (``ECO1_REUSE=1``, kept-next-state RTL)
     - ECO stage routed with the floor behind release 1.0's next states; setup missed, utilization 54.6%
     - -0.848 (stage)
     -
     - +0.094 (stage)
     -
     - 0 (router)
     - 484,962
   * - R61
     - rsp_top ECO 1, trials
     - 05fe273
     - ECO stage routed four ways to keep the skew margin; twice the spacing for the ECO's nets on Metal4 and Metal5 kept
     - +0.331 (stage)
     -
     - +0.094 (stage)
     -
     - 0 (router)
     - 484,701
   * - R62
     - both levels and ECO 1
     - 43fe368
     - working build rebuilt; bank and top SIGNOFF PASS, ECO recorded (only the obsolete pending row failed), own checks pass but ECO utilization; skew 0.571 ns
     - +0.694 bank, +0.205 top and ECO
     - 0
     - +0.050 bank, +0.084 top and ECO
     -
     - 0
     - 383,016 bank, 482,081 top, 484,701 ECO
   * - R63
     - both levels and ECO 1
     - 43fe368
     - release 1.1: clean ``make signoff``; bank, top and ECO SIGNOFF PASS, 1.0 layouts byte for byte, own checks pass but ECO utilization (54.6%)
     - +0.694 bank, +0.205 top and ECO
     - 0
     - +0.050 bank, +0.084 top and ECO
     -
     - 0
     - 383,016 bank, 482,081 top, 484,701 ECO
   * - R64
     - rsp_top ECO 1
     - 43fe368
     - ``signoff run --release`` on the ECO configuration: SIGNOFF PASS
     - +0.205
     - 0
     - +0.084
     -
     - 0
     - 484,701
   * - R65
     - rsp_top 1.0 and rsp_bank
     - 73f034d (layouts of 6f99531)
     - correlation study, flow against sign-off parasitics
     - +0.205
     - 0
     - +0.084
     -
     -
     -
   * - R66
     - rsp_top 1.2
     - ec5216a without the clock balance
     - routed; slack and skew: flat skew 0.714 ns fails
     - +0.170
     - 0
     - +0.048
     -
     -
     -
   * - R67
     - rsp_top 1.2
     - ec5216a, first balance
     - routed; flat skew 0.549 ns
     - +0.172
     - 0
     - +0.052
     -
     -
     -
   * - R68
     - rsp_top 1.2
     - ec5216a
     - whole sign-off: levels and record fail as expected; flat skew 0.396 ns
     - +0.171
     - 0
     - +0.082
     -
     - 0
     - 483,930
   * - R69
     - rsp_top 1.2
     - 4a6a474
     - routed; slack and skew: flat skew 0.394 ns
     - +0.337
     - 0
     - +0.075
     -
     -
     -
   * - R70
     - rsp_bank, rsp_top 1.2
     - 0664c5d
     - whole sign-off with --record: SIGNOFF PASS both
     - +0.694 bank, +0.337 top
     - 0
     - +0.050 bank, +0.075 top
     -
     - 0
     - 491,378
   * - R71
     - rsp_bank, rsp_top 1.2
     - 09fac9f
     - clean make signoff: SIGNOFF PASS both, own checks, views
     - +0.694 bank, +0.337 top
     - 0
     - +0.050 bank, +0.075 top
     -
     - 0
     - 383,016 bank, 491,378 top
   * - R72
     - rsp_bank, rsp_top 1.2
     - 09fac9f
     - ``signoff run --release`` on both levels: SIGNOFF PASS both
     - +0.694 bank, +0.337 top
     - 0
     - +0.050 bank, +0.075 top
     -
     - 0
     - 383,016 bank, 491,378 top
   * - R73
     - rsp_bank, rsp_top 1.2
     - 09fac9f
     - power study on R71's layouts (``make power-study``): 31.7727 mW bank,
       21.3848 mW top under load
     -
     -
     -
     -
     -
     -
   * - R74
     - rsp_bank
     - e680206
     - routed, sign-off slack only; flow against sign-off parasitics
     - +0.615
     - 0
     - +0.068
     - not read
     - 0
     - 385,954
   * - R75
     - rsp_bank, rsp_top 1.3
     - bceedeb, c642de2
     - bank routed; top stopped at the outline (FLW-0703), then at the
       routed clock balance (ODB-0362)
     - +0.678 bank (flow)
     -
     -
     -
     -
     - 372,781 bank
   * - R76
     - rsp_bank, rsp_top 1.3
     - 91893cb to 2fd94ed
     - both routed on the bank's new flow; top idle 2.607 mW, ratio 14.32%
     - +0.509 bank, +0.252 top (flow)
     - 0
     - +0.057 bank (flow)
     -
     -
     - 377,769 bank
   * - R77
     - rsp_top 1.3
     - a66cf4e with DR-42's inner test
     - routed with the tag isolation; top idle 2.315 mW, ratio 12.54%
     -
     -
     -
     -
     -
     -
   * - R78
     - rsp_bank, rsp_top 1.3
     - 2fd94ed with a66cf4e's RTL
     - bank SIGNOFF PASS with ``--record``; top utilization 54.5%, fails
     - +0.513 bank
     - 0
     - +0.053 bank
     -
     - 0
     - 377,769 bank
   * - R79
     - rsp_top 1.3
     - 659efad
     - signed off except the mutant bar; flat skew 0.513 ns
     - +0.092
     - 0
     - +0.071
     -
     - 0
     -
   * - R80
     - rsp_top 1.3
     - 9c938d7
     - buf_16 at late banks' pins; flat skew 0.487 ns, setup +0.091 ns
     - +0.091
     - 0
     -
     -
     -
     -
   * - R81
     - rsp_top 1.3
     - 7b6a5ba
     - SIGNOFF OPEN (mutant bar) with ``--record``; flat skew 0.515 ns
     - +0.126
     - 0
     - +0.070
     -
     - 0
     - 479,978
   * - R82
     - rsp_bank, rsp_top 1.3
     - 19f5009
     - clean ``make signoff``: bank PASS, top OPEN (mutant bar); every own
       check and the views pass
     - +0.513 bank, +0.126 top
     - 0
     - +0.053 bank, +0.070 top
     -
     - 0
     - 377,769 bank, 479,978 top
   * - R83
     - rsp_bank, rsp_top 1.3
     - 19f5009
     - ``signoff run --release``: bank PASS, top FAIL on the mutant bar
     - +0.513 bank, +0.126 top
     - 0
     - +0.053 bank, +0.070 top
     -
     - 0
     - 377,769 bank, 479,978 top
   * - R84
     - rsp_top, rsp_bank 1.3 RTL, extended testbench
     - 21faa30
     - function checks with the FIFO overflow part: top mutants 26 of 30
       (survivor 11 caught), 17 of 20; the verdict failed only on the stale
       pending row
     -
     -
     -
     -
     -
     -
   * - R85
     - rsp_top 1.3 RTL, testbench of release 1.3.1
     - 179ad51
     - function checks with the ring reads part: design, bench, coverage
       (98.1% lines, 97.3% branches) and mutants (26 of 30, 17 of 20) pass
     -
     -
     -
     -
     -
     -
   * - R86
     - rsp_top 1.3 and 1.2 RTL, testbench of release 1.3.1
     - fb7c182
     - ``make bench-lockstep`` (each run of 9c577bb's testbench a prefix of
       the same run now, ``ring`` and ``fifo_reset`` longer) and ``make
       rtl-lockstep`` (1.2 and 1.3 equal at every port in all twelve runs)
     -
     -
     -
     -
     -
     -
   * - R87
     - rsp_bank, rsp_top 1.3.1
     - 179ad51
     - clean ``make signoff``: bank and top PASS, layouts as R82 byte for
       byte, every own check and the views pass
     - +0.513 bank, +0.126 top
     - 0
     - +0.053 bank, +0.070 top
     -
     - 0
     - 377,769 bank, 479,978 top
   * - R88
     - rsp_bank, rsp_top 1.3.1
     - 179ad51
     - ``signoff run --release``: bank and top PASS
     - +0.513 bank, +0.126 top
     - 0
     - +0.053 bank, +0.070 top
     -
     - 0
     - 377,769 bank, 479,978 top
   * - R89
     - rsp_bank 1.4
     - e27c28e (working tree)
     - spare groups through routing: 364 um before the soft-blockage fix, then 168.5 um, 2.24%
     - +0.456 bank (flow)
     - 0
     - +0.052 bank (flow)
     -
     -
     - 1,516,423 die
   * - R90
     - rsp_top 1.4
     - e27c28e (working tree)
     - routed; clock pin drivers 30.4 to 42.4 um; bank sign-off stopped at the netlist (DR-49)
     - +0.236 (flow)
     - 0
     - +0.105 (flow)
     -
     -
     - 7,779,715 die
   * - R91
     - rsp_top 1.4
     - e27c28e (working tree)
     - routed with a 6 um bank-edge halo; drivers 16.7 um
     - +0.291 (flow)
     - 0
     - +0.095 (flow)
     -
     -
     - 7,779,715 die
   * - R92
     - rsp_bank, rsp_top 1.4
     - f4931e6 (working tree)
     - sign-off: bank PASS, top FAIL on one antenna rule; every own check passes
     - +0.478 bank, +0.307 top
     - 0
     - +0.049 bank, +0.095 top
     -
     - 0
     - 383,530 bank, 488,975 top
   * - R93
     - rsp_bank, rsp_top 1.4
     - f0540e5 (working tree)
     - sign-off with --record: bank and top PASS; flat skew 0.575 ns at slow
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top
   * - R94
     - rsp_bank, rsp_top 1.4
     - 450fd4d
     - clean ``make signoff``: bank and top PASS, record included, every own check passes, views read back
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top
   * - R112
     - rsp_bank, rsp_top 1.4.4
     - 9d66ad4
     - clean ``make signoff SIGNOFF_FLAGS=--release``: bank and top PASS under the release bars with the record, every own check, reset-skew and the views pass, DEFs equal to R111
     - +0.636 bank, +0.265 top
     - 0
     - +0.046 bank, +0.051 top
     -
     - 0
     - 386,028 bank, 486,916 top
   * - R111
     - rsp_bank, rsp_top 1.4.4
     - 4b408b6
     - bank whole sign-off PASS with the record, top whole sign-off PASS with ``--record``; own checks, reset-skew and views pass; flat skew 0.402 ns
     - +0.636 bank, +0.265 top
     - 0
     - +0.046 bank, +0.051 top
     -
     - 0
     - 386,028 bank, 486,916 top
   * - R110
     - rsp_top 1.4.4 RTL
     - a9007fc to 2db07e0
     - one synchronizer of each reset port in each domain of the top; ``make reset-skew`` passes 80 of 80 runs, and fails 3 of 85 on release 1.4.3's RTL with the port's ``clk_fab`` synchronizer late
     -
     -
     -
     -
     -
     -
   * - R109
     - rsp_bank, rsp_top 1.4.3
     - f0109ca
     - clean ``make signoff SIGNOFF_FLAGS=--release``: bank and top PASS under the release bars with the record, every own check and the views pass, DEFs equal to R108
     - +0.636 bank, +0.347 top
     - 0
     - +0.046 bank, +0.055 top
     -
     - 0
     - 386,028 bank, 489,946 top
   * - R108
     - rsp_bank, rsp_top 1.4.3
     - 9fa872b
     - bank whole sign-off PASS with the record, top whole sign-off PASS with ``--record``; own checks and views pass; flat skew 0.361 ns
     - +0.636 bank, +0.347 top
     - 0
     - +0.046 bank, +0.055 top
     -
     - 0
     - 386,028 bank, 489,946 top
   * - R107
     - rsp_top 1.4.3 RTL
     - 81e22b1 to c82810e
     - fabric reads answered across ``rst_core_n``; the new check in ``reset_min`` fails on release 1.4.2's RTL and the twelve runs pass
     -
     -
     -
     -
     -
     -
   * - R106
     - rsp_bank 1.4.2
     - d74b48f
     - ``signoff run --release`` on the clean build: bank PASS, release true; top not run
     - +0.636
     - 0
     - +0.046
     -
     - 0
     - 386,028
   * - R105
     - rsp_bank, rsp_top 1.4.2
     - d74b48f
     - clean ``make signoff``: bank and top PASS with the record, every own check and the views pass, DEFs equal to R104
     - +0.636 bank, +0.209 top
     - 0
     - +0.046 bank, +0.092 top
     -
     - 0
     - 386,028 bank, 485,684 top
   * - R104
     - rsp_bank, rsp_top 1.4.2
     - 57d2adb bank, bdfb729 top
     - whole sign-off with ``--record``: bank 28 passed (gatesim fixed, then 24/24 alone), top 29 passed (levels on that bank run); own checks and views pass; flat skew 0.404 ns
     - +0.636 bank, +0.209 top
     - 0
     - +0.046 bank, +0.092 top
     -
     - 0
     - 386,028 bank, 485,684 top
   * - R103
     - rsp_top 1.4.2 RTL
     - df4feab to c3b7367
     - the four mended faults, their tests failing on release 1.4.1's RTL, and the RTL assertions
     -
     -
     -
     -
     -
     -
   * - R102
     - rsp_bank, rsp_top 1.4.1
     - 5f6d095
     - ``signoff run --release`` on both ECO configurations: PASS
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top
   * - R101
     - rsp_bank, rsp_top 1.4.1
     - 5f6d095
     - clean ``make signoff``: SIGNOFF PASS base and both ECO configurations, record included, every own check, views; DEFs byte for byte
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top
   * - R100
     - rsp_bank, rsp_top 1.4.1
     - 15d21e9
     - ECO 2 working build: SIGNOFF PASS both ECO configurations with ``--record``, every own check, views
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top
   * - R99
     - rsp_top, rsp_bank 1.4.1 RTL
     - 7cf6c4f
     - ECO 2 testbench: 12 runs pass, 9 bad inputs fail, lockstep 102 answers differ, coverage and mutants at the bars
     -
     -
     -
     -
     -
     -
   * - R98
     - rsp_top 1.4.1
     - 0060d90
     - ECO 2 top patch: a spare tie left unloaded counted as a removed cell and a 30th rerouted net
     - +0.296 (flow)
     - 0
     - +0.094 (flow)
     -
     -
     - 0 cells added
   * - R97
     - rsp_bank 1.4.1
     - 0060d90
     - ECO 2 bank route: 260 um2 of Metal4 outside the released abstract; area blocked, then 0
     - +0.456 (flow)
     - 0
     - +0.052 (flow)
     -
     - 0 on the changed nets
     - 0 cells added
   * - R96
     - rsp_top 1.4
     - 1e25e13 (working tree)
     - routed; balance without the diodes, flat skew 0.523 ns at slow; not signed off
     - +0.322 (flat)
     - 0
     - +0.049 (flat)
     -
     -
     - 7,779,715 die
   * - R95
     - rsp_bank, rsp_top 1.4
     - 450fd4d
     - ``signoff run --release``: bank and top PASS
     - +0.478 bank, +0.310 top
     - 0
     - +0.049 bank, +0.093 top
     -
     - 0
     - 383,530 bank, 488,988 top

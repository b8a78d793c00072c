Bismuth-RSP releases
====================

This document holds every release of Bismuth-RSP, newest first, with its
commit, its sign-off, its measured figures and what it closed and left open.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Clean run
     - Release bars
     - Sign-off
   * - 1.4.4
     - 9d66ad4
     - R112
     - R112
     - PASS at both levels under the release bars (R112)
   * - 1.4.3
     - f0109ca
     - R109
     - R109
     - PASS at both levels under the release bars (R109)
   * - 1.4.2
     - d74b48f
     - R105
     - R106
     - PASS at both levels (R105); release bars PASS on the bank (R106),
       not run on the top
   * - 1.4.1
     - 5f6d095
     - R101
     - R102
     - PASS of both ECO configurations (R101), and under the release bars
       (R102), with release 1.4's skew aim open
   * - 1.4
     - 450fd4d
     - R94
     - R95
     - PASS at both levels (R94), and under the release bars (R95), with
       the flat skew aim open (0.575 ns at slow)
   * - 1.3.1
     - 179ad51
     - R87
     - R88
     - PASS at both levels (R87), and under the release bars (R88)
   * - 1.3
     - 19f5009
     - R82
     - R83
     - bank PASS, top OPEN on the mutant bar at 25 of 30 on its testbench
       (R82), top FAIL under the release bars (R83)
   * - 1.2
     - 09fac9f
     - R71
     - R72
     - PASS (R71, R72)
   * - 1.1
     - 43fe368
     - R63
     - R64
     - not signed off, utilization 54.6% (R63, R64)
   * - 1.0
     - 6f99531
     - R54
     - R55
     - PASS (R54, R55)

Release 1.4.4
-------------

Release 1.4.4 mends one fault of release 1.4.3's RTL (DR-60, R110) and lays
the top out again from it, with release 1.4's flow, floorplan and spare
groups. The bank's RTL and layout are release 1.4.2's. The top sampled
``rst_core_n`` on ``clk_fab`` with two synchronizers, one closing the fabric
port and one timing the reset of the logic that serves a read. A fall in a
setup window can reach them on different edges, and with the port's late,
the port took a read at the third edge that the serving logic reset before
answering. The top now samples each reset port with one synchronizer in
each clock domain, and the port and FIFO resets are the AND of their
domain's synchronizers. ``make reset-skew`` holds each reset synchronizer,
and then all of them, an edge late in five reset runs, and fails on release
1.4.3's fabric port. The interface specification states the setup-window
case of ``rst_core_n`` for the fabric port and the 5th edge for a release in
a setup window.

The working build R111 was signed off with ``--record`` at 4b408b6 (bank 30
passed with the record check, top 30 passed). Its top: sign-off setup and
hold +0.265 and +0.051 ns, flat setup +0.265 ns and hold +0.038 ns, flat
``clk_core`` skew 0.402 ns at slow and 0.188 ns at fast with 3.068 ns
insertion, idle ratio 12.44%, load power 18.734 mW, sign-off power
62.282 mW, hold buffers 0.70%, utilization 54.4% and a die of 7,786,095 um2.
The bank's figures are release 1.4.2's. Mutants: 26 of 30 and 17 of 20 at
the top, 26 of 30 and 16 of 20 at the bank, where mutant 90's proof ended
undecided. The clean run R112 of commit 9d66ad4, ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt both DEFs byte for byte (bank 2f7f7f38,
top aff3f5e6), gave SIGNOFF PASS at both levels under the release bars with
the record check, and passed every own check, the late-synchronizer runs
and the views.

Release 1.4.3
-------------

Release 1.4.3 mends one fault of release 1.4.2's RTL (DR-59, R107) and lays
the top out again from it, with release 1.4's flow, floorplan and spare
groups. The bank's RTL and layout are release 1.4.2's. The fabric port took
reads at the first two ``clk_fab`` edges after ``rst_core_n`` fell, because
the core reset reaches ``clk_fab`` through two flops, but the logic that
serves a read took the reset at once, so those reads and the reads in flight
were never answered. That logic now takes the core reset two ``clk_fab``
edges after the port closes, and ``prf_rvalid`` takes only the fabric reset.
The ``reset_min`` run drops ``rst_core_n`` 13 times over the ``clk_fab``
period during full-rate reads and fails on release 1.4.2's RTL. The
interface specification also bounds the command port after ``rst_smp_n``
behind an open round and corrects the full-queue rule for no operation and
close round, both without a change of the design.

The working build R108 was signed off with ``--record`` at 9fa872b (bank 30
passed with the record check, top 30 passed). Its top: sign-off setup and
hold +0.347 and +0.055 ns, flat setup +0.347 ns and hold +0.042 ns, flat
``clk_core`` skew 0.361 ns at slow and 0.167 ns at fast with 3.034 ns
insertion, idle ratio 12.99%, load power 18.882 mW, sign-off power
62.333 mW, hold buffers 0.62%, utilization 54.4% and a die of 7,785,032 um2.
The bank's figures are release 1.4.2's. Mutants: 26 of 30 and 17 of 20 at
both levels. The clean run R109 of
commit f0109ca, ``make signoff SIGNOFF_FLAGS=--release``, rebuilt both DEFs
byte for byte (bank 2f7f7f38, top 2702a505), gave SIGNOFF PASS at both
levels under the release bars with the record check, and passed every own
check and the views.

Release 1.4.2
-------------

Release 1.4.2 mends four faults of release 1.4.1's RTL and lays both levels
out again from rtl/, which now holds release 1.4.1's read-only answers, with
release 1.4's flow, floorplans and spare groups (DR-55 to DR-58, R103). An
open round no longer waits inside the command unit behind a status-6 result,
a slot's start tag keeps the time base of its start group, ``rst_smp_n``
and ``rst_core_n`` reach the other domains' port logic only at those
domains' clock edges, and the profile SRAMs' enable takes the core reset
synchronously. The ID register still reads 0x52535002. Each fault has a
test that fails on release 1.4.1's RTL, and the RTL asserts the clock-edge
rule on the profile SRAM inputs, ``cmd_ready`` and the broadcast valids.

The working build R104 was signed off with ``--record``: the bank's run at
57d2adb passed all but gatesim, which an assertion firing at time zero
failed and which passed alone after the fix, and the top's at bdfb729 passed
all but levels. Its figures: sign-off setup and hold +0.636 and +0.046 ns
(bank), +0.209 and +0.092 ns (top), flat setup +0.209 ns and hold
+0.046 ns, flat ``clk_core`` skew 0.404 ns at slow and 0.191 ns at fast
with 2.677 ns insertion, which meets release 1.4's 0.50 ns aim, idle ratio
8.57% and 11.52%, load power 8.978 and 18.888 mW, sign-off power 10.863 and
62.131 mW, hold buffers 1.41% and 0.67%, utilization 51.9% and 54.4%, and
dies of 1,517,270 and 7,785,000 um2. The clean run R105 of commit d74b48f
rebuilt both DEFs byte for byte (bank 2f7f7f38, top 59cbf288), gave SIGNOFF
PASS at both levels with the record check, with mutants at 26 of 30 and 16
of 20 (bank) and 27 of 30 and 17 of 20 (top), and passed every own check
and the views.

Release 1.4.1
-------------

Release 1.4.1 is release 1.4's bank and top with one functional change made
in the metal and via layers alone (ECO 2, doc/plan.rst). A ring write to a
read-only register is answered with status 3 and the register's value, and
ID reads 0x52535002. The RTL, testbench and model changes are patches in
eco/ that make applies to a copy, and each level's stage connects spare
cells (7 of one group in the bank, 10 of two groups at the top), routes only
the 17 and 29 changed nets with every other wire held, and writes the views
again. The bank's LEF stays release 1.4's.

The working build R100 was signed off with ``--record``. Its first routes
found two faults of the method: a bank wire outside the released abstract
(R97, DR-53) and an unloaded spare tie that sign-off counted as a removed
cell (R98, DR-54). The clean run R101 of commit 5f6d095 rebuilt the
base byte for byte as R94 and the changed layouts as R100, gave SIGNOFF PASS
for both ECO configurations with their record checks, and passed every own
check on both. ``signoff run --release`` passed on both ECO
configurations of that build (R102).

Every figure of release 1.4.1 equals release 1.4's within the measurement's
rounding (R100): sign-off setup and hold +0.478 and +0.049 ns (bank), +0.310
and +0.093 ns (top), flat skew 0.575 ns at slow, idle ratio 9.29% and
12.70%, load power 8.717 and 18.414 mW, sign-off power 10.715 and
61.534 mW. The changed masks are Metal2 to Metal4 and Via1 to Via3 at both
levels and in the merged top. The flat skew aim of release 1.4 stays open.

Release 1.4
-----------

Release 1.4 lays both levels out again on release 1.3.1's RTL and
testbench, with spare cell groups at both levels (39 in a bank, 38 at the
top) and the banks' clock pins moved beside the broadcast block, into the
gap between the profile SRAM columns, where their drivers stand 16.7 um
away. The outlines are derived again with the spares at 52% and 54%: the
bank's die is 1,721.76 x 880.74 um and the top's 3,512.16 x 2,215.08 um.

The candidate R92 met every target of the release. Its top failed one
antenna rule at bank 2's ``clk_ring`` pin, and R93 rebuilt the top with
diodes at the banks' clock pins and signed off both levels with
``--record`` (bank setup +0.478 ns and hold +0.049 ns, top setup +0.310 ns
and hold +0.093 ns). In R92 the flat ``clk_core`` skew fell from 0.515 to
0.352 ns at slow and the profile SRAMs' clock pins from 0.39 ns after
their capturing registers to within 0.07 ns. In R93 the new diodes at the
bank clock pins kept the routed balance from shortening the late banks,
and the skew rose to 0.575 ns, inside the specification's 0.6 ns but over
the release's 0.50 ns aim, so the aim stays in signoff/pending. The fix
(commit 1e25e13, after the release) reaches 0.523 ns in the working build
R96. R89 to R91 record the steps before the candidate. The clean run R94 rebuilt both levels byte for byte as R93 and gave
SIGNOFF PASS at both levels with every own check passing, and the release
bars passed at both levels (R95).

Release 1.4's figures are those of the release layouts, built and signed
off with ``--record`` in R93 and rebuilt byte for byte by the clean run R94.
Where the release aimed higher than the specification, the aim is given
second.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, release aim
     - rsp_bank
     - rsp_top
   * - Whole sign-off
     - SIGNOFF PASS
     - PASS (R94, R95)
     - PASS (R94, R95)
   * - Setup slack, both modes
     - at least 0, +0.40 ns bank and +0.20 ns top
     - +0.478 ns (R93)
     - +0.310 ns (R93)
   * - Hold slack, both modes
     - at least 0, +0.03 ns
     - +0.049 ns (R93)
     - +0.093 ns (R93)
   * - Flat timing, both modes and corners
     - at least 0
     -
     - setup +0.310 ns, hold +0.049 ns (R93)
   * - Slot latency, uncontended
     - at most 670 cycles
     - 586 cycles (R93)
     - 586 cycles (R93)
   * - ``clk_core`` skew, flat
     - 0.6 ns, 0.50 ns
     -
     - 0.575 ns at slow, over the aim, and 0.235 ns at fast, with
       ``clk_fab`` 0.575 and 0.241 ns (R93)
   * - ``clk_core`` insertion, flat
     - at most 5.1 ns
     -
     - 3.237 ns at slow, 1.418 ns at fast (R93)
   * - Bank clock pin drivers
     - within 30 um, alike
     -
     - 16.7 to 17.6 um, sg13g2_buf_8 at all four (R93)
   * - Profile SRAM clock pins against their capturing registers
     - balanced
     -
     - -0.002 to +0.060 ns at slow, +0.39 ns in release 1.3 (R93)
   * - Spare cells: groups, share, farthest site
     - about 2%, 1.5% to 2.5%, 200 um
     - 39 groups, 2.18%, 168.5 um (R93)
     - 38 groups, 1.66%, 180.3 um (R93)
   * - Hold buffers
     - at most 10% of cell area
     - 1.34% (R93)
     - 0.89% (R93)
   * - Idle over full-load power
     - at most 15%, 10% bank and 13.5% top
     - 9.29% (R93)
     - 12.70% (R93)
   * - Standard-cell power under load
     - at most 28.59 mW a bank and 19.25 mW the top, 3% over release 1.3
       (9.026 and 19.062 mW)
     - 8.717 mW, worst of four (R93)
     - 18.413 mW (R93)
   * - Sign-off power, whole workload
     - no more than release 1.2's
     - 10.715 mW (R93)
     - 61.532 mW (R93)
   * - Static IR drop per rail
     - 1.5% a level
     - 0.018% (R93), 0.028% fed where the top's straps cross (R93)
     - 0.118%, 1.42 mV (R93)
   * - Utilization after global placement
     - 52% bank, 54% top
     - 51.9% (R93)
     - 54.2% (R93)
   * - Die area
     - at most 1,520,000 um2 bank, 7,800,000 um2 top
     - 1,516,423 um2 (R93)
     - 7,779,715 um2 (R93)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 86.7% and 85% (R93)
     - 86.7% and 85% (R93)
   * - Line and branch coverage
     - at least 90%
     - 97.5% and 97.2% (R93)
     - 98.1% and 97.3% (R93)
   * - Cells, without the spares
     - about 16,000 a bank, 78,000 placed in all
     - 15,005 synthesized, 19,666 placed and 663 spares (R93)
     - 15,428 synthesized, 23,322 placed and 646 spares, 101,986 and 3,298
       spares with the four banks (R93)

Release 1.3.1
-------------

Release 1.3.1 is signed off. It is release 1.3's design, constraints and
layouts with the testbench's blind spots closed, and commit 179ad51 is the
release. Later commits change only documents, run records and the testbench
lockstep script.

``make signoff`` ran on a fresh clone of the release commit with an empty
build folder and HOME (run R87). It rebuilt both levels byte for byte as
release 1.3's (final DEFs 23c311dd and 89207184) and gave SIGNOFF PASS for
the bank and for the top, with the record check passing. Every own check
passed, and the views were written and read back. ``signoff run
--release`` gave SIGNOFF PASS at both levels (R88). CI (``.ci/run`` with an
empty HOME) passed its 9 checks on a clean clone of 5867e54, whose code is
the release's, in 13 minutes. It passed them again on a clean clone of
539105c, which holds the release's records, in 15 minutes.

The testbench now fills the sample FIFO at the end of the ``fifo_reset``
run and checks the dropped groups against the overflow count (DR-38). It
reads ring registers while they change at the end of the ``ring`` run
(DR-39), and the four-state check offers requests across every reset and
watches every gated clock (DR-44). Survivor 11 of release 1.3's draw is
caught now, so the top's mutant bar passes at 26 of 30 (R85). The twelve
runs are unchanged up to their old ends (``make bench-lockstep``, R86), and
the new checks pass on release 1.2's RTL with every port equal (``make
rtl-lockstep``, R86).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Release commit
     - 179ad51 (release 1.3's design and layouts, extended testbench)
   * - Clean build and sign-off
     - ``make signoff`` on a fresh clone with an empty build folder and
       HOME (R87). Bank and top give SIGNOFF PASS, both layouts equal R78
       and R81 byte for byte, and every own check and the views pass.
   * - Release bars
     - ``signoff run --release`` (R88), bank and top SIGNOFF PASS
   * - Record
     - runs/signoff.csv as renewed for release 1.3 (bank R78, top R81)
   * - Testbench
     - the twelve runs, with ``fifo_reset`` and ``ring`` extended (R84,
       R85), ``make bench-lockstep`` and ``make rtl-lockstep`` (R86)
   * - Open items (signoff/pending)
     - the flat-skew aim, 0.515 ns against 0.5 ns, the project's own item

Figures
~~~~~~~

The layouts are release 1.3's, so the figures come from its builds (bank
R78, top R81) unless another run is named. Slack is at the slow corner
(1.08 V, 125 C) for setup and at the fast corner for hold, with 5% OCV and
the specification's uncertainty, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - rsp_bank
     - rsp_top
   * - Whole sign-off
     - SIGNOFF PASS
     - PASS (R78, R87, and R88 under the release bars)
     - PASS (R87, and R88 under the release bars)
   * - Setup, both modes
     - slack at least 0
     - +0.513 ns (R78)
     - +0.126 ns (R81)
   * - Hold, both modes
     - slack at least 0
     - +0.053 ns (R78)
     - +0.070 ns (R81)
   * - Flat timing across the levels, both modes and corners
     - slack at least 0
     -
     - setup +0.126 ns, hold +0.053 ns, across the boundaries +1.266 and
       +0.101 ns (make flat-timing, R81)
   * - Slot latency, uncontended
     - at most 162 + 8,128/16 = 670 cycles
     - 586 cycles (bench, R78)
     - 586 cycles (bench, R81)
   * - ``clk_core`` skew over both levels and against ``clk_fab``
     - 0.6 ns
     - 0.113 ns at the bank's own registers (flat, R81)
     - 0.515 ns at slow, over the plan's 0.5 ns aim and listed in
       signoff/pending, 0.247 ns at fast, 0.316 ns with ``clk_fab`` (make
       clock-skew, R81)
   * - ``clk_core`` insertion
     - at most 5.1 ns
     - 1.557 ns at slow (flow, R78)
     - 3.180 ns at slow, 1.510 ns at fast, flat (R81)
   * - Hold buffers
     - at most 10% of cell area
     - 1.47% (make hold-buffers, R81)
     - 0.85% (R81)
   * - Idle over full-load power, standard cells
     - at most 15%
     - 8.99% (make idle-ratio, R81)
     - 13.05% (R81)
   * - Standard-cell power under load (make idle-ratio)
     - release 1.3: at most 28.59 mW a bank, 19.25 mW the top
     - 8.763 mW, worst of four (R81)
     - 18.507 mW (R81)
   * - Standard-cell power between rounds, top
     - release 1.3: at most 2.55 mW
     - 0.784 mW (R81)
     - 2.415 mW (R81)
   * - Sign-off power on the whole workload
     - release 1.3: no more than release 1.2's
     - 10.853 mW (R78)
     - 62.266 mW (R81)
   * - Static IR drop per rail
     - 1.5% a level
     - 0.026% fed at every strap (R78), 0.032% fed at the top's TopMetal2
       crossings (make bank-ir-context, R82)
     - 0.112% (R81, 1.35 mV)
   * - Utilization after global placement
     - 52% bank, 54% top
     - 51.9% (make utilization, R81)
     - 54.1% (make utilization, R81)
   * - Die area
     - at most 1,520,000 um2 bank, 7,800,000 um2 top
     - 1,500,053 um2 (R78)
     - 7,701,807 um2 (R81)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 86.7% and 85% (R78, R87)
     - 86.7% and 85% (R85, R87)
   * - Line and branch coverage
     - at least 90%
     - 97.5% and 97.2% (R78, R87)
     - 98.1% and 97.3% (R85, R87)
   * - Cells
     - about 16,000 a bank, 78,000 placed in all
     - 15,005 synthesized, 19,953 placed (R78)
     - 15,400 synthesized, 22,329 placed in the top and 102,141 with the
       four banks (R81)

Placed cells are the standard cells of the routed layout without fill and
antenna cells (the kit has no tap cell). They include the clock trees and
the scan, port and repair buffers that the flow adds, so they exceed the
synthesized counts. The bank's IR drop from sign-off is fed at every one of
its TopMetal1 straps, whereas make bank-ir-context feeds it only where the
top's TopMetal2 straps cross them. The top's DRC runs the kit's deck
without its extra rules, as a release of a block of over 10,000 cells does.

Closed and open
~~~~~~~~~~~~~~~

With release 1.3.1 the following are closed:

- the specification (doc/plan.rst, doc/interface.rst) and its review table
  (doc/design_review.rst)
- the bit-exact reference model and its vectors
- the frozen full-size RTL of both levels at 16 lanes
- the self-checking testbench, whose twelve runs pass with coverage and
  mutants
- the constraints of both levels in both modes
- both levels from RTL to GDS, each with a passing whole sign-off and its
  outline goal met, and the top at 54%
- the project's flat-timing, scan-shift, four-state, hold-buffer,
  idle-power, utilization and bank drop checks, which pass, each seen to
  fail once on a damaged input
- the hand-off views of both levels (make views), read back by make
  views-check
- the integration notes (doc/integration.rst)

Release 1.3.1 itself closed these:

- the testbench's blind spots DR-38, DR-39 and DR-44, with the FIFO
  overflow at the end of ``fifo_reset`` (R84), the ring reads that meet a
  register change at the end of ``ring`` (R85) and requests across every
  reset in the four-state check, each seen to fail on a bad input
- the top's mutant bar (26 of 30, R85)
- ``make bench-lockstep``, which shows the twelve runs unchanged up to
  their old ends (R86)
- the clean run and the release bars at both levels (R87, R88)

These stay open in release 1.3.1:

- the flat skew of 0.515 ns at slow against the 0.5 ns aim of every clock
  measure, inside the specification's 0.6 ns, in signoff/pending as the
  project's own item (the best figure was 0.487 ns in R80, whose setup
  missed +0.10 ns)
- from release 1.2, the test-mode capture, which no mode times, and the
  offset between the ``clk_core`` and ``clk_fab`` ports, which is not
  measured (doc/integration.rst, Open items)
- the ECO flow, which has not run on the flows of 1.2 or 1.3
- the known limits of the new checks, listed in doc/integration.rst (Open
  items)
- the four surviving mutants of the top, listed in tb/README.rst
  (Mutants), of which survivor 20's equivalence proof ends undecided within
  the check's time limit

Release 1.3
-----------

Release 1.3 (commit 19f5009) is not signed off on its own testbench. Its
top caught 25 of 30 mutants against the bar of 26, because no run filled
the FIFO (R82, R83). The bank passes.

The power study of release 1.2 (R73) found 54% of a bank's power under load
in register clock pins, most of it on the lanes, window store and code
register, which never change while the bank folds. Each bank now gates
those groups and the ring node's read value behind clock gates of their
own. The top gates each FIFO entry, the tag counter's upper bits and the
profile port's read data and request address (doc/plan.rst, Power). Under
``make idle-ratio`` (R81) a bank falls from 31.77 to 8.76 mW under load.
The top falls from 21.39 to 18.51 mW under load and from 3.19 to 2.42 mW
between rounds, an idle ratio of 13.05% against 14.91%. Sign-off's power on
the whole workload falls from 18.72 to 10.85 mW for a bank (R78) and from
96.25 to 62.27 mW for the top (R81). The bank's flow now reads each
corner's parasitics as the top's does (R74), and ``make rtl-lockstep``
shows every port of the top and of each bank equal to release 1.2's over
the testbench's twelve runs.

The power study ran on release 1.2's layouts (R73). The bank's correlation
(R74) gives clock arrivals +0.010 ns off on average and +0.015 ns at worst
at slow. The views are written by ``make views`` into build/views/
(doc/integration.rst).

Figures
~~~~~~~

Release 1.3's layouts are those of release 1.3.1, so its figures are those
of the 1.3.1 table except for these:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - rsp_bank
     - rsp_top
   * - Whole sign-off
     - SIGNOFF PASS
     - PASS (R78)
     - OPEN on the mutant bar (R81, R82), FAIL under the release bars (R83)
   * - Idle over full-load power, standard cells
     - at most 15%, and 13.5% at the top for release 1.3
     - 8.99% (make idle-ratio, R81)
     - 13.05% (R81)
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 86.7% and 85% (R78)
     - 83.3% and 85%, under the bar (R81)
   * - Line and branch coverage
     - at least 90%
     - 97.5% and 97.2% (R78)
     - 97.8% and 97.1% (R81)

Power by class, from ``make power-study`` on R78's layouts, in mW. R78's
bank is the released one, and the released top (R81) reads 18.507 mW under
load and 2.415 mW between rounds in all.

.. list-table::
   :header-rows: 1

   * - Class
     - rsp_bank, load
     - rsp_bank, idle
     - rsp_top, load
     - rsp_top, idle
   * - clock tree buffers and inverters
     - 1.558
     - 0.223
     - 2.736
     - 0.843
   * - clock gates, delay and balance cells
     - 0.020
     - 0.010
     - 0.131
     - 0.097
   * - register and SRAM clock pins
     - 3.242
     - 0.373
     - 5.695
     - 0.618
   * - clock wires
     - 0.531
     - 0.080
     - 1.416
     - 0.529
   * - registers, the rest
     - 2.207
     - 0.093
     - 4.202
     - 0.208
   * - combinational logic
     - 1.163
     - 0.000
     - 3.741
     - 0.068
   * - leakage
     - 0.005
     - 0.005
     - 0.006
     - 0.006
   * - standard cells
     - 8.726
     - 0.783
     - 17.927
     - 2.370

Both outlines were derived again from their content, measured after global
placement of the scan netlist (make utilization):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and area
     - SRAM area
     - Core under the plan's rules
     - Die
   * - rsp_bank (R81)
     - 18,705 cells, 364,056 um2
     - 385,066 um2
     - 52%, 2:1: 1,697.76 x 850.50 um (51.9%)
     - 1,717.92 x 873.18 um
   * - rsp_top (R81)
     - 17,043 cells, 414,364 um2
     - 372,722 um2
     - 54% of the core less the four bank dies: 3,454.56 x 2,158.38 um
       (54.1%), widened to the 18.72 um channel that the south ports need
       (aspect 1.60)
     - 3,494.88 x 2,203.74 um

Closed
~~~~~~

Release 1.3 closed these:

- the power study of release 1.2 (R73)
- the clock gates of both levels, each reviewed from the specification and
  the change before it was built (doc/design_review.rst, DR-36 to DR-47),
  with the power targets met in one run (R81, a bank at 8.76 mW under load,
  the top at 18.51 mW under load and 2.42 mW between rounds, 13.05%)
- ``make rtl-lockstep``, which shows every port equal to release 1.2's
- the bank's flow on each corner's fitted parasitics with its correlation
  table (R74)
- both outlines, derived again from their content
- sign-off setup of at least +0.10 ns at both levels (R78, R81) and in
  flat timing
- the power goals in both sign-off configurations
- the record, renewed (R78, R81)

Release 1.2
-----------

Release 1.2 is commit 09fac9f (clean run R71, release bars R72) and is
signed off. The bank is the same in releases 1.0 to 1.2, so its column
below holds release 1.0's figures (R54) and the power measured on release
1.2's layouts (R71). The power limits in the 1.3.1 table are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Target
     - rsp_bank, releases 1.0 to 1.2
     - rsp_top, release 1.2
   * - Whole sign-off
     - PASS (R54, and R55 under the release bars)
     - PASS (R71, and R72 under the release bars)
   * - Setup, both modes
     - +0.694 ns (R54)
     - +0.337 ns (R70, R71)
   * - Hold, both modes
     - +0.050 ns (R54)
     - +0.075 ns (R70, R71)
   * - Flat timing across the levels, both modes and corners
     -
     - setup +0.296 ns, hold +0.050 ns, across the boundaries +0.805 and
       +0.251 ns (make flat-timing, R71)
   * - Slot latency, uncontended
     - 586 cycles (bench, R54)
     - 586 cycles (bench, R71)
   * - ``clk_core`` skew over both levels and against ``clk_fab``
     - 0.120 ns at the bank's own registers (R54)
     - 0.394 ns at slow, 0.245 ns at fast (make clock-skew, R71)
   * - ``clk_core`` insertion
     - 1.258 ns (R54)
     - 2.733 ns at slow, 1.301 ns at fast (R71)
   * - Hold buffers
     - 1.34% (make hold-buffers, R54)
     - 1.10% (R71)
   * - Idle over full-load power, standard cells
     - 3.43% (make idle-ratio, R54)
     - 14.91% (R71)
   * - Standard-cell power under load (make idle-ratio)
     - 31.768 mW (R71)
     - 21.385 mW (R71)
   * - Standard-cell power between rounds, top
     - 1.089 mW (R71)
     - 3.188 mW (R71)
   * - Sign-off power on the whole workload
     - 18.716 mW (R71)
     - 96.250 mW (R71)
   * - Static IR drop per rail
     - 0.021% fed at every strap (R54), 0.029% fed at the top's TopMetal2
       crossings (make bank-ir-context, R54)
     - 0.141% (R71, 1.69 mV)
   * - Utilization after global placement
     - 51.9% (make utilization, R54)
     - 54.4% (make utilization, R71)
   * - Die area
     - 1,517,268 um2 (R54)
     - 7,786,090 um2 (R71)
   * - Mutants caught, all and control
     - 86.7% and 85% (R54)
     - 90% and 85% (R70, R71)
   * - Line and branch coverage
     - 97.5% and 97.2% (R54)
     - 97.8% and 97.1%, FLOOR included (R70, R71)
   * - Cells
     - 16,051 synthesized (R54), 20,692 placed (counted on R50's layout,
       which R54 equals)
     - 17,135 synthesized, 24,794 placed in the top (R71)

The outlines, measured after global placement of the scan netlist (make
utilization):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and area
     - SRAM area
     - Core under the plan's rules
     - Die
   * - rsp_bank, releases 1.0 to 1.2
     - 19,559 cells, 372,785 um2
     - 385,066 um2
     - 52%, 2:1: 1,702.56 x 858.06 um (51.9%)
     - 1,722.72 x 880.74 um
   * - rsp_top, release 1.2 (R71)
     - 18,775 cells, 427,398 um2
     - 372,722 um2
     - 54% of the core less the four bank dies, 1.6:1: 3,474.72 x
       2,169.72 um (54.4%), with 29.28 um between the bank columns
     - 3,515.04 x 2,215.08 um

Release 1.2 closed these:

- the top rebuilt from the RTL with FLOOR, whose checks are phases of the
  twelve counted runs (``ring`` and ``vectors``, with 17 hand-made FLOOR
  mutants in tb/README.rst)
- the correlation study of both levels (R65) and the flow on each corner's
  parasitics, with estimates fitted to release 1.0's extraction and no
  offset carried from a run
- the clock balance behind the tree and on the routes, which closes DR-25
- the general ECO flow on main (doc/plan.rst, ECO flow), last run for
  release 1.1
- the clean run (R71) and the release bars (R72)

Release 1.2's open items were the three correlation figures over 20 ps and
the placement estimate's 6.8% on the profile control's branch (R69). Its
idle ratio of 14.91% was also open, and release 1.3 brings it to 13.05%.

Release 1.1
-----------

Release 1.1 (ECO 1) is commit 43fe368 (clean run R63, release bars R64)
and is not signed off. It is release 1.0's routed top with ECO 1, which
adds the FLOOR field of the THRESHOLD register. Its utilization of 54.6%
misses the outline's 54% within half a point (DR-28), after three attempts
(R57, R59, R60). The bank is release 1.0's (see Release 1.2).

.. list-table::
   :header-rows: 1

   * - Target
     - rsp_top, release 1.1
   * - Whole sign-off
     - PASS (R63, and R64 under the release bars)
   * - Setup, both modes
     - +0.205 ns (R62)
   * - Hold, both modes
     - +0.084 ns (R62)
   * - Flat timing across the levels, both modes and corners
     - setup +0.205 ns, hold +0.050 ns (ECO checks at 43fe368, R62)
   * - Slot latency, uncontended
     - 586 cycles (bench, R62)
   * - ``clk_core`` skew over both levels and against ``clk_fab``
     - 0.571 ns at slow, 0.221 ns at fast (R62)
   * - ``clk_core`` insertion
     - 3.658 ns at slow, 1.625 ns at fast (R62)
   * - Hold buffers
     - 1.16% (R62)
   * - Idle over full-load power, standard cells
     - 14.10% (R62)
   * - Static IR drop per rail
     - 0.117% (R62, 1.40 mV)
   * - Utilization after global placement
     - 54.6%, fails (ECO checks at 43fe368, R62)
   * - Die area
     - 7,785,032 um2, as 1.0 (R62)
   * - Mutants caught, all and control
     - 90% and 85% (R62)
   * - Line and branch coverage
     - 97.8% and 97.1% (R62)
   * - Cells
     - 17,174 synthesized, 24,807 placed in the top (R62)

Release 1.0
-----------

Release 1.0 is commit 6f99531 (clean run R54, release bars R55) and is
signed off. It kept 0.03 ns of flat-skew margin at slow (DR-25, closed in
1.2). Its bank is listed under Release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - rsp_top, release 1.0
   * - Whole sign-off
     - PASS (R54, and R55 under the release bars)
   * - Setup, both modes
     - +0.205 ns (R54)
   * - Hold, both modes
     - +0.084 ns (R54)
   * - Flat timing across the levels, both modes and corners
     - setup +0.205 ns, hold +0.050 ns, across the boundaries +0.22 and
       +0.128 ns (make flat-timing, R54)
   * - Slot latency, uncontended
     - 586 cycles (bench, R54)
   * - ``clk_core`` skew over both levels and against ``clk_fab``
     - flat on sign-off's parasitics, ``clk_fab`` inside, 0.570 ns at slow
       and 0.223 ns at fast (make clock-skew, R54)
   * - ``clk_core`` insertion
     - 3.657 ns at slow, 1.625 ns at fast, flat (make clock-skew, R54)
   * - Hold buffers
     - 1.15% (make hold-buffers, R54)
   * - Idle over full-load power, standard cells
     - 14.09% (make idle-ratio, R54)
   * - Static IR drop per rail
     - 0.117% (R54, 1.40 mV)
   * - Utilization after global placement
     - 54.4% (make utilization, R54)
   * - Die area
     - 7,785,032 um2 (R54)
   * - Mutants caught, all and control
     - 86.7% and 85% (R54)
   * - Line and branch coverage
     - 97.8% and 97.1% (R54)
   * - Cells
     - 17,120 synthesized (R54), 23,587 placed (counted on R49's placement,
       which R52 and R54 keep), 106,355 placed in the top and four banks

The top and the four banks of release 1.0 hold 81,324 synthesized cells.
Sign-off's all_levels_cells figure (75,158 in R54) adds up its logic_cells
figure of the top and of each bank instance.

Rebuilding a release
--------------------

Each release is rebuilt from its own commit on a fresh clone with an empty
build folder:

.. code-block:: sh

   git clone REPOSITORY rsp && cd rsp && git checkout COMMIT
   make signoff     # d74b48f (1.4.2), 5f6d095 (1.4.1, ECO 2 included), 450fd4d (1.4),
                    # 179ad51 (1.3.1), 19f5009 (1.3), 09fac9f (1.2), 43fe368 (1.1), 6f99531 (1.0)

The signoff command's lock must lie beside the clone, as for any run. The
lock now holds release 1.3's RTL and the specification's limits (31 files)
and no longer the testbench. The lock item passes in 1.3.1's clean run.
``signoff lock`` on a fresh clone of each earlier release commit (R87)
gave:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Lock
   * - 1.3
     - 19f5009
     - PASS
   * - 1.2
     - 09fac9f
     - FAIL, the RTL differs from the locked one in 9 files
   * - 1.1
     - 43fe368
     - FAIL, 12 files differ
   * - 1.0
     - 6f99531
     - FAIL, 12 files differ

The 12 files are the 9 together with rsp_peak_edge.sv, rsp_search.sv and
rsp_top_registers.sv, which 1.2 changed for FLOOR. A rebuild of 1.2, 1.1 or
1.0 therefore reports its lock item as failed. runs/index.rst lists every
run with its commit, and doc/integration.rst holds the integration notes of
release 1.3.1.

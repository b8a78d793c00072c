Bismuth-RSP design review
=========================

The plan was reviewed before any design work by readers who had no part in
it and who worked concrete cases through it. Rows DR-1 to DR-13 come from the
review of the first plan, and rows DR-14 to DR-18 from a second review of the
plan after those fixes. Every case held for the plan as it then stood, and
each fix below is part of *Bismuth-RSP plan*. Rows DR-19 to DR-25 are cases
that the closure runs found in the layouts and in the project's own checks;
each names the runs in runs/ that found and fixed it. Rows DR-26 to DR-30
are cases that ECO 1 found; DR-28 stays open for release 1.1. Rows DR-31 to
DR-35 are cases that the correlation study and release 1.2 found. Rows
DR-P1 to DR-P8 come from the review of release 1.3's plan, rows DR-36 to
DR-44 from the reviews of its clock gates, each made from the specification
and the change alone before the change was built, and rows DR-45 to DR-48
from its builds. Release 1.3.1 closes the testbench's blind spots DR-38,
DR-39 and DR-44 with new runs and checks, and changes no design file. Rows
DR-S1 to DR-S4 come from the review of release 1.4's plan for spare cells,
and rows DR-49 to DR-52 from its builds. Rows DR-E1 to DR-E5 come from the
review of the plan of release 1.4.1, the metal-only change (ECO 2), against
the requirements, the sign-off command's rules and ECO 1's records, and
rows DR-53 and DR-54 from its builds. Rows DR-55 to DR-58 are faults of
release 1.4.1's RTL found against the interface specification, each with
its failing case, and mended in release 1.4.2; no review of a plan preceded
them. Row DR-59 is a fault of release 1.4.2's RTL found the same way and
mended in release 1.4.3, and row DR-60 one of release 1.4.3's RTL, mended in
release 1.4.4.

Tests are runs of the top-level testbench, named by the plusarg that selects
them. Flow runs are sign-off timing at the slow and fast corners and the
project's skew, hold-buffer, idle-ratio and utilization scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The four banks are one hardened block with no identity pins, so a
       ring frame meant for one bank is taken by all of them and four banks
       cannot hold four codes.
     - serious
     - Ring frames carry a hop count that each node decrements.
     - ``ring``
   * - DR-2
     - Group numbering began behind a synchronizer, so the same reply moved
       by one ``clk_smp`` cycle (8 ns) from round to round, and an overflow
       shifted every later group.
     - serious
     - A free-running, ungated ``clk_smp`` counter tags every group, and
       start groups, estimates and timestamps count in it.
     - ``timebase``
   * - DR-3
     - A ring access between rounds found its register's clock gate closed,
       got no acknowledge and hung the ring.
     - serious
     - A pending ring request opens the gate in front of its register, and
       only the request flop is ungated.
     - ``ring``, idle-ratio script
   * - DR-4
     - A code written in the middle of a pass rotated the code for that
       window and the ones after it, and a ``clk_core`` reset alone made the
       crossing repeat or lose a write.
     - serious
     - Settings apply only between slots, with the code copied at arming.
       While the core side is in reset it gives no acknowledge, and the
       answer says so.
     - ``ring``, ``reset_alone``
   * - DR-5
     - A reset of one FIFO side cleared only its own pointer, so the other
       side passed up to 15 stale groups into an armed bank.
     - serious
     - Either reset clears both pointers. A ``clk_smp`` reset closes the
       round and aborts every armed or folding slot.
     - ``reset_alone``, ``fifo_reset``
   * - DR-6
     - After ``rst_core_n`` alone, the core-side phase flop could restart on
       the wrong edge, and every fabric read then returned the previous
       request's word.
     - serious
     - The read edge is found by sampling a ``clk_fab`` toggle flop on
       ``clk_core``, a timed path.
     - ``profile``
   * - DR-7
     - The fabric port accepted reads while the ``clk_core`` logic behind it
       was in reset.
     - serious
     - ``prf_ready`` is low while the core or fabric logic is in reset.
     - ``profile``, ``reset_alone``
   * - DR-8
     - Profile DOUT with a 4:1 select and the route to a ``clk_fab``
       register missed setup by about 0.1 ns at 3 ns insertion, and by
       0.3 ns at 5.1 ns.
     - serious
     - The read word is registered on ``clk_core`` beside the SRAMs, and a
       read returns two ``clk_fab`` cycles after its request.
     - sign-off timing at slow, ``profile``
   * - DR-9
     - Clocking the SRAMs 0.5 ns early left 0.1 ns of the 0.6 ns skew for
       every register, gate branch and ``clk_fab``, less than corner drift
       and OCV take.
     - serious
     - SRAM clocks are balanced with the registers, SRAM input hold is met
       by one delay cell a pin, and insertion is aimed at about 3 ns.
     - skew script at slow and fast, hold-buffer script
   * - DR-10
     - A descriptor held at ``slot_ready`` by back-pressure past its start
       group left its bank armed for ever, and the next descriptor blocked
       the command port, close round included.
     - serious
     - A bank armed after its start group ends the slot at once as missed,
       and close round ends every armed slot the same way.
     - ``backpressure``, ``commands``
   * - DR-11
     - With 2:1 banks in a 2x2, full 40 um channels and a 1.6:1 outline, the
       top keeps at least one bank core of area for itself. At the first
       estimate of its content (0.93 of a bank's) that capped its
       utilization at about 43% against the 54% target.
     - serious (target conflict)
     - Channels are at most 40 um, so the top's core is sized from its own
       content at 54% and the channel is what the width leaves. At RTL
       freeze the content is 1.055 of a bank's and the channel about 29 um,
       above the 18.5 um that the south ports need. The outline script
       stops on a channel outside those bounds.
     - ``make utilization``, the floorplan check's channel bound
   * - DR-12
     - More than 1,024 symbols of full-scale input wrap the 16-bit fold
       sums.
     - minor
     - A slot folds at most 1,024 symbols, and a larger descriptor is
       rejected.
     - ``commands`` (1,024 full-scale symbols against the model, and a
       descriptor of 1,025 rejected)
   * - DR-13
     - With the bank settings ungated and the top's MAC-side logic on the
       main clock, about 18% of the flops clock between rounds, which spends
       the 15% idle limit before the clock trunks are counted.
     - serious
     - Only request flops, slot control and crossing ends are ungated, and
       the command unit, result queue and profile control have gates of
       their own.
     - idle-ratio script on the ``workload`` run
   * - DR-14
     - Close round stopped the FIFO's storage clock while another bank was
       still folding, so that fold took stale groups or none.
     - serious
     - The ingress keeps writing while any bank is armed or folding.
     - ``commands`` (close round while another bank folds)
   * - DR-15
     - Close round could not reach an armed bank whose slot register was
       full, and the bank had no status output, so one slot could give two
       results.
     - serious
     - The bank has ``slot_cancel``, ``slot_abort`` and ``end_status``, and
       it alone decides how a slot ends.
     - ``commands`` (close round at the start group)
   * - DR-16
     - A gap in ``smp_valid`` shifted or skipped fold rows, and a missing
       start group left a slot waiting.
     - serious
     - While running, the ingress writes one group every ``clk_smp`` cycle,
       with zeros where ``smp_valid`` is low.
     - ``commands`` (``smp_valid`` gaps, missing start group)
   * - DR-17
     - An asynchronous reset of one domain could change SRAM address pins or
       crossing data in the middle of a cycle of a running domain.
     - serious
     - Flops that feed an SRAM or another running domain reset
       synchronously or hold data with no reset.
     - ``reset_min`` (resets in each cycle of a transfer), ``profile``
       (core reset on each edge during reads)
   * - DR-18
     - The MAC had no way to learn the time base in which it gives start
       groups and estimates.
     - serious
     - Each open round is answered with a status-6 result whose timestamp
       gives the tag.
     - ``timebase``
   * - DR-19
     - The bank's timing views were written without parasitics (the session
       extracted the routed bank but never read the result), so the top
       balanced its tree to a clk_core insertion of 0.87 ns at slow where
       the bank's registers sit 1.19 to 1.40 ns behind the pin, and flat
       hold missed by 0.034 ns at fast (R43, R45).
     - serious
     - The views are written from the routed bank's extraction with the
       kit's rules, capacitance 12% up for slow and down for fast, one
       corner a session with that corner's libraries alone loaded.
     - ``make views-check``, ``make flat-timing`` (R52)
   * - DR-20
     - The views' constraints dropped every case analysis, so ``scan_mode``
       was free and the test-mode reset bypass became a 2.9 ns
       ``rst_core_n`` arc that no functional path has; the top missed it by
       0.25 ns (R45).
     - serious
     - The views hold ``scan_mode`` at 0 and leave only ``scan_en`` free;
       in shift the top holds every reset port constant.
     - the top's sign-off timing (R53)
   * - DR-21
     - The flat check read the constraints before the parasitics, so the
       register that the port budgets count from was picked without wires,
       0.16 ns early at fast, and flat hold read 0.07 ns worse than the
       top's sign-off on the same wires (R43, R44).
     - serious (check)
     - The flat check reads every level's parasitics, then the
       constraints, then the parasitics again.
     - ``make flat-timing`` (R52)
   * - DR-22
     - The top's tree balances the banks by the latency that their views
       give and its own branches by the placement estimate, which at slow
       reads them 0.5 to 0.9 ns short of sign-off's extraction. With the
       views right, the banks' registers ended 0.44 ns before the top's
       earliest, the flat skew was 0.988 ns at slow and two outputs missed
       flat setup by 0.225 ns (R48).
     - serious
     - Release 1.0: each bank's ``clk_core`` pin got a buffer and delay
       cells, 0.45 ns behind the tree. Release 1.2 removes the cause
       (DR-31, DR-32) and computes each bank's delay from its view (DR-33).
     - ``make clock-skew`` (R52)
   * - DR-23
     - The ``clk_fab`` trim aimed at the top's ``clk_core`` mean as the
       router's extraction reads it, about 0.35 ns shorter than sign-off's,
       which left ``clk_fab`` 0.16 ns before the earliest ``clk_core``
       register (flat skew with ``clk_fab`` 0.731 ns, R51).
     - serious
     - Release 1.0: the trim aimed 0.45 ns after that mean. Release 1.2
       trims on each corner's extraction, which reads as sign-off does,
       and aims at the mean itself (DR-32).
     - ``make clock-skew`` (R52)
   * - DR-24
     - A change to the bank's make include wrote the bank's GDS again with
       the same layout and a new time stamp, and the top's lvs and levels
       checks then failed, since no run of the bank had judged that file
       (R48).
     - minor (flow)
     - The bank's whole sign-off runs again whenever its GDS is written,
       and ``make signoff`` runs the bank's sign-off before the top's.
     - the top's levels and lvs checks (R53)
   * - DR-25
     - The top's own ``clk_core`` branches spread 0.56 ns at slow: the
       search's ungated and row-gated branches end at 3.09 ns and the
       profile control's branch with its SRAMs at 3.66 ns. The flat skew
       passes the 0.6 ns limit with 0.03 ns to spare and misses the plan's
       0.5 ns aim (R52).
     - minor (margin)
     - Closed in release 1.2. The leaf net read short (DR-31), and the
       estimate reads a branch that detours through the crowded channel by
       the profile SRAMs short; the routed clock balance mends both (DR-33).
       Flat skew 0.396 ns at slow and 0.219 ns at fast (R68).
     - ``make clock-skew``
   * - DR-26
     - The patched RTL, synthesized with the released settings, gives
       2,887 register inputs outside the patch a cone of another structure
       with the same function, so a structural comparison alone would copy
       10,925 cells into the routed top (ECO 1).
     - serious (ECO)
     - The ECO copies only the cones of the registers that the patch
       changes, listed in ``eco/eco1-registers.txt``, and of the new flops.
       Sign-off's equivalence check against the patched synthesis catches a
       register left off the list.
     - the ECO configuration's equiv check (R57)
   * - DR-27
     - Seven new flops joined one clock leaf that already had eight sinks,
       fanout 15 against the limit of 8, and the fill cells put back after
       the ECO's routing were on no supply net, because the edit had marked
       the supply nets dont_touch (R56).
     - serious (ECO)
     - A new flop takes the nearest leaf with fewer than eight sinks; the
       supplies stay out of dont_touch and the stage stops on an open
       supply pin.
     - the ECO configuration's electrical and grid checks (R57)
   * - DR-28
     - The ECO'd top's utilization is 54.6%, over the outline's 54% by more
       than half a point: the copied threshold cone is twice the size of the
       cone that it replaces, and the 16 scan flops take 1,023 um2 (R57).
     - minor (margin)
     - Open, listed in signoff/pending after three attempts. The outline is
       frozen with release 1.0 and cannot grow in an ECO; cones that reuse
       routed nets (R59) and the floor behind release 1.0's kept next states
       (R60) were smaller as netlists but missed setup by about 0.85 ns, and
       their repairs added more area than R57's copy.
     - ``make eco1-checks`` (utilization)
   * - DR-29
     - New ECO wires beside released clock nets add coupling with no change
       to the clock wiring: 84 um of one new net beside the leaf net that
       feeds the profile control's clock gate made the profile SRAMs, the
       latest ``clk_core`` pins, 3.2 ps later, and spent that much of the
       flat skew's margin (R57, R61).
     - minor (margin)
     - The nets that the ECO makes or changes keep twice the spacing on
       Metal4 and Metal5, where the trunks run; 0.8 ps is left (R61).
     - ``make eco1-checks`` (clock skew)
   * - DR-30
     - Where the RTL around a register changes form, the synthesizer gives
       it another kind tag (``$_DFF_P_`` for ``$_DFFE_PP_``), so registers
       do not pair by their full names between the released and the patched
       netlists (R60).
     - minor (ECO)
     - cones.py pairs registers without the tag, and the patch keeps the
       released names.
     - ``make eco1-patch`` (R60)
   * - DR-31
     - The platform's RC script gives the cuts Via1 to Via4 2 ohm, a tenth of
       the technology's 20 ohm that sign-off's extraction uses. The flow's
       extraction and estimates take their cuts from it, so release 1.0's
       clock paths read 0.36 ns short at slow (R65).
     - major (correlation)
     - The flow's RC script sets the cuts at the technology's values for
       every corner.
     - R65, ``make fit-rc``
   * - DR-32
     - The flow extracted at nominal for both corners, where sign-off times
       slow on 1.12 times the capacitance and fast on 0.88 times (R65).
     - major (correlation)
     - Each extraction in the flow reads the rules scaled for its corner, and
       the routed repairs time setup at slow and hold at fast on their own
       extraction. Clock arrivals are within 0.025 ns of sign-off's (R68).
     - R65, R68
   * - DR-33
     - The tree builder balances a bank by the early end of its own tree,
       so the banks' registers ended 0.27 to 0.32 ns before the top's mean,
       and the placement estimate reads a branch whose wires detour through
       a crowded channel short: the profile control's gated branch was
       0.32 ns late on the routes. Flat skew 0.714 ns at slow (R66).
     - major (skew)
     - On the routed wires each gate's branch and each bank is brought to
       within 0.08 ns of the top's register mean on the slow extraction
       (plan, Clock tree). 0.396 ns at slow (R68).
     - ``make clock-skew``
   * - DR-34
     - The router's buffer removal refuses clock tree buffers, so the first
       balance took nothing out of the late chains (R67).
     - minor (flow)
     - The balance takes a buffer out by handing its loads to its input net
       in the database.
     - R67, R68
   * - DR-35
     - A delay cell right at a bank's clock pin slows the edge there, and the
       bank's view then gives its own tree more delay, so the banks came
       0.13 ns later than aimed (R67).
     - minor (skew)
     - A sg13g2_buf_8 drives each bank's pin, with the delay cells ahead of
       it, and the bank's arrival is read with its tree at the pin's slew.
     - R68
   * - DR-P1
     - At release 1.2's idle power of 3.188 mW the top passes 15% only while
       its load stays above 21.25 mW, and caps on load and idle met one at a
       time can still fail the ratio (16.9 and 2.55 mW give 15.1%).
     - serious
     - Load at most 19.25 mW, idle at most 2.55 mW and ratio at most 13.5%
       in the same run; idle measures land with the load measures, and the
       ratio is read on every build of the top (plan, Power).
     - ``make idle-ratio`` on R76, R77, R78 and the release build
   * - DR-P2
     - A release counts mutants on the locked testbench alone, with one
       survivor of margin in the control logic, so two survivors in new
       enables fail it.
     - serious
     - Each new enable either shows a fault at a port in the locked runs or
       changes no output; the mutant check runs as a release counts it
       before an RTL change lands, and survivors stay listed.
     - ``signoff run --only mutants`` before each RTL commit,
       ``signoff run --release``
   * - DR-P3
     - Downsizing or gating cuts cell area, so a fixed outline falls below
       its utilization band.
     - serious
     - Both outlines are derived again from the new content.
     - ``make utilization``
   * - DR-P4
     - Re-implementing the bank on release 1.2's bank flow brings back the
       2 ohm cuts and nominal extraction, which read the bank's clock
       0.059 ns short at slow.
     - serious
     - The bank's flow takes each corner's fitted RC and extraction with
       the technology's cuts, and a derived 0.13 ns margin (plan,
       Parasitics).
     - R74
   * - DR-P5
     - Once tb/ is locked, an own list of open items in tb/ beside
       signoff/pending stops the sign-off command.
     - minor
     - Open items are kept in signoff/pending only.
     - ``signoff run --only lock`` in CI
   * - DR-P6
     - The locked die ceilings bind on growth, and each bank's growth counts
       four times at the top.
     - serious
     - Each level gets a net cell-area budget (R73); the gates remove more
       multiplexers than they add cells.
     - ``goals:die_area_um2`` at both levels
   * - DR-P7
     - A sizing stage that stops at the routed repair's 0.05 ns margin gives
       0.05 to 0.10 ns at sign-off, short of the +0.10 ns target.
     - serious
     - No sizing stage runs; one would stop at 0.13 ns on the flow's routed
       slow timing (plan, Power).
     - sign-off slack at both levels
   * - DR-P8
     - Each clock measure has its own failing case: smaller cells at the
       bank pins give back their delay, a gate at its branch root leaves
       nothing for the routed balance to remove, and the profile branch was
       0.32 ns late without the balance's mend.
     - serious
     - The bank-pin buffers stay, no gate moves, and every clock measure is
       judged on the flat skew and hold with the routed balance in place.
     - ``make clock-skew`` at slow and fast, flat hold
   * - DR-36
     - The FIFO's storage array was written from eight clocked blocks, one
       for each entry, which one lint reports as several drivers.
     - minor
     - Each entry loads a register of its own, assigned into the array; the
       FIFO crossing rule names those registers.
     - sign-off design and crossings checks
   * - DR-37
     - No run fills the FIFO, so a fault in a gate on the overflow count
       would not show, although it changes STATUS in silicon.
     - serious
     - The overflow count keeps its clock (plan, Power).
     - none needed
   * - DR-38
     - A fault that weakens an entry gate's write term changes the FIFO's
       contents only when it is full, which no run reaches.
     - minor
     - None in the design. The ``fifo_reset`` run now goes on to fill the
       FIFO by holding ``clk_core``, locates the last group kept and the
       first written after the drop, and checks the gap against the
       overflow count, the saturation at 255 and the clearing by each
       reset. It fails on mutant 11 (``~full`` held at 1), which survived
       the locked testbench and is caught now (R84).
     - ``+test=fifo_reset`` (R84, R85)
   * - DR-39
     - A ring node read gate held open reloads the read value while the
       answer is shifted out, which shows only if the register changes in
       those few ``clk_ring`` cycles, and no run reads one then.
     - minor
     - None in the design. The ``ring`` run now ends with reads whose
       register changes just after the answering node sends its first
       byte: top STATUS as a round opens and closes, each bank's STATUS as
       a slot is armed, and THRESHOLD as ``rst_core_n`` resets it. Every
       node's read gate held open fails it. The top's STATUS part alone
       does not, because the top's registers hold their read data
       themselves. No drawn mutant lies in a read gate.
     - ``+test=ring`` (R85)
   * - DR-40
     - The plan called the tag counter ungated and listed only root gates.
     - minor
     - The plan's Ingress, Clock tree and Power sections describe the leaf
       gates.
     - this plan
   * - DR-41
     - The lane gate's enable ORs the 16 add flags, which are launched
       behind the same gate, so it is the tightest new enable path.
     - minor
     - Kept; its setup is checked on the routed bank.
     - bank sign-off slack (R78)
   * - DR-42
     - An inner test that repeats the request address gate's enable can no
       longer be reached, costs branch coverage and keeps ten hold
       multiplexers.
     - minor
     - The request address loads without it.
     - ``signoff run --only coverage,mutants``
   * - DR-43
     - The request address gate makes a second gated ``clk_fab`` branch, and
       the balance only aims the ``clk_fab`` mean.
     - minor (watch)
     - Judged on the flat skew with ``clk_fab``.
     - ``make clock-skew``
   * - DR-44
     - The four-state check holds ``prf_valid`` and ``smp_valid`` low in
       reset, so a request offered during reset is not shown to leave the
       new gates' clocks known.
     - minor
     - None in the design, since both enables clear asynchronously from
       reset in the RTL. The four-state check now offers both requests, held
       and toggled, across every reset, and every gated clock (122 in the
       RTL and in the netlists) must be known by the fourth edge of its
       clock. It fails on a gate enable that depends on a request without a
       reset. Its samples reach only the port register, since no round is
       open.
     - ``make four-state`` (R87)
   * - DR-45
     - The gated top's smaller content left an 18.24 um channel at 1.6:1,
       under the 18.51 um that the south ports need (R75).
     - serious (flow)
     - The outline widens the core to the channel that the ports need and
       lowers it to keep 54%.
     - R76, ``make check-floorplan-top``
   * - DR-46
     - The routed balance took out the tree stage's dont_touch delay cells
       ahead of a late bank and stopped (R75, R76).
     - serious (flow)
     - A late bank keeps the buffer at its pin and loses the cells ahead of
       it, with dont_touch lifted only for the change.
     - R76, R77, R78
   * - DR-47
     - Without a write multiplexer the FIFO entries read the running tag on
       their data pins, whose low bits toggle in every cycle, so the top's
       idle power was 2.607 mW (R76).
     - serious (power)
     - The entries take the tag through an AND with the write strobe.
       Reviewed with the request address gate.
     - R77, R78
   * - DR-48
     - With the routed repair at 0.05 ns the profile SRAM's read into
       ``u_profile.data`` signed off at +0.092 ns, under the +0.10 ns that
       release 1.3 keeps (R79).
     - serious (margin)
     - The routed repair aims at 0.13 ns, the target plus the flow's
       optimism on capture clocks (plan, Parasitics).
     - R81
   * - DR-S1
     - A group covers at most a 150 um diamond, so the bank would need about
       57 groups, 2.8% of its cell area.
     - serious
     - About 2% a level and at most 2.5%, every site within 200 um of a
       group: 39 groups in a bank (2.24% at global placement, farthest site
       168.5 um) and 38 at the top (1.66% routed, 180.3 um). The outlines
       are derived with the spares at 52% and 54%, and the dies keep 3,577
       and 20,285 um2 under their ceilings.
     - ``make spare-report``, ``make utilization``, sign-off's die goal,
       R89, R92
   * - DR-S2
     - A new flop on a full clock leaf makes it drive 9 loads, and a metal
       change adds no buffer.
     - serious
     - Each group's tap is a clock net with fewer than eight loads, directly
       within 100 um or through the group's sg13g2_buf_2 up to 300 um. The
       report lists every tap.
     - ``make spare-report`` on the routed levels, R92
   * - DR-S3
     - Spares made after the measured placement read 51.3% and 53.5%.
     - minor
     - The groups are created in the floorplan stage, before global
       placement and the scan stitch, and the outlines count them.
     - ``make utilization``, ``make spare-report-bank`` in CI
   * - DR-S4
     - A fix at an SRAM pin needs about 0.9 ns of hold, a long route can
       break an antenna rule, and one tie pair would feed 28 inputs.
     - minor
     - Each group holds a sg13g2_dlygate4sd3_1, a sg13g2_antennanp and four
       ties with at most eight loads each.
     - spare report by cell type and tie fanout
   * - DR-49
     - The spare ties' nets took their cells' names, which a Verilog
       netlist cannot hold, so sign-off's netlist reader stopped (R90).
     - serious (flow)
     - The tie nets end in ``_out``.
     - R92
   * - DR-50
     - With the bank's 20 um halo the pin buffers of the new clock entry
       stood 30.4 to 42.4 um from their pins (R90).
     - serious (floorplan)
     - Rows come within 6 um of the banks' port edges, and the SRAMs keep
       their 20 um halo as blockages: 16.7 um at every bank (R91).
     - ``make clock-entry``
   * - DR-51
     - A spare flop's clock pin is tied, so the bank's constraint check and
       the flat skew check counted it as an unclocked register.
     - minor
     - Both checks count the spare flops apart, and any other unclocked
       register still fails them.
     - ``make ci-bank``, ``make clock-skew``
   * - DR-52
     - The antenna diodes at the bank clock pins are a second load on the
       pin's net, so the routed balance could not bypass the buffers ahead
       of a late bank, and the flat skew at slow rose to 0.575 ns (R93).
     - serious (skew aim)
     - The balance counts a chain's loads without the diodes (commit
       1e25e13). Release 1.4.1 keeps release 1.4's tree, so the fix waits
       for the next full layout.
     - R96
   * - DR-53
     - The bank's change routed 260 um2 of Metal4 where release 1.4's LEF
       leaves Metal4 free, and the released top may route there over the
       bank (R97).
     - serious (merged layout)
     - The scratch route blocks the area that the released LEF leaves free
       on Metal2 to Metal4, and the new LEF must need nothing outside the
       released one, which then stays the bank's abstract.
     - ``flow/eco2/abstract.py compare`` in ``make eco2-abstract-bank``,
       R97
   * - DR-54
     - A spare tie left without a load counts in sign-off as a removed
       cell, and its net as one more rerouted net (R98).
     - minor
     - Every tie of a used group keeps a load, and the edit stage refuses
       a net left with one pin.
     - sign-off's frozen figures, R98
   * - DR-55
     - With ``res_ready`` low for 4,000 cycles and an open round every 100
       cycles, the seventh open round waits inside the command unit and
       gets the tag of a group sampled 3,030 ``clk_smp`` cycles after its
       accepting edge.
     - serious
     - ``cmd_ready`` is low from an open round's decode until its status-6
       result is in the output register. The interface specification
       states which commands are still taken while the queue is full.
     - ``backpressure``, R103
   * - DR-56
     - A slot that has finished its fold when ``rst_smp_n`` falls, with an
       open round right after it, is searched after new groups have passed
       and gets T_S 2^21 groups low.
     - serious
     - The command unit records each bank's high tag bits from the start
       group, and the search takes them.
     - ``fifo_reset``, ``timebase +fast_wrap`` (start groups after the
       wrap), R103, R104
   * - DR-57
     - ``rst_smp_n`` falling 2 ns before a ``clk_core`` edge clears
       ``cmd_ready`` after a MAC that samples it at 3.6 ns has counted the
       word, which the command unit then never takes. The same joined-reset
       synchronizer clears the broadcast valids, and on ``clk_fab``
       ``prf_ready`` and ``prf_rvalid`` for ``rst_core_n``, mid-cycle.
     - serious
     - ``rsp_port_reset_sync`` takes the other domain's reset as data
       through two flops in each domain, and the command unit sees
       ``rst_smp_n`` from that port reset.
     - edge monitor and MAC model in the reset runs, the top's assertion,
       R103
   * - DR-58
     - ``head_valid`` drives the profile SRAMs' enables and is cleared
       asynchronously by the core reset while their clock runs.
     - serious
     - ``head_valid`` takes the core reset synchronously.
     - the profile SRAM input assertion in the reset runs, R103
   * - DR-59
     - Full-rate fabric reads with ``rst_core_n`` alone falling for 120 ns
       at any phase of ``clk_fab``: the port takes the reads at the first
       two ``clk_fab`` edges after the fall and never answers them, nor the
       reads in flight at the fall.
     - serious
     - The logic that serves a read takes the core reset two ``clk_fab``
       edges after the port closes, and ``prf_rvalid`` only the fabric
       reset, so every read taken is answered.
     - ``reset_min`` (13 falls over the ``clk_fab`` period), R107
   * - DR-60
     - Full-rate fabric reads with ``rst_core_n`` alone falling in the setup
       window of a ``clk_fab`` edge. The port's close and the serving
       logic's reset came from two ``clk_fab`` synchronizers of
       ``rst_core_n``. When the port's took the fall an edge after the
       other's, the port took a read at the third edge and the serving
       logic reset before answering it.
     - serious
     - The top samples each reset port with one synchronizer in each clock
       domain. The port reset is the AND of the fabric reset's and that
       synchronizer's outputs, and the serving logic's delay is timed from
       the same output. The FIFO resets on ``clk_core`` and ``clk_smp`` are
       built the same way. The banks keep their own synchronizers, since
       only handshakes and registered ring hops pass between the levels.
     - ``make reset-skew`` (each reset synchronizer late alone, and all
       late, in five runs), ``make reset-skew-bad``, R110
   * - DR-E1
     - A detailed route of the whole database rewired 312 released nets in
       ECO 1, 21 of them clock nets, and sign-off's frozen clock tree
       compares cells, places and sinks, not wires. The flat skew has
       0.025 ns left under 0.6 ns.
     - serious
     - The changed nets are routed in a scratch session with every other
       net held as special wiring, and spliced into the edited DEF. Their
       rule doubles the spacing on Metal4 and Metal5. A script compares
       every clock net with the start wire by wire, and is seen to fail on
       one moved wire.
     - ``make clock-wires`` and ``make clock-wires-bad``, the goal on
       ``nets_rerouted``, ``make clock-skew`` on the changed layouts, R100
   * - DR-E2
     - A read-only bit on the core side needs two spare flops at the top, a
       reset net with a free load and a clock tap on the right gated
       branch, and spare flops fall outside the skew and chain checks.
     - minor
     - The decode sits on the ring side, from the request's held address
       and direction, with the read-only addresses as a parameter of each
       node. No flop, crossing or clock sink is added.
     - [frozen] clock_tree with no exception and crossings of both ECO
       configurations, R100
   * - DR-E3
     - ``make signoff`` signs off the base bank and the changed bank. A top
       ECO configuration that points at the base bank's views reads the
       wrong bank run in its levels check.
     - minor
     - The top ECO's ``rsp_bank`` macro points at the changed bank's LEF,
       GDS and Liberty, and at the bank ECO's sign-off run.
     - levels check of ``rsp_top_eco2`` in the clean run, R101
   * - DR-E4
     - A new configuration fails the record check on its first run, and CI
       can't record.
     - minor
     - Each ECO configuration's working build is signed off with
       ``--record``, and runs/signoff.csv is committed before the clean run.
     - record check in the clean run, R100, R101
   * - DR-E5
     - The top's GDS holds the four banks, so the top's own changed layers
       undercount the masks of the change.
     - minor
     - The changed layers are listed for the bank, for the top's own shapes
       and for the whole top, whose list is the union.
     - ``make changed-layers`` and ``make changed-layers-bad``, R100

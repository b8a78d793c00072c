Bismuth-RSP plan
================

Bismuth-RSP times the UWB replies of up to 32 responders in one 802.15.4ab
ranging round, in IHP SG13G2 at 140 MHz. The narrowband radio has already
given each responder a coarse arrival estimate, and the responders reply in
slots of four, each on its own length-127 ternary preamble code. Four
correlator banks each take one responder of a slot. A bank folds that
responder's preamble symbols into one symbol of 508 samples and correlates a
64-tap window of it against the responder's code. A shared first-path search
turns each window into a timestamp, power and quality, and writes the window
into a profile store that the fabric reads.

What you see at the ports and registers, the reset effects and the bit-exact
processing are specified in *Bismuth-RSP interface*, called the interface
specification below and cited by section. This plan gives the structure,
budgets, clocks, resets and floorplans behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Units
     - SRAMs
     - Planned cells
   * - Partition, hardened once and placed four times
     - ``rsp_bank``
     - slot control, fold datapath, correlator lanes, window store, ring
       node
     - 4 x RM_IHPSG13_2P_256x32_c2_bm_bist (phase SRAMs)
     - 16,000
   * - Top
     - ``rsp_top``
     - ingress FIFO and broadcast, command unit, first-path search, profile
       store, fabric port, result queue, ring head, reset synchronizers,
       root clock gates
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist (profile SRAMs)
     - 14,000

The design totals about 78,000 placed cells and 20 SRAMs, four in each bank
and four at the top. The bank is instantiated four times with no parameter
override and has no identity pins. SRAMs, clock gates and synchronizers
are used only through the wrappers ``rsp_sram_2p``, ``rsp_sram_1p``,
``rsp_clock_gate``, ``rsp_sync``, ``rsp_reset_sync`` and
``rsp_port_reset_sync``. The sign-off levels
are named after the modules.

The correlator's width is ``LANES`` in ``rsp_pkg``. A group of 16 lanes works
on the 16 taps of one sample phase, so ``LANES`` is 16 or 32. 48 lanes lie
within the accepted range of 16 to 48, but they need two passes for 64 taps,
as 32 do, so they buy no speed. The first synthesis counts ``rsp_bank`` at 16
and at 32 lanes, and ``LANES`` is set to the value whose bank is nearer 16,000
cells. It is 16. The trial synthesis counted 14,112 cells at 16 lanes and
23,096 at 32, as its record in runs/ shows.

Data flow
---------

Ingress
~~~~~~~

``smp_valid`` and ``smp_data`` are registered at the port on ``clk_smp``. A
free-running counter on ``clk_smp``, cleared only by ``rst_smp_n``, gives
every group its tag (see Time base in the interface specification). It counts
every ``clk_smp`` cycle. Its low four bits are ungated, and its upper 27 bits
sit behind a gate that opens on the carry out of the low four. The group and
its tag are written into an 8-entry flop FIFO with Gray-coded pointers, and
the ``clk_core`` side reads each entry under its synchronized copy of the
write pointer. Each entry loads on a gated clock of its own, which opens only
on a write to that entry, so no write multiplexer holds the other seven. The
entries take the tag through an AND with the write strobe, because the tag's
low bits turn over in every cycle and would otherwise toggle 248 data pins
between writes. The read side sends each group with
the low 21 bits of its tag down a two-stage broadcast pipeline to the
``bc_*`` pins of all four banks.

While a round is open, or any bank is armed or folding, the write side writes
one group in every ``clk_smp`` cycle. Where ``smp_valid`` is low, that group's
samples are written as zeros. The groups that reach a bank therefore carry
consecutive tags, a fold row never shifts and a start group is never skipped.
The command unit keeps a busy flag for each bank from the slot's hand-over
until the slot's result is queued, which covers armed and folding. The run
level (round open, an open round pending or any bank busy) crosses into
``clk_smp`` through a two-flop synchronizer, and the FIFO's storage clock
stays on until that level falls.

``clk_core`` reads at 140 MHz, faster than ``clk_smp`` writes at 124.8 MHz. A
write reaches the read side through the pointer synchronizer within three
``clk_core`` cycles (21.4 ns), in which at most three more groups are
written. At most four entries are therefore in use, and the eight entries
cannot fill in operation. An overflow is still counted, and the count is read
over the ring. The interface specification (Time base) states what an
overflow does, and the testbench fills the FIFO by holding ``clk_core``.

Either reset clears both pointers, because each side takes ``rst_smp_n`` and
``rst_core_n`` through a synchronizer of its own. A reset of one side can
then never leave the other side reading stale entries.

Fold
~~~~

Row n of phase SRAM p accumulates sample 4n + p of every symbol of the slot
(n = 0 to 126) as complex 16-bit I and Q in one 32-bit word. The first symbol
writes and later symbols add. Port A reads and port B writes, in this
pipeline:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - group registered at the bank's input, port A address and read enable
       from flops
   * - t+1
     - DOUT valid 5.32 ns after the clock at the slow corner, captured by a
       flop with no logic in front of it
   * - t+2
     - complex 16-bit add, or the new sample alone for the first symbol
   * - t+3
     - port B address, data and write enable from flops

A row is read again 127 groups later, and groups arrive at most one per
``clk_core`` cycle. A read therefore never meets a write that is still in
the pipeline, and no bypass is needed.

A full-scale 6-bit sample is -32, and 1,024 symbols of it sum to -32,768,
the end of the 16-bit range. A slot folds at most 1,024 symbols for this
reason, and a descriptor asking for more is rejected. Every write is a whole
word, so the mask pins are tied high. DLY is tied high and BIST held off, as
the SRAM's datasheet asks. The 128-bit capture register of the four phases
also feeds the correlator.

Correlation
~~~~~~~~~~~

The window is defined in the interface specification (Correlation). At the
design's 16 lanes the lanes form one group and a window takes four passes
(p = 0 to 3). Lane j (0 to 15) computes tap tau = 4j + p in pass p. At 32
lanes two groups (g = 0, 1) would share two passes, with tau = 4j + 2p + g.

With L = (w0 + p) mod 508 and q0 = L div 4, the sample that lane j takes
with chip k is (L + 4(j + k)) mod 508. Because 508 = 4 x 127, that sample
lies in phase SRAM L mod 4 at row (q0 + j + k) mod 127. In cycle t of a pass
(t = 0 to 126), the lanes read row (q0 + t) mod 127 of phase SRAM L mod 4
through port A, and every lane takes that word. Lane j then needs the chip
with j + k = t modulo 127, which is chip (t - j) mod 127. One 127-chip
circular code register, copied from the code registers when the slot is armed
and rotated by one chip a cycle, gives each lane its chip from a fixed
position, and is back at its start after each pass. The chip and the sample
are combined into a signed term in one cycle and added in the next, because
the code register drives every lane.

A pass takes 127 cycles plus a few of pipeline fill, and 64 taps take
64/LANES passes, so a window takes about 8,128/LANES cycles (508 at 16
lanes).

A chip is -1, 0 or +1, so each lane adds, subtracts or holds. A folded
sample is at most 32,768 in magnitude, and 127 terms give at most 4,161,536,
below 2^22. Each lane therefore keeps complex 23-bit sums (16 bits plus 7 for
127 terms).

Window store
~~~~~~~~~~~~

The lanes restart at every pass, so the taps of a finished pass move into a
window store and are offered on the window bus while the next pass runs. Only
the last pass's taps, still in the lane sums, remain when the correlation
ends. If the store still holds a pass when the next one ends, the lanes keep
their sums and the correlator waits. The bank keeps its window until the
search has taken the 64th tap, and only then ends the slot. The store holds
the 16 taps of one pass at 46 bits each, in flops. Rows 128 to 255 of the
phase SRAMs, which the fold leaves free, could hold the taps instead through
the idle port B, but the flops need no second read path into the lanes'
output and cost about 740 flops a bank.

First-path search
~~~~~~~~~~~~~~~~~

The search grants the four window buses round-robin (see Bank ports in the
interface specification) and takes one tap per cycle. For each tap it forms
the 18-bit magnitude, keeps the 64 magnitudes by lag, sums the noise floor and
tracks the peak with a one-cycle 18-bit compare and select. It then scans back
from the peak for the leading edge with the same loop, interpolates the
threshold crossing with a serial divider (an 8-bit quotient, 0 to 128) and
resolves the
slot boundary. Resolution tests one of the 16 candidates per cycle with an
11-bit modulo subtract, compare and select. The peak and leading-edge compares
and the resolution step must each close within one ``clk_core`` period, and
the rest of the search is pipelined. The taps are scaled to 16 bits and
written to the profile store as they stream in.

Profile store and fabric port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four single-port 256x64 SRAMs hold 32 responders of 64 complex 16-bit taps.
Responder r's 32 words lie in SRAM r div 8 at rows 32(r mod 8) to
32(r mod 8) + 31. The SRAMs run on ``clk_core`` and are time-shared in a
fixed pattern. The ``clk_core`` edge that coincides with a ``clk_fab`` edge
takes a search write, and the ``clk_core`` edge in the middle of a
``clk_fab`` cycle takes a fabric read, whose address comes straight from the
``clk_fab`` request register. At 16 lanes taps 2w and 2w+1 arrive in
different passes, so the search writes each tap as one half of its word
under the SRAM's bit mask. A pass's 16 taps arrive on consecutive cycles and
leave at one write every two cycles. A bank that waited for the grant sends
its first two passes about 33 cycles apart, so up to 16 taps wait at once,
and the search's queue holds LANES + 2 of them. The oldest tap moves into a
head register, so that the SRAMs' data, mask and address pins are driven from
flops. Queue and head register are empty before the result is formed.

``clk_core`` logic tells the two edges apart by sampling a ``clk_fab`` toggle
flop, a timed path, so the pattern is right after any reset. The read word is
registered on ``clk_core`` beside the SRAMs and passes to the ``clk_fab``
read-data register on the next ``clk_fab`` edge (see SRAM timing). A read
never waits, and its data appears two ``clk_fab`` cycles after the request.

Commands, slot control and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command unit decodes the command words (see Commands in the interface
specification) and hands each accepted descriptor to its bank with a
one-cycle ``slot_valid``. Close round becomes a ``slot_cancel`` pulse to
every bank. A ``clk_smp`` reset, seen through the ``clk_core`` side's
synchronizer, becomes a ``slot_abort`` pulse to every bank. Both inputs are
registered at the bank's pins.

The bank alone decides how a slot ends, and it reports the outcome with
``end_valid`` and ``end_status``.

.. list-table::
   :header-rows: 1

   * - Outcome
     - The bank decides it when
     - Result that the top issues
   * - window delivered
     - the search has taken the 64th tap
     - the search's result, status 0 to 2
   * - missed
     - a group later than the start group arrives first, or ``slot_cancel``
       arrives while the slot is armed
     - status 3
   * - aborted
     - ``slot_abort`` arrives while the slot is armed or folding, or the
       broadcast tags show a gap during the fold
     - status 4

The top issues a slot's result only from this status. Because the decision
is taken in one place in one cycle, a close round that meets the start group
gives exactly one result. A gap in the tags can only follow a ``clk_smp``
reset or a FIFO overflow, and a fold across it would be meaningless.

Each open round is answered with a status-6 result whose timestamp gives the
tag of the first group passed to the banks after the command (see Time base
in the interface specification). The MAC learns from it where the time base
stands, so it can choose start groups and estimates. From the decode of an
open round until its status-6 result is in the command unit's output
register, ``cmd_ready`` is held low, so under back-pressure a second open
round waits at the port instead of inside, where it would take a much later
tag. Results enter a 4-entry queue ahead of ``res_*``.

The broadcast carries only the low 21 bits of a tag. The command unit keeps
the upper 10 bits of each bank's start tag from the group whose low bits
equal the slot's start, the first after the hand-over and the one that the
bank starts its fold with, and the search forms the full tag from them. A
timestamp therefore stays in the time base in which its slot folded, even
when a ``clk_smp`` reset and a new round move the time base before the
search takes the window.

Register ring
~~~~~~~~~~~~~

The ring enters at ``ring_in_*``, passes the top's node and the nodes of banks
0 to 3, and leaves at ``ring_out_*``. Each node forwards a frame one
``clk_ring`` cycle later. A frame is addressed by hop count, which each node
decrements, so the four identical banks need no identity pins. The registers
live on ``clk_core`` and are reached through a request and acknowledge
crossing that holds the data until it is acknowledged. A pending request
opens the clock gate in front of its register, so an access to an idle bank
completes. The code is copied into the circular register when a slot is
armed, so a code write applies to the slots armed after it. The search takes
THRESHOLD and SCALE with a window's first tap, so a write to them applies to
every window whose first tap is taken after it, which includes the window
of a slot that is still folding. Frames and
registers are specified in Register ring in the interface specification.

Latency
-------

The interface specification (Latency) bounds a slot's result latency at
162 + 8,128/LANES ``clk_core`` cycles without contention. The budget below
counts the steps after the slot's last sample.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
   * - port register, FIFO write, pointer synchronizer, read
     - 6
   * - broadcast pipeline and bank input register
     - 3
   * - fold drain
     - 4
   * - correlation
     - 8,128/LANES
   * - last pass's taps into the search
     - LANES
   * - magnitude pipeline
     - 4
   * - leading-edge scan, back from the peak over at most 64 taps
     - 64
   * - interpolation
     - 10
   * - resolution, 16 candidates
     - 16
   * - result register
     - 2
   * - total
     - 109 + LANES + 8,128/LANES

At the design's 16 lanes the total is 633 cycles against the required 670,
which leaves 37 cycles. At 32 lanes it would be 395 against 416.

When several banks finish together, the search takes their windows one at a
time. A bank's window store holds one pass of 16 taps, so a bank that waits
for the search has its first pass in the store and its second in the lanes,
and computes the last two passes only once it is granted. From the grant the
window then takes about 20 cycles for the first two passes' taps, two passes
of 133 cycles, 20 for the last taps and about 100 for the magnitude
pipeline, scan, interpolation, resolution and result register, which is
about 410 cycles. The interface specification allows 450 for each further
window.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Used for
   * - ``clk_core``
     - system PLL
     - 7.1428
     - everything in the top and the banks that the other clocks do not
   * - ``clk_fab``
     - the same PLL divided by two, phase-aligned, on its own port
     - 14.2856
     - the fabric port's registers at the top's boundary
   * - ``clk_smp``
     - receiver front end, asynchronous
     - 8.0128
     - the ingress write side
   * - ``clk_ring``
     - asynchronous
     - 40.0
     - the ring nodes of the top and every bank

The constraints create ``clk_fab`` with twice the period of ``clk_core`` and
the same rising edge at time zero, and the paths between the two are timed
both ways with no exception.

Root clock gates (``rsp_clock_gate``) stop the clock where nothing works
between rounds, and leaf gates stop it for registers that hold their value
through most cycles while their unit works (see Power). The wrapper
instantiates sg13g2_slgcp_1 by hand, because the Liberty marks it dont_use,
and ``scan_en`` drives its test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Open while
   * - each bank, at its ``clk_core`` port
     - ``clk_core``
     - from a slot's arming until its window is taken, or while a ring
       request is pending
   * - search root
     - ``clk_core``
     - a bank requests the window bus, the search works on a window, or a
       ring request is pending
   * - ingress write side
     - ``clk_smp``
     - the run level is high
   * - command unit, result queue, profile control (one each)
     - ``clk_core``
     - a command, result, search write or fabric request is in progress
   * - bank lanes and chip register, behind the bank's root gate
     - ``clk_core``
     - a lane accumulates, adds its last row or clears, or the bank is in
       reset
   * - bank window store and window outputs, behind the bank's root gate
     - ``clk_core``
     - a pass is transferred or a tap is sent
   * - bank code register, behind the bank's root gate
     - ``clk_core``
     - a code word is written
   * - ring node read value, at the top and in every bank
     - ``clk_core``
     - the core side samples the addressed register
   * - each ingress FIFO entry (eight)
     - ``clk_smp``
     - that entry is written
   * - ingress tag counter, upper 27 bits
     - ``clk_smp``
     - the low four bits carry out
   * - profile port's read data and request address (one each)
     - ``clk_fab``
     - a read word is valid, or a request is taken

Each bank's slot register, state control and ring request flop stay on the
ungated branch, as do the low bits of the ingress's tag counter and its
pointers.

Clock tree
~~~~~~~~~~

``clk_core`` skew is at most 0.6 ns over every register and SRAM clock pin of
both levels, timed flat at both corners, and against the ``clk_fab``
registers. Insertion delay is at most 5.1 ns and is aimed at about 3 ns.
``clk_core`` and ``clk_fab`` share no tree, and 5% OCV costs 0.05 times their
summed insertion on every path between them. That is 0.30 ns at 3 ns a tree
and 0.51 ns at 5.1 ns.

The SRAM clock pins are balanced with the registers. An SRAM may be clocked
early only by what the measured register spread leaves of the 0.6 ns, and none
of the SRAM paths below needs it. Gated and ungated branches part at the
roots, so the tree must balance them within the same target. The plan aims at
0.5 ns at both corners, which keeps 0.1 ns of the limit.

The bank's tree is built first, and its timing view carries the insertion
inside the bank as clock tree path delays. The top's tree is built for skew
alone on the placement estimate of the Parasitics section below, with every
bank's ``clk_core`` pin as a sink whose insertion the tree builder reads from
the view. That estimate is right on average (release 1.2's top registers
within 0.02 ns of sign-off at slow) but not branch by branch. A branch whose
wires detour through a crowded channel reads short, and the profile control's
gated branch, whose chain crosses the channel between the profile SRAM
columns, was 0.32 ns late on the routed layout in the first 1.2 build (run
R66). In release 1.0 the same branch, fed over 1.4 mm by a leaf net shared
with the result queue's gate and read with a tenth of the cut resistance,
ended 0.57 ns after the search (DR-25). The tree builder also balances each
bank by the early end of its own tree, so the banks' registers came 0.27 to
0.32 ns before the top's mean.

Both are mended on the routed wires, where the flow's extraction reads clock
arrivals within 0.03 ns of sign-off's. Right after detailed routing the flow
extracts the slow corner and compares the mean arrival of each clock gate's
registers, and of each bank's registers (its pin's arrival plus the middle
of its minimum and maximum clock tree path at the pin's slew), with the mean
of the top's ``clk_core`` registers. A branch more than 0.08 ns late loses
buffers of the single-fanout chain ahead of its gate, as far as they do not
overshoot. A branch or bank more than 0.08 ns early gains delay cells at its
root, and a bank's pin gets a sg13g2_buf_8 first, because a slow edge at the
pin lengthens the bank's own tree. The gates are taken from the root down,
so a shift carries to the gates below. The tolerance of 0.08 ns leaves the
branch means within 0.16 ns of each other, to which each branch's own spread
(up to 0.1 ns) and a bank's 0.21 ns are added, inside the 0.5 ns aim. Only
the changed nets are routed again.

The antenna diodes that release 1.4 puts at the bank clock pins count as
loads of the chain ahead of a late bank, so the balance of release 1.4 can't
bypass its buffers (DR-52). Commit 1e25e13 counts the chain's loads without
the diodes and brings the flat skew from 0.575 to 0.523 ns at slow in a
working build (R96). Release 1.4.1 is a metal-only change on release 1.4's
tree, so the fix is not in its flow and is meant for the next full layout.

The ``clk_fab`` tree is small and is padded to the ``clk_core`` insertion
behind the tree. On the routed wires its delay cells are lengthened, within
their footprint, until the ``clk_fab`` mean reaches the ``clk_core`` mean on
each corner's extraction.

Parasitics
~~~~~~~~~~

Sign-off extracts the layout once with the kit's rules, cuts at the
technology's resistance (20 ohm for Via1 to Via4), and times slow on 1.12
times that capacitance and fast on 0.88 times, with the same resistance. The
flow does the same. Each extraction inside the flow (the routed repairs, the
clock balance, the ``clk_fab`` trim and the stage reports) reads the rules
with their capacitance scaled for its corner, and the cuts at 20 ohm. The
platform's RC script gives the cuts 2 ohm, which made every clock path of
release 1.0 read 0.36 ns short at slow, and the flow extracted at nominal for
both corners (run R65). The routed repairs time setup at slow on the maximum
extraction, then hold at fast on the minimum one.

The estimates before routing take layer and wire RC for each corner, fitted
by ``make fit-rc`` to release 1.0's routed top (``flow/parasitics/fit_rc.py``,
which writes ``flow/rsp_top/layer_rc.tcl``). Layer values are a least-squares
fit of each net's extracted capacitance, and of its resistance less its cuts,
to its routed length on each layer. Wire values, which the placement estimate
uses, are each net class's extracted totals over its estimated length.

.. list-table::
   :header-rows: 1

   * - Fit (slow; fast capacitance is 0.88/1.12 of it)
     - Resistance
     - Capacitance
     - Residual per net, RMS
   * - Metal2 (with Metal1)
     - 0.826 ohm/um
     - 164.6 aF/um
     - capacitance 23.3%, resistance 20.1% over 21,928 nets
   * - Metal3
     - 0.463 ohm/um
     - 230.8 aF/um
     -
   * - Metal4
     - 0.447 ohm/um
     - 192.6 aF/um
     -
   * - Metal5
     - 0.447 ohm/um
     - 197.5 aF/um
     -
   * - clock wires, per um of estimated length
     - 3.522 ohm/um
     - 170.7 aF/um
     - capacitance 23.0% over 1,187 nets
   * - signal wires, per um of estimated length
     - 1.996 ohm/um
     - 218.4 aF/um
     - capacitance 36.0% over 20,741 nets

The layer fit is within 0.8% in summed capacitance and 5.5% in summed
resistance. The per-net residual is large because short nets carry pin
access that no length predicts, and long nets detour. On release 1.0's
near-critical paths (1,703 endpoints at slow) the placement estimate with
these values reads the data path 0.118 ns long on average; it reads it short
by more than 0.048 ns in 5% of cases and by more than 0.12 ns in 1%. The
setup margin of the repairs behind the tree (``SETUP_SLACK_MARGIN``) is that
0.12 ns. On the routes the flow's extraction reads clock arrivals at most
0.026 ns late and setup at most 0.023 ns pessimistic at slow (run R65).
Release 1.2's routed repair aimed at 0.05 ns. Release 1.3 holds sign-off's
setup slack at +0.10 ns or more, and a capture clock that the flow reads
late makes its setup read optimistic, so the routed repair aims at
0.10 + 0.025 ns, rounded up to 0.13 ns. At 0.05 ns the profile SRAM's read
into ``u_profile.data`` signed off at +0.092 ns (run R79).

Capacitance limits are cut to the Liberty value over 1.15 ahead of global
routing, where the estimate's error on single nets is large, and over 1.03
on the routes, where the flow's extraction reads clock nets 4.9% and signal
nets 1.4% above sign-off's.

Bank parasitics
^^^^^^^^^^^^^^^

The bank's flow reads parasitics as sign-off does, like the top's. After
routing, each stage report extracts the bank with the kit's rules at its
corner's capacitance (``make rules-bank``: 1.12 times nominal at slow, 0.88
at fast) and the technology's 20 ohm cuts, and times one mode and corner in
a session of its own. The timing views take OpenROAD's nominal extraction of
the final DEF, with the same cuts, and scale its capacitance by the same
factors. Release 1.2's bank flow took the platform's 2 ohm cuts and one
nominal extraction for both corners, which read its clock arrivals 0.060 ns
early on average at slow (run R74).

Before routing, the estimates take layer and wire RC for each corner, fitted
by ``make fit-rc-bank`` to release 1.2's routed bank (final DEF 5c7eedd0,
run R74).
``flow/parasitics/fit_rc.py`` writes them to ``flow/rsp_bank/layer_rc.tcl``
with the method of the top's fit: layer values are a least-squares fit of
each net's extracted capacitance, and of its resistance less its cuts, to its
routed length on each layer, and wire values are each net class's extracted
totals over its estimated length. To fit the bank again, for example after a
change of outline, run::

   make fit-rc-bank FIT_RESULTS=<results folder of the routed bank> \
     FIT_SOURCE="<what that layout is>"

.. list-table::
   :header-rows: 1

   * - Fit (slow; fast capacitance is 0.88/1.12 of it)
     - Resistance
     - Capacitance
     - Residual per net, RMS
   * - Metal2 (with Metal1)
     - 1.003 ohm/um
     - 149.9 aF/um
     - capacitance 19.1%, resistance 22.5% over 18,847 nets
   * - Metal3
     - 0.533 ohm/um
     - 170.5 aF/um
     -
   * - Metal4
     - 0.458 ohm/um
     - 135.8 aF/um
     -
   * - Metal5
     - 0.451 ohm/um
     - 138.8 aF/um
     -
   * - clock wires, per um of estimated length
     - 4.169 ohm/um
     - 129.7 aF/um
     - capacitance 12.4% over 998 nets
   * - signal wires, per um of estimated length
     - 3.314 ohm/um
     - 159.9 aF/um
     - capacitance 26.3% over 17,849 nets

The layer fit is within 1.0% in summed capacitance and 7.2% in summed
resistance. As on the top, the residual of single nets is large because
short nets carry pin access that no length predicts and long nets detour.

The setup margin of the repairs behind the tree (``SETUP_SLACK_MARGIN``)
covers what the placement estimate misses on the data paths that the repair
decides on. To size it, release 1.2's routed cells were timed at slow twice (run R74),
once with the placement estimate from these values and once on sign-off's
extraction, and the worst path of each of the 1,000 worst endpoints of each
path group was compared where both sides start it at the same point (1,718
endpoints). The shortfall of an endpoint is sign-off's data path delay less
the estimate's.

.. list-table::
   :header-rows: 1

   * - Estimate, release 1.2's routed bank at slow
     - Mean shortfall
     - Exceeded at 5%
     - Exceeded at 1%
   * - fitted layer and wire RC (this flow)
     - -0.083 ns
     - 0.085 ns
     - 0.132 ns
   * - kit's rules at nominal, 2 ohm cuts (release 1.2's flow)
     - +0.066 ns
     - 0.247 ns
     - 0.298 ns

A negative mean means that the estimate reads the data path long on
average. The margin is the 1st percentile, rounded to 0.13 ns, so that at
most one near-critical endpoint in a hundred leaves the repair with less
slack at sign-off than it saw. Release 1.2's flow held 0.05 ns against a
shortfall of 0.298 ns. On the bank that this flow built (run R74) the same
comparison gives 0.091 ns at 1%, within the margin. ``HOLD_SLACK_MARGIN``
stays at 0.1 ns, which hold into the SRAMs' address and data pins needs at
sign-off, and is not taken from this fit.

SRAM timing
~~~~~~~~~~~

The fold reads a phase SRAM and captures DOUT on the next ``clk_core`` edge.
The period less 3% setup uncertainty leaves 6.93 ns, and DOUT takes
5.32 x 1.05 = 5.59 ns at the slow corner with derate. The remaining 1.34 ns
covers the capture flop's setup time (about 0.2 ns) and the clock spread
between the SRAM and the flop, so no logic may stand in front of that flop.
The expected slack at slow is about 0.9 ns, and sign-off timing at slow gives
the figure.

A profile read is launched on the ``clk_core`` edge in the middle of a
``clk_fab`` cycle, 7.14 ns before the next ``clk_fab`` edge. Less the
``clk_fab`` setup uncertainty (0.43 ns) and the OCV cost of the two trees
(0.30 ns at 3 ns insertion), 6.41 ns remain. DOUT takes 5.3 x 1.05 = 5.57 ns,
and the 0.84 ns left is about 0.1 ns short of a 4:1 select, about 800 um of
route to the fabric port and the setup time (0.3 ns short at 5.1 ns
insertion). The selected word is therefore registered on ``clk_core`` beside
the SRAMs, within the same budget as the fold's capture. The ``clk_fab``
register then takes it from a flop, with most of the 6.41 ns to spare.

The SRAMs' address and data inputs need about 0.9 ns of hold at slow, while
the flops that drive them share their clock and give only their clock-to-Q
delay. One delay cell a pin (sg13g2_dlygate4sd3_1, 16.3 um2) meets it. The
bank has 50 driven inputs on each of its four SRAMs, 200 cells or about 1% of
its cell area. The top has 75 on each, 300 cells or about 2%.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - What crosses
     - Scheme
   * - ``clk_smp`` to ``clk_core``
     - groups, tags, write pointer
     - 8-entry FIFO, Gray pointer through ``rsp_sync``, entries read under
       the synchronized pointer
   * - ``clk_core`` to ``clk_smp``
     - run level, read pointer
     - ``rsp_sync`` on the level, Gray pointer through ``rsp_sync``
   * - ``clk_ring`` and ``clk_core``, both ways, in the top and each bank
     - register requests and answers
     - request and acknowledge through ``rsp_sync``, data held until
       acknowledged
   * - ``clk_core`` and ``clk_fab``
     - fabric requests, read words, toggle flop
     - synchronous and timed both ways, no synchronizer
   * - reset ports into each clock that takes them
     - ``rst_*_n``
     - ``rsp_reset_sync``, asserted at once, released after two edges
   * - ``rst_smp_n`` into ``clk_core``, ``rst_core_n`` into ``clk_smp`` and
       ``clk_fab``, for the FIFO, broadcast and port logic
     - ``rst_smp_n``, ``rst_core_n``
     - ``rsp_port_reset_sync``, as data through two flops, asserted and
       released after two edges

Each asynchronous path is bounded by set_max_delay of one ``clk_core`` period
with set_false_path -hold. The delay bound keeps the bits of a Gray pointer
or a held word from arriving a cycle apart, and hold has no meaning between
asynchronous clocks.

Modes
~~~~~

The modes are ``func`` and ``shift``, each with its own constraints. In
shift, ``scan_en`` and ``scan_mode`` are 1 and every clock port runs at
25 MHz from the tester, in phase. The clock gates are forced on through
their test enable, and each synchronized reset follows its port, so the
tester controls every reset directly. Every port has 16 ns in and out in
shift. The tester holds the reset ports inactive while it shifts, so the
shift constraints hold them at 1 and the functional constraints time them.

Resets
------

Each clock has its own active-low reset port. A reset is asserted
asynchronously in its own domain and released through ``rsp_reset_sync`` in
every clock domain and every level that takes it. The banks take
``rst_core_n`` and ``rst_ring_n`` raw and synchronize them themselves.

Three resets also clear logic of another domain that keeps running:
``rst_smp_n`` the ``clk_core`` side of the sample FIFO, the broadcast and the
command port, and ``rst_core_n`` the ``clk_smp`` side of the FIFO, the fabric
port and the ``clk_fab`` toggle. Each of those domains takes the other reset
as data through two flops without a reset (``rsp_port_reset_sync``), and the
logic that both resets clear takes the AND of that synchronizer and the
domain's own reset synchronizer. The other reset then asserts there at a
clock edge, and no flop of a running domain, ``cmd_ready``, ``prf_ready``
and the broadcast valids among them, changes in the middle of a cycle. The
command unit sees ``rst_smp_n`` from the same port reset, so its ready falls
and its round closes at one edge.

The top samples each reset port with exactly one synchronizer in each clock
domain. A change of the port that meets a setup window may be taken an edge
late, and two synchronizers of one port could then disagree for an edge.
With one synchronizer, all logic of a domain sees the change at the same
edge, whichever edge that is.

Each bank synchronizes ``rst_core_n`` and ``rst_ring_n`` itself, so a bank
can leave either reset one edge before or after the top and the other
banks. Both resets assert asynchronously in every level at once, and
nothing passes between the levels in that edge. The top hands a slot to a
bank only while the bank's ``slot_ready`` is high, and the bank raises it
one ``clk_core`` edge after its own release. A ring frame reaches a bank's
node two ``clk_ring`` edges after the node before it took the byte, because
every node registers its input and its output.

A reset must be held for three periods of the slowest clock that synchronizes
it. Every synchronizer then samples it low on at least two edges, even when
the first edge falls in the metastability window of the asynchronous
assertion, and every pipeline and handshake of that domain clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized by
     - Slowest period (ns)
     - Minimum length
   * - ``rst_core_n``
     - ``clk_core``, ``clk_smp``, ``clk_fab``, ``clk_ring``
     - 40.0
     - 120 ns
   * - ``rst_smp_n``
     - ``clk_smp``, ``clk_core``
     - 8.0128
     - 25 ns (24.04 rounded up)
   * - ``rst_fab_n``
     - ``clk_fab``
     - 14.2856
     - 43 ns (42.86 rounded up)
   * - ``rst_ring_n``
     - ``clk_ring``
     - 40.0
     - 120 ns

``rst_core_n`` is long because the ring nodes must see it, to answer that
the core side gives no acknowledge and to drop a request in flight. The
ingress write side and the fabric port also take it, to clear the write
pointer and to hold ``prf_ready`` low.

``prf_ready`` falls at the second ``clk_fab`` edge after ``rst_core_n``
falls, so the fabric port takes reads at the first two edges. The logic
that serves a read (the ``clk_fab`` toggle, the ``clk_core`` phase and
write-slot flops, and the issued and data valids) takes the core reset two
``clk_fab`` edges after the port, by a two-flop delay of the output of the
same synchronizer (``core_reset_fab_n``), and leaves it with the port. So
every read taken before ``prf_ready`` falls, in flight at the fall or not,
is answered with its word, the last in the cycle after the fourth edge.
When the fall meets the setup window of the first edge, the synchronizer
takes it an edge late, ``prf_ready`` falls at the third edge and the serving
logic follows two edges later, so the last read, taken at the third edge,
is answered in the cycle after the fifth.
``prf_rvalid`` is cleared by ``rst_fab_n`` alone, through a ``clk_fab``
reset synchronizer of its own.

Flops that feed an SRAM or another clock domain that may still be running
take their reset synchronously, from the synchronizer of their own domain,
or hold data with no reset at all. Examples are the SRAM address, data and
enable flops, the FIFO's Gray pointers, the ``clk_fab`` request register and
the profile read word. An asynchronous reset edge then never changes an SRAM
pin or a crossing's data in the middle of a cycle.

No port accepts a transfer while the logic behind it is in reset.
``cmd_ready`` and ``prf_ready`` are driven low from the synchronized resets,
samples are dropped and ring bytes ignored. What each reset does alone is
given in the interface specification (What each reset does alone).

Power
-----

Power is measured on the standard cells alone, at the typical corner, on
each level's routed layout with its extracted parasitics, by the idle-ratio
script. The activity comes from the testbench's sustained workload run: the
load window is all four banks folding one slot each, and the idle window is
a stretch between rounds. Idle power must be at most 15% of load power at
each level. Release 1.3 also holds each bank to 28.59 mW under load, and the
top's own cells to 19.25 mW under load, 2.55 mW idle and a ratio of 13.5%,
all in the same run. Sign-off's figure on the whole workload must not rise
above release 1.2's (18.7156 mW for the bank, 96.2498 mW for the top), which
a goal in each sign-off configuration holds.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.2 (run R73) register clock pins took 54% of a bank's load power
and 39% of the top's. The load window is the fold, and in it the bank's
lanes, window store and code register never change, yet they were clocked in
every cycle: 15.0 mW of clock-pin power a bank. At the top, 88% of the
register clock pins were already behind a gate, but the FIFO's 632 storage
flops were clocked in every ``clk_smp`` cycle to write one entry in eight,
and between rounds the clock network took 56% of the idle power.

The leaf gates of the Clock tree section stop the clock of each such group.
Each gate's enable covers every load of the registers behind it. Where a
gate's enable equals the registers' own load condition, the registers load
without a hold multiplexer, so a fault in the enable shows at a port. The
lanes' gate also opens for their clear and their last add, and the lanes
keep their own enables, so a gate held open changes only power. The FIFO
entries take the running tag through an AND with the write strobe, because
without a multiplexer the tag's low bits would toggle their data pins
between writes (run R76).

The power by class and by unit of release 1.3 follows, from run R78
(``make power-study``), whose bank is the released one. The released top
(R81) has a new outline and routing, and its standard cells read
18.507 mW under load and 2.415 mW between rounds against R78's 17.926 and
2.370 mW. Figures are in mW.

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

.. list-table::
   :header-rows: 1

   * - Unit
     - Load
     - Idle
   * - bank fold
     - 5.366
     - 0.001
   * - bank clock network
     - 2.115
     - 0.313
   * - bank slot control
     - 0.634
     - 0.314
   * - bank correlator control, lanes and window store
     - 0.457
     - 0.003
   * - bank ring node
     - 0.138
     - 0.138
   * - top broadcast
     - 5.044
     - 0.001
   * - top clock network
     - 4.327
     - 1.512
   * - top ingress
     - 2.699
     - 0.438
   * - top command unit
     - 2.697
     - 0.019
   * - top scan lockup latches
     - 1.521
     - 0.019
   * - top profile control and writer
     - 1.322
     - 0.134
   * - top ring node
     - 0.143
     - 0.138
   * - top search, result queue, registers, reset synchronizers
     - 0.174
     - 0.109

The bank's figures are those of ``g_bank[0]``. The four banks differ by
under 0.6%.

The idle ratio
~~~~~~~~~~~~~~

A cut in load power alone raises the idle ratio, so the top's idle power
must stay at most 0.135 times its load power. The command unit's slot and
result registers (1.73 mW of clock-pin power in the load window, R73) are
left ungated for that reason: they work only under load, and gating them
would take the top's ratio over 15%. Every gate that acts between rounds
(the tag counter's upper bits, the profile port's read data and request
address, the ring node's read value) landed with the FIFO's entry gates,
which act under load only.

Between rounds every clock keeps running, but only these toggle:

- the clock trees up to the root and leaf gates,
- the ungated branches, which are the tag counter's low four bits, the FIFO
  pointers and their synchronizers, the overflow count and its
  synchronizer, each bank's slot register, state control and ring request
  flop, the reset synchronizers and the gate enables,
- the ring nodes on ``clk_ring``,
- the fabric port's control flops on ``clk_fab``.

The overflow count keeps its clock, because release 1.3's testbench did not
fill the FIFO, so a fault in a gate of its own would not have shown. From
release 1.3.1 the ``fifo_reset`` run fills it (DR-38).

Margins
~~~~~~~

The recovery keeps sign-off's setup slack at least +0.10 ns at each level,
in flat timing too, so that a later ECO has room. No stage trades slack for
power: the gates remove hold multiplexers, so a routed bank holds 377,769 um2
of cells against release 1.2's 383,016 um2 (R78, R71), and they add no logic
on a timed path but their enables, which come from registers. A sizing stage after routing, had it been needed, would stop at
0.13 ns on the flow's routed slow timing, the 0.10 ns target plus the up to
0.025 ns by which the flow reads capture clocks late (R69), rounded up.

Scan
----

Every flop is a scan flop. Flops are swapped after the floorplan and stitched
by location after global placement, by the project's own database script.
Each bank has four chains. The top has 16, and chain 4b + i runs through top
flops, bank b's chain i and more top flops, between ``scan_in`` and
``scan_out`` on the south edge. Each ``scan_out`` is gated by ``scan_en``.
Every top chain starts with a share of the ``clk_core`` flops, which take
bank b's chain in their middle, and goes on through a share of the other
domains' flops. So each ``scan_in`` meets a ``clk_core`` flop, the clock
that times it in functional mode, and the hops into and out of the banks
stay on ``clk_core``. The lockup latch behind each bank takes the clock of
the ``clk_core`` flop that it feeds, so that it stops behind that flop's gate
between rounds.

A lockup latch (sg13g2_dllrq_1) stands at each point where a chain changes
clock domain or crosses a partition edge. No chain ends on a synchronizer's
first stage, so that a first stage's output never leaves its synchronizer
for a lockup latch, a partition edge or a port.

Floorplans
----------

Utilization is the area of a level's standard cells and SRAMs over its core
area less the hardened partitions, measured after global placement of the
scan netlist by the utilization script. The sizes below are estimates, at
about 20 um2 a cell, and the script's figures are in the run records in
runs/.

Bank
~~~~

The bank is a 2:1 landscape outline at 52%. Its content is 16,000 cells of
about 20 um2 (320,000 um2) and four SRAMs of 702.83 x 136.97 um
(385,000 um2), 705,000 um2 in all. At 52% that needs 1,356,000 um2, so a
core of h x 2h with h = 823 um, about 1,650 x 825 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - phase SRAMs
     - two rows of two along the south edge, all mirrored (MX) so that their
       pins face north
   * - lower row's fold datapath
     - a channel of about 60 um between the rows
   * - upper row's fold datapath
     - just north of the upper row
   * - correlator lanes, window store, slot control, ring node
     - the north part
   * - every port
     - centered on the north edge

Two SRAMs side by side with 40 um between them take 1,446 um of the 1,647 um
width. The two rows and the channel take 334 um of the 823 um height.

Top
~~~

The top is a 1.6:1 landscape outline at a 54% target, with the banks in a
2x2. The two northern banks are mirrored (MX), so every bank's port edge
faces a central east-west band. A plain channel of at most 40 um separates
the western banks from the eastern ones. Banks 0 and 1 form the southern row
and banks 2 and 3 the northern one, each row west to east. Every ring hop
runs between two port edges in the band, so the hop from bank 1 to bank 2
crosses the band once, which clk_ring's 40 ns period allows.

.. list-table::
   :header-rows: 1

   * - Part of the band
     - Contents
   * - west end
     - ingress FIFO, beside the sample pins
   * - middle
     - command unit, first-path search, result queue, ring head
   * - east end
     - the profile SRAMs (784.48 x 118.78 um) in a 2x2, the lower row
       mirrored (MX) and the upper row not, so that all pins face a channel
       between the rows that holds the profile control, beside the fabric
       and MAC pins

The top's own content sets its core. With the four bank dies of area B and
the top's cells and SRAMs of area C, the core is C / 0.54 + B at 1.6:1, and the
channel between the bank columns is what the width leaves after two bank
dies. For release 1.2, whose RTL carries FLOOR, C is 800,120 um2 (427,398 um2
of cells after global placement of the scan netlist, 372,722 um2 of SRAM) and
a bank die is 1,722.72 x 880.74 um, so the core is 3,474.72 x 2,169.72 um
(the outline script's 54.2%, 54.4% measured after global placement, run
R68), the channel 29.28 um and the band 408.24 um high. The die is
3,515.04 x 2,215.08 um. The outline script counts C from the netlist before
placement, rounds the width up to a site and the height down to a row, and
stops when the channel is over 40 um or under what the south ports
need.

The 54 south ports (ring, ``clk_ring``, ``rst_ring_n`` and scan) cross the
channel to the band on the vertical layers Metal2 and Metal4, each on a
0.48 um pitch. At 70% of their tracks, which is what Metal2 keeps after its
global-route adjustment, the two layers carry 2.92 tracks per um, so the
channel must be at least 54 / 2.92 = 18.5 um wide. No cell is placed in it,
because the bank halos cover it.

The first estimate of the top's content was 0.93 of a bank's, which with full
40 um channels held the top to about 43%. At RTL freeze the ratio is 1.055
(799,522 um2 against a bank's 757,851 um2), so 54% fits with a channel under
40 um.

Clock entry
~~~~~~~~~~~

Each bank's ``clk_core`` pin is driven by the top's tree through a buffer at
the pin, whose edge sets the delay of the bank's own tree. Up to release 1.3
the bank's clocks stood in the middle of its port row. In the eastern banks
that put the pins under the western column of profile SRAMs, 30 um from its
edge and with no row nearer than the channel between the SRAM rows, so the
pin buffers of banks 1 and 3 stood 155 to 163 um away and those banks ended
0.13 to 0.16 ns late (run R79).

Release 1.4 fixes the pin's place instead. The bank's clocks block now
stands between the broadcast and slot blocks, 86 um west of its old place,
so that in the eastern banks ``clk_core`` lies at x = 2,567.5 um, in the
middle of the 200 um gap between the SRAM columns (2,487.5 to 2,687.5 um).
The gap stays clear of cells for the eastern banks' buses, except for a
strip of rows 50 um deep along each bank edge (``CLOCK_ENTRY_STRIP``), and
the rows come within 6 um of the banks' port edges (``BANK_EDGE_HALO``)
while the SRAMs keep their 20 um halo as blockages. Every bank's pin buffer
then stands 16.7 um from its pin, all four sg13g2_buf_8, and the four banks
need the same delay ahead of them (runs R91, R92).

The other fixes were weighed against the top's data flow and rejected:

- Moving the clocks block to the end of the port edge that faces the centre
  line, with the western banks mirrored (MY, R180), puts all four pins near
  x = 1,750 um, which is under the western SRAM column as well. It would
  also reverse the western banks' port order, so that their window and ring
  blocks face away from the search and ring head in the band's middle, and
  their scan pins away from the channel where the chains enter.
- Moving the profile 2x2 east cannot clear the pins. The columns and their
  gap already reach the core's east edge within 20 um, and a 2x1 or 1x4
  arrangement does not fit the band's 408 um height beside the logic.

The bank's ports keep their edge and the order of the broadcast, slot,
window, ring and scan blocks, and only the clocks (four pins) and the slot
block move, by 86 um and 17 um. The broadcast and window buses still reach
the band through the gap and beside the SRAMs as before, the fabric port on
the east edge and the profile control in the channel between the SRAM rows
are untouched, and the scan pins keep the east end of the port row, where
the chains pass between banks. No orientation changes, so the banks' views
and the floorplan check keep R0 and MX.

The profile SRAMs' clock pins are compared with the registers that capture
their read data (``u_profile.data``) behind the tree. A pin that arrives
late by more than its chain's step moves up its own chain to the net of the
same polarity whose arrival is nearest the registers' mean, and the leaf
cells left without a load are removed. On the placement estimate of R91 the
four pins lay within 0.02 ns of the registers, and none moved. The flat
skew check prints each SRAM's offset from its registers on sign-off's
extraction.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Pins
     - Count
   * - top, west
     - samples, ``clk_smp``, ``rst_smp_n``
     - 51
   * - top, east
     - commands, results, profile port, ``clk_core``, ``rst_core_n``,
       ``clk_fab``, ``rst_fab_n``
     - 181
   * - top, south
     - ring, scan, ``clk_ring``, ``rst_ring_n``
     - 54
   * - bank, north
     - every port
     - 205

The banks block Metal1 to Metal5, so the shortest way from the south edge
to the band is the channel between the southern banks, and the south pins
sit at its foot. The west and east pins sit within the band's
height, which gives the east edge a pitch of about 2.4 um.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Use
   * - Metal1
     - bank and top
     - standard-cell rails
   * - Metal5
     - bank and top
     - horizontal straps, which also cross the SRAMs' vertical Metal4
       supply pins
   * - TopMetal1
     - bank and top
     - vertical straps, which carry the bank's supply pins
   * - TopMetal2
     - top
     - horizontal straps, joined to the banks' TopMetal1 pins by a macro
       grid

Static IR drop is at most 3% per rail in all. The top's drop at a bank's
supply pins adds to the drop inside the bank, so the limit is shared as 1.5%
in the bank and 1.5% at the top.

The rails reach TopMetal1 through via stacks where the vertical straps cross
them. The top's Metal5 straps lie in the middle of a row, clear of both
rails, because a stack cannot pass a strap of the other net. Straps over a
rail's edge cut one rail in five of each net off from its stacks, and those
rails were fed only from the core's edge, 1.6 mm from the middle of the band
(run R26: 4.2% drop on VDD).

Signals route on Metal1 to Metal5 at both levels. TopMetal1 and TopMetal2
carry power only.

Hold buffers
------------

Hold buffers, the buffer and delay cells that hold repair adds, are at most
10% of each level's standard-cell area. The gated and ungated branches part
at the roots, so hold is expected to fail at the fast corner on the
crossings below. The hold-buffer script reports the area in these classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - SRAM pins
     - flops into SRAM address, data and enable pins
   * - sample broadcast
     - ingress read side to the banks' ``bc_*`` pins
   * - window buses
     - the banks' ``win_*`` pins to the search, and the grant back
   * - fabric crossing
     - ``clk_core`` and ``clk_fab``, both ways
   * - scan hops
     - chain hops between partitions and domains, through lockup latches
   * - other
     - every other path

Spare cells
-----------

From release 1.4 each level carries spare cells, so that a functional fix
after the base layers are made can be taken in the metal and via layers
alone, and checked by sign-off's [frozen] check with ``base_layers`` kept.

Group content
~~~~~~~~~~~~~

A group must build, near any register of its level, one new register bit
with an enable and about ten gates of logic, and close its hold and antenna
rules without a new cell. Both levels' placed netlists are all scan flops of
one type (sg13g2_sdfrbpq_1, 3,553 in a bank and 4,692 at the top), and their
logic is led by AOI22, inverters, NAND2, OAI21, XNOR2, XOR2 and NOR2. A
group therefore holds the cells below, all in one row.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - sg13g2_sdfrbpq_1
     - 1
     - the new register bit, with reset and scan like every other flop
   * - sg13g2_inv_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2, 1, 1
     - inversions, decodes and the enable
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1, 1
     - a hold-or-load term (an enable) in one cell
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1, 1
     - compares and parity
   * - sg13g2_mux2_1
     - 1
     - a select, or the enable as a multiplexer
   * - sg13g2_buf_2
     - 1
     - a buffer, and the clock buffer of a far tap (the bank tree's leaf type)
   * - sg13g2_dlygate4sd3_1
     - 1
     - about 0.9 ns of hold, enough for an SRAM address or data pin
   * - sg13g2_antennanp
     - 1
     - a diode for a long new route
   * - sg13g2_tielo, sg13g2_tiehi
     - 2, 2
     - the gates' tied inputs, eight to a tie cell

A group is 214.1 um2 and 54.2 um long. Its 27 inputs (the flop's five, the
gates' 21 and the diode) are tied, eight at most to a tie cell because of the
kit's fanout limit of 8, and the outputs are left open. A fix then takes a
gate by connecting its inputs to new nets and its output to a load, and
moves the freed tie loads to the group's other ties. The gates and ties are
dont_touch. The flop is not, because a dont_touch flop stops the tree
builder, and its clock and data pins are tied low, so neither the tree
builder nor the scan stitcher takes it. Instance names start with
``spare_gNN_``, and the tie nets end in ``_out``.

Placement
~~~~~~~~~

The groups are created in the floorplan stage, after the rows are cut and
before the grid, so that global placement, the scan stitch and the
utilization measurement all see them. Their places come from a staggered
lattice over the extent of the level's rows: ``SPARE_ROWS`` rows of lattice
points, the first and last on the extent's edges, with ``SPARE_COLUMNS``
points in the even rows and one fewer, half a column over, in the odd rows.
Each point takes the nearest free row stretch within half a pitch, outside
the keep-outs below and 5 um clear of other groups. A point with no such
stretch (over a macro) gives its group to the free place farthest from the
groups placed so far. The keep-outs are:

- a 30 um strip along each die edge that carries pins, because the ports are
  placed after the groups;
- 30 um around the pins of each macro edge (the SRAMs' pin edges, and each
  bank's port edge at the top);
- the hard placement blockages (the top's SRAM halos and column gap).

The macro halos' soft blockages are not keep-outs, because the cells that
serve the SRAM pins (ties, hold delays) are legalized into them.

The distance rule is that every standard-cell site lies within 200 um
(Manhattan) of a group's centre. A point of the lattice covers every site
within half a column (horizontally) and half a row pitch (vertically), so an
unclipped lattice bounds the distance by half the column pitch plus half the
row pitch. With the stagger and the clipping the spare report measures the
real figure. The budget is about 2% of the standard-cell area, and never
over 2.5%.

.. list-table::
   :header-rows: 1

   * - Level
     - Lattice
     - Groups
     - Pitch, x and y
     - Spare area
     - Share at global placement, routed
     - Farthest site
   * - rsp_bank
     - 6 rows of 7 and 6
     - 39
     - 283.6, 171.6 um
     - 8,349.9 um2
     - 2.24%, 2.18%
     - 168.5 um
   * - rsp_top
     - 4 rows of 10 and 9
     - 38
     - 381.8, 130.8 um
     - 8,135.8 um2
     - 1.9%, 1.66%
     - 180.3 um

In the bank ten lattice points fall on the SRAMs, and their groups go to the
middle column between the SRAMs and to the channel between the SRAM rows.
When the halos' soft blockages still counted as keep-outs, no group could
stand in that channel, and its western end lay 364 um from a group (run
R89).

Clock taps
~~~~~~~~~~

A new flop must be clocked without a new cell, and the kit's fanout limit of
8 holds on clock nets. The tree builder's leaves at both levels hold at most
eight sinks and most hold three to six, so a group's tap is the nearest clock
net that a cell drives and that has fewer than eight loads. A flop within
100 um of its tap joins it directly. A farther flop joins it through the
group's sg13g2_buf_2, which drives 300 um of wire and a flop within the slew
limit, so a tap may lie up to 300 um away. In the bank the SRAM rows and
the upper corners hold few registers, so 12 of its 39 groups tap through
their buffer, the farthest 274 um away, and one group of the top's 38 does
(R92). The spare report lists every group's tap, its loads and its
distance.

Outlines with the spares
~~~~~~~~~~~~~~~~~~~~~~~~

Both outline scripts add the groups' area (the lattice's count times
214.1 um2) to the content before dividing by the target, so the outlines
are again at exactly 52% and 54%.

.. list-table::
   :header-rows: 1

   * - Level
     - Content before the spares
     - Spares
     - Core
     - Die
     - Ceiling, room
   * - rsp_bank
     - 750,756 um2
     - 8,350 um2
     - 1,701.60 x 858.06 um
     - 1,721.76 x 880.74 = 1,516,423 um2
     - 1,520,000, 3,577 um2
   * - rsp_top
     - 783,652 um2 and four bank dies
     - 8,136 um2
     - 3,471.84 x 2,169.72 um
     - 3,512.16 x 2,215.08 = 7,779,715 um2
     - 7,800,000, 20,285 um2

The bank's content is its cells with scan (324,763 um2), what arrives
before global placement (40,926 um2) and its SRAMs (385,067 um2). The top's
is 391,763, 19,167 and 372,722 um2. The cell counts compared with the
specification's estimates are those without the spares (the 663 spare cells
of a bank and the 646 of the top are listed beside them).

The spare report (``make spare-report``, in ``make signoff``, and ``make
spare-report-bank`` on the bank's globally placed DEF in CI) fails on a
group missing or moved from its planned place, an unplanned spare cell, a
site over 200 um from a group, a share outside 1.5% to 2.5%, a tie over
eight loads, a group without a tap within 300 um (judged once the tree is
built), or a die over its ceiling. ``make spare-report-bad`` shows it failing
on a bank with one spare cell moved and another removed.

ECO 1: threshold floor
----------------------

Release 1.1 adds a floor to the first-path threshold, as a functional ECO on
release 1.0's routed top. The threshold follows the noise floor alone in 1.0,
so in a quiet channel it is a few magnitude steps and one noise tap ahead of
the first path can be taken as the leading edge. FLOOR, in bits 15:8 of the
top register THRESHOLD, raises the threshold to at least 16 times its value
(see Search in the interface specification). The banks are not touched.
Release 1.2 carries FLOOR in its RTL and is built from synthesis, so this
section records how release 1.1 was made (commit 43fe368). The file and
target names below are those of that commit; on main the same scripts are
the block's general ECO flow, described at the end of this section.

Function
~~~~~~~~

The patch ``eco/eco1-rtl.patch`` changes four modules that only the top
instantiates:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``rsp_top_registers``
     - 8-bit register ``floor``, written with the factor from bits 15:8, reset 0, read back in bits 15:8
   * - ``rsp_top``
     - wires ``floor`` from the registers to the search
   * - ``rsp_search``
     - ``threshold_floor`` takes ``floor`` with the threshold factor at the window's first tap
   * - ``rsp_peak_edge``
     - ``threshold`` takes the larger of the clamped product and ``threshold_floor`` times 16

With FLOOR at 0 the larger value is always the clamped product, so every
result and register read equals release 1.0's. The package, the ring node
and every bank module are unchanged, so the bank's netlist, layout and
sign-off are release 1.0's.

Patch size and targets
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the released settings. The synthesizer
restructures logic far from the change as well: 2,887 register inputs
outside the patch have cones of another structure but the same function. The
ECO therefore copies only the cones of the registers that the patch changes,
which ``eco/eco1-registers.txt`` names (``threshold`` in the peak and edge
unit, and ``access_read_data`` bits 15:8), and of the 16 new flops. Sign-off's
equivalence check proves the result against the patched synthesis register
by register, so a register left off that list fails there.

``make eco1-patch`` gives the patch's size from the two netlists alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - new flops
     - 16
   * - changed register inputs
     - 26
   * - copied combinational cells
     - 288
   * - released nets that the copied cones read
     - 125
   * - released cells that only the replaced cones use
     - 123

The targets of ``signoff/rsp_top_eco1.toml`` follow from these counts. Repairs
on release 1.0 added 25% to the synthesized cell count (rebuffering, slew,
fanout, capacitance and hold buffers), and the same share is allowed here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - at most 380
     - (288 + 16) x 1.25
   * - ``cells_removed``
     - at most 154
     - 123 x 1.25, the dead cells and the buffers on their nets
   * - ``cells_resized``
     - 0
     - released cells keep their sizes
   * - ``cells_moved``
     - 0
     - released cells keep their places
   * - ``nets_rerouted``
     - at most 925
     - (288 + 16 + 125 + 3 x 16 + 16) x 1.25 nets with a changed pin, and half again for the router's repairs around them

Copying the cones
~~~~~~~~~~~~~~~~~

``flow/eco1/cones.py`` compares every register input, macro input and output
port of the two netlists by a structural hash of its fan-in cone. Cones end at
registers, latches, clock gates, macros, ports and constants, buffers are
transparent and inverter pairs cancel. For each listed register whose cone
changed, and for the data input of each new flop, it writes the cone's cells
with their connections. A leaf is named by its register or port, which keep
their names between the netlists, while gates and nets get new names
(``eco1_cell_*``, ``eco1_net_*``).

The stage (``flow/eco1/stage_edit.tcl`` and ``stage_route.tcl``) then works on
the released routed database:

1. It opens an incremental session of the global router, makes the copied
   cells and the new flops (as sg13g2_sdfrbpq), and moves each changed
   register input onto its new cone.
2. It sweeps cells whose outputs have no load left, back from the old nets,
   with the antenna diodes on those nets.
3. Each new cell goes to the mean place of the cells on its nets, repeated
   until the places settle, and is legalized with every released cell
   locked.
4. Each new flop takes its clock, reset and scan enable from the nearest
   released register on the same nets in the patched netlist. For the clock
   that neighbour must sit on a leaf with fewer than eight sinks, the tree's
   fanout limit, so the tree is extended and not rebuilt.
5. Each new flop goes into the chain of the nearest flop of its clock domain,
   ahead of that flop, and the chain record is rewritten.
6. Every released cell and unchanged net is marked dont_touch, and the
   repairs (slew, capacitance, fanout, setup with 0.45 ns in hand, hold with
   0.1 ns) work on the changed nets alone. Every net that the ECO made or
   changed then gets a non-default rule of twice the spacing on Metal4 and
   Metal5, where the clock trunks run, and the session's end routes them
   globally.
7. The router wires the changed nets, antennas are cured as in the flow, the
   rows are filled again and the database, DEF, GDS and both netlists are
   written.

The frozen table of the configuration starts from the released top as make
rebuilds it, and keeps ports, pins, pin order, outline, placement and clock
tree. Its exceptions are the 16 new flops, which join the tree as sinks, and
the swept cells by name. Before sign-off, make compares that list with the
stage's own sweep list.

Registers pair by name. Where the form of the RTL around a register changes,
the synthesizer gives it another kind tag (``$_DFF_P_`` for ``$_DFFE_PP_``),
so cones.py pairs registers without the tag and the patch uses the released
name.

With ``ECO1_REUSE=1`` the cones may also take nets of the released routed
netlist that compute the same function. cones.py simulates the routed
netlist and the patched one under the same random words at the registers,
ports and macro outputs, 8,192 patterns of which three quarters are sparse or
dense, so that rare cases such as a product below 4,096 are reached, and
takes a cone net from a routed net with equal words and the same leaves;
repeated functions inside the patch are copied once. Sign-off's equivalence
check proves any result. The release does not use it (R59, below).

Clock skew
~~~~~~~~~~

The flat skew had 0.03 ns of margin at slow in 1.0 (DR-25), and the ECO is
to leave it. Its latest pins are the profile SRAMs' clocks. New wires beside
the released clock nets on that branch add coupling: in R57 one new net ran
84 um beside the leaf net that feeds the profile control's clock gate, and
the branch came 3.2 ps later. The rewired clock nets themselves were not the
cause, and routing the clock nets first or holding the new routes to Metal2
and Metal3 did not help. Twice the spacing for the ECO's nets on Metal4 and
Metal5 leaves 0.8 ps and moves few released wires (R61).

Utilization
~~~~~~~~~~~

Utilization is measured after global placement, which an ECO does not
repeat. The check on the ECO'd top adds the cell area that the ECO adds to the
routed layout (new cells, with the repairs' buffers, less swept cells) to
release 1.0's figure. Release 1.0 is at 54.38%, which leaves 1,777 um2 to
54.5%, and the 16 scan flops alone take 1,016 um2 of it.

Three attempts missed the half point:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - Copied, swept cells
     - Setup (routed)
     - Added, utilization
   * - R57
     - the patched cones copied whole
     - 288, 125
     - met (+0.205 ns at sign-off)
     - 2,620 um2, 54.6%
   * - R59
     - cones that reuse routed nets of equal function
     - 173, 43
     - -0.890 ns
     - 3,850 um2, 54.6%
   * - R60
     - RTL with release 1.0's next states kept as nets, the floor behind them
     - 123, 0
     - -0.848 ns
     - 2,881 um2, 54.6%

The synthesizer builds the floor into the adder of the noise product, so
R57's copy of ``threshold``'s cone is twice the size of the cone it replaces.
The smaller forms put an 8-bit compare and select behind the released adder,
which adds about 1 ns to a path that the repairs, held to the changed nets,
can't win back, and their buffers outweigh the saving. With 1,016 um2 of
flops and about 900 um2 of logic as synthesized, the ECO can't stay within
the half point on the frozen outline; the miss stood in signoff/pending of release 1.1 and
release 1.1 is not signed off while it does.

ECO 2: read-only answer
-----------------------

Release 1.4.1 changes the register ring's answer with the spare cells alone,
on release 1.4's routed bank and top, as a metal-only change. A write to a
read-only register (ID and STATUS at the top, STATUS in a bank) is answered
with status 3 and the register's value, and ID reads 0x52535002 (see Register
ring in the interface specification). Release 1.4 answers such a write with
status 0. Every cell keeps its master and place, and only metal and via
shapes change. The routed balance fix of commit 1e25e13 (R96) changes the
top's clock tree, so it stays out of this frozen flow and waits for the next
full layout.

Function
~~~~~~~~

``eco/eco2-rtl.patch`` gives the ring node a parameter, ``READ_ONLY``, with a
bit for each address that the node's registers hold read-only: 0x00 and 0x03
at the top, 0x08 in a bank. The decode sits on the ring side. It reads the
request's held address and direction, the synchronized acknowledge and the
captured ``read_exists``, so it adds no flop, crossing or clock sink (DR-E2).
When the node leaves RING_REQUEST with a done answer to a write of such an
address, the answer's header carries status 3 in place of 0. The stored
``answer_status`` stays RING_DONE, so the four data bytes follow as for a done
answer, and the register block, which ignores a write to these addresses
already, is not touched. Only bits 6 and 5 of ``ring_out_data`` change their
next state at the ring node. At the top the package's ``TOP_ID`` becomes
0x52535002, which changes the next state of bits 1 and 0 of
``access_read_data`` in the register block.

The patched testbench (``eco/eco2-bench.patch``) checks the new answers
against its own copy of the registers, and ``make eco2-lockstep`` compares the
patched RTL with release 1.4's port by port. The reference model holds no
register ring, so it needs no patch.

Patch on the spares
~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the release's scripts, and that netlist is
the functional reference of each ECO configuration (``files.synth``). The new
next states of the changed registers are written as spare gates on nets of
the routed release, in ``eco/eco2-bank.eco`` and ``eco/eco2-top.eco``, one pin
connection a line. Each uses a decode that the release already has (the
register block's address compares, the RING_REQUEST state and the
synchronized acknowledge). In a done answer to a write both old header bits
are 0, and the ID's old bits 1:0 are 0 and 1, so an XOR or XNOR with the
select sets them. Sign-off's equivalence check proves each changed layout
against the patched synthesis register by register.

.. list-table::
   :header-rows: 1

   * - Level
     - Group, distance to the changed flops
     - Spares used
     - Function
   * - ``rsp_bank``
     - 31, 32 um
     - NAND2, NOR2, INV, AOI21 (as NAND2), OAI21 (as NOR2), XOR2, MUX2
     - write of STATUS seen acknowledged, header bits 6 and 5
   * - ``rsp_top``
     - 2, 142 um
     - OAI21, NAND2, NOR2, AOI21 (as NAND2), XNOR2, MUX2
     - write of ID or STATUS seen acknowledged, header bits 6 and 5
   * - ``rsp_top``
     - 36, 107 um
     - NOR2, NAND2, XOR2, XNOR2
     - read strobe at ID, ``access_read_data`` bits 1 and 0

No base gate loses its loads. The gates that drove the changed flops' D pins
now drive a spare's input, and no cell is swept. The used spare inputs leave
their group's ties, and each tie keeps at least one load: a tie with none would
count in sign-off as a removed cell and its net as one more rerouted net. The
nets that the change connects are these:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare outputs
     - Release nets with a pin moved on or off
     - Tie nets
     - Total, the goal on ``nets_rerouted``
   * - ``rsp_bank``
     - 7
     - 7
     - 3
     - 17
   * - ``rsp_top``
     - 10
     - 13
     - 6
     - 29

Route with every other wire held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A detailed route of the whole database moves neighbours and clock trunks,
whatever their wire type or dont_touch, and sign-off's frozen ``clock_tree``
compares cells, places and sinks but not wires (DR-E1). The stage therefore
works in three steps on the release's final DEF:

1. ``flow/eco2/edit.tcl`` makes the patch's connections and takes the wires
   off each net whose pins changed. It refuses a changed output pin on a cell
   of the release and a net left with one pin.
2. ``flow/eco2/route.tcl`` reads that DEF into a scratch session, turns every
   other net into special wiring with its own shapes, and routes the changed
   nets globally and in detail on Metal2 to Metal4, with a rule of twice the
   spacing on Metal4 and Metal5. In the bank it also blocks, on each of those
   layers, the area that release 1.4's LEF abstract leaves free, because the
   top routes over a bank there. Antennas are checked on the result.
3. ``flow/eco2/splice.py`` copies the changed nets' wiring into the edited DEF
   and fails on any router violation that touches them. The held wires beside
   the blocked area are reported as the scratch session's own faults.

Every other net's text in the DEF is that of the release. ``make
clock-wires`` compares every clock net of each level with the start wire by
wire, and ``make changed-layers`` lists the layers whose shapes differ, for
each level and, since the top's GDS holds the four banks, for the whole top
(DR-E5). The stage then checks hold through the changed nets at both corners
and in both modes against 0.03 ns. A hold or antenna miss stops it, to be
mended in the patch with the group's delay cell or diode. The layers expected
to change are the routing layers Metal2 to Metal4 and the vias Via1 to Via3
below them: the new wires and vias, and the old wires of the nets whose pins
moved. Metal1 changes only where a Via1 pad lies outside a pin.

The bank is changed once. Its LEF is written again and compared with release
1.4's (``flow/eco2/abstract.py``): the size and pins must be equal and its
obstructions must need no area outside the release's. The release's LEF then
stands as the changed bank's abstract, with the new GDS and Liberty views,
and the top's ECO reads them. The top's configuration points its ``rsp_bank``
macro at these views and at the bank ECO's sign-off run (DR-E3).

Results
~~~~~~~

The working build R100 signed off both ECO configurations with no cell
added, moved, resized or removed, 17 and 29 nets rerouted, every clock net
equal wire for wire, and setup, hold, flat timing, skew, insertion, power,
idle ratio, hold buffers, IR drop, utilization and die area as in release
1.4 (runs/r100_eco2_working.rst). The bank's first route needed Metal4
outside the released abstract (R97, DR-53), and the top's first patch left
a tie unloaded (R98, DR-54).

Figures from runs
-----------------

The figures below come only from runs, and the run records in runs/ give
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
   * - ``rsp_bank`` cells at 16 and 32 lanes, window store choice
     - trial synthesis
   * - cell counts, slack, hold, utilization
     - each level's flow run and its sign-off
   * - skew and insertion, flat at slow and fast
     - skew script
   * - hold-buffer area by class
     - hold-buffer script
   * - idle ratio
     - idle-ratio script on the workload run's activity
   * - slot latency and lanes
     - the testbench's workload run

ECO flow
~~~~~~~~

The ECO flow changes the released routed top rather than building a new one.
You give its inputs on the make command line, because the repository keeps
none of them. ``ECO_FLOW_RTL_PATCH`` names the patch of rtl/, and
``ECO_FLOW_EXTRA_PATCHES`` can name further patches of model/, tb/ or tests/.
``ECO_FLOW_REGISTERS`` names the list of registers whose next state the patch
changes. ``ECO_FLOW_SIGNOFF`` names the ECO's sign-off configuration, which
``signoff-eco``, ``eco-checks`` and ``eco-views`` need. By default the ECO
applies to the top that the same checkout builds, and make builds that top
first. The ``ECO_FLOW_RELEASE_*`` variables can name another release's
synthesized netlist, routed database, routed netlist, scan chain record and
final DEF, and all five must then be given. A target stops before any work
when an input that it needs is missing.

``make eco-final`` applies the patches to a copy of the sources in
build/eco/src, synthesizes the patched RTL, and copies the changed cones into
the released routed database, where they are placed, stitched, repaired and
routed. ``make signoff-eco`` then compares the stage's sweep list with the
configuration's frozen exceptions and signs off the result. ``make
eco-checks`` runs the project's checks on the ECO'd layout, and ``make
eco-views`` writes its hand-off views. ``make signoff`` runs no ECO target,
and ``make views`` writes the ECO'd top's views only with ``VIEWS_ECO=1``.
``ECO_FLOW_REUSE=1`` lets the cones take routed nets of equal function. The
flow last ran from commit 43fe368 as ECO 1, which added FLOOR to release
1.0's routed top for release 1.1. It has not run on release 1.2, whose
extraction and clock balance (Clock tree and Parasitics above) the stage's
own repairs do not yet use.

Bismuth-RSP interface
=====================

Bismuth-RSP times the UWB replies of up to 32 responders in one ranging round.
You open a round, arm up to four correlator banks per slot with one slot
descriptor each, stream the receiver's samples into ``smp_*`` and collect one
result word per slot from ``res_*``. The correlation window behind each result
can be read back from the profile store over ``prf_*``, and the per-bank codes
and the search settings are written over the register ring.

This document gives what you see at the pins of ``rsp_top`` and, for
integration of the hardened bank, at the pins of ``rsp_bank``. Every number
that a testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Ports timed on it
   * - ``clk_core``
     - 140 MHz
     - ``cmd_*``, ``res_*``
   * - ``clk_fab``
     - 70 MHz, ``clk_core`` divided by two, rising edges aligned
     - ``prf_*``
   * - ``clk_smp``
     - 124.8 MHz, asynchronous
     - ``smp_*``
   * - ``clk_ring``
     - 25 MHz, asynchronous
     - ``ring_*``

Each clock has an active-low reset port (``rst_core_n``, ``rst_fab_n``,
``rst_smp_n``, ``rst_ring_n``). A reset asserts asynchronously in its own
domain and is released through a two-flop synchronizer in every clock domain
that takes it, so its effect ends two or three edges of that domain's clock
after the port rises. Where a reset also clears logic of another running
domain (``rst_smp_n`` the ``clk_core`` side of the sample FIFO, the broadcast
and the command port, ``rst_core_n`` the ``clk_smp`` side of the FIFO and the
fabric port), it enters that domain as data through two flops, so it asserts
there at the second edge of that domain's clock after the port falls, or the
third when the fall meets the first edge's setup window. In the top each
reset port is sampled by one synchronizer in each clock domain, and logic
that two resets clear takes the AND of both synchronizers' outputs, so all
of a domain's logic sees a change of a reset port at the same edge.
A reset must be held low for at least the minimum length below, which covers
three edges of the slowest clock that synchronizes it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clocks that synchronize it
     - Minimum length
   * - ``rst_core_n``
     - ``clk_core`` (top and each bank), ``clk_smp``, ``clk_fab``, ``clk_ring`` (top and each bank)
     - 120 ns
   * - ``rst_smp_n``
     - ``clk_smp``, ``clk_core``
     - 25 ns
   * - ``rst_fab_n``
     - ``clk_fab``
     - 43 ns
   * - ``rst_ring_n``
     - ``clk_ring`` (top and each bank)
     - 120 ns

Flops whose outputs feed an SRAM or logic of another clock domain take their
reset synchronously, from the synchronizer of their own domain, or hold data
with no reset at all. An asynchronous reset edge therefore never reaches an
SRAM pin or a running domain in the middle of a cycle.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Every ``clk_core`` register of the top and the banks returns to its
       reset value: the round is closed, every slot in progress is dropped
       without a result, the result queue is emptied and the search
       settings and bank codes return to their reset values. Both FIFO
       pointers are cleared. ``cmd_ready`` and ``res_valid`` are low. The
       fabric port sees the reset at the second ``clk_fab`` edge after the
       fall (see above), and ``prf_ready`` falls at that edge: the port
       takes reads at the first two edges after the fall and at none after
       them. Every read in flight at the fall or taken at those edges is
       answered with its word as usual (see Profile store), the last in
       the cycle after the fourth edge, so no read is lost. When the fall
       meets the setup window of the first edge, the port sees it at the
       third edge instead: it takes its last read at the third edge, the
       last answer comes in the cycle after the fifth edge, and again no
       read is lost. ``prf_rvalid`` then stays low until the release. A
       ring access to a ``clk_core`` register is answered with status 1 (no
       acknowledge). The tag counter keeps counting and the profile store
       keeps its contents.
   * - ``rst_smp_n``
     - The sample port register, the tag counter and both FIFO pointers are
       cleared. The ``clk_core`` side sees the reset at the second
       ``clk_core`` edge after the fall (see above). From that edge
       ``cmd_ready`` is low until the release, the round, if open, is
       closed, and every slot still armed or folding ends with a result of
       status 4 (aborted). A word taken at that edge or before is handled as
       a command taken before the reset. A descriptor that has not been handed to its bank by then
       is rejected with status 5, and one already handed over is armed and
       ends with status 4. If the status-6 group of an accepted open round
       has not reached the banks by then, the round is closed, and its
       status-6 result carries the tag of a group of the restarted counter,
       outside the window that Time base gives. A slot that has finished
       folding completes normally, with its timestamp in the time base in
       which it folded.
   * - ``rst_fab_n``
     - The fabric port registers are cleared: ``prf_ready`` and
       ``prf_rvalid`` are low, and a read in flight is lost. Nothing on
       ``clk_core`` is affected.
   * - ``rst_ring_n``
     - Every ring node of the top and the banks is cleared: a frame in
       progress is lost and ``ring_out_valid`` is low. A register access
       that had already been handed to ``clk_core`` may still complete, but
       no answer is sent for it. Register contents are kept.

No port accepts a transfer while the logic behind it is in reset:
``cmd_ready`` and ``prf_ready`` are low, samples at ``smp_*`` are dropped and
bytes at ``ring_in_*`` are ignored. You may offer a transfer during the
reset; it is accepted at the latest at the edge given below, counted from
the rising edge of the reset port (or of the later of two reset ports).
When that rise meets the setup window of the first edge, the 4th edge in
this table becomes the 5th.

.. list-table::
   :header-rows: 1

   * - Port
     - Resets that hold it
     - Accepted at the latest at
   * - ``cmd_*``
     - ``rst_core_n``
     - the 4th ``clk_core`` edge
   * - ``cmd_*``
     - ``rst_smp_n``
     - the 4th ``clk_core`` edge, unless an open round taken before the
       reset still waits for its status-6 group, which is the first group
       written after the release (see Time base). That group is written at
       the 6th ``clk_smp`` edge after the release (two edges of the release
       synchronizer, two of the round-open level's synchronizer and one of
       the write stage), its result enters the output register at the 6th
       ``clk_core`` edge after that write, and the word is taken two edges
       later: at the 13th to 15th ``clk_core`` edge after the release, and
       at the latest the 17th when the release or the write pointer meets
       a setup window, provided the output register can take the result
       (see Results)
   * - ``prf_*``
     - ``rst_fab_n``, ``rst_core_n``
     - the 4th ``clk_fab`` edge
   * - ``ring_in_*``
     - ``rst_ring_n``
     - the 4th ``clk_ring`` edge

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - west
     - the four samples on ``smp_data`` are valid
   * - ``smp_data``
     - in
     - 48
     - ``clk_smp``
     - west
     - sample i (0 to 3) in bits 12i+11 to 12i: I in the low six bits, Q
       in the high six, two's complement
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_core``
     - east
     - command word offered
   * - ``cmd_data``
     - in
     - 32
     - ``clk_core``
     - east
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_core``
     - east
     - command word accepted in this cycle if ``cmd_valid`` is high
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - result word offered
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - east
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - result word taken in this cycle if ``res_valid`` is high
   * - ``prf_valid``
     - in
     - 1
     - ``clk_fab``
     - east
     - profile read request
   * - ``prf_addr``
     - in
     - 10
     - ``clk_fab``
     - east
     - profile word address, responder times 32 plus word
   * - ``prf_ready``
     - out
     - 1
     - ``clk_fab``
     - east
     - high whenever neither the fabric nor the core logic is in reset
   * - ``prf_rvalid``
     - out
     - 1
     - ``clk_fab``
     - east
     - read data valid
   * - ``prf_rdata``
     - out
     - 64
     - ``clk_fab``
     - east
     - read data
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 1, 8
     - ``clk_ring``
     - south
     - register ring input, one byte per valid cycle
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 1, 8
     - ``clk_ring``
     - south
     - register ring output
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - any
     - south
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - any
     - south
     - scan chains; ``scan_out`` is 0 while ``scan_en`` is 0
   * - ``clk_core``, ``rst_core_n``, ``clk_fab``, ``rst_fab_n``
     - in
     -
     -
     - east
     -
   * - ``clk_smp``, ``rst_smp_n``
     - in
     -
     -
     - west
     -
   * - ``clk_ring``, ``rst_ring_n``
     - in
     -
     -
     - south
     -

All handshakes transfer on a rising clock edge at which both valid and ready
are high. ``cmd_valid`` and ``res_valid`` must not depend on the other side's
ready in the same cycle.

Time base
---------

A free-running counter on ``clk_smp``, cleared only by ``rst_smp_n``, tags
every clk_smp cycle. A group is the four samples of one clk_smp cycle, and
its tag is its 31-bit cycle count. Which group after the release of
``rst_smp_n`` has tag 0 is not specified; the result of an open round
(status 6) tells you where the tag stands. Absolute sample 4t+i is sample i of the
group with tag t. Start groups, estimates and timestamps all count in this
time base, so no synchronizer latency moves them. Timestamps are in units of
1/128 of a sample (about 15.6 ps); a timestamp is 512 times a tag plus the
sample and fraction within the group, modulo 2^40.

While a round is open, or while any bank is armed or folding, the ingress
writes one group into its FIFO in every clk_smp cycle. When ``smp_valid`` is
low in a cycle, that group's four samples are taken as zero. When no round is
open and every bank is idle, the ingress writes nothing and its storage clock
is stopped; the tag counter keeps counting.

The groups wait for ``clk_core`` in a FIFO of eight. At its specified
frequency ``clk_core`` reads them faster than ``clk_smp`` writes, so the FIFO
never fills. If ``clk_core`` stops or runs slower while the ingress writes, a
group that finds eight groups waiting is dropped, and each dropped group adds
one to the overflow count in STATUS bits 15:8. The count stops at 255, and
either ``rst_core_n`` or ``rst_smp_n`` clears it. The groups already waiting
reach the banks in order and unchanged, and every later group keeps its own
tag, so the tags that reach the banks skip exactly the dropped groups. If the
last group kept has tag H and the first group written after the drop has tag
G, the count grows by G - H - 1. A slot that is folding across the gap ends
with status 4, a slot whose start group was dropped sees a later group first
and ends with status 3, and a slot that starts at G or later folds as usual.
At most eight of the groups sampled after the last ``clk_core`` edge before
the drop are kept.

You learn where the tag stands from the result of the open-round command
(status 6). Its timestamp is 512 times the tag of the first group that the
ingress passes to the banks after the command was accepted. That group was
sampled at ``smp_*`` at most 12 clk_smp cycles before and at most 8 clk_smp
cycles after the rising ``clk_core`` edge that accepted the command. From
that edge until the status-6 result has entered the command unit's output
register, ``cmd_ready`` is low, so this holds however long ``res_ready`` is
held low. Only ``rst_smp_n`` breaks it (see What each reset does alone).

Commands
--------

Each command is one or two 32-bit words on ``cmd_*``. The opcode is in bits
31 and 30 of the first word.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Result
   * - 00
     - no operation
     - 1
     - none
   * - 01
     - open round
     - 1
     - one result of status 6
   * - 10
     - slot descriptor
     - 2
     - exactly one result, of status 0 to 5
   * - 11
     - close round
     - 1
     - none; every slot still armed ends with status 3

Slot descriptor, first word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31:30
     - opcode, 10
     -
   * - 29:28
     - bank
     - 0 to 3
   * - 27:23
     - responder
     - 0 to 31
   * - 22:12
     - symbols to fold, N
     - 1 to 1,024
   * - 11:3
     - window offset, w0, in samples
     - 0 to 507
   * - 2:0
     - ignored
     -

Slot descriptor, second word (the word after a first word is always taken as
its second word):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31:11
     - start group S, the low 21 bits of the tag of the first group folded
     - any
   * - 10:0
     - estimate e, the narrowband arrival estimate in groups after S
     - 0 to 2,031

A descriptor is rejected, with a result of status 5, when no round is open or
a field is out of range. Otherwise the command unit hands it to its bank as
soon as that bank is idle and the bank's previous result has entered the
result queue. Both words of a descriptor for a busy bank are taken, and
``cmd_ready`` then stays low, so the word after the descriptor waits until
the hand-over. A descriptor for an idle bank is
handed over within 4 cycles of its second word. A bank is idle from the cycle
in which its previous slot's result is offered at ``res_*``, or earlier.

A group reaches the banks 9 to 12 ``clk_core`` cycles after the ``clk_smp``
edge that samples it at ``smp_*``. A slot whose second word is accepted at
least 6 ``clk_core`` cycles before the ``clk_smp`` edge that samples its start
group, for a bank that is idle then, therefore always folds. A slot that is
armed more than 24 ``clk_smp`` cycles after that edge is always missed, and
between the two either outcome can occur.

A handed-over slot is armed. The bank starts folding at the group whose tag
ends in S. If the bank sees a later group first (S lies in the past, by at
most 2^20 groups, modulo 2^21), the slot ends at once with status 3 (missed):
for an idle bank and an empty result queue, the result is offered at
``res_*`` at most 10 ``clk_core`` cycles after the second word is accepted.
Close round ends every slot that is still armed with status 3; a slot already
folding goes on and finishes on live samples. The cancel takes the same
registered path as the hand-over, so it meets the same bounds: a close round
accepted at least 6 ``clk_core`` cycles before the ``clk_smp`` edge that
samples a slot's start group ends that slot with status 3, one accepted more
than 24 ``clk_smp`` cycles after that edge leaves it folding, and between the
two either outcome can occur. The bank alone decides between folding and
missed, so a close round that meets the start group gives exactly one of the
two outcomes.

Open round while a round is open starts no new round but gives another
status-6 result. Close round while no round is open has no effect.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - responder (0 for status 6)
   * - 58:19
     - timestamp, 1/128 sample (0 for status 3, 4 and 5)
   * - 18:8
     - power, the peak magnitude divided by 128 (0 for status 3 to 6)
   * - 7:5
     - status
   * - 4:0
     - quality (0 for status 3 to 6)

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - first path found and interpolated
   * - 1
     - first path at the start of the window (every tap from tap 0 to the peak is above the threshold)
   * - 2
     - peak below the threshold; the timestamp gives the peak
   * - 3
     - missed: armed after its start group, or still armed at close round
   * - 4
     - aborted: a ``clk_smp`` reset while the slot was armed or folding, or
       a gap in the tags of the groups it was folding
   * - 5
     - descriptor rejected
   * - 6
     - round open; the timestamp gives the tag (see Time base)
   * - 7
     - not used

The result queue holds four words. Results of different slots leave in the
order in which they are finished; you must match them by responder. A result
waiting at ``res_*`` holds the search and, through it, the banks, so
back-pressure delays later results but loses none.

While the queue is full, the command unit keeps one more result in its
output register and, behind it, one rejection, one status-6 result and one
status-3 or status-4 result for each bank. It goes on taking commands as
long as each has a place. No operation and close round need no place,
and a descriptor for an idle bank is armed as usual. One rejected descriptor
and one open round are taken, and their results wait. ``cmd_ready`` then
stays low after the open round until its result has moved into the output
register, and it stays low with the second word of a descriptor held when
that descriptor needs a place that is taken (a second rejection) or a bank
that is busy.

Processing of one slot
----------------------

This section defines the result bit-exactly. ``model/rsp_model.py`` implements
it.

Fold
~~~~

Folded symbol F has 508 complex samples F[s], s = 0 to 507, each a pair of
16-bit two's-complement sums. For symbol k = 0 to N-1 and s = 4n + p
(n = 0 to 126, p = 0 to 3), F[s] is the sum over k of sample p of the group
with tag S + 127k + n.

Correlation
~~~~~~~~~~~

The bank's code c[k], k = 0 to 126, is ternary (-1, 0, +1). Tap tau
(0 to 63) of the window is

    W[tau] = sum over k = 0 to 126 of c[k] * F[(w0 + tau + 4k) mod 508]

for I and Q separately, a 23-bit two's-complement value each. The code is
the one in the bank's code registers when the slot is armed.

First-path search
~~~~~~~~~~~~~~~~~

With abs(x) the absolute value and all shifts arithmetic:

1. magnitude: mag[tau] = (max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1)) >> 5, an
   18-bit unsigned value;
2. noise floor: noise = (sum of the 64 magnitudes) >> 6;
3. threshold: thr = max(16 FLOOR, min(262143, (noise * THRESHOLD) >> 3)),
   with THRESHOLD and FLOOR the fields of register THRESHOLD when the search
   takes the window's first tap. FLOOR is present from release 1.1; in
   release 1.0 the threshold is min(262143, (noise * THRESHOLD) >> 3), which
   is the same value as FLOOR = 0;
4. peak: P is the lowest tap with the largest magnitude;
5. leading edge:

   - if mag[P] < thr, the status is 2 and a = 128 P;
   - otherwise j is the largest tap below P with mag[j] < thr; if there is
     none, the status is 1 and a = 0;
   - otherwise the status is 0 and a = 128 j + floor(128 (thr - mag[j]) /
     (mag[j+1] - mag[j]));

6. position in the symbol: A = (128 w0 + a) mod 65,024;
7. slot-boundary resolution: with g = A >> 9, m is the value of 0 to 15 that
   gives the least abs(e - (g + 127 m)), the lowest such m on a tie;
8. timestamp: (512 T_S + 65,024 m + A) mod 2^40, where T_S is the full
   31-bit tag of the start group;
9. power: mag[P] >> 7;
10. quality: min(31, 2 max(0, b(mag[P]) - b(noise))), with b(x) the index of
    the highest set bit of x and b(0) = 0.

T_S is the tag of the group that starts the fold, recorded as that group
passes to the banks. The timestamp is therefore right however long the
result waits, and whatever follows that group, a ``clk_smp`` reset and a new
time base included.

Profile store
-------------

The profile of responder r is the 64 taps of its last window, scaled to
16 bits: I16 = sat16(I >> SCALE) and Q16 = sat16(Q >> SCALE), with SCALE the
register's value when the search takes the window's first tap and sat16
clamping to -32,768 and 32,767. It is written for results of status 0, 1 and
2 only, and its 32 words are written before the slot's result reaches the
result queue.

.. list-table::
   :header-rows: 1

   * - ``prf_addr``
     - ``prf_rdata`` bits
     - Content
   * - 32r + w (r = 0 to 31, w = 0 to 31)
     - 15:0, 31:16
     - I16 and Q16 of tap 2w
   * -
     - 47:32, 63:48
     - I16 and Q16 of tap 2w+1

A read request is taken at every rising ``clk_fab`` edge at which
``prf_valid`` and ``prf_ready`` are high; reads never wait. Its data appears
with ``prf_rvalid`` after the second following ``clk_fab`` edge, so a
request at edge n gives data in the cycle after edge n+2, and one read per
``clk_fab`` cycle is sustained. The search writes each tap whole, as one
half of its word, and the two taps of a word in different passes. A read
that meets the search's writes to the same word therefore returns, in each
half, either the old or the new tap, never a mix of the two within a half. A
read requested after the slot's result has been taken at ``res_*`` returns
the new word. Words that were never written read as undefined; no reset
clears the store.

Register ring
-------------

The ring runs on ``clk_ring`` from ``ring_in_*`` through the top's node and
the nodes of banks 0, 1, 2 and 3 to ``ring_out_*``. Every frame is six bytes,
each on a cycle with ``*_valid`` high; a frame may have gaps between its
bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Answer
   * - 0
     - bit 7 = 0, bits 6:0 = hop count
     - bit 7 = 1, bits 6:5 = status, bits 4:0 = 0
   * - 1
     - bit 7 = write, bits 6:0 = register address
     - byte 1 of the request
   * - 2 to 5
     - write data, least significant byte first
     - register value after the access, least significant byte first (0 for
       status 1 and 2; the unchanged value for status 3)

Each node registers its input and its output, so it forwards a byte two
clk_ring cycles after it receives it. A node forwards an answer unchanged. A
node that receives a request with hop count zero takes it, performs the
access and then sends its answer as six bytes on consecutive cycles. A node
that receives a request with a non-zero hop count forwards it with the count
decremented. A node that is busy with its own access drops any frame that
reaches it. The top is hop 0 and bank b is hop b+1; a request with a hop
count of 5 or more leaves ``ring_out_*`` as a request with the count reduced
by 5.

You must wait for the answer of one request at ``ring_out_*`` before you send
the next; the ring carries one frame at a time.

.. list-table::
   :header-rows: 1

   * - Answer status
     - Meaning
   * - 0
     - done
   * - 1
     - no acknowledge: the ``clk_core`` side was in reset. An access that
       meets the release of ``rst_core_n`` is answered either with status 1,
       with nothing written, or done and answered with status 0
   * - 2
     - no such register; nothing was written
   * - 3
     - write to a read-only register; nothing was written (from release
       1.4.1)

The registers live on ``clk_core`` and are reached through a
request-and-acknowledge crossing that holds the data until it is
acknowledged. A pending request opens the clock gate in front of its
register, so an access to an idle bank completes. Counted from the ``clk_ring`` edge that takes the request's last byte at
``ring_in_*`` to the edge that samples the first byte of the answer at
``ring_out_*``, an access takes at most 20 ``clk_ring`` cycles, whichever node
answers (12 in the node, and two for each of the four other nodes).
A write to a read-only register (ID and STATUS at the top, STATUS in a bank)
changes nothing. From release 1.4.1 it is answered with status 3, and its data
bytes carry the register's value, as a read's would. Release 1.4 and earlier
answer it with status 0. Status 1 still comes first while the ``clk_core`` side
is in reset, and status 2 still answers any address that the node does not
map.

A read returns the register as it stands at the access, which the node
performs on ``clk_core`` between receiving the request's last byte and
sending the answer's first byte, and all four data bytes of the answer come
from that one value. A change after the node has sent the first byte (STATUS
when a round opens, say) is therefore not in that answer, even while its
data bytes are still on the way, and a later read returns it.

Top registers (hop 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - read
     - 0x52535002
     - 31:0 identification; 7:0 the revision, 0x02 from release 1.4.1
       (0x52535001 in release 1.4 and earlier)
   * - 0x01
     - THRESHOLD
     - read, write
     - 24
     - 7:0 threshold factor in eighths of the noise floor; 15:8 FLOOR,
       the least threshold in steps of 16 magnitude units, reset 0 (from
       release 1.1; 15:8 read 0 in release 1.0); 31:16 read 0
   * - 0x02
     - SCALE
     - read, write
     - 7
     - 2:0 profile scaling shift; 31:3 read 0
   * - 0x03
     - STATUS
     - read
     -
     - 0 round open; 3:1 read 0; 7:4 bank b armed or busy; 15:8 FIFO
       overflow count, saturating at 255; 31:16 read 0

Bank registers (hop b+1):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00 to 0x07
     - CODE0 to CODE7
     - read, write
     - 0
     - chips 16i to 16i+15 of the code, chip 16i+j in bits 2j+1 and 2j: 01
       is +1, 11 is -1, 00 and 10 are 0; bits 31:30 of CODE7 read 0
   * - 0x08
     - STATUS
     - read
     -
     - 2:0 state: 0 idle, 1 armed, 2 folding, 3 correlating, including a
       correlator that waits for the search's grant, 4 correlation done with
       the last taps of the window still to be taken by the search; 31:3
       read 0. At 16 lanes a bank that waits for the grant reads 3

The bank copies its code into the correlator when a slot is armed, so a
code write applies to the slots armed after it. The search takes THRESHOLD
(both its fields) and SCALE with a window's first tap, after the fold, so a
write to them applies to every window whose first tap the search takes after
it, including that of a slot that is folding when the write lands.

Latency
-------

A slot's result latency runs from the rising ``clk_smp`` edge that takes the
slot's last sample at ``smp_*`` to the rising ``clk_core`` edge after which
``res_valid`` is high with that result. With no other slot contending for
the search and ``res_ready`` high, it is at most 162 + 8,128/LANES cycles of
``clk_core``, which is 670 at the design's 16 lanes.

When several banks finish at once, the search takes their windows one at a
time, in the round-robin order of the bank numbers after the last bank
served. A bank's window store holds one pass, so a bank that waits for the
search computes its last two passes only after it is granted. Each further
window therefore adds at most 450 cycles at either lane count, and the k-th
of four results that end together comes at most 162 + 8,128/LANES +
450 (k - 1) cycles after the last sample (670 + 450 (k - 1) at 16 lanes).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A fabric read meets a search write of the same word
     - in each half, the old or the new tap, whole (see Profile store)
   * - Four banks finish in the same cycle
     - windows are taken one at a time in round-robin order; results leave
       in that order (see Latency)
   * - A ring write to a busy bank
     - done at once and answered; the slot in progress keeps the code it
       was armed with
   * - A slot for a busy bank
     - both words are taken, and ``cmd_ready`` stays low until the bank is
       idle and its result is queued; then the slot is armed and the next
       word is taken
   * - Close round meets a slot's start group
     - exactly one result: folded (status 0 to 2) or missed (status 3)
   * - ``res_ready`` low
     - results wait in the queue; when it is full the search and the banks
       wait, and the command unit takes commands as Results describes
   * - A bank result and a search result in the same cycle
     - both enter the queue, in an order that is free

Bank ports
----------

Every bank port has a flop next to its pin, so each path between the top and
a bank runs from flop to flop and each signal reaches the other side one
cycle after it is driven.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``, ``clk_ring``, ``rst_ring_n``
     - in
     - 1 each
     - clocks and raw resets, synchronized inside the bank
   * - ``bc_valid``
     - in
     - 1
     - a group is broadcast in this cycle
   * - ``bc_group``
     - in
     - 21
     - low 21 bits of the group's tag
   * - ``bc_data``
     - in
     - 48
     - the group's samples, as at ``smp_data``
   * - ``slot_valid``
     - in
     - 1
     - one-cycle pulse that arms the bank with ``slot_data``; ignored unless
       the bank is idle
   * - ``slot_data``
     - in
     - 41
     - 40:20 start group S, 19:9 symbols N, 8:0 window offset w0
   * - ``slot_ready``
     - out
     - 1
     - the bank is idle
   * - ``slot_cancel``
     - in
     - 1
     - one-cycle pulse: a slot that is still armed ends as missed
   * - ``slot_abort``
     - in
     - 1
     - one-cycle pulse: a slot that is armed or folding ends as aborted
   * - ``end_valid``
     - out
     - 1
     - one-cycle pulse when a slot ends
   * - ``end_status``
     - out
     - 2
     - 0 window delivered, 1 missed, 2 aborted
   * - ``win_valid``
     - out
     - 1
     - a tap is transferred in this cycle
   * - ``win_tap``, ``win_i``, ``win_q``
     - out
     - 6, 23, 23
     - tap number and its complex sum
   * - ``win_request``
     - out
     - 1
     - the bank has taps of its window to offer, high from the end of its
       first pass until its 64th tap has been sent
   * - ``win_ready``
     - in
     - 1
     - grant from the search
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - 1, 8
     - ring input on ``clk_ring``
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - 1, 8
     - ring output on ``clk_ring``
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     - 1, 1, 4
     - scan
   * - ``scan_out[3:0]``
     - out
     - 4
     - scan, 0 while ``scan_en`` is 0

The window bus is a granted stream. The search raises ``win_ready`` to one
bank at a time, chosen round-robin among the banks whose ``win_request`` is
high, and holds it until it has taken that bank's 64th tap. A bank
drives ``win_valid`` high for one cycle per tap, only while it sees the
grant, and the search takes every tap on which ``win_valid`` is high. The
bank offers the taps of one pass as soon as the pass ends, while the next
pass runs. With ``LANES`` at 16, pass p (0 to 3) gives taps p, p+4, p+8,
... p+60 in this order. At 32 lanes, pass 0 would give taps 0, 1, 4, 5, ...
60, 61 and pass 1 taps 2, 3, 6, 7, ... 62, 63. The bank sends ``end_valid``
with status 0 after its 64th tap, and returns to idle.

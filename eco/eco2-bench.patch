diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -129,7 +129,9 @@ Runs
        bench guesses it from the previous read and repeats the read, up to
        12 times, until the guess is right. The answer must carry the value
        from before the change, and the next read the new one.
-       ``+test=ring_live`` runs this part alone, by hand.
+       ``+test=ring_live`` runs this part alone, by hand. From release
+       1.4.1 the run ends with the writes to read-only registers (see
+       "Writes to read-only registers").
    * - ``+test=timebase +fast_wrap``
      - The tag counter restarted at a fixed clk_smp phase, then eight rounds
        opened at different clk_smp and clk_core phases with one noiseless
@@ -159,7 +161,10 @@ Runs
    * - ``+test=contention``
      - Four banks ending together, five times. The results must come in the
        round-robin order after the last bank served, and the k-th within
-       670 + 450 (k - 1) cycles of the last sample.
+       670 + 450 (k - 1) cycles of the last sample. From release 1.4.1 a
+       sixth round of four slots of 24 symbols follows, with writes to
+       read-only registers while the slots are armed and while they fold
+       (see "Writes to read-only registers").
    * - ``+test=fifo_reset``
      - ``rst_smp_n`` in mid-fold at nine points spread over one beat of
        clk_smp against clk_core, so at every FIFO fill level, with an open
@@ -285,6 +290,102 @@ after the last sample. Each then lands past the latest first tap that this
 rule allows for a result 585 cycles after the last sample, and at RTL before
 the 64th tap, where the threshold is formed.
 
+Writes to read-only registers
+-----------------------------
+
+Release 1.4.1 answers a ring write to a read-only register (ID 0x00 and
+STATUS 0x03 at the top, hop 0, and STATUS 0x08 of each bank, hops 1 to 4)
+with status 3. Nothing is written, and the four data bytes carry the
+register's value as for status 0. Status 1 still wins while the clk_core
+side is in reset, status 2 still covers unmapped addresses, and ID reads
+0x52535002. The bench of release 1.4 is kept whole; these lines change,
+each for the reason given:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Change in ``rsp_tb.sv``
+     - Reason
+   * - ``ring_access_body``: "status != 0 carries 0" becomes "status 1 and
+       2 carry 0"
+     - status 3 carries the register's value, as status 0 does
+   * - ``register_value``: ID 0x52535002 in place of 0x52535001
+     - the new ID; every ID read of every run checks it
+   * - ``register_value``: top STATUS bits 7:4 from ``status_busy`` and a
+       bank's STATUS from ``status_bank_state``, both 0 unless a run sets
+       them
+     - the writes in ``contention`` meet armed and folding banks, where
+       the answer carries STATUS as it stands; with both at 0 the copy is
+       that of release 1.4
+   * - ``ring_check_body``: an expected status 0 becomes 3 for a write to
+       an existing register that is not writable
+     - the specification's change; as before an expected 0 becomes 2 for
+       an unmapped address. The writes of ID and STATUS that the ``ring``
+       run already made now expect 3
+   * - ``ring_check_body``: "return unless status 0" becomes "return on
+       status 1 and 2", and the copy is written only on status 0
+     - a status-3 answer is checked against the copy, which it must not
+       change
+   * - ``ring_access_body``: ``ring_gaps_off`` and the cycles of the last
+       request byte and first answer byte
+     - the reset checks below need a request without gaps; with the flag
+       low the bench draws the same random numbers as before
+   * - ``test_ring`` calls ``ring_read_only`` last; ``test_contention``
+       calls ``ring_read_only_traffic`` before it closes its round
+     - the twelve runs are all taken, so the new checks end two of them
+
+``ring_read_only`` (end of ``+test=ring``):
+
+- With THRESHOLD, SCALE and every code away from their reset values, each of
+  the six read-only registers is written with 0xFFFF_FFFF, its own value
+  inverted and a random word. Each write must be answered with status 3 and
+  the register's value, and is read back. Then every register of that node is
+  read against the copy, so a write that lands elsewhere shows.
+- Every writable register (THRESHOLD, SCALE, the eight codes of each bank)
+  is written again and answered with status 0, unmapped addresses at each
+  node are answered with status 2, and every register of every node is read
+  back.
+- During ``rst_core_n`` each read-only register is written and answered with
+  status 1, and ID is read with status 1.
+- Writes that reach their node as ``rst_core_n`` ends. The interface
+  specification (Clocks and resets) says that a reset's effect ends two or
+  three edges of each domain's clock after the port rises, and lists
+  clk_ring among the domains that take ``rst_core_n``. So a node whose input
+  takes the request's last byte at the first clk_ring edge after the rise
+  still meets the reset, and must answer status 1 (status 1 wins over 3). At
+  the third edge or later the reset has ended and the answer must be 3 with
+  the value. At the second edge either may come. The rise is placed 5, 20 and
+  35 ns after a clk_ring edge, for each of the six registers. On the RTL the
+  second edge gives 3 with the rise at 5 ns and 1 with the rise at 20 or
+  35 ns.
+- ``rst_core_n`` asserted 5 ns into each cycle of a write to each read-only
+  register, from three cycles before the node takes the last byte to seven
+  after, and held until the answer is in. A reset asserted before the node
+  takes the last byte meets the whole access, so the answer must be 1; one
+  asserted after the node has sent the answer's first byte cannot change it,
+  so the answer must be 3 with the value. In between either may come, and
+  both must come at least once over the sweep. These writes also reach the
+  case where the node waits for an acknowledge that the reset takes away.
+
+``ring_read_only_traffic`` (end of ``+test=contention``): four slots of 24
+symbols start 1,300 groups ahead. While they are armed each bank's STATUS and
+the top's STATUS are written (status 3, values 1 and 0x0000_00F1) and a bank's
+STATUS is read. While they fold each bank's STATUS is written and read back
+(value 2), ID and the top's STATUS are written and read, a code is written
+(status 0) and an unmapped address (status 2). Each access must end at least
+16 groups inside its phase, or the run fails, so that the register's value is
+known throughout it. Every slot must still give its result and match the
+model, and the STATUS registers read 0 (idle) and 0x0000_0001 afterwards.
+
+Each of these checks was seen to fail on a bad input: the RTL of release 1.4,
+and copies of the patched RTL with status 3 taken while the node waits for a
+cut acknowledge, status 3 in every write to a read-only register, status 3
+stored so that its data bytes read 0, a write to STATUS that writes SCALE,
+unmapped top addresses answered as read-only, CODE7 marked read-only, the
+core side's ready level a clk_ring cycle later, and data bytes that read 0
+once the core side is seen in reset, and with slots of 4 symbols for the
+mid-traffic part.
+
 Mutants
 -------
 
diff --git a/tb/rsp_tb.sv b/tb/rsp_tb.sv
--- a/tb/rsp_tb.sv
+++ b/tb/rsp_tb.sv
@@ -1109,6 +1109,12 @@ module rsp_tb;
   longint ring_out_edges[$];
   int ring_worst_latency = 0;
 
+  // With ring_gaps_off a request goes out without gaps, so that its timing is known. The
+  // cycles of the last access's last request byte at ring_in and first answer byte at ring_out.
+  bit ring_gaps_off = 1'b0;
+  longint ring_last_request_edge = 0;
+  longint ring_last_answer_edge = 0;
+
   always @(ring_sample) begin
     ring_edges++;
     if (!rst_ring_n) ring_reset_edges++;
@@ -1194,10 +1200,12 @@ module rsp_tb;
     frame[0] = {1'b0, 7'(hop)};
     frame[1] = {write, 7'(address)};
     for (int n = 0; n < 4; n++) frame[2+n] = data[8*n +: 8];
-    ring_frame(frame, 1'($urandom), answer, request_edges, answer_edges, lost);
+    ring_frame(frame, ring_gaps_off ? 1'b0 : 1'($urandom), answer, request_edges, answer_edges, lost);
     status = -1;
     value = '0;
     if (lost) return;
+    ring_last_request_edge = request_edges[5];
+    ring_last_answer_edge = answer_edges[0];
     if (answer[0][7] !== 1'b1 || answer[0][4:0] !== 5'd0)
       fail($sformatf("ring answer byte 0 is 0x%02h", answer[0]));
     if (answer[1] !== frame[1]) fail($sformatf("ring answer byte 1 is 0x%02h, request had 0x%02h", answer[1], frame[1]));
@@ -1214,7 +1222,9 @@ module rsp_tb;
                      bound));
     status = answer[0][6:5];
     for (int n = 0; n < 4; n++) value[8*n +: 8] = answer[2+n];
-    if (status != 0 && value != 0) fail($sformatf("ring answer of status %0d carries 0x%08h", status, value));
+    // Status 1 and 2 carry 0; status 0 and, from release 1.4.1, status 3 carry the register's value
+    if ((status == 1 || status == 2) && value != 0)
+      fail($sformatf("ring answer of status %0d carries 0x%08h", status, value));
   endtask
 
   function automatic bit [31:0] register_mask(input int hop, input int address);
@@ -1224,17 +1234,22 @@ module rsp_tb;
     return 32'hFFFF_FFFF;
   endfunction
 
+  // STATUS as far as the bench knows it: top bits 7:4 (bank armed or busy) and each bank's
+  // state are 0 (idle) except where a run sets them while it knows them
+  bit [3:0] status_busy = 4'd0;
+  int status_bank_state[4] = '{0, 0, 0, 0};
+
   function automatic bit [31:0] register_value(input int hop, input int address);
     if (hop == 0) begin
       case (address)
-        0: return 32'h5253_5001;
+        0: return 32'h5253_5002;
         1: return {16'd0, 8'(floor_register), 8'(threshold_register)};
         2: return 32'(scale_register);
-        default: return 32'(round_open);
+        default: return {24'd0, status_busy, 3'd0, round_open};
       endcase
     end
     if (address < 8) return bank_code[hop - 1][32*address +: 32];
-    return 32'd0;
+    return 32'(status_bank_state[hop - 1]);
   endfunction
 
   function automatic bit register_exists(input int hop, input int address);
@@ -1260,13 +1275,18 @@ module rsp_tb;
       return;
     end
     if (expected_status == 0 && !register_exists(hop, address)) expected_status = 2;
+
+    // From release 1.4.1 a write to a read-only register is answered with status 3
+    if (expected_status == 0 && write && !register_writable(hop, address)) expected_status = 3;
     if (status != expected_status) begin
       fail($sformatf("ring %s of hop %0d register 0x%02h answered status %0d, expected %0d",
                      write ? "write" : "read", hop, address, status, expected_status));
       return;
     end
-    if (status != 0) return;
-    if (write && register_writable(hop, address)) begin
+    if (status == 1 || status == 2) return;
+
+    // Status 3 wrote nothing, so the copy keeps its value
+    if (status == 0 && write && register_writable(hop, address)) begin
       data = data & register_mask(hop, address);
       if (hop == 0 && address == 1) begin
         threshold_register = data[7:0];
@@ -2499,6 +2519,7 @@ module rsp_tb;
     floor_window(16);
     finish_round();
     ring_live();
+    ring_read_only();
   endtask
 
   // ------------------------------------------------------------------
@@ -2713,6 +2734,204 @@ module rsp_tb;
     ring_live();
   endtask
 
+  // ------------------------------------------------------------------
+  // Release 1.4.1: writes to read-only registers
+  // ------------------------------------------------------------------
+
+  localparam int READ_ONLY_COUNT = 6;
+  localparam int READ_ONLY_HOP[READ_ONLY_COUNT] = '{0, 0, 1, 2, 3, 4};
+  localparam int READ_ONLY_ADDRESS[READ_ONLY_COUNT] = '{0, 3, 8, 8, 8, 8};
+
+  // Read every register of a node and compare it with the bench's copy
+  task automatic ring_read_node(input int hop);
+    for (int a = 0; a <= (hop == 0 ? 3 : 8); a++) ring_check(hop, 1'b0, a, $urandom);
+  endtask
+
+  // Writes to read-only registers, and to writable and unmapped ones, with every bank idle
+  task automatic ring_read_only_idle();
+    bit [31:0] patterns[3];
+    bit [31:0] held;
+    int hop;
+    int address;
+
+    note("writes to read-only registers answered with status 3 and the register's value");
+    ring_check(0, 1'b1, 1, 32'h0000_5A3C);
+    ring_check(0, 1'b1, 2, 32'd5);
+    write_all_codes();
+    ring_check(0, 1'b0, 0, 0);
+    for (int r = 0; r < READ_ONLY_COUNT; r++) begin
+      hop = READ_ONLY_HOP[r];
+      address = READ_ONLY_ADDRESS[r];
+      held = register_value(hop, address);
+      patterns = '{32'hFFFF_FFFF, ~held, $urandom};
+      foreach (patterns[n]) begin
+        ring_check(hop, 1'b1, address, patterns[n], 3);
+        ring_check(hop, 1'b0, address, 0);
+      end
+
+      // Nothing else in the node changed either
+      ring_read_node(hop);
+    end
+
+    note("writes to every writable register answered with status 0, to unmapped addresses with status 2");
+    ring_check(0, 1'b1, 1, $urandom, 0);
+    ring_check(0, 1'b1, 2, $urandom, 0);
+    for (int b = 0; b < 4; b++) begin
+      for (int i = 0; i < 8; i++) ring_check(b + 1, 1'b1, i, $urandom, 0);
+    end
+    ring_check(0, 1'b1, 4, $urandom, 2);
+    ring_check(0, 1'b1, 7'h7F, $urandom, 2);
+    ring_check(0, 1'b0, 7'h05, 0, 2);
+    for (int b = 0; b < 4; b++) begin
+      ring_check(b + 1, 1'b1, 9, $urandom, 2);
+      ring_check(b + 1, 1'b1, 7'h7F, $urandom, 2);
+    end
+    for (int h = 0; h < RING_NODES; h++) ring_read_node(h);
+  endtask
+
+  // A write without gaps to a read-only register, with rst_core_n low from before the call.
+  // rst_core_n rises rise_ns after a clk_ring edge, such that the node's input takes the
+  // request's last byte at the k-th clk_ring edge after the rise.
+  task automatic ring_write_at_release(input int hop, input int address, input int k, input real rise_ns,
+                                       output int status, output bit [31:0] value);
+    longint last_edge;
+    bit lost;
+    @(posedge clk_ring);
+    #(SKEW);
+
+    // The frame's last byte stands at ring_in in cycle ring_edges + 7, and the node's input
+    // takes it at the edge that ends cycle ring_edges + 7 + 2 hop
+    last_edge = ring_edges + 7;
+    ring_gaps_off = 1'b1;
+    fork
+      ring_access(hop, 1'b1, address, $urandom, status, value, lost);
+      begin
+        while (ring_edges + 1 < last_edge + 2 * hop + 1 - k) @(posedge clk_ring);
+        #(rise_ns);
+        rst_core_n = 1'b1;
+      end
+    join
+    ring_gaps_off = 1'b0;
+    if (lost) fail($sformatf("no ring answer from hop %0d register 0x%02h after rst_core_n", hop, address));
+    else if (ring_last_request_edge != last_edge)
+      fail($sformatf("the request's last byte went out in cycle %0d, not %0d", ring_last_request_edge, last_edge));
+  endtask
+
+  // A write without gaps to a read-only register, with rst_core_n asserted 5 ns into cycle
+  // shift, counted from the cycle at whose end the node's input takes the request's last
+  // byte. Returns the cycle, counted alike, in which the node sends its answer's first byte.
+  task automatic ring_write_with_reset(input int hop, input int address, input int shift, output int status,
+                                       output bit [31:0] value, output int answer_cycle);
+    longint last_edge;
+    longint reset_ps;
+    bit lost;
+    @(posedge clk_ring);
+    #(SKEW);
+    last_edge = ring_edges + 7;
+    ring_gaps_off = 1'b1;
+    fork
+      ring_access(hop, 1'b1, address, $urandom, status, value, lost);
+      begin
+        while (ring_edges + 1 < last_edge + 2 * hop + shift) @(posedge clk_ring);
+        #(5.0);
+        rst_core_n = 1'b0;
+        reset_ps = now_ps();
+      end
+    join
+    ring_gaps_off = 1'b0;
+    answer_cycle = int'(ring_last_answer_edge - RING_FORWARD * (RING_NODES - 1 - hop) - (last_edge + 2 * hop));
+    if (lost) fail($sformatf("no ring answer from hop %0d register 0x%02h with rst_core_n", hop, address));
+    else if (ring_last_request_edge != last_edge)
+      fail($sformatf("the request's last byte went out in cycle %0d, not %0d", ring_last_request_edge, last_edge));
+
+    // Hold the reset for its minimum length and let the core side come back
+    while (now_ps() < reset_ps + 130000) @(posedge clk_ring);
+    #(7.0);
+    rst_core_n = 1'b1;
+    repeat (6) @(posedge clk_ring);
+  endtask
+
+  // Judge one answer to a write to a read-only register: the status that the specification
+  // requires (1 or 3), or -1 where either may come, and the register's value for status 3
+  function automatic void read_only_verdict(input string what, input int status, input bit [31:0] value,
+                                            input int required, input bit [31:0] expected);
+    note($sformatf("%s: status %0d, 0x%08h", what, status, value));
+    if (status != 1 && status != 3)
+      fail($sformatf("%s: answered status %0d, expected 1 or 3", what, status));
+    else if (required >= 0 && status != required)
+      fail($sformatf("%s: answered status %0d, expected %0d", what, status, required));
+    else if (status == 3 && value !== expected)
+      fail($sformatf("%s: status 3 carries 0x%08h, expected 0x%08h", what, value, expected));
+  endfunction
+
+  // Writes to read-only registers during rst_core_n, across its release and across its assertion
+  task automatic ring_read_only_reset();
+    int status;
+    bit [31:0] value;
+    bit [31:0] expected;
+    int answer_cycle;
+    int hop;
+    int address;
+    int required;
+    real phases[3];
+    int outcomes[2];
+
+    note("writes to read-only registers during rst_core_n answered with status 1");
+    assert_core_reset();
+    repeat (4) @(posedge clk_ring);
+    for (int r = 0; r < READ_ONLY_COUNT; r++) ring_check(READ_ONLY_HOP[r], 1'b1, READ_ONLY_ADDRESS[r], $urandom, 1);
+    ring_check(0, 1'b0, 0, 0, 1);
+
+    // The reset's effect ends two or three clk_ring edges after the port rises (Clocks and
+    // resets), and status 1 wins over 3. A node that takes the last byte at the first edge
+    // after the rise answers 1, at the third or later 3, and at the second either.
+    note("writes to read-only registers that reach their node as rst_core_n ends");
+    phases = '{5.0, 20.0, 35.0};
+    for (int r = 0; r < READ_ONLY_COUNT; r++) begin
+      hop = READ_ONLY_HOP[r];
+      address = READ_ONLY_ADDRESS[r];
+      foreach (phases[p]) begin
+        for (int k = 1; k <= 3; k++) begin
+          if (rst_core_n) begin
+            assert_core_reset();
+            repeat (4) @(posedge clk_ring);
+          end
+          expected = register_value(hop, address);
+          ring_write_at_release(hop, address, k, phases[p], status, value);
+          read_only_verdict($sformatf("write to hop %0d register 0x%02h taken at edge %0d after rst_core_n rose %0.0f ns after a clk_ring edge",
+                                      hop, address, k, phases[p]), status, value, k == 1 ? 1 : k >= 3 ? 3 : -1, expected);
+        end
+      end
+    end
+    repeat (6) @(posedge clk_ring);
+
+    // A reset asserted before the node takes the request's last byte meets the whole access,
+    // so the answer is 1. One asserted after the node has sent the answer's first byte cannot
+    // change it, so it is 3 with the value. In between either may come.
+    note("rst_core_n asserted in each cycle of a write to a read-only register");
+    outcomes = '{0, 0};
+    for (int r = 0; r < READ_ONLY_COUNT; r++) begin
+      hop = READ_ONLY_HOP[r];
+      address = READ_ONLY_ADDRESS[r];
+      for (int shift = -3; shift <= 7; shift++) begin
+        expected = register_value(hop, address);
+        ring_write_with_reset(hop, address, shift, status, value, answer_cycle);
+        required = shift <= 0 ? 1 : shift >= answer_cycle ? 3 : -1;
+        read_only_verdict($sformatf("write to hop %0d register 0x%02h with rst_core_n from cycle %0d, answer in cycle %0d",
+                                    hop, address, shift, answer_cycle), status, value, required, expected);
+        if (required < 0) outcomes[status == 3]++;
+      end
+    end
+    note($sformatf("between the two, %0d answers of status 1 and %0d of status 3", outcomes[0], outcomes[1]));
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the reset sweep did not reach both outcomes between its bounds");
+    for (int h = 0; h < RING_NODES; h++) ring_read_node(h);
+  endtask
+
+  task automatic ring_read_only();
+    ring_read_only_idle();
+    ring_read_only_reset();
+  endtask
+
   // ------------------------------------------------------------------
   // Time base
   // ------------------------------------------------------------------
@@ -2982,9 +3201,71 @@ module rsp_tb;
       wait_reads_done();
     end
     note($sformatf("worst latency with contention %0d cycles", worst_latency));
+    ring_read_only_traffic();
     finish_round();
   endtask
 
+  // A ring check that must run between two tags of the time base, so that the register's
+  // value is known throughout the access
+  task automatic ring_check_between(input int hop, input bit write, input int address, input bit [31:0] data,
+                                    input int expected_status, input longint from_tag, input longint to_tag);
+    longint from_ps;
+    from_ps = now_ps();
+    ring_check(hop, write, address, data, expected_status);
+    if (from_ps < edge_time(from_tag - tag_offset) || now_ps() > edge_time(to_tag - tag_offset))
+      fail($sformatf("ring %s of hop %0d register 0x%02h ran from %0.1f to %0.1f ns, outside tags %0d to %0d",
+                     write ? "write" : "read", hop, address, from_ps / 1000.0, now_ps() / 1000.0, from_tag, to_tag));
+  endtask
+
+  // Writes to read-only registers while four slots are armed and while they fold. Top STATUS
+  // then reads the round open and every bank armed or busy, and each bank's STATUS 1 (armed)
+  // or 2 (folding). Each access must end well inside its phase.
+  task automatic ring_read_only_traffic();
+    localparam int SYMBOLS = 24;
+    localparam int MARGIN = 16;
+    longint start_tag;
+    longint armed_tag;
+    longint end_tag;
+
+    note("writes to read-only registers while four slots are armed and fold");
+    start_tag = current_tag() + 1300;
+    for (int b = 0; b < 4; b++) launch_slot(b, 28 + b, SYMBOLS, start_tag);
+    repeat (8) @(posedge clk_core);
+    armed_tag = current_tag();
+    end_tag = start_tag + 127 * SYMBOLS - 1;
+    status_busy = 4'hF;
+    for (int b = 0; b < 4; b++) status_bank_state[b] = 1;
+    for (int b = 0; b < 4; b++) ring_check_between(b + 1, 1'b1, 8, $urandom, 3, armed_tag, start_tag - MARGIN);
+    ring_check_between(0, 1'b1, 3, $urandom, 3, armed_tag, start_tag - MARGIN);
+    ring_check_between(2, 1'b0, 8, 0, 0, armed_tag, start_tag - MARGIN);
+    note($sformatf("accesses while armed from tag %0d to %0d, the fold starts at tag %0d", armed_tag, current_tag(),
+                   start_tag));
+
+    wait_for_tag(start_tag + MARGIN);
+    for (int b = 0; b < 4; b++) status_bank_state[b] = 2;
+    for (int b = 0; b < 4; b++) begin
+      ring_check_between(b + 1, 1'b1, 8, $urandom, 3, start_tag + MARGIN, end_tag - MARGIN);
+      ring_check_between(b + 1, 1'b0, 8, 0, 0, start_tag + MARGIN, end_tag - MARGIN);
+    end
+    ring_check_between(0, 1'b1, 0, $urandom, 3, start_tag + MARGIN, end_tag - MARGIN);
+    ring_check_between(0, 1'b1, 3, $urandom, 3, start_tag + MARGIN, end_tag - MARGIN);
+    ring_check_between(0, 1'b0, 3, 0, 0, start_tag + MARGIN, end_tag - MARGIN);
+    ring_check_between(0, 1'b0, 0, 0, 0, start_tag + MARGIN, end_tag - MARGIN);
+
+    // A writable and an unmapped register in the same fold
+    ring_check_between(3, 1'b1, 6, $urandom, 0, start_tag + MARGIN, end_tag - MARGIN);
+    ring_check_between(1, 1'b1, 9, $urandom, 2, start_tag + MARGIN, end_tag - MARGIN);
+    note($sformatf("accesses while folding up to tag %0d, the fold ends at tag %0d", current_tag(), end_tag));
+    status_busy = 4'd0;
+    for (int b = 0; b < 4; b++) status_bank_state[b] = 0;
+
+    // Every slot still gives its result, and the registers read idle again
+    wait_results();
+    wait_reads_done();
+    ring_check(0, 1'b0, 3, 0);
+    for (int b = 0; b < 4; b++) ring_check(b + 1, 1'b0, 8, 0);
+  endtask
+
   // ------------------------------------------------------------------
   // FIFO and rst_smp_n
   // ------------------------------------------------------------------

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 20:44:07.967594637 +0000
+++ b/tb/README.rst	2026-12-23 20:44:07.974011191 +0000
@@ -136,6 +136,42 @@
        clk_smp against clk_core, so at every FIFO fill level, with an open
        round offered during the reset. The folding slots end as aborted and
        the next slots match the model.
+   * - ``+test=floor_read``
+     - THRESHOLD written with eight patterns from 0x0000_0000 to
+       0xFFFF_FFFF and read back, FLOOR in bits 15:8 and bits 31:16 reading
+       0. Reads with data, writes to SCALE, STATUS, a bad address and a
+       bank leave FLOOR alone. ``rst_core_n`` returns it to 0, after which
+       a window that FLOOR 255 would turn into status 2 is found with
+       status 0.
+   * - ``+test=floor_edge``
+     - The floor window at FLOOR 0, 12, 19 and 6. Its early path (magnitude
+       178) is above the factor's threshold (99) and below 16 x 12, so
+       FLOOR 12 and 19 move the leading edge from tap 19 to tap 23, with
+       status 0. FLOOR 6 lies below the factor's threshold and changes
+       nothing.
+   * - ``+test=floor_below``
+     - The floor window at FLOOR 21 (status 2, the peak of 320 below 336),
+       at FLOOR 20 (the peak equal to the floor, status 0) and at FLOOR 128
+       (status 2).
+   * - ``+test=floor_full``
+     - FLOOR 255 on a window of 32 symbols whose rise from 3,057 to 4,306
+       holds the threshold of 4,080, so FLOOR 254 or 127 would give another
+       result, and on the floor window, which it turns into status 2.
+   * - ``+test=floor_window``
+     - THRESHOLD written 330 clk_core cycles after a slot's last sample,
+       while its window is searched. The window keeps the FLOOR that it
+       started with and the next one takes the new value, twice (0 to 12
+       to 19). A write during a fold applies to that slot.
+
+The five ``floor_*`` runs check the FLOOR field of release 1.1. They stand in
+the ``[[extra_bench]]`` table of ``signoff/rsp_top_eco1.toml``, because the
+bench's own list is full at twelve runs. The floor window is a noiseless reply
+of two paths on a 127-chip m-sequence, whose periodic sidelobes are a single
+chip, so each path gives four equal taps and the magnitudes are known in
+advance: 178 for the early path at taps 20 to 23 and 320 for the main path
+four samples behind it, at w0 = 120 and three symbols. Every floor run also
+computes its window with a second FLOOR and fails when the two results are
+equal, so a window that does not depend on the floor cannot pass.
 
 How the bench reaches the tag wrap
 ----------------------------------
@@ -205,6 +241,16 @@
 ``ring_in_*``, which is two cycles for each node that the request passes,
 12 for the access and two for each node that the answer passes.
 
+The search takes THRESHOLD and SCALE with a window's first tap, which no port
+shows. The bench places that tap no sooner than one correlation pass (127
+clk_core cycles) after the slot's last sample and no later than the last two
+passes (254 cycles) before its result. A run fails when a THRESHOLD or SCALE
+write may land between the two, because the window's settings are then
+unknown. The ``floor_window`` run sends its write 330 cycles after the last
+sample. It then lands past the latest first tap that this rule allows for a
+result 585 cycles after the last sample, and at RTL before the 64th tap,
+where the threshold is formed.
+
 Surviving mutants
 -----------------
 
diff -ruN a/tb/rsp_tb.sv b/tb/rsp_tb.sv
--- a/tb/rsp_tb.sv	2026-12-23 19:15:08.852463297 +0000
+++ b/tb/rsp_tb.sv	2026-12-23 21:04:20.824331098 +0000
@@ -372,25 +372,77 @@
     bit latency_check;
     bit offered;
     longint accept_ps;
+    longint seen_ps;
   } slot_t;
 
   int threshold_register = 24;
+  int floor_register = 0;
   int scale_register = 7;
   bit [255:0] bank_code[4];
 
+  // Search settings after each write or reset, with the span in which the write may land
+  typedef struct packed {
+    longint from_ps;
+    longint to_ps;
+    int threshold;
+    int floor;
+    int scale;
+  } settings_t;
+
+  settings_t settings_log[$];
+
+  function automatic void log_settings(input longint from_ps, input longint to_ps);
+    settings_log.push_back('{from_ps: from_ps, to_ps: to_ps, threshold: threshold_register, floor: floor_register,
+                             scale: scale_register});
+  endfunction
+
+  // Settings that the search takes with a window's first tap. That tap comes at least one
+  // correlation pass (127 cycles) after the slot's last sample, and at least the last two
+  // passes (254 cycles) before its result. A write that may land in between leaves the
+  // window's settings unknown, and clear is then 0.
+  function automatic void window_settings(input slot_t slot, input longint offset, output int threshold,
+                                          output int floor, output int scale, output bit clear);
+    longint earliest_ps;
+    longint latest_ps;
+    earliest_ps = edge_time(slot.start_tag + 127 * slot.symbols - 1 - offset) + 127 * core_ps;
+    latest_ps = slot.seen_ps - 254 * core_ps;
+    threshold = 24;
+    floor = 0;
+    scale = 7;
+    clear = 1'b1;
+    foreach (settings_log[n]) begin
+      if (settings_log[n].from_ps > latest_ps) break;
+      if (settings_log[n].to_ps >= earliest_ps) clear = 1'b0;
+      threshold = settings_log[n].threshold;
+      floor = settings_log[n].floor;
+      scale = settings_log[n].scale;
+    end
+  endfunction
+
   // Slots of each bank whose result has not yet been offered at res_*
   int bank_results_due[4] = '{0, 0, 0, 0};
 
-  function automatic void model_slot(input slot_t slot, input longint offset, output bit [63:0] result,
-                                     output bit [63:0] profile[32]);
+  function automatic void model_window(input slot_t slot, input longint offset, input int threshold,
+                                       input int floor, input int scale, output bit [63:0] result,
+                                       output bit [63:0] profile[32]);
     int fold_i[508];
     int fold_q[508];
     int window_i[64];
     int window_q[64];
     model_fold(slot.start_tag, slot.symbols, offset, fold_i, fold_q);
     correlate(fold_i, fold_q, slot.code, slot.offset, window_i, window_q);
-    search(window_i, window_q, slot.offset, slot.estimate, slot.start_tag, threshold_register,
-           scale_register, slot.responder, result, profile);
+    search(window_i, window_q, slot.offset, slot.estimate, slot.start_tag, threshold, floor, scale,
+           slot.responder, result, profile);
+  endfunction
+
+  function automatic void model_slot(input slot_t slot, input longint offset, output bit [63:0] result,
+                                     output bit [63:0] profile[32]);
+    int threshold;
+    int floor;
+    int scale;
+    bit clear;
+    window_settings(slot, offset, threshold, floor, scale, clear);
+    model_window(slot, offset, threshold, floor, scale, result, profile);
   endfunction
 
   function automatic string result_text(input bit [63:0] word);
@@ -556,9 +608,20 @@
                      slot.responder, cycles, bound, others_search));
   endfunction
 
+  slot_t last_slot[32];
+
   function automatic void accept_search_result(input slot_t slot, input bit [63:0] word, input longint seen_ps);
     bit [63:0] expected;
     bit [63:0] profile[32];
+    int threshold;
+    int floor;
+    int scale;
+    bit clear;
+    window_settings(slot, tag_offset, threshold, floor, scale, clear);
+    if (!clear)
+      fail($sformatf("bank %0d responder %0d: a THRESHOLD or SCALE write may have met the window's first tap",
+                     slot.bank, slot.responder));
+    last_slot[slot.responder] = slot;
     model_slot(slot, tag_offset, expected, profile);
     if (word !== expected)
       fail($sformatf("bank %0d responder %0d: result %s, expected %s", slot.bank, slot.responder,
@@ -609,6 +672,7 @@
       return;
     end
     slot = pending[index];
+    slot.seen_ps = seen_ps;
     pending.delete(index);
     if (!slot.rejected && profile_busy[responder] > 0) profile_busy[responder]--;
     last_result_ps[responder] = now_ps();
@@ -660,7 +724,9 @@
     opens_pending.delete();
     round_open = 1'b0;
     threshold_register = 24;
+    floor_register = 0;
     scale_register = 7;
+    log_settings(now_ps(), now_ps());
     for (int b = 0; b < 4; b++) bank_code[b] = '0;
     for (int b = 0; b < 4; b++) bank_results_due[b] = 0;
     for (int r = 0; r < 32; r++) begin
@@ -1029,6 +1095,7 @@
   // ------------------------------------------------------------------
 
   longint ring_edges = 0;
+  longint ring_request_end_ps = 0;
   bit [7:0] ring_out_bytes[$];
   longint ring_out_edges[$];
   int ring_worst_latency = 0;
@@ -1080,6 +1147,7 @@
         end
       end
     end
+    ring_request_end_ps = now_ps();
     @(posedge clk_ring);
     #(SKEW);
     ring_in_valid <= 1'b0;
@@ -1141,7 +1209,7 @@
   endtask
 
   function automatic bit [31:0] register_mask(input int hop, input int address);
-    if (hop == 0 && address == 1) return 32'h0000_00FF;
+    if (hop == 0 && address == 1) return 32'h0000_FFFF;
     if (hop == 0 && address == 2) return 32'h0000_0007;
     if (hop > 0 && address == 7) return 32'h3FFF_FFFF;
     return 32'hFFFF_FFFF;
@@ -1151,7 +1219,7 @@
     if (hop == 0) begin
       case (address)
         0: return 32'h5253_5001;
-        1: return 32'(threshold_register);
+        1: return {16'd0, 8'(floor_register), 8'(threshold_register)};
         2: return 32'(scale_register);
         default: return 32'(round_open);
       endcase
@@ -1191,9 +1259,15 @@
     if (status != 0) return;
     if (write && register_writable(hop, address)) begin
       data = data & register_mask(hop, address);
-      if (hop == 0 && address == 1) threshold_register = data;
-      else if (hop == 0 && address == 2) scale_register = data;
-      else bank_code[hop - 1][32*address +: 32] = data;
+      if (hop == 0 && address == 1) begin
+        threshold_register = data[7:0];
+        floor_register = data[15:8];
+      end else if (hop == 0 && address == 2) begin
+        scale_register = data;
+      end else begin
+        bank_code[hop - 1][32*address +: 32] = data;
+      end
+      if (hop == 0) log_settings(ring_request_end_ps, now_ps());
     end
     expected = register_value(hop, address);
     if (value !== expected)
@@ -1695,13 +1769,14 @@
         fold_q[s] = signed_bits(longint'(fold_q[s]), 16);
       end
       correlate(fold_i, fold_q, image, int'(descriptor[11:3]), window_i, window_q);
-      search(window_i, window_q, int'(descriptor[11:3]), estimate, 0, threshold, scale, responder, result, profile);
+      search(window_i, window_q, int'(descriptor[11:3]), estimate, 0, threshold, 0, scale, responder, result,
+             profile);
       if (result[58:19] != relative[39:0] || result[18:0] != low_bits || profile != profile_file)
         fail($sformatf("bench model disagrees with case %0d: %s", c, result_text(result)));
 
       // Run the case
       note($sformatf("case %0d: bank %0d responder %0d, %0d groups", c, bank, responder, groups));
-      if (threshold != threshold_register) ring_check(0, 1'b1, 1, threshold);
+      if (threshold != threshold_register || floor_register != 0) ring_check(0, 1'b1, 1, threshold);
       if (scale != scale_register) ring_check(0, 1'b1, 2, scale);
       write_code(bank, image);
       start_tag = current_tag() + 80;
@@ -2704,6 +2779,252 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Threshold floor
+  // ------------------------------------------------------------------
+
+  // The floor runs place a noiseless reply of two paths on an m-sequence code, whose
+  // sidelobes are one chip, so each path gives four equal taps and the window is known
+  // before it is folded. The early path (I only) leads the main path by four samples,
+  // and starts at tap 20 of a window at w0 = 120.
+  localparam int FLOOR_OFFSET = 120;
+  localparam int FLOOR_TAP = 20;
+
+  function automatic bit [255:0] msequence_code();
+    int chips[127];
+    bit [6:0] state;
+    state = 7'd1;
+    for (int k = 0; k < 127; k++) begin
+      chips[k] = state[0] ? 1 : -1;
+      state = {state[0] ^ state[1], state[6:1]};
+    end
+    return code_image(chips, 1'b0);
+  endfunction
+
+  // Start a round with the m-sequence on every bank and no noise
+  task automatic floor_setup();
+    reset_all();
+    stream_mode = 1;
+    write_all_codes();
+    start_round();
+    wait_reads_done();
+    noise_level = 0;
+    for (int b = 0; b < 4; b++) write_code(b, msequence_code());
+  endtask
+
+  // Arm one slot on a reply of an early path and the main path behind it
+  task automatic floor_slot(input int bank, input int responder, input int symbols, input int early_i,
+                            input int main_i, input int main_q, output longint start_tag);
+    emitter_t reply;
+    int estimate;
+    emitters.delete();
+    start_tag = current_tag() + 60;
+
+    // Start the reply a symbol early, so the first folded symbol holds both paths at every sample
+    reply.first_sample = 4 * (start_tag - tag_offset - 127);
+    reply.length = 508 * (symbols + 2);
+    reply.code = bank_code[bank];
+    reply.delay_a = FLOOR_OFFSET + FLOOR_TAP;
+    reply.delay_b = reply.delay_a + 4;
+    reply.gain_ia = early_i;
+    reply.gain_qa = 0;
+    reply.gain_ib = main_i;
+    reply.gain_qb = main_q;
+    emitters.push_back(reply);
+    estimate = (FLOOR_OFFSET + FLOOR_TAP) / 4 + 127 * 3;
+    send_descriptor(bank, responder, symbols, FLOOR_OFFSET, start_tag, estimate);
+  endtask
+
+  task automatic write_threshold(input int factor, input int floor);
+    ring_check(0, 1'b1, 1, {16'($urandom), 8'(floor), 8'(factor)});
+  endtask
+
+  // Model of a responder's last window under another FLOOR
+  function automatic bit [63:0] result_with_floor(input int responder, input int floor);
+    int threshold;
+    int floor_used;
+    int scale;
+    bit clear;
+    bit [63:0] result;
+    bit [63:0] profile[32];
+    window_settings(last_slot[responder], tag_offset, threshold, floor_used, scale, clear);
+    model_window(last_slot[responder], tag_offset, threshold, floor, scale, result, profile);
+    return result;
+  endfunction
+
+  // Check that the window took the FLOOR that the run meant, that the model gives it the
+  // intended status there, and how another FLOOR would change the model's result. The
+  // result itself is checked against the model by the scoreboard.
+  localparam int FLOOR_SAME = 0;
+  localparam int FLOOR_DIFFERENT = 1;
+  localparam int FLOOR_LATER = 2;
+
+  function automatic void check_floor_outcome(input int responder, input int floor, input int status,
+                                              input int other_floor, input int relation);
+    int threshold;
+    int floor_taken;
+    int scale;
+    bit clear;
+    bit [63:0] word;
+    bit [63:0] other;
+    window_settings(last_slot[responder], tag_offset, threshold, floor_taken, scale, clear);
+    word = result_with_floor(responder, floor);
+    other = result_with_floor(responder, other_floor);
+    note($sformatf("FLOOR %0d: %s; FLOOR %0d would give %s", floor, result_text(word), other_floor,
+                   result_text(other)));
+    if (floor_taken != floor)
+      fail($sformatf("responder %0d: the window took FLOOR %0d, the run meant %0d", responder, floor_taken, floor));
+    if (word[7:5] != status)
+      fail($sformatf("responder %0d: status %0d at FLOOR %0d, the run needs status %0d", responder, word[7:5],
+                     floor, status));
+    if (relation == FLOOR_SAME && word !== other)
+      fail($sformatf("responder %0d: FLOOR %0d below the factor's threshold changed the result", responder, floor));
+    if (relation != FLOOR_SAME && word === other)
+      fail($sformatf("responder %0d: FLOOR %0d and FLOOR %0d give the same result, so the window tests nothing",
+                     responder, floor, other_floor));
+    if (relation == FLOOR_LATER && (other[7:5] != 0 || word[58:19] <= other[58:19]))
+      fail($sformatf("responder %0d: FLOOR %0d does not move the leading edge later than FLOOR %0d", responder,
+                     floor, other_floor));
+  endfunction
+
+  task automatic floor_round(input int slots, input int floors[8], input int symbols, input int early_i,
+                             input int main_i, input int main_q);
+    longint start_tag;
+    for (int n = 0; n < slots; n++) begin
+      write_threshold(24, floors[n]);
+      floor_slot(n % 4, n, symbols, early_i, main_i, main_q, start_tag);
+      wait_results();
+    end
+  endtask
+
+  task automatic test_floor_read();
+    longint start_tag;
+    bit [31:0] patterns[8];
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_A55A, 32'h0000_5AA5, 32'h1234_5678, 32'hFFFF_0118,
+                 32'h0000_FF00, 32'h8001_0180};
+    reset_all();
+    note("THRESHOLD read back, bits 31:16 reading 0");
+    ring_check(0, 1'b0, 1, 0);
+    foreach (patterns[n]) begin
+      ring_check(0, 1'b1, 1, patterns[n]);
+      ring_check(0, 1'b0, 1, 0);
+    end
+
+    note("reads and writes elsewhere keep FLOOR");
+    ring_check(0, 1'b1, 1, 32'h0000_A518);
+    ring_check(0, 1'b0, 1, 32'hFFFF_FFFF);
+    ring_check(0, 1'b1, 2, 32'h0000_3C05);
+    ring_check(0, 1'b0, 1, 32'h0000_C300);
+    ring_check(0, 1'b1, 3, 32'hFFFF_FFFF);
+    ring_check(0, 1'b1, 4, 32'h0000_FFFF, 2);
+    ring_check(1, 1'b1, 1, 32'h0000_FF00);
+    ring_check(0, 1'b0, 0, 32'h0000_FF00);
+    ring_check(0, 1'b0, 1, 0);
+
+    note("rst_core_n returns FLOOR to 0");
+    ring_check(0, 1'b1, 1, 32'h0000_FF18);
+    assert_core_reset();
+    ring_check(0, 1'b1, 1, 32'h0000_7777, 1);
+    rst_core_n = 1'b1;
+    repeat (4) @(posedge clk_ring);
+    ring_check(0, 1'b0, 1, 0);
+
+    // A window that FLOOR 255 would turn into status 2 must be found after the reset
+    stream_mode = 1;
+    write_all_codes();
+    start_round();
+    wait_reads_done();
+    noise_level = 0;
+    write_code(2, msequence_code());
+    floor_slot(2, 2, 3, 15, 8, 23, start_tag);
+    wait_results();
+    check_floor_outcome(2, 0, 0, 255, FLOOR_DIFFERENT);
+    finish_round();
+  endtask
+
+  task automatic test_floor_edge();
+    floor_setup();
+    note("FLOOR moving the leading edge past the early path");
+    floor_round(4, '{0, 12, 19, 6, 0, 0, 0, 0}, 3, 15, 8, 23);
+    check_floor_outcome(0, 0, 0, 12, FLOOR_DIFFERENT);
+    check_floor_outcome(1, 12, 0, 0, FLOOR_LATER);
+    check_floor_outcome(2, 19, 0, 0, FLOOR_LATER);
+    check_floor_outcome(3, 6, 0, 0, FLOOR_SAME);
+    finish_round();
+  endtask
+
+  task automatic test_floor_below();
+    floor_setup();
+    note("FLOOR above the peak of 320, equal to it, and at bit 7 alone");
+    floor_round(3, '{21, 20, 128, 0, 0, 0, 0, 0}, 3, 15, 8, 23);
+    check_floor_outcome(0, 21, 2, 0, FLOOR_DIFFERENT);
+    check_floor_outcome(1, 20, 0, 21, FLOOR_DIFFERENT);
+    check_floor_outcome(2, 128, 2, 0, FLOOR_DIFFERENT);
+    finish_round();
+  endtask
+
+  task automatic test_floor_full();
+    longint start_tag;
+    floor_setup();
+    note("FLOOR 255 inside the rise from 3,057 to 4,306");
+    write_threshold(24, 255);
+    floor_slot(0, 0, 32, 24, 6, 31, start_tag);
+    wait_results();
+    check_floor_outcome(0, 255, 0, 0, FLOOR_DIFFERENT);
+    check_floor_outcome(0, 255, 0, 254, FLOOR_DIFFERENT);
+    check_floor_outcome(0, 255, 0, 127, FLOOR_DIFFERENT);
+
+    note("FLOOR 255 above a peak of 320");
+    floor_slot(1, 1, 3, 15, 8, 23, start_tag);
+    wait_results();
+    check_floor_outcome(1, 255, 2, 0, FLOOR_DIFFERENT);
+    finish_round();
+  endtask
+
+  // Write THRESHOLD while a slot's window is searched and check that it holds for the next one
+  task automatic floor_write_during(input int responder, input longint start_tag, input int symbols,
+                                    input int factor, input int floor, input int wait_cycles);
+    longint last_ps;
+    bit waiting;
+    last_ps = edge_time(start_tag + 127 * symbols - 1 - tag_offset);
+    while (now_ps() < last_ps + wait_cycles * core_ps) @(posedge clk_core);
+    write_threshold(factor, floor);
+    waiting = 1'b0;
+    foreach (pending[n]) if (pending[n].responder == responder) waiting = 1'b1;
+    if (!waiting)
+      fail($sformatf("the write of FLOOR %0d was answered after responder %0d's result", floor, responder));
+  endtask
+
+  task automatic test_floor_window();
+    longint start_tag;
+    floor_setup();
+
+    note("FLOOR 12 written while the window of FLOOR 0 is searched");
+    floor_slot(0, 0, 3, 15, 8, 23, start_tag);
+    floor_write_during(0, start_tag, 3, 24, 12, 330);
+    wait_results();
+    check_floor_outcome(0, 0, 0, 12, FLOOR_DIFFERENT);
+
+    note("the next window takes FLOOR 12, and FLOOR 19 is written during it");
+    floor_slot(1, 1, 3, 15, 8, 23, start_tag);
+    floor_write_during(1, start_tag, 3, 24, 19, 330);
+    wait_results();
+    check_floor_outcome(1, 12, 0, 0, FLOOR_DIFFERENT);
+    check_floor_outcome(1, 12, 0, 19, FLOOR_DIFFERENT);
+
+    note("FLOOR 19 holds, then FLOOR 0 written during a fold applies to that slot");
+    floor_slot(2, 2, 3, 15, 8, 23, start_tag);
+    wait_results();
+    check_floor_outcome(2, 19, 0, 12, FLOOR_DIFFERENT);
+    floor_slot(3, 3, 3, 15, 8, 23, start_tag);
+    wait_for_tag(start_tag + 100);
+    write_threshold(24, 0);
+    if (current_tag() >= start_tag + 3 * 127) fail("the write of FLOOR 0 was answered after the fold");
+    wait_results();
+    check_floor_outcome(3, 0, 0, 19, FLOOR_DIFFERENT);
+    finish_round();
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -2751,6 +3072,11 @@
       "commands": test_commands();
       "contention": test_contention();
       "fifo_reset": test_fifo_reset();
+      "floor_read": test_floor_read();
+      "floor_edge": test_floor_edge();
+      "floor_below": test_floor_below();
+      "floor_full": test_floor_full();
+      "floor_window": test_floor_window();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/rsp_tb_pkg.sv b/tb/rsp_tb_pkg.sv
--- a/tb/rsp_tb_pkg.sv	2026-12-23 19:15:08.852610213 +0000
+++ b/tb/rsp_tb_pkg.sv	2026-12-23 19:26:30.069337492 +0000
@@ -84,7 +84,8 @@
   // Search a window and form the result word and the profile
   function automatic void search(input int window_i[64], input int window_q[64], input int offset,
                                  input int estimate, input longint start_tag, input int threshold,
-                                 input int scale, input int responder, output bit [63:0] result,
+                                 input int threshold_floor, input int scale, input int responder,
+                                 output bit [63:0] result,
                                  output bit [63:0] profile[32]);
                                    /*verilator no_inline_task*/
     int magnitude[64];
@@ -124,6 +125,7 @@
     noise = int'(total >> 6);
     product = (longint'(noise) * threshold) >>> 3;
     limit = product > 262143 ? 262143 : int'(product);
+    if (limit < 16 * threshold_floor) limit = 16 * threshold_floor;
 
     // Peak and leading edge
     peak = 0;

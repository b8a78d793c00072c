// Late reset synchronizers
`timescale 1ns / 1ps

// Synchronizers under the harness
package rsp_sync_skew_registry;
  string path[$];
  int delays[$];
  string requested[$];
  bit every = 1'b0;
  bit listing = 1'b0;
  bit parsed = 1'b0;
  bit judged = 1'b0;
  bit finishing = 1'b0;

  // Read +sync_list and +sync_late once
  function automatic void read_plusargs();
    string list;
    int start;
    if (parsed) return;
    parsed = 1'b1;
    listing = $test$plusargs("sync_list");
    if (!$value$plusargs("sync_late=%s", list)) return;
    if (list == "all") begin
      every = 1'b1;
      return;
    end
    start = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        if (n > start) requested.push_back(list.substr(start, n - 1));
        start = n + 1;
      end
    end
  endfunction

  // Register one harness under the name of the synchronizer that holds it
  function automatic int add(string name);
    read_plusargs();
    path.push_back(name.substr(0, name.len() - 13));
    delays.push_back(0);
    return path.size() - 1;
  endfunction

  function automatic bit is_late(int id);
    if (every) return 1'b1;
    foreach (requested[n]) if (requested[n] == path[id]) return 1'b1;
    return 1'b0;
  endfunction

  // Name every listed path that no synchronizer answers to
  function automatic void judge_list();
    bit found;
    if (judged) return;
    judged = 1'b1;
    foreach (requested[n]) begin
      found = 1'b0;
      foreach (path[m]) if (path[m] == requested[n]) found = 1'b1;
      if (!found) $display("sync-skew: ERROR %s names no reset synchronizer", requested[n]);
    end
  endfunction
endpackage

// First stage held back one edge at every change of its input
module rsp_sync_skew #(
  parameter bit PORT = 1'b0
) (
  input logic clk,
  input logic reset_n,
  input logic sampled,
  input logic d,
  input logic q
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NAMING_EDGES = 4;
  localparam realtime SETTLE = 0.001;
  localparam realtime LIST_AT = 2000.0;

  int id = rsp_sync_skew_registry::add($sformatf("%m"));
  bit late;
  bit skip = 1'b0;
  logic held;
  event hold_start;
  event hold_end;

  // Force the synchronizer's own first stage
  // The two kinds of synchronizer are told apart by a parameter, because an
  // upward name must give the enclosing module by its own name.
  if (PORT) begin : g_port
    always @(hold_start) begin
      if (held) force rsp_port_reset_sync.stage1 = 1'b1;
      else force rsp_port_reset_sync.stage1 = 1'b0;
    end
    always @(hold_end) release rsp_port_reset_sync.stage1;
  end else begin : g_reset
    always @(hold_start) begin
      if (held) force rsp_reset_sync.stage1 = 1'b1;
      else force rsp_reset_sync.stage1 = 1'b0;
    end
    always @(hold_end) release rsp_reset_sync.stage1;
  end

  // Name the clock and the inputs from the top's ports
  string clock_name = "unknown";
  string input_name = "none";
  string reset_name = "none";
  realtime clock_rise[4];
  int clock_rises[4];
  bit clock_differs[4] = '{4{1'b0}};
  realtime reset_change[4];
  bit input_differs[4] = '{4{1'b0}};
  bit reset_differs[4] = '{4{1'b0}};
  int input_changes = 0;
  int reset_changes = 0;
  int edges = 0;
  localparam string CLOCKS[4] = '{"clk_core", "clk_fab", "clk_smp", "clk_ring"};
  localparam string RESETS[4] = '{"rst_core_n", "rst_fab_n", "rst_smp_n", "rst_ring_n"};

  function automatic logic top_reset(input int r);
    case (r)
      0: return rsp_top.rst_core_n;
      1: return rsp_top.rst_fab_n;
      2: return rsp_top.rst_smp_n;
      default: return rsp_top.rst_ring_n;
    endcase
  endfunction

  // Pick the one port that changed with the input every time, or none
  function automatic string only_match(input bit differs[4], input int changes, input string names[4]);
    int found;
    found = -1;
    if (changes == 0) return "none";
    for (int n = 0; n < 4; n++) begin
      if (differs[n]) continue;
      if (found >= 0) return "unknown";
      found = n;
    end
    return found < 0 ? "unknown" : names[found];
  endfunction

  initial begin
    fork
      forever begin
        @(posedge rsp_top.clk_core);
        clock_rise[0] = $realtime;
        clock_rises[0]++;
      end
      forever begin
        @(posedge rsp_top.clk_fab);
        clock_rise[1] = $realtime;
        clock_rises[1]++;
      end
      forever begin
        @(posedge rsp_top.clk_smp);
        clock_rise[2] = $realtime;
        clock_rises[2]++;
      end
      forever begin
        @(posedge rsp_top.clk_ring);
        clock_rise[3] = $realtime;
        clock_rises[3]++;
      end
      forever begin
        @(rsp_top.rst_core_n);
        reset_change[0] = $realtime;
      end
      forever begin
        @(rsp_top.rst_fab_n);
        reset_change[1] = $realtime;
      end
      forever begin
        @(rsp_top.rst_smp_n);
        reset_change[2] = $realtime;
      end
      forever begin
        @(rsp_top.rst_ring_n);
        reset_change[3] = $realtime;
      end
    join_none
    #(LIST_AT);
    disable fork;
  end

  // Compare the instance's clock edges with the top's clock rises
  // A clock matches when it rose at every edge and exactly once between two.
  initial begin
    realtime at;
    int counted[4];
    repeat (NAMING_EDGES) begin
      @(posedge clk);
      at = $realtime;
      #(SETTLE);
      for (int c = 0; c < 4; c++) begin
        if (clock_rise[c] != at || edges > 0 && clock_rises[c] != counted[c] + 1) clock_differs[c] = 1'b1;
        counted[c] = clock_rises[c];
      end
      edges++;
    end
    for (int c = 0; c < 4; c++) if (!clock_differs[c]) clock_name = CLOCKS[c];
  end

  // Compare the changes of the sampled input and the own reset with the top's resets
  always @(sampled) begin
    realtime at;
    at = $realtime;
    if (at > 0 && at < LIST_AT) begin
      #(SETTLE);
      input_changes++;
      for (int r = 0; r < 4; r++) if (reset_change[r] != at || top_reset(r) !== sampled) input_differs[r] = 1'b1;
    end
  end

  always @(reset_n) begin
    realtime at;
    at = $realtime;
    if (at > 0 && at < LIST_AT) begin
      #(SETTLE);
      reset_changes++;
      for (int r = 0; r < 4; r++) if (reset_change[r] != at || top_reset(r) !== reset_n) reset_differs[r] = 1'b1;
    end
  end

  // Announce a late synchronizer, and list every one with +sync_list
  initial begin
    late = rsp_sync_skew_registry::is_late(id);
    if (late) $display("sync-skew: %s takes every change one edge late", rsp_sync_skew_registry::path[id]);
    if (rsp_sync_skew_registry::listing) begin
      #(LIST_AT);
      input_name = only_match(input_differs, input_changes, RESETS);
      reset_name = only_match(reset_differs, reset_changes, RESETS);
      $display("sync-skew: instance %s clock %s input %s reset %s", rsp_sync_skew_registry::path[id], clock_name,
               input_name, reset_name);
      if (!rsp_sync_skew_registry::finishing) begin
        rsp_sync_skew_registry::finishing = 1'b1;
        #(SETTLE);
        $finish;
      end
    end
  end

  // Hold the first stage for one edge at every change
  // The edge that follows a held one is left alone, so each change arrives
  // exactly one edge late. The force ends just after the edge, once the
  // flop's own update has been refused.
  always @(posedge clk) begin
    if (late && !skip && reset_n === 1'b1 && !$isunknown({d, q}) && d !== q) begin
      held = q;
      -> hold_start;
      skip = 1'b1;
      rsp_sync_skew_registry::delays[id]++;
      $display("sync-skew: %s held stage1 at %b for the %s edge at %0.3f ns, %s %s", rsp_sync_skew_registry::path[id],
               q, clock_name, $realtime, PORT ? "request_n" : "rst_n", d ? "rise" : "fall");
      #(SETTLE);
      -> hold_end;
    end else begin
      skip = 1'b0;
    end
  end

  final begin
    rsp_sync_skew_registry::judge_list();
    if (late && rsp_sync_skew_registry::delays[id] == 0)
      $display("sync-skew: ERROR %s was listed late and never took a change late", rsp_sync_skew_registry::path[id]);
  end
endmodule

bind rsp_reset_sync rsp_sync_skew #(.PORT(1'b0)) u_sync_skew (
  .clk(clk),
  .reset_n(rst_n),
  .sampled(rst_n),
  .d(1'b1),
  .q(stage1)
);

bind rsp_port_reset_sync rsp_sync_skew #(.PORT(1'b1)) u_sync_skew (
  .clk(clk),
  .reset_n(rst_n),
  .sampled(request_n),
  .d(request_n),
  .q(stage1)
);

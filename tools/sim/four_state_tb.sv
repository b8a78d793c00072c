// Four-state reset bench
`timescale 1ns / 1ps

// Clock gates under watch
package four_state_gates;
  string path[$];
  int cycle[$];
  int last_unknown[$];
  bit unknown[$];
  bit observing = 1'b0;

  // Register one watcher under the name of the gate it sits in
  function automatic int add(string name);
    path.push_back(name.substr(0, name.len() - 9));
    cycle.push_back(0);
    last_unknown.push_back(-1);
    unknown.push_back(1'b1);
    return path.size() - 1;
  endfunction
endpackage

// Gated clock watcher, bound into every clock gate
module four_state_gate_watch (
  input logic clk,
  input logic gated_clk
);
  int id = four_state_gates::add($sformatf("%m"));

  always @(gated_clk) four_state_gates::unknown[id] = $isunknown(gated_clk);

  always @(posedge clk) if (four_state_gates::observing) four_state_gates::cycle[id]++;

  // Sample a picosecond after each change, once the cell's output has settled
  // on the edge. A sample in the same step races the edge count.
  always @(clk or gated_clk) begin
    #0.001;
    if (four_state_gates::observing && $isunknown(gated_clk)) begin
      four_state_gates::last_unknown[id] = four_state_gates::cycle[id];
    end
  end
endmodule

module four_state_tb;
  localparam real CORE_PERIOD = 7.1428;
  localparam real SMP_PERIOD = 8.0128;
  localparam real RING_PERIOD = 40.0;
  localparam int OBSERVED_RING_CYCLES = 240;
  // A reset's effect ends at the second or third edge after its release, so each
  // output must be known from the fourth.
  localparam int LIMIT_CYCLES = 4;
  localparam int CORE = 0;
  localparam int FAB = 1;
  localparam int RING = 2;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = 48'd0;
  logic        prf_valid = 1'b0;
  logic [9:0]  prf_addr = 10'd0;

  wire        cmd_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        prf_ready;
  wire        prf_rvalid;
  wire [63:0] prf_rdata;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [15:0] scan_out;

  rsp_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .cmd_valid(1'b0),
    .cmd_data(32'd0),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .prf_valid(prf_valid),
    .prf_addr(prf_addr),
    .prf_ready(prf_ready),
    .prf_rvalid(prf_rvalid),
    .prf_rdata(prf_rdata),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Divide clk_core by two for clk_fab, and run the other clocks asynchronously
  initial begin
    #(CORE_PERIOD);
    forever begin
      clk_core = 1'b1;
      clk_fab = ~clk_fab;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(3.117);
    forever begin
      clk_smp = ~clk_smp;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #(11.31);
    forever begin
      clk_ring = ~clk_ring;
      #(RING_PERIOD / 2.0);
    end
  end

  // Offer profile reads and samples, each valid held high or toggled
  localparam int OFFER_NONE = 0;
  localparam int OFFER_HELD = 1;
  localparam int OFFER_TOGGLED = 2;
  int offer = OFFER_NONE;

  always @(negedge clk_fab) begin
    prf_valid <= offer == OFFER_HELD || (offer == OFFER_TOGGLED && !prf_valid);
    if (offer != OFFER_NONE) prf_addr <= prf_addr + 10'd397;
  end

  always @(negedge clk_smp) begin
    smp_valid <= offer == OFFER_HELD || (offer == OFFER_TOGGLED && !smp_valid);
    if (offer != OFFER_NONE) smp_data <= smp_data + 48'h5851_f42d_4c95;
  end

  // Watch the gated clock of every clock gate
  // The netlists keep no rsp_clock_gate, so there the kit's gate cells are watched.
`ifdef GATE_LEVEL
  bind sg13g2_slgcp_1 four_state_gate_watch u_watch (.clk(CLK), .gated_clk(GCLK));
  bind sg13g2_lgcp_1 four_state_gate_watch u_watch (.clk(CLK), .gated_clk(GCLK));
`else
  bind rsp_clock_gate four_state_gate_watch u_watch (.clk(clk), .gated_clk(gated_clk));
`endif

  localparam int LEVELS = 5;
  string level_name[LEVELS] = '{"rsp_top", "bank 0", "bank 1", "bank 2", "bank 3"};
  int level_gates[LEVELS];

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Count the gates of each level, and fail where one has none
  function automatic int count_gates();
    int empty_levels = 0;
    string line;
    level_gates = '{default: 0};
    foreach (four_state_gates::path[gate]) begin
      int level = 0;
      for (int b = 0; b < 4; b++) begin
        if (contains(four_state_gates::path[gate], $sformatf("g_bank[%0d].u_bank.", b))) level = b + 1;
      end
      level_gates[level]++;
    end
    line = $sformatf("four-state: %0d clock gates watched:", four_state_gates::path.size());
    for (int level = 0; level < LEVELS; level++) begin
      line = {line, $sformatf(" %s %0d", level_name[level], level_gates[level])};
      if (level_gates[level] == 0) empty_levels++;
    end
    $display("%s", line);
    return empty_levels;
  endfunction

  // Watch the control ports of the top and of each bank
  localparam int SIGNALS = 6 + 4 * 6;
  string name[SIGNALS];
  int domain[SIGNALS];

  // The netlist keeps each bank as an instance with an escaped name
  logic [3:0] bank_control[4];
  logic [3:0] bank_scan_out[4];
  logic bank_ring_valid[4];
`define WATCH_BANK(b, bank) \
  assign bank_control[b] = {bank.win_request, bank.win_valid, bank.end_valid, bank.slot_ready}; \
  assign bank_scan_out[b] = bank.scan_out; \
  assign bank_ring_valid[b] = bank.ring_out_valid;
`ifdef GATE_LEVEL
  `WATCH_BANK(0, dut.\g_bank[0].u_bank )
  `WATCH_BANK(1, dut.\g_bank[1].u_bank )
  `WATCH_BANK(2, dut.\g_bank[2].u_bank )
  `WATCH_BANK(3, dut.\g_bank[3].u_bank )
`else
  `WATCH_BANK(0, dut.g_bank[0].u_bank)
  `WATCH_BANK(1, dut.g_bank[1].u_bank)
  `WATCH_BANK(2, dut.g_bank[2].u_bank)
  `WATCH_BANK(3, dut.g_bank[3].u_bank)
`endif

  function automatic logic [15:0] sample(int index);
    case (index)
      0: return 16'(cmd_ready);
      1: return 16'(res_valid);
      2: return scan_out;
      3: return 16'(prf_ready);
      4: return 16'(prf_rvalid);
      5: return 16'(ring_out_valid);
      default: begin
        int b;
        int k;
        b = (index - 6) / 6;
        k = (index - 6) % 6;
        if (k < 4) return 16'(bank_control[b][k]);
        if (k == 4) return 16'(bank_scan_out[b]);
        return 16'(bank_ring_valid[b]);
      end
    endcase
  endfunction

  initial begin
    name[0] = "cmd_ready";
    name[1] = "res_valid";
    name[2] = "scan_out";
    name[3] = "prf_ready";
    name[4] = "prf_rvalid";
    name[5] = "ring_out_valid";
    domain[0] = CORE;
    domain[1] = CORE;
    domain[2] = CORE;
    domain[3] = FAB;
    domain[4] = FAB;
    domain[5] = RING;
    for (int b = 0; b < 4; b++) begin
      name[6 + 6 * b] = $sformatf("bank %0d slot_ready", b);
      name[7 + 6 * b] = $sformatf("bank %0d end_valid", b);
      name[8 + 6 * b] = $sformatf("bank %0d win_valid", b);
      name[9 + 6 * b] = $sformatf("bank %0d win_request", b);
      name[10 + 6 * b] = $sformatf("bank %0d scan_out", b);
      name[11 + 6 * b] = $sformatf("bank %0d ring_out_valid", b);
      for (int k = 0; k < 5; k++) domain[6 + 6 * b + k] = CORE;
      domain[11 + 6 * b] = RING;
    end
  end

  // Count each domain's rising edges after a release, and note the last unknown sample
  bit observing = 1'b0;
  int cycle[3];
  int last_unknown[SIGNALS];

  task automatic observe(int which);
    for (int index = 0; index < SIGNALS; index++) begin
      if (domain[index] == which && $isunknown(sample(index))) last_unknown[index] = cycle[which];
    end
  endtask

  always @(posedge clk_core) if (observing) cycle[CORE]++;
  always @(posedge clk_fab) if (observing) cycle[FAB]++;
  always @(posedge clk_ring) if (observing) cycle[RING]++;
  always @(negedge clk_core) if (observing) observe(CORE);
  always @(negedge clk_fab) if (observing) observe(FAB);
  always @(negedge clk_ring) if (observing) observe(RING);

  // Read one status register over the ring and wait for its answer
  task automatic ring_read(int hop, bit [6:0] address);
    bit [7:0] frame[6];
    int answer_bytes;
    frame = '{{1'b0, 7'(hop)}, {1'b0, address}, 8'd0, 8'd0, 8'd0, 8'd0};
    for (int index = 0; index < 6; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    answer_bytes = 0;
    for (int wait_cycles = 0; wait_cycles < 40 && answer_bytes < 6; wait_cycles++) begin
      @(negedge clk_ring);
      if (ring_out_valid === 1'b1) answer_bytes++;
    end
    if (answer_bytes < 6) $display("four-state: no answer from ring node %0d", hop);
  endtask

  // Read the status of every ring node, which opens each bank's clock gate once
  task automatic ring_reads();
    repeat (8) @(posedge clk_ring);
    ring_read(0, 7'h03);
    for (int bank = 0; bank < 4; bank++) ring_read(bank + 1, 7'h08);
  endtask

  localparam int EVENTS = 15;
  int failures = 0;
  int gate_failures = 0;
  string reset_names[EVENTS] = '{"all", "core", "smp", "fab", "ring",
                                 "all+held", "all+toggled", "core+held", "core+toggled",
                                 "smp+held", "smp+toggled", "fab+held", "fab+toggled",
                                 "ring+held", "ring+toggled"};
  int first_known[EVENTS][SIGNALS];
  int gate_latest[EVENTS];
  string late_gates[$];

  // Release the named resets, then note when each output became known for good
  task automatic release_and_check(int event_index, bit core, bit smp, bit fab, bit ring);
    if (core) rst_core_n = 1'b1;
    if (smp) rst_smp_n = 1'b1;
    if (fab) rst_fab_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
    $display("four-state: released %s at %0.3f ns", reset_names[event_index], $realtime);
    cycle = '{0, 0, 0};
    for (int index = 0; index < SIGNALS; index++) begin
      last_unknown[index] = $isunknown(sample(index)) ? 0 : -1;
    end
    foreach (four_state_gates::path[gate]) begin
      four_state_gates::cycle[gate] = 0;
      four_state_gates::last_unknown[gate] = four_state_gates::unknown[gate] ? 0 : -1;
    end
    observing = 1'b1;
    four_state_gates::observing = 1'b1;
    fork
      ring_reads();
      repeat (OBSERVED_RING_CYCLES) @(posedge clk_ring);
    join
    observing = 1'b0;
    four_state_gates::observing = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      first_known[event_index][index] = last_unknown[index] >= cycle[domain[index]] ? -1 : last_unknown[index] + 1;
      if (first_known[event_index][index] < 0 || first_known[event_index][index] > LIMIT_CYCLES) failures++;
    end
    gate_latest[event_index] = 0;
    foreach (four_state_gates::path[gate]) begin
      int known;
      known = four_state_gates::last_unknown[gate] >= four_state_gates::cycle[gate]
              ? -1 : four_state_gates::last_unknown[gate] + 1;
      if (known < 0 || known > LIMIT_CYCLES) begin
        gate_failures++;
        late_gates.push_back($sformatf("%s after %s: %s", four_state_gates::path[gate], reset_names[event_index],
                                       known < 0 ? "never known" : $sformatf("first known cycle %0d", known)));
      end
      if (known < 0 || gate_latest[event_index] < 0) gate_latest[event_index] = -1;
      else if (known > gate_latest[event_index]) gate_latest[event_index] = known;
    end
  endtask

  // Offer requests, assert the named resets under them, and release with the requests still going
  task automatic release_under_requests(int event_index, bit core, bit smp, bit fab, bit ring, real length, int mode);
    offer = mode;
    repeat (3) @(posedge clk_fab);
    #(1.7);
    if (core) rst_core_n = 1'b0;
    if (smp) rst_smp_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    #(length);
    release_and_check(event_index, core, smp, fab, ring);
    offer = OFFER_NONE;
    repeat (4) @(posedge clk_fab);
  endtask

  // Apply every reset together, then each alone, at its minimum length
  initial begin
    string line;
    $display("four-state: %0d watched outputs, known by cycle %0d of each one's clock after a release",
             SIGNALS, LIMIT_CYCLES);
    $display("four-state: each release is followed by a status read of every ring node");
    if (count_gates() > 0) begin
      $error("four-state: a level of the design has no clock gate to watch");
      $finish;
    end
    #(120.0);
    release_and_check(0, 1, 1, 1, 1);

    #(3.3);
    rst_core_n = 1'b0;
    #(120.0);
    release_and_check(1, 1, 0, 0, 0);

    #(5.9);
    rst_smp_n = 1'b0;
    #(25.0);
    release_and_check(2, 0, 1, 0, 0);

    #(2.2);
    rst_fab_n = 1'b0;
    #(43.0);
    release_and_check(3, 0, 0, 1, 0);

    #(17.5);
    rst_ring_n = 1'b0;
    #(120.0);
    release_and_check(4, 0, 0, 0, 1);

    // Repeat each reset with profile reads and samples offered across it
    $display("four-state: again with prf_valid and smp_valid offered across each reset, held or toggled");
    release_under_requests(5, 1, 1, 1, 1, 120.0, OFFER_HELD);
    release_under_requests(6, 1, 1, 1, 1, 120.0, OFFER_TOGGLED);
    release_under_requests(7, 1, 0, 0, 0, 120.0, OFFER_HELD);
    release_under_requests(8, 1, 0, 0, 0, 120.0, OFFER_TOGGLED);
    release_under_requests(9, 0, 1, 0, 0, 25.0, OFFER_HELD);
    release_under_requests(10, 0, 1, 0, 0, 25.0, OFFER_TOGGLED);
    release_under_requests(11, 0, 0, 1, 0, 43.0, OFFER_HELD);
    release_under_requests(12, 0, 0, 1, 0, 43.0, OFFER_TOGGLED);
    release_under_requests(13, 0, 0, 0, 1, 120.0, OFFER_HELD);
    release_under_requests(14, 0, 0, 0, 1, 120.0, OFFER_TOGGLED);

    // Print the first known cycle of each output after each release, -1 for never known
    for (int index = 0; index < SIGNALS; index++) begin
      line = {"four-state: ", name[index], " first known cycle after"};
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        line = {line, $sformatf(" %s %0d", reset_names[event_index], first_known[event_index][index])};
      end
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        if (first_known[event_index][index] < 0 || first_known[event_index][index] > LIMIT_CYCLES) begin
          line = {line, "  late"};
          break;
        end
      end
      $display("%s", line);
    end
    if (failures == 0) $display("four-state: every output known in time after every reset");
    else $error("four-state: %0d outputs unknown too long after a reset", failures);

    // Print the latest first known cycle over the gated clocks after each release, then each late gate
    line = "four-state: gated clocks first known cycle after";
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      line = {line, $sformatf(" %s %0d", reset_names[event_index], gate_latest[event_index])};
    end
    $display("%s", line);
    foreach (late_gates[gate]) $display("four-state: gated clock late, %s", late_gates[gate]);
    if (gate_failures == 0) $display("four-state: every gated clock known in time after every reset");
    else $error("four-state: %0d gated clocks unknown too long after a reset", gate_failures);
    $finish;
  end
endmodule

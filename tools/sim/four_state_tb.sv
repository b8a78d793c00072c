// Four-state reset bench
`timescale 1ns / 1ps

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
    .smp_valid(1'b0),
    .smp_data(48'd0),
    .cmd_valid(1'b0),
    .cmd_data(32'd0),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .prf_valid(1'b0),
    .prf_addr(10'd0),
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

  int failures = 0;
  string reset_names[5] = '{"all", "core", "smp", "fab", "ring"};
  int first_known[5][SIGNALS];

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
    observing = 1'b1;
    fork
      ring_reads();
      repeat (OBSERVED_RING_CYCLES) @(posedge clk_ring);
    join
    observing = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      first_known[event_index][index] = last_unknown[index] >= cycle[domain[index]] ? -1 : last_unknown[index] + 1;
      if (first_known[event_index][index] < 0 || first_known[event_index][index] > LIMIT_CYCLES) failures++;
    end
  endtask

  // Apply every reset together, then each alone, at its minimum length
  initial begin
    string line;
    $display("four-state: %0d watched outputs, known by cycle %0d of each one's clock after a release",
             SIGNALS, LIMIT_CYCLES);
    $display("four-state: each release is followed by a status read of every ring node");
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

    // Print the first known cycle of each output after each release, -1 for never known
    for (int index = 0; index < SIGNALS; index++) begin
      line = {"four-state: ", name[index], " first known cycle after"};
      for (int event_index = 0; event_index < 5; event_index++) begin
        line = {line, $sformatf(" %s %0d", reset_names[event_index], first_known[event_index][index])};
      end
      for (int event_index = 0; event_index < 5; event_index++) begin
        if (first_known[event_index][index] < 0 || first_known[event_index][index] > LIMIT_CYCLES) begin
          line = {line, "  late"};
          break;
        end
      end
      $display("%s", line);
    end
    if (failures == 0) $display("four-state: every output known in time after every reset");
    else $error("four-state: %0d outputs unknown too long after a reset", failures);
    $finish;
  end
endmodule

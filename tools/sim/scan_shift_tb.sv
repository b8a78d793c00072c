// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int CHAINS = 16;
  localparam real PERIOD = 40.0;
  localparam int TRAILER = 128;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Drive every clock port from one 25 MHz tester clock, in phase
  always #(PERIOD / 2.0) clock = ~clock;

  if (CHAINS == 16) begin : g_top
    rsp_top dut (
      .clk_core(clock),
      .rst_core_n(reset_n),
      .clk_fab(clock),
      .rst_fab_n(reset_n),
      .clk_smp(clock),
      .rst_smp_n(reset_n),
      .clk_ring(clock),
      .rst_ring_n(reset_n),
      .smp_valid(1'b0),
      .smp_data(48'd0),
      .cmd_valid(1'b0),
      .cmd_data(32'd0),
      .cmd_ready(),
      .res_valid(),
      .res_data(),
      .res_ready(1'b0),
      .prf_valid(1'b0),
      .prf_addr(10'd0),
      .prf_ready(),
      .prf_rvalid(),
      .prf_rdata(),
      .ring_in_valid(1'b0),
      .ring_in_data(8'd0),
      .ring_out_valid(),
      .ring_out_data(),
      .scan_en(1'b1),
      .scan_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_bank
    rsp_bank dut (
      .clk_core(clock),
      .rst_core_n(reset_n),
      .clk_ring(clock),
      .rst_ring_n(reset_n),
      .bc_valid(1'b0),
      .bc_group(21'd0),
      .bc_data(48'd0),
      .slot_valid(1'b0),
      .slot_data(41'd0),
      .slot_ready(),
      .slot_cancel(1'b0),
      .slot_abort(1'b0),
      .end_valid(),
      .end_status(),
      .win_valid(),
      .win_tap(),
      .win_i(),
      .win_q(),
      .win_request(),
      .win_ready(1'b0),
      .ring_in_valid(1'b0),
      .ring_in_data(8'd0),
      .ring_out_valid(),
      .ring_out_data(),
      .scan_en(1'b1),
      .scan_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  int length[CHAINS];
  bit inverted[CHAINS];
  int longest;
  int total;
  bit sent[CHAINS][];
  logic received[CHAINS][];

  // Next bit of a 32-bit maximal-length sequence
  function automatic bit advance(inout bit [31:0] state);
    bit feedback;
    feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
    state = {state[30:0], feedback};
    return feedback;
  endfunction

  // Smallest delay at which the output repeats the input over the trailer
  function automatic int found_delay(int chain);
    for (int delay = 0; delay + TRAILER <= total; delay++) begin
      bit same;
      same = 1'b1;
      for (int k = total - TRAILER; k < total && same; k++) begin
        if (k < delay || received[chain][k] !== logic'(sent[chain][k - delay] ^ inverted[chain])) same = 1'b0;
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    bit [31:0] state;

    // Read the expected lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $fatal(1, "scan-shift: no expected length for chain %0d", c);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c])) inverted[c] = 1'b0;
      if (length[c] > longest) longest = length[c];
    end
    total = longest + TRAILER;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = new[total];
      received[c] = new[total];
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      for (int k = 0; k < total; k++) sent[c][k] = advance(state);
    end

    // Reset, then release it in shift mode
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    $display("scan-shift: %0d chains, shifting %0d cycles at %0.1f ns", CHAINS, total, PERIOD);

    // Shift, sampling each output before its next edge
    for (int k = 0; k < total; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        received[c][k] = scan_out[c];
        scan_in[c] = sent[c][k];
      end
      if (k % 1000 == 999) $display("scan-shift: cycle %0d of %0d", k + 1, total);
    end

    // Compare each output with its input one chain length earlier
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int k = length[c]; k < total; k++) begin
        if (received[c][k] !== logic'(sent[c][k - length[c]] ^ inverted[c])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = k;
        end
      end
      if (wrong == 0) begin
        $display("scan-shift: chain %0d length %0d cycles, %0d bits out unchanged", c, length[c],
                 total - length[c]);
      end else begin
        failures++;
        $display("scan-shift: chain %0d length %0d cycles, %0d of %0d bits wrong from cycle %0d, pattern found at delay %0d",
                 c, length[c], wrong, total - length[c], first_wrong, found_delay(c));
      end
    end
    if (failures == 0) $display("scan-shift: every chain passed");
    else $error("scan-shift: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end
endmodule

// Reset synchronizer for a reset that joins another domain's reset
module rsp_port_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once on the own domain's reset, and two edges after the other
  // domain's reset falls; release two edges after both are high
  // The other domain's reset passes as data, so its assertion reaches the
  // flops behind this synchronizer only at an edge of their own clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= request_n;
      stage2 <= stage1;
    end
  end

  // In scan the synchronized reset follows its ports, so the tester controls it.
  assign rst_sync_n = scan_mode ? (rst_n & request_n) : stage2;

endmodule

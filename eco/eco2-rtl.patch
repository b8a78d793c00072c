diff --git a/rtl/rsp_bank.sv b/rtl/rsp_bank.sv
--- a/rtl/rsp_bank.sv
+++ b/rtl/rsp_bank.sv
@@ -191,7 +191,9 @@ module rsp_bank
   );
 
   // Register ring
-  rsp_ring_node u_ring_node (
+  rsp_ring_node #(
+    .READ_ONLY(128'(1) << REG_BANK_STATUS)
+  ) u_ring_node (
     .clk_ring(clk_ring),
     .rst_ring_sync_n(rst_ring_sync_n),
     .clk_core(clk_core),
diff --git a/rtl/rsp_pkg.sv b/rtl/rsp_pkg.sv
--- a/rtl/rsp_pkg.sv
+++ b/rtl/rsp_pkg.sv
@@ -51,6 +51,7 @@ package rsp_pkg;
   localparam logic [1:0] RING_DONE = 2'd0;
   localparam logic [1:0] RING_NO_ACK = 2'd1;
   localparam logic [1:0] RING_NO_REGISTER = 2'd2;
+  localparam logic [1:0] RING_READ_ONLY = 2'd3;
 
   // Register addresses
   localparam logic [6:0] REG_TOP_ID = 7'h00;
@@ -58,7 +59,7 @@ package rsp_pkg;
   localparam logic [6:0] REG_TOP_SCALE = 7'h02;
   localparam logic [6:0] REG_TOP_STATUS = 7'h03;
   localparam logic [6:0] REG_BANK_STATUS = 7'h08;
-  localparam logic [31:0] TOP_ID = 32'h5253_5001;
+  localparam logic [31:0] TOP_ID = 32'h5253_5002;
   localparam logic [7:0] THRESHOLD_RESET = 8'd24;
   localparam logic [2:0] SCALE_RESET = 3'd7;
 
diff --git a/rtl/rsp_ring_node.sv b/rtl/rsp_ring_node.sv
--- a/rtl/rsp_ring_node.sv
+++ b/rtl/rsp_ring_node.sv
@@ -1,5 +1,7 @@
 // Register ring node
-module rsp_ring_node (
+module rsp_ring_node #(
+  parameter logic [127:0] READ_ONLY = '0
+) (
   input  logic        clk_ring,
   input  logic        rst_ring_sync_n,
   input  logic        clk_core,
@@ -61,6 +63,8 @@ module rsp_ring_node (
   logic        answer_start;
   logic [1:0]  answer_status;
   logic [1:0]  answer_status_next;
+  logic        read_only_answer;
+  logic [1:0]  answer_header_status;
   logic [2:0]  answer_byte;
   logic [31:0] answer_value;
   logic [7:0]  answer_data;
@@ -213,6 +217,13 @@ module rsp_ring_node (
     end
   end
 
+  // Answer a write to a read-only register with status 3
+  // The stored status stays RING_DONE, so the value bytes follow as for a
+  // write that took effect. Only the header byte carries the new status.
+  assign read_only_answer = (ring_state == RING_REQUEST) && acknowledge_seen && read_exists && request_write &&
+                            READ_ONLY[request_address];
+  assign answer_header_status = read_only_answer ? RING_READ_ONLY : answer_status_next;
+
   always_ff @(posedge clk_ring or negedge rst_ring_sync_n) begin
     if (!rst_ring_sync_n) begin
       ring_state <= RING_IDLE;
@@ -258,7 +269,7 @@ module rsp_ring_node (
       ring_out_data <= 8'd0;
     end else if (answer_start) begin
       ring_out_valid <= 1'b1;
-      ring_out_data <= {1'b1, answer_status_next, 5'd0};
+      ring_out_data <= {1'b1, answer_header_status, 5'd0};
     end else if (ring_state == RING_ANSWER) begin
       ring_out_valid <= 1'b1;
       ring_out_data <= answer_data;
diff --git a/rtl/rsp_top.sv b/rtl/rsp_top.sv
--- a/rtl/rsp_top.sv
+++ b/rtl/rsp_top.sv
@@ -340,7 +340,9 @@ module rsp_top
   );
 
   // Lead the ring with the top's node and registers
-  rsp_ring_node u_ring_node (
+  rsp_ring_node #(
+    .READ_ONLY((128'(1) << REG_TOP_ID) | (128'(1) << REG_TOP_STATUS))
+  ) u_ring_node (
     .clk_ring(clk_ring),
     .rst_ring_sync_n(ring_reset_n),
     .clk_core(clk_core),

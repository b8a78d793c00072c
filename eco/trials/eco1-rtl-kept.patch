diff -ru a/rtl/rsp_peak_edge.sv b/rtl/rsp_peak_edge.sv
--- a/rtl/rsp_peak_edge.sv
+++ b/rtl/rsp_peak_edge.sv
@@ -6,6 +6,7 @@
   input  logic                rst_n,
   input  logic                test_enable,
   input  logic [7:0]          threshold_factor,
+  input  logic [7:0]          threshold_floor,
   input  logic                mag_valid,
   input  logic                mag_first,
   input  logic                mag_last,
@@ -41,6 +42,10 @@
   logic [PRODUCT_BITS-1:0] product_low;
   logic [PRODUCT_BITS-1:0] product_high;
   logic [SCALED_BITS-1:0]  scaled;
+  logic [MAG_BITS-1:0]     clamped;
+  logic [MAG_BITS-1:0]     floor_value;
+  (* keep *) logic [MAG_BITS-1:0] threshold_released;
+  logic                    threshold_raise;
   logic [MAG_BITS-1:0]     current;
   logic [MAG_BITS-1:0]     previous;
   logic [5:0]              read_index;
@@ -135,11 +140,19 @@
 
   // Divide by eight and clamp to 18 bits
   assign scaled = SCALED_BITS'(((MAG_BITS+8)'(product_low) + {product_high, 4'b0000}) >> 3);
+  assign clamped = (|scaled[SCALED_BITS-1:MAG_BITS]) ? '1 : scaled[MAG_BITS-1:0];
+
+  // Raise to the floor (release 1.1)
+  // threshold_released is release 1.0's next state, kept as a net of its own so that
+  // the floor is added behind it. A raised threshold is at most 16 x 255, below 4,096,
+  // so bits 17:12 pass unchanged and bits 3:0 become zero.
+  assign floor_value = MAG_BITS'({threshold_floor, 4'b0000});
+  assign threshold_released = (phase == PHASE_THRESHOLD) ? clamped : threshold;
+  assign threshold_raise = (phase == PHASE_THRESHOLD) && (threshold_released < floor_value);
 
   always_ff @(posedge clk) begin
-    if (phase == PHASE_THRESHOLD) begin
-      threshold <= (|scaled[SCALED_BITS-1:MAG_BITS]) ? '1 : scaled[MAG_BITS-1:0];
-    end
+    threshold[MAG_BITS-1:12] <= threshold_released[MAG_BITS-1:12];
+    threshold[11:0] <= threshold_raise ? floor_value[11:0] : threshold_released[11:0];
   end
 
   // Scan back from the peak, one tap per cycle
diff -ru a/rtl/rsp_search.sv b/rtl/rsp_search.sv
--- a/rtl/rsp_search.sv
+++ b/rtl/rsp_search.sv
@@ -17,6 +17,7 @@
   input  logic [3:0][10:0] slot_estimate,
   input  logic [30:0]      last_tag,
   input  logic [7:0]       threshold,
+  input  logic [7:0]       floor,
   input  logic [2:0]       scale,
   output logic             prf_write_valid,
   output logic [9:0]       prf_write_address,
@@ -52,6 +53,7 @@
   logic [SUM_BITS-1:0]       tap_i;
   logic [SUM_BITS-1:0]       tap_q;
   logic [7:0]                threshold_factor;
+  logic [7:0]                threshold_floor;
   logic [2:0]                scale_shift;
   logic [4:0]                responder;
   logic [8:0]                offset;
@@ -196,6 +198,7 @@
   always_ff @(posedge gated_clk) begin
     if (tap_take && tap_count == 6'd0) begin
       threshold_factor <= threshold;
+      threshold_floor <= floor;
       scale_shift <= scale;
       responder <= slot_responder[bank];
       offset <= slot_offset[bank];
@@ -229,6 +232,7 @@
     .rst_n(rst_n),
     .test_enable(scan_en),
     .threshold_factor(threshold_factor),
+    .threshold_floor(threshold_floor),
     .mag_valid(mag_valid),
     .mag_first(mag_first),
     .mag_last(mag_last),
diff -ru a/rtl/rsp_top.sv b/rtl/rsp_top.sv
--- a/rtl/rsp_top.sv
+++ b/rtl/rsp_top.sv
@@ -104,6 +104,7 @@
   logic [31:0]                    access_read_data;
   logic                           access_exists;
   logic [7:0]                     threshold;
+  logic [7:0]                     floor;
   logic [2:0]                     scale;
 
   logic [4:0]                     ring_valid;
@@ -290,6 +291,7 @@
     .slot_estimate(slot_estimate),
     .last_tag(last_tag),
     .threshold(threshold),
+    .floor(floor),
     .scale(scale),
     .prf_write_valid(prf_write_valid),
     .prf_write_address(prf_write_address),
@@ -372,6 +374,7 @@
     .busy(busy),
     .overflow_count(overflow_count),
     .threshold(threshold),
+    .floor(floor),
     .scale(scale)
   );
 
diff -ru a/rtl/rsp_top_registers.sv b/rtl/rsp_top_registers.sv
--- a/rtl/rsp_top_registers.sv
+++ b/rtl/rsp_top_registers.sv
@@ -9,7 +9,7 @@
   input  logic         access_strobe,
   input  logic         access_write,
   input  logic [6:0]   access_address,
-  // Only the low byte holds settings.
+  // Only the low two bytes hold settings.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]  access_write_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -19,6 +19,7 @@
   input  logic [3:0]   busy,
   input  logic [7:0]   overflow_count,
   output logic [7:0]   threshold,
+  output logic [7:0]   floor,
   output logic [2:0]   scale
 );
 
@@ -26,8 +27,11 @@
   logic         write_threshold;
   logic         write_scale;
   logic [7:0]   threshold_next;
+  logic [7:0]   floor_next;
   logic [2:0]   scale_next;
   logic [31:0]  read_value;
+  (* keep *) logic [31:0] read_data_released;
+  logic [7:0]   floor_read;
 
   // Clock only while a ring access is pending
   rsp_clock_gate u_gate (
@@ -41,14 +45,17 @@
   assign write_threshold = access_strobe & access_write & (access_address == REG_TOP_THRESHOLD);
   assign write_scale = access_strobe & access_write & (access_address == REG_TOP_SCALE);
   assign threshold_next = write_threshold ? access_write_data[7:0] : threshold;
+  assign floor_next = write_threshold ? access_write_data[15:8] : floor;
   assign scale_next = write_scale ? access_write_data[2:0] : scale;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= THRESHOLD_RESET;
+      floor <= 8'd0;
       scale <= SCALE_RESET;
     end else begin
       threshold <= threshold_next;
+      floor <= floor_next;
       scale <= scale_next;
     end
   end
@@ -68,10 +75,18 @@
     if (!rst_n) begin
       access_read_data <= '0;
       access_exists <= 1'b0;
-    end else if (access_strobe) begin
-      access_read_data <= read_value;
-      access_exists <= access_address <= REG_TOP_STATUS;
+    end else begin
+      access_read_data <= read_data_released | {16'd0, floor_read, 8'd0};
+      if (access_strobe) begin
+        access_exists <= access_address <= REG_TOP_STATUS;
+      end
     end
   end
 
+  // FLOOR reads back in bits 15:8 of THRESHOLD (release 1.1)
+  // read_data_released is release 1.0's next read data, kept as a net of its own so that
+  // the read-back is added behind it; release 1.0 reads 0 there.
+  assign read_data_released = access_strobe ? read_value : access_read_data;
+  assign floor_read = (access_strobe && access_address == REG_TOP_THRESHOLD) ? floor_next : 8'd0;
+
 endmodule

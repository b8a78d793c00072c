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
@@ -41,6 +42,8 @@
   logic [PRODUCT_BITS-1:0] product_low;
   logic [PRODUCT_BITS-1:0] product_high;
   logic [SCALED_BITS-1:0]  scaled;
+  logic [MAG_BITS-1:0]     clamped;
+  logic [MAG_BITS-1:0]     floor_value;
   logic [MAG_BITS-1:0]     current;
   logic [MAG_BITS-1:0]     previous;
   logic [5:0]              read_index;
@@ -133,12 +136,14 @@
     end
   end
 
-  // Divide by eight and clamp to 18 bits
+  // Divide by eight, clamp to 18 bits and raise to the floor
   assign scaled = SCALED_BITS'(((MAG_BITS+8)'(product_low) + {product_high, 4'b0000}) >> 3);
+  assign clamped = (|scaled[SCALED_BITS-1:MAG_BITS]) ? '1 : scaled[MAG_BITS-1:0];
+  assign floor_value = MAG_BITS'({threshold_floor, 4'b0000});
 
   always_ff @(posedge clk) begin
     if (phase == PHASE_THRESHOLD) begin
-      threshold <= (|scaled[SCALED_BITS-1:MAG_BITS]) ? '1 : scaled[MAG_BITS-1:0];
+      threshold <= (clamped < floor_value) ? floor_value : clamped;
     end
   end
 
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
 
@@ -26,6 +27,7 @@
   logic         write_threshold;
   logic         write_scale;
   logic [7:0]   threshold_next;
+  logic [7:0]   floor_next;
   logic [2:0]   scale_next;
   logic [31:0]  read_value;
 
@@ -41,14 +43,17 @@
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
@@ -57,7 +62,7 @@
   always_comb begin
     case (access_address)
       REG_TOP_ID: read_value = TOP_ID;
-      REG_TOP_THRESHOLD: read_value = {24'd0, threshold_next};
+      REG_TOP_THRESHOLD: read_value = {16'd0, floor_next, threshold_next};
       REG_TOP_SCALE: read_value = {29'd0, scale_next};
       REG_TOP_STATUS: read_value = {16'd0, overflow_count, busy, 3'd0, round_open};
       default: read_value = 32'd0;

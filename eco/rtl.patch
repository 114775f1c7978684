--- a/rtl/almere_pum.sv
+++ b/rtl/almere_pum.sv
@@ -78,6 +78,7 @@
   logic                                  frame_error_step;
   logic [RING_INDEX_WIDTH-1:0]           ring_count;
   logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0] area_weight;
+  logic [TOWERS-1:0]                     phi_mask;
   logic                                  request;
   logic [ADDRESS_WIDTH-1:0]              request_address;
   logic [DATA_WIDTH-1:0]                 request_write_data;
@@ -98,6 +99,7 @@
     .tower_in_first(tower_in_first),
     .tower_in_last(tower_in_last),
     .ring_count(ring_count),
+    .phi_mask(phi_mask),
     .input_valid(input_valid),
     .towers(input_towers),
     .control(framer_control),
@@ -198,7 +200,8 @@
     .saturation_step(saturation_step),
     .frame_error_step(frame_error_step),
     .ring_count(ring_count),
-    .area_weight(area_weight)
+    .area_weight(area_weight),
+    .phi_mask(phi_mask)
   );
 
   pum_apb_bridge u_apb_bridge (
--- a/rtl/pum_framer.sv
+++ b/rtl/pum_framer.sv
@@ -12,6 +12,7 @@
   input  logic                             tower_in_first,
   input  logic                             tower_in_last,
   input  logic [RING_INDEX_WIDTH-1:0]      ring_count,
+  input  logic [TOWERS-1:0]                phi_mask,
 
   output logic                             input_valid,
   output logic [RING_WIDTH-1:0]            towers,
@@ -23,8 +24,9 @@
 );
 
   // input register
-  logic input_first;
-  logic input_last;
+  logic                  input_first;
+  logic                  input_last;
+  logic [RING_WIDTH-1:0] masked_data;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -38,6 +40,11 @@
     end
   end
 
+  // masked towers enter as 0
+  for (genvar t = 0; t < TOWERS; t++) begin : mask
+    assign masked_data[t*TOWER_WIDTH +: TOWER_WIDTH] = phi_mask[t] ? '0 : tower_in_data[t*TOWER_WIDTH +: TOWER_WIDTH];
+  end
+
   for (genvar h = 0; h < 2; h++) begin : half
     logic                  gated_clk;
     logic [HALF_WIDTH-1:0] towers_q;
@@ -52,7 +59,7 @@
     );
 
     always_ff @(posedge gated_clk) begin
-      towers_q <= tower_in_data[h*HALF_WIDTH +: HALF_WIDTH];
+      towers_q <= masked_data[h*HALF_WIDTH +: HALF_WIDTH];
     end
 
     assign towers[h*HALF_WIDTH +: HALF_WIDTH] = towers_q;
--- a/rtl/pum_pkg.sv
+++ b/rtl/pum_pkg.sv
@@ -43,6 +43,7 @@
   localparam logic [ADDRESS_WIDTH-1:0] EVENT_COUNT_ADDRESS = 12'h004;
   localparam logic [ADDRESS_WIDTH-1:0] SATURATION_COUNT_ADDRESS = 12'h008;
   localparam logic [ADDRESS_WIDTH-1:0] FRAME_ERRORS_ADDRESS = 12'h00C;
+  localparam logic [ADDRESS_WIDTH-1:0] PHI_MASK_ADDRESS = 12'h010;
   localparam logic [ADDRESS_WIDTH-1:0] AREA_WEIGHT_ADDRESS = 12'h100;
   localparam logic [RING_INDEX_WIDTH-1:0] RING_COUNT_RESET = 6'd40;
   localparam logic [WEIGHT_WIDTH-1:0] AREA_WEIGHT_RESET = 8'h80;
--- a/rtl/pum_regs.sv
+++ b/rtl/pum_regs.sv
@@ -18,7 +18,8 @@
   input  logic                                  frame_error_step,
 
   output logic [RING_INDEX_WIDTH-1:0]           ring_count,
-  output logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0] area_weight
+  output logic [RING_MAX-1:0][WEIGHT_WIDTH-1:0] area_weight,
+  output logic [TOWERS-1:0]                     phi_mask
 );
 
   // request handshake
@@ -79,6 +80,7 @@
   logic       event_count_selected;
   logic       saturation_count_selected;
   logic       frame_errors_selected;
+  logic       phi_mask_selected;
   logic       area_weight_selected;
   logic       ring_count_legal;
 
@@ -87,6 +89,7 @@
   assign event_count_selected = address_q == EVENT_COUNT_ADDRESS;
   assign saturation_count_selected = address_q == SATURATION_COUNT_ADDRESS;
   assign frame_errors_selected = address_q == FRAME_ERRORS_ADDRESS;
+  assign phi_mask_selected = address_q == PHI_MASK_ADDRESS;
   assign area_weight_selected = address_q[11:8] == AREA_WEIGHT_ADDRESS[11:8] && address_q[1:0] == 2'b00 && weight_entry < 6'(RING_MAX);
   assign ring_count_legal = write_data_q != '0 && write_data_q <= DATA_WIDTH'(RING_MAX);
 
@@ -126,6 +129,9 @@
     end else if (frame_errors_selected) begin
       read_value = frame_errors;
       access_error = write_q;
+    end else if (phi_mask_selected) begin
+      read_value = phi_mask;
+      access_error = 1'b0;
     end else if (area_weight_selected) begin
       read_value = DATA_WIDTH'(area_weight[weight_entry]);
       access_error = 1'b0;
@@ -143,6 +149,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       ring_count <= RING_COUNT_RESET;
+      phi_mask <= '0;
       for (int i = 0; i < RING_MAX; i++) begin
         area_weight[i] <= AREA_WEIGHT_RESET;
       end
@@ -150,6 +157,9 @@
       if (ring_count_selected) begin
         ring_count <= write_data_q[RING_INDEX_WIDTH-1:0];
       end
+      if (phi_mask_selected) begin
+        phi_mask <= write_data_q;
+      end
       if (area_weight_selected) begin
         area_weight[weight_entry] <= write_data_q[WEIGHT_WIDTH-1:0];
       end

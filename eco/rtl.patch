--- a/rtl/pum_framer.sv
+++ b/rtl/pum_framer.sv
@@ -140,7 +140,29 @@
     end
   end
 
-  // every first-ring beat is kept, so its flag is the event step
-  assign event_step = control.first;
+  // complete events, step formed at edge 1 of the last ring's beat
+  // The flag and the step are formed from the next values of control.first, control.last and
+  // frame_error_step, so that a change of metal alone can take them from the D pins of those
+  // flops. Neither flop has a reset, as the spare flops that take them in the layout have none.
+  // A reset holds the flag and clears the step, and after a reset no beat is kept before a
+  // first-ring beat, which sets the flag.
+  logic event_first;
+  logic event_last;
+  logic event_error;
+  logic event_clean;
+  logic event_clean_q;
+  logic event_step_q;
+
+  assign event_first = !reset & kept & input_first;
+  assign event_last = !reset & kept & input_last;
+  assign event_error = !reset & input_valid & frame_error;
+  assign event_clean = event_first | (event_clean_q & !event_error);
+
+  always_ff @(posedge clk) begin
+    event_clean_q <= event_clean;
+    event_step_q <= event_last & event_clean;
+  end
+
+  assign event_step = event_step_q;
 
 endmodule
--- a/rtl/pum_pkg.sv
+++ b/rtl/pum_pkg.sv
@@ -54,7 +54,7 @@
   localparam logic [7:0] REVISION_BUILD = 8'(`PUM_BUILD);
   localparam logic [7:0] REVISION_MAJOR = 8'd1;
   localparam logic [7:0] REVISION_MINOR = 8'd4;
-  localparam logic [7:0] REVISION_METAL = 8'd0;
+  localparam logic [7:0] REVISION_METAL = 8'd1;
   localparam logic [DATA_WIDTH-1:0] REVISION = {REVISION_BUILD, REVISION_MAJOR, REVISION_MINOR, REVISION_METAL};
 
   // control of a ring up to the look-ahead stage

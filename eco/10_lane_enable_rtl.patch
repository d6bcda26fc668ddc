diff --git a/rtl/block_ctrl.sv b/rtl/block_ctrl.sv
index 8d3c231..c1fdd72 100644
--- a/rtl/block_ctrl.sv
+++ b/rtl/block_ctrl.sv
@@ -59,7 +59,13 @@ module block_ctrl #(
   output logic        weight_stage_load,
   output logic        weight_active_load,
 
-  output logic [3:0]  level_active
+  output logic [3:0]  level_active,
+
+  input  logic [7:0]  lane_pending,
+  output logic [7:0]  lane_active,
+  output logic [7:0]  lane_rise,
+  output logic [7:0]  lane_rise_now,
+  output logic [7:0]  update_lanes
 );
 
   localparam logic [5:0] SET_MASK = (N_ENGINES == 2) ? 6'h1F : 6'h3F;
@@ -269,18 +275,34 @@ module block_ctrl #(
     if (reset) begin
       timer_position <= '0;
       timer_symbol <= '0;
-      symbol_done <= 1'b0;
     end else if (anchor) begin
       timer_position <= anchor_offset;
       timer_symbol <= anchor_symbol;
-      symbol_done <= anchor_last;
     end else if (advance) begin
       timer_position <= advance_position;
       timer_symbol <= advance_symbol;
-      symbol_done <= advance_last;
     end
   end
 
+  // The lane mask is taken on the next value of symbol_done, which is the symbol's last sample
+  // while the timer runs.
+  logic symbol_done_next;
+
+  always_comb begin
+    symbol_done_next = symbol_done;
+    if (reset) begin
+      symbol_done_next = 1'b0;
+    end else if (anchor) begin
+      symbol_done_next = anchor_last;
+    end else if (advance) begin
+      symbol_done_next = advance_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    symbol_done <= symbol_done_next;
+  end
+
   // set switch at a symbol's last sample
   logic set_switch;
 
@@ -304,6 +326,33 @@ module block_ctrl #(
     end
   end
 
+  // lane mask, taken with the set switch or at every sample while the timer is not running
+  logic mask_take;
+
+  assign mask_take = accepted & (~timer_running | symbol_done_next);
+  assign lane_rise_now = {8{mask_take}} & lane_pending & ~lane_active;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_active <= 8'hFF;
+    end else if (mask_take) begin
+      lane_active <= lane_pending;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    lane_rise <= lane_rise_now;
+  end
+
+  // the loop uses the mask of the block's last sample
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      update_lanes <= 8'hFF;
+    end else if (block_end) begin
+      update_lanes <= lane_active;
+    end
+  end
+
   // Weight reload: reads at E5 (and E6 with two engines), staging at E6, load at E7. The reset value
   // starts the same sequence from set 0, with reads at R5 and R6 and the load at R7.
   logic [3:2] switch_age;
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index e7eea41..06eface 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -46,7 +46,9 @@ module core_regs (
   input  logic         block_end,
   input  logic         block_done,
   input  logic [383:0] correlations,
-  input  logic [191:0] coefficients
+  input  logic [191:0] coefficients,
+  input  logic [7:0]   lane_active,
+  output logic [7:0]   lane_pending
 );
 
   localparam logic [7:0] CONTROL = 8'h00;
@@ -54,6 +56,7 @@ module core_regs (
   localparam logic [7:0] BLOCK_LENGTH = 8'h02;
   localparam logic [7:0] PILOT_SEED = 8'h03;
   localparam logic [7:0] LOOP_CONFIG = 8'h04;
+  localparam logic [7:0] LANE_ENABLE = 8'h05;
   localparam logic [7:0] SYMBOL_LENGTH = 8'h08;
   localparam logic [7:0] SYMBOL_PERIOD = 8'h09;
   localparam logic [7:0] SYMBOL_ANCHOR = 8'h0A;
@@ -166,6 +169,19 @@ module core_regs (
     end
   end
 
+  // lane enable, pending until the block controller takes it at a sample's E2
+  logic lane_write;
+
+  assign lane_write = write & (access_address == LANE_ENABLE);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lane_pending <= 8'hFF;
+    end else if (lane_write) begin
+      lane_pending <= access_wdata[7:0];
+    end
+  end
+
   // status: a clear and an event in the same edge keep the event; the counts live in block_ctrl
   logic [7:1] stalled;
 
@@ -253,6 +269,7 @@ module core_regs (
       BLOCK_LENGTH: read_data = 32'(block_length);
       PILOT_SEED: read_data = 32'(pilot_seed);
       LOOP_CONFIG: read_data = {4'd0, stall_threshold, 12'd0, step_field};
+      LANE_ENABLE: read_data = {16'd0, lane_active, lane_pending};
       SYMBOL_LENGTH: read_data = {4'd0, long_length, 4'd0, normal_length};
       SYMBOL_PERIOD: read_data = 32'(symbol_period);
       SYMBOL_ANCHOR: read_data = {10'd0, anchor_symbol, 4'd0, anchor_offset};
diff --git a/rtl/koel_dbf.sv b/rtl/koel_dbf.sv
index aca71f3..ea3b812 100644
--- a/rtl/koel_dbf.sv
+++ b/rtl/koel_dbf.sv
@@ -166,6 +166,11 @@ module koel_dbf #(
   logic         block_done;
   logic [383:0] correlations;
   logic [191:0] coefficients;
+  logic [7:0]   lane_pending;
+  logic [7:0]   lane_active;
+  logic [7:0]   lane_rise;
+  logic [7:0]   lane_rise_now;
+  logic [7:0]   update_lanes;
 
   core_regs u_core_regs (
     .clk            (clk_core),
@@ -207,7 +212,9 @@ module koel_dbf #(
     .block_end      (block_end),
     .block_done     (block_done),
     .correlations   (correlations),
-    .coefficients   (coefficients)
+    .coefficients   (coefficients),
+    .lane_active    (lane_active),
+    .lane_pending   (lane_pending)
   );
 
   // block control and pilot
@@ -277,7 +284,12 @@ module koel_dbf #(
     .weight_read_address(weight_read_address),
     .weight_stage_load  (weight_stage_load),
     .weight_active_load (weight_active_load),
-    .level_active       (level_active)
+    .level_active       (level_active),
+    .lane_pending       (lane_pending),
+    .lane_active        (lane_active),
+    .lane_rise          (lane_rise),
+    .lane_rise_now      (lane_rise_now),
+    .update_lanes       (update_lanes)
   );
 
   pilot_gen u_pilot_gen (
@@ -308,7 +320,10 @@ module koel_dbf #(
     .override_strobe(override_strobe),
     .commit_load    (commit_load),
     .commit_values  (commit_values),
-    .stall_event    (stall_event)
+    .stall_event    (stall_event),
+    .lane_rise      (lane_rise),
+    .lane_rise_now  (lane_rise_now),
+    .update_lanes   (update_lanes)
   );
 
   // lanes
@@ -351,7 +366,8 @@ module koel_dbf #(
       .weight_read_address (weight_read_address),
       .weight_stage_load   (weight_stage_load),
       .weight_active_load  (weight_active_load),
-      .beam_product        (lane_products[lane])
+      .beam_product        (lane_products[lane]),
+      .lane_enable         (lane_active[lane])
     );
   end
 
diff --git a/rtl/lane_slice.sv b/rtl/lane_slice.sv
index 04d3fe1..dde650a 100644
--- a/rtl/lane_slice.sv
+++ b/rtl/lane_slice.sv
@@ -33,7 +33,9 @@ module lane_slice #(
   input  logic                    weight_stage_load,
   input  logic                    weight_active_load,
 
-  output logic [N_ENGINES*38-1:0] beam_product
+  output logic [N_ENGINES*38-1:0] beam_product,
+
+  input  logic                    lane_enable
 );
 
   function automatic logic [9:0] saturate_sample(input logic [12:0] value);
@@ -215,6 +217,18 @@ module lane_slice #(
     corrected_q <= saturate_sample(partial_total_q);
   end
 
+  // lane enable of the sample, beside its data until beam 3's multiply
+  logic enable_partial;
+  logic enable_corrected;
+
+  always_ff @(posedge clk_partial) begin
+    enable_partial <= lane_enable;
+  end
+
+  always_ff @(posedge clk_corrected) begin
+    enable_corrected <= enable_partial;
+  end
+
   // pilot correlator, one sample after the central pilot registers
   logic        restart;
   logic [1:0]  negate;
@@ -323,10 +337,10 @@ module lane_slice #(
     end
 
     // beam b's weight in the cycle before its E4+b
-    assign weight = ({16{corrected_valid}} & active_weights[15:0])
-                  | ({16{beam_phase[1]}} & active_weights[31:16])
-                  | ({16{beam_phase[2]}} & active_weights[47:32])
-                  | ({16{beam_phase[3]}} & active_weights[63:48]);
+    assign weight = ({16{corrected_valid & enable_corrected}} & active_weights[15:0])
+                  | ({16{beam_phase[1] & enable_corrected}} & active_weights[31:16])
+                  | ({16{beam_phase[2] & enable_corrected}} & active_weights[47:32])
+                  | ({16{beam_phase[3] & enable_corrected}} & active_weights[63:48]);
 
     product_sum_compress #(
       .A_WIDTH (8),
diff --git a/rtl/loop_estimator.sv b/rtl/loop_estimator.sv
index 6b315b2..c024086 100644
--- a/rtl/loop_estimator.sv
+++ b/rtl/loop_estimator.sv
@@ -23,7 +23,10 @@ module loop_estimator (
 
   output logic [7:1]   commit_load,
   output logic [167:0] commit_values,
-  output logic [7:1]   stall_event
+  output logic [7:1]   stall_event,
+  input  logic [7:0]   lane_rise,
+  input  logic [7:0]   lane_rise_now,
+  input  logic [7:0]   update_lanes
 );
 
   // (acc + 2^(k-1)) >>> k as acc >>> k plus bit k-1. A block of L <= 2^k samples keeps |acc| within
@@ -279,8 +282,16 @@ module loop_estimator (
   logic [7:1] override_coming;
   logic [7:1] commit_mask;
 
-  assign override_seen = override_strobe[7:1] | {7{override_strobe[0]}};
-  assign override_coming = override_now[7:1] | {7{override_now[0]}};
+  // A lane that is switched on counts as overridden at that edge.
+  logic [7:0] change_seen;
+  logic [7:0] change_coming;
+  logic [7:1] lane_kept;
+
+  assign change_seen = override_strobe | lane_rise;
+  assign change_coming = override_now | lane_rise_now;
+  assign override_seen = change_seen[7:1] | {7{change_seen[0]}};
+  assign override_coming = change_coming[7:1] | {7{change_coming[0]}};
+  assign lane_kept = update_lanes[7:1] & {7{update_lanes[0]}};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -292,7 +303,7 @@ module loop_estimator (
     end
   end
 
-  assign commit_mask = ~override_update & ~override_seen & ~override_coming;
+  assign commit_mask = ~override_update & ~override_seen & ~override_coming & lane_kept;
 
   for (genvar lane = 1; lane <= 7; lane++) begin : g_commit
     assign stall_event[lane] = commit_now & commit_mask[lane] & staged_stall[lane];

diff -ru a/rtl/clutter_lane.sv b/rtl/clutter_lane.sv
--- a/rtl/clutter_lane.sv
+++ b/rtl/clutter_lane.sv
@@ -14,6 +14,7 @@
 
   // Beats from the router
   input  logic                  beat_load,
+  input  logic                  beat_frame_start,
   input  logic [47:0]           beat_samples,
   input  logic                  beat_high_update,
   input  logic                  beat_first_update,
@@ -23,6 +24,7 @@
   // Group end, read by the memory sequencer
   output logic [3:0]            cell_finished,
   input  logic                  finish_clear,
+  input  logic                  frame_reload,
   input  logic [1:0]            readout_cell,
   output logic [207:0]          readout_basis,
   output logic [41:0]           readout_power,
@@ -47,15 +49,26 @@
   assign step = (spacing_q == 4'd0) & (position_q[1] | beat_valid_q);
   assign take_beat = step & ~position_q[1];
 
+  // A frame's first beat starts the step sequence again, unless the last two
+  // steps of a whole pair are still to run, as at every frame boundary.
+  logic restart;
+
+  assign restart = beat_load & beat_frame_start & ~(position_q[2] & position_q[1]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       position_q <= 3'd0;
       spacing_q <= 4'd0;
-    end else if (step) begin
-      position_q <= position_q + 3'd1;
-      spacing_q <= 4'd15;
-    end else if (spacing_q != 4'd0) begin
-      spacing_q <= spacing_q - 4'd1;
+    end else begin
+      if (step) begin
+        position_q <= position_q + 3'd1;
+        spacing_q <= 4'd15;
+      end else if (spacing_q != 4'd0) begin
+        spacing_q <= spacing_q - 4'd1;
+      end
+      if (restart) begin
+        position_q <= 3'd0;
+      end
     end
   end
 
@@ -347,6 +360,9 @@
           finished_q[c] <= 1'b0;
         end
       end
+      if (frame_reload) begin
+        finished_q <= 4'd0;
+      end
     end
   end
 
diff -ru a/rtl/clutter_partition.sv b/rtl/clutter_partition.sv
--- a/rtl/clutter_partition.sv
+++ b/rtl/clutter_partition.sv
@@ -111,6 +111,7 @@
   logic             high_update;
   logic             first_update;
   logic             last_pair;
+  logic             reload_bases;
 
   partition_beat_router #(
     .LANES (LANES)
@@ -125,7 +126,8 @@
     .lane_load    (lane_load),
     .high_update  (high_update),
     .first_update (first_update),
-    .last_pair    (last_pair)
+    .last_pair    (last_pair),
+    .reload_bases (reload_bases)
   );
 
   // Credits
@@ -159,6 +161,7 @@
       .scan_en           (scan_en),
       .cfg_step          (cfg_step_q),
       .beat_load         (lane_load[l]),
+      .beat_frame_start  (head_first),
       .beat_samples      (head_samples),
       .beat_high_update  (high_update),
       .beat_first_update (first_update),
@@ -166,6 +169,7 @@
       .beat_free         (lane_free[l]),
       .cell_finished     (lane_finished[l]),
       .finish_clear      (finish_clear[l]),
+      .frame_reload      (reload_bases),
       .readout_cell      (readout_cell),
       .readout_basis     (lane_basis[l]),
       .readout_power     (lane_power[l]),
@@ -197,6 +201,7 @@
     .rst_n             (reset_n_q),
     .scan_en           (scan_en),
     .cfg_power_shift   (cfg_power_shift_q),
+    .reload            (reload_bases),
     .lane_finished     (lane_finished),
     .lane_basis        (lane_basis),
     .lane_power        (lane_power),
diff -ru a/rtl/partition_beat_router.sv b/rtl/partition_beat_router.sv
--- a/rtl/partition_beat_router.sv
+++ b/rtl/partition_beat_router.sv
@@ -15,7 +15,8 @@
 
   output logic                    high_update,
   output logic                    first_update,
-  output logic                    last_pair
+  output logic                    last_pair,
+  output logic                    reload_bases
 );
 
   localparam int ROUNDS = (presence_pkg::GROUPS_PER_PARTITION + LANES - 1) / LANES;
@@ -59,6 +60,23 @@
   assign first_update = (pair == 6'd3);
   assign last_pair = (pair == frame_last_pair);
 
+  // The first beat of the frame's second chirp pair has the lanes' bases of
+  // round 0 loaded again. By then every update of a cut frame has returned and
+  // no update of the new frame has started.
+  logic reload_pending_q;
+
+  assign reload_bases = pop & reload_pending_q & (pair == 6'd1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reload_pending_q <= 1'b0;
+    end else if (pop & head_first) begin
+      reload_pending_q <= 1'b1;
+    end else if (reload_bases) begin
+      reload_pending_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_q <= 2'd0;
diff -ru a/rtl/partition_memory_sequencer.sv b/rtl/partition_memory_sequencer.sv
--- a/rtl/partition_memory_sequencer.sv
+++ b/rtl/partition_memory_sequencer.sv
@@ -12,6 +12,7 @@
   input  logic                         rst_n,
   input  logic                         scan_en,
   input  logic [presence_pkg::POWER_SHIFT_WIDTH-1:0] cfg_power_shift,
+  input  logic                         reload,
 
   // Lanes
   input  logic [LANES-1:0][3:0]        lane_finished,
@@ -123,7 +124,7 @@
         end
         LOAD: begin
           if (issue & load_last) begin
-            state_q <= CREDIT;
+            state_q <= (credit_count_q == 2'd0) ? CREDIT : RUN;
           end
         end
         CREDIT: begin
@@ -137,6 +138,14 @@
         default: begin
         end
       endcase
+
+      // A reload after a restarted frame loads round 0's bases again. The
+      // credits went out after reset, so a count other than 0 sends the load
+      // straight back to RUN.
+      if (reload) begin
+        state_q <= LOAD;
+        credit_count_q <= 2'd1;
+      end
     end
   end
 
@@ -150,21 +159,29 @@
       round_q <= 6'd0;
       round_base_q <= 6'd0;
       frame_slot_q <= 3'd0;
-    end else if (issue) begin
-      item_lane_q <= item_lane_q + 2'd1;
-      if (item_lane_q == round_last_lane) begin
-        item_lane_q <= 2'd0;
-        item_slot_q <= item_slot_q + 2'd1;
-      end
-      if (round_end & (state_q == RUN)) begin
-        if (round_q == LAST_ROUND) begin
-          round_q <= 6'd0;
-          round_base_q <= 6'd0;
-          frame_slot_q <= frame_slot_q + 3'd1;
-        end else begin
-          round_q <= round_q + 6'd1;
-          round_base_q <= round_base_q + 6'(LANES);
+    end else begin
+      if (issue) begin
+        item_lane_q <= item_lane_q + 2'd1;
+        if (item_lane_q == round_last_lane) begin
+          item_lane_q <= 2'd0;
+          item_slot_q <= item_slot_q + 2'd1;
         end
+        if (round_end & (state_q == RUN)) begin
+          if (round_q == LAST_ROUND) begin
+            round_q <= 6'd0;
+            round_base_q <= 6'd0;
+            frame_slot_q <= frame_slot_q + 3'd1;
+          end else begin
+            round_q <= round_q + 6'd1;
+            round_base_q <= round_base_q + 6'(LANES);
+          end
+        end
+      end
+      if (reload) begin
+        item_lane_q <= 2'd0;
+        item_slot_q <= 2'd0;
+        round_q <= 6'd0;
+        round_base_q <= 6'd0;
       end
     end
   end

--- a/tb/pqs_tb.f	2026-12-25 16:32:20.329458359 +0000
+++ b/tb/pqs_tb.f	2026-12-25 16:32:20.537710538 +0000
@@ -24,3 +24,5 @@
 tb/pqs_tb_cells.sv
 tb/pqs_tb_pkg.sv
 tb/pqs_tb.sv
+tb/pqs_tb_threshold_check.sv
+tb/pqs_tb_free_check.sv
--- a/tb/pqs_column_tb.f	2026-12-25 16:32:20.329514131 +0000
+++ b/tb/pqs_column_tb.f	2026-12-25 16:32:20.537851818 +0000
@@ -24,3 +24,5 @@
 tb/pqs_tb_cells.sv
 tb/pqs_tb_pkg.sv
 tb/pqs_column_tb.sv
+tb/pqs_tb_threshold_check.sv
+tb/pqs_tb_free_check.sv
--- a/tb/pqs_tb_free_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pqs_tb_free_check.sv	2026-12-25 16:38:29.231319053 +0000
@@ -0,0 +1,64 @@
+// Free count check
+
+module pqs_tb_free_check #(
+  parameter int LANES = 8,
+  parameter int DEPTH = 32
+) (
+  input logic                  clk,
+  input logic                  reset_q,
+  input logic [LANES-1:0][6:0] free_q
+);
+
+  // Arm after reset_q has been high for four cycles in a row
+  logic [3:0] reset_history = '0;
+  logic       reset_seen = 1'b0;
+  logic       checks_armed;
+
+  always @(posedge clk) begin
+    reset_history <= {reset_history[2:0], reset_q === 1'b1};
+    reset_seen <= reset_seen || &reset_history;
+  end
+
+  assign checks_armed = reset_q === 1'b0 && (reset_seen || &reset_history);
+
+  // Count each FIFO's entries behind the head from its pushes and head loads,
+  // and keep the count of the cycle before, which the controller registers.
+  // The survivors are found by name from the enclosing pqs, because this
+  // instance is bound into pqs_ctrl.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
+    logic       fifo_reset;
+    logic       push;
+    logic       head_load;
+    logic [6:0] occupancy_q;
+    logic [6:0] occupancy_last_q;
+
+    assign fifo_reset = g_lane[lane].u_lane.u_survivor.reset_q;
+    assign push = g_lane[lane].u_lane.u_survivor.push;
+    assign head_load = g_lane[lane].u_lane.u_survivor.head_load;
+
+    always_ff @(posedge clk) begin
+      if (fifo_reset) begin
+        occupancy_q <= '0;
+      end else if (push && !head_load) begin
+        occupancy_q <= occupancy_q + 1'b1;
+      end else if (!push && head_load) begin
+        occupancy_q <= occupancy_q - 1'b1;
+      end
+      occupancy_last_q <= occupancy_q;
+    end
+
+    free_count_matches: assert property (@(posedge clk) disable iff (!checks_armed)
+        free_q[lane] == 7'(DEPTH) - occupancy_last_q)
+      else $error("%m: lane %0d: the controller counts %0d free entries, the FIFO had %0d of %0d in use",
+                  lane, $sampled(free_q[lane]), $sampled(occupancy_last_q), DEPTH);
+  end
+
+endmodule
+
+bind pqs_ctrl pqs_tb_free_check #(
+  .LANES (LANES)
+) u_free_check (
+  .clk     (clk),
+  .reset_q (reset_q),
+  .free_q  (free_q)
+);
--- a/tb/pqs_tb_threshold_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/pqs_tb_threshold_check.sv	2026-12-25 16:38:29.235290745 +0000
@@ -0,0 +1,162 @@
+// Threshold delivery check
+
+module pqs_tb_threshold_check #(
+  parameter int LANES = 8,
+  parameter int LATENCY = 4
+) (
+  input logic                   clk,
+  input logic                   reset_q,
+  input logic [1:0]             load_now,
+  input logic [1:0]             slot_occupied,
+  input logic [1:0][4:0]        slot_tag,
+  input logic [1:0][3:0]        slot_shift,
+  input logic [1:0][15:0]       list_valid,
+  input logic [1:0][15:0][31:0] list_excess,
+  input logic                   global_valid,
+  input logic [4:0]             global_unit,
+  input logic [12:0]            global_sum
+);
+
+  localparam logic [12:0] NO_SUM = 13'h1fff;
+  localparam int AGE_BITS = $clog2(LATENCY + 1);
+
+  // Arm after reset_q has been high for four cycles in a row
+  logic [3:0] reset_history = '0;
+  logic       reset_seen = 1'b0;
+  logic       checks_armed;
+
+  always @(posedge clk) begin
+    reset_history <= {reset_history[2:0], reset_q === 1'b1};
+    reset_seen <= reset_seen || &reset_history;
+  end
+
+  assign checks_armed = reset_q === 1'b0 && (reset_seen || &reset_history);
+
+  // Scale entry 15 of each list to a sum
+  logic [1:0][31:0] entry_scaled;
+  logic [1:0][12:0] list_bound;
+
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      entry_scaled[s] = list_excess[s][15] >> slot_shift[s];
+      if (!list_valid[s][15] || entry_scaled[s][31:13] != '0) begin
+        list_bound[s] = NO_SUM;
+      end else begin
+        list_bound[s] = entry_scaled[s][12:0];
+      end
+    end
+  end
+
+  // Keep the lowest global bound of each slot's unit. A global bound that
+  // still carries the unit's tag when the slot is loaded can belong to an
+  // earlier unit with the same tag, so a slot takes global bounds only after
+  // the tree has once shown another unit or none.
+  logic [1:0]       global_match;
+  logic [1:0]       armed_q;
+  logic [1:0][12:0] held_q;
+  logic [1:0][12:0] slot_bound;
+
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      global_match[s] = global_valid && global_unit == slot_tag[s];
+      slot_bound[s] = list_bound[s];
+      if (held_q[s] < slot_bound[s]) begin
+        slot_bound[s] = held_q[s];
+      end
+      if (global_match[s] && armed_q[s] && global_sum < slot_bound[s]) begin
+        slot_bound[s] = global_sum;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (reset_q || load_now[s] || !slot_occupied[s]) begin
+        armed_q[s] <= 1'b0;
+        held_q[s] <= NO_SUM;
+      end else begin
+        if (!global_match[s]) begin
+          armed_q[s] <= 1'b1;
+        end
+        if (global_match[s] && armed_q[s] && global_sum < held_q[s]) begin
+          held_q[s] <= global_sum;
+        end
+      end
+    end
+  end
+
+  // Delay each slot's bound by the budget, and count the cycles of its unit
+  logic [1:0][LATENCY:1][12:0] bound_history;
+  logic [1:0][AGE_BITS-1:0]    age_q;
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      bound_history[s] <= {bound_history[s][LATENCY-1:1], slot_bound[s]};
+      if (reset_q || load_now[s] || !slot_occupied[s]) begin
+        age_q[s] <= '0;
+      end else if (age_q[s] != AGE_BITS'(LATENCY)) begin
+        age_q[s] <= age_q[s] + 1'b1;
+      end
+    end
+  end
+
+  // Compare with the bound that each lane's compare applies to the unit. The
+  // copies are found by name from the enclosing pqs, because this instance is
+  // bound into pqs_topk.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
+    logic [1:0]       copy_threshold_valid;
+    logic [1:0][4:0]  copy_threshold_unit;
+    logic [1:0][12:0] copy_threshold_sum;
+    logic             copy_bound_valid;
+    logic [4:0]       copy_bound_unit;
+    logic [12:0]      copy_bound_sum;
+    logic [1:0][12:0] applied;
+
+    assign copy_threshold_valid = g_lane[lane].u_lane.u_survivor.threshold_valid_q;
+    assign copy_threshold_unit = g_lane[lane].u_lane.u_survivor.threshold_unit_q;
+    assign copy_threshold_sum = g_lane[lane].u_lane.u_survivor.threshold_sum_q;
+    assign copy_bound_valid = g_lane[lane].u_lane.u_survivor.bound_valid_q;
+    assign copy_bound_unit = g_lane[lane].u_lane.u_survivor.bound_unit_q;
+    assign copy_bound_sum = g_lane[lane].u_lane.u_survivor.bound_sum_q;
+
+    always_comb begin
+      for (int s = 0; s < 2; s++) begin
+        applied[s] = NO_SUM;
+        for (int j = 0; j < 2; j++) begin
+          if (copy_threshold_valid[j] && copy_threshold_unit[j] == slot_tag[s] && copy_threshold_sum[j] < applied[s]) begin
+            applied[s] = copy_threshold_sum[j];
+          end
+        end
+        if (copy_bound_valid && copy_bound_unit == slot_tag[s] && copy_bound_sum < applied[s]) begin
+          applied[s] = copy_bound_sum;
+        end
+      end
+    end
+
+    // A slot's bound only falls while its unit holds the slot, so the lane
+    // must apply that bound or a lower one from LATENCY cycles on
+    for (genvar s = 0; s < 2; s++) begin : g_slot
+      threshold_reaches_lane: assert property (@(posedge clk) disable iff (!checks_armed)
+          !(slot_occupied[s] && age_q[s] == AGE_BITS'(LATENCY)) || applied[s] <= bound_history[s][LATENCY])
+        else $error("%m: lane %0d applies %0d to unit %0d of slot %0d, above the bound %0d of %0d cycles earlier",
+                    lane, $sampled(applied[s]), $sampled(slot_tag[s]), s, $sampled(bound_history[s][LATENCY]), LATENCY);
+    end
+  end
+
+endmodule
+
+bind pqs_topk pqs_tb_threshold_check #(
+  .LANES (LANES)
+) u_threshold_check (
+  .clk           (clk),
+  .reset_q       (reset_q),
+  .load_now      (load_now),
+  .slot_occupied (slot_occupied),
+  .slot_tag      (slot_tag),
+  .slot_shift    (slot_shift),
+  .list_valid    (list_valid),
+  .list_excess   (list_excess),
+  .global_valid  (global_valid),
+  .global_unit   (global_unit),
+  .global_sum    (global_sum)
+);

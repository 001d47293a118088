--- a/rtl/pqs_chain.sv
+++ b/rtl/pqs_chain.sv
@@ -27,6 +27,8 @@
   logic [3:0]   below_count;
   logic         below_pending;
   logic         credit_send;
+  logic [3:0]   hold_count;
+  logic         hold_done;
 
   always_ff @(posedge clk) begin
     reset_local <= reset;
@@ -57,11 +59,25 @@
   assign beat_valid      = stage3_valid;
   assign beat_data       = stage3_data;
 
+  // Hold credits for 15 cycles after reset. The neighbour north may leave
+  // reset up to 12 cycles after this instance, and a credit sent to it in
+  // reset is lost. With the hold, a neighbour that leaves reset up to 16
+  // cycles later still takes every credit.
+  assign hold_done = (hold_count == 4'd15);
+
+  always_ff @(posedge clk) begin
+    if (reset_local) begin
+      hold_count <= 4'd0;
+    end else if (!hold_done) begin
+      hold_count <= hold_count + 4'd1;
+    end
+  end
+
   // Merge credits from below with freed slots. The south register is
   // counted in the same cycle that it is seen, so that a credit from
   // below reaches the north register one cycle after the south one.
   assign below_pending = (below_count != 4'd0) || credit_south;
-  assign credit_send   = (freed_count != 4'd0) && below_pending;
+  assign credit_send   = (freed_count != 4'd0) && below_pending && hold_done;
 
   always_ff @(posedge clk) begin
     if (reset_local) begin

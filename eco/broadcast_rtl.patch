--- a/rtl/pqs_chain_rx.sv	2026-12-25 08:53:11.596343812 +0000
+++ b/rtl/pqs_chain_rx.sv	2026-12-25 08:53:11.600254581 +0000
@@ -56,13 +56,15 @@
   end
 
   // Buffer write, one slot for every beat. The header kind and target
-  // are decoded on the way in, to keep the compares off the pop path.
+  // are decoded on the way in, to keep the compares off the pop path. A
+  // codebook header with bit 8 set is a broadcast, which every instance
+  // takes as its own.
   always_ff @(posedge clk) begin
     if (beat_valid) begin
       buffer[write_pointer]       <= beat_data;
       entry_query[write_pointer]  <= beat_data[3:0] == 4'd1;
       entry_book[write_pointer]   <= beat_data[3:0] == 4'd2;
-      entry_match[write_pointer]  <= beat_data[7:4] == inst_id;
+      entry_match[write_pointer]  <= (beat_data[7:4] == inst_id) | beat_data[8];
     end
   end
 

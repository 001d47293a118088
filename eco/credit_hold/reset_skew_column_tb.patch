--- a/tb/pqs_column_tb.sv
+++ b/tb/pqs_column_tb.sv
@@ -39,13 +39,14 @@
   logic         result_last [COLUMN];
   logic [15:0]  scan_out [COLUMN];
   logic [3:0]   inst_ids [COLUMN];
+  logic         instance_rst_n [COLUMN] = '{default: 1'b0};
 
   assign link_credit[COLUMN] = 1'b1;
 
   for (genvar i = 0; i < COLUMN; i++) begin : column
     pqs dut (
       .clk              (clk),
-      .rst_n            (rst_n),
+      .rst_n            (instance_rst_n[i]),
       .inst_id          (inst_ids[i]),
       .scan_en          (1'b0),
       .scan_in          (16'd0),
@@ -79,6 +80,11 @@
   int     reset_left = 0;
   bit     reset_acted = 1'b0;
   bit     rst_ring [16] = '{default: 1'b0};
+  bit     root_rst_n = 1'b0;
+  bit     root_ring [32] = '{default: 1'b0};
+  int     source_delay = 0;
+  int     instance_delay [COLUMN] = '{default: 0};
+  int     counted_from [COLUMN] = '{default: 0};
   bit     code_offer_in_reset = 1'b0;
   bit     result_ready_in_reset = 1'b0;
   bit     chain_junk_in_reset = 1'b0;
@@ -143,12 +149,23 @@
     end
   endfunction
 
-  // rst_n as driven in a cycle; the edge before cycle 1 also saw it low
+  // rst_n of the head's sources as driven in a cycle; the edge before cycle 1 also saw it low
   function automatic bit rst_seen(int at);
     if (at < 1) return 1'b0;
     return rst_ring[at % 16];
   endfunction
 
+  // Reset as driven at its root, before it spreads to the head and the instances
+  function automatic bit root_seen(int at);
+    if (at < 1) return 1'b0;
+    return root_ring[at % 32];
+  endfunction
+
+  // rst_n of one instance as driven in a cycle
+  function automatic bit instance_seen(int instance_index, int at);
+    return root_seen(at - instance_delay[instance_index]);
+  endfunction
+
   // Reset the head's chain source, the code sources and the result sinks with the column
   function automatic void reset_sources();
     chain_queue.delete();
@@ -169,12 +186,17 @@
 
   function automatic void drive_inputs();
     if (reset_left > 0) begin
-      if (rst_n) reset_sources();
-      rst_n = 1'b0;
+      root_rst_n = 1'b0;
       reset_left--;
     end else begin
-      rst_n = 1'b1;
+      root_rst_n = 1'b1;
     end
+    root_ring[cycle % 32] = root_rst_n;
+
+    // Spread the reset to the head's sources and to every instance, each after its own delay
+    if (rst_n && !root_seen(cycle - source_delay)) reset_sources();
+    rst_n = root_seen(cycle - source_delay);
+    for (int i = 0; i < COLUMN; i++) instance_rst_n[i] = instance_seen(i, cycle);
 
     link_valid[0] = 1'b0;
     link_data[0] = timing_random.beat();
@@ -202,7 +224,7 @@
   endfunction
 
   function automatic void sample_outputs();
-    bit in_reset;
+    bit in_reset [COLUMN];
     rst_ring[cycle % 16] = rst_n;
     if (cycle >= 5 && !rst_n) reset_acted = 1'b1;
     for (int i = 0; i <= COLUMN; i++) begin
@@ -211,13 +233,13 @@
     end
     if (!reset_acted) return;
 
-    // The column is in reset 3 cycles after rst_n, so outputs show it one cycle later
-    in_reset = !rst_seen(cycle - 4);
+    // Every instance is in reset 3 cycles after its rst_n, so its outputs show it one cycle later
+    for (int i = 0; i < COLUMN; i++) in_reset[i] = !instance_seen(i, cycle - 4);
     for (int i = 0; i < COLUMN; i++) begin
       if ($isunknown({code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]}))
         fail($sformatf("instance %0d: unknown control output: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                        i, code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]));
-      if (in_reset && (code_ready[i] !== 1'b0 || result_valid[i] !== 1'b0 || link_credit[i] !== 1'b0 || link_valid[i + 1] !== 1'b0))
+      if (in_reset[i] && (code_ready[i] !== 1'b0 || result_valid[i] !== 1'b0 || link_credit[i] !== 1'b0 || link_valid[i + 1] !== 1'b0))
         fail($sformatf("instance %0d: port active in reset: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                        i, code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]));
     end
@@ -226,7 +248,8 @@
     for (int i = 0; i < COLUMN; i++) begin
       if (cycle >= 3) begin
         bit due;
-        due = ring_valid[i][(cycle - 3) % 8] && rst_seen(cycle - 6) && rst_seen(cycle - 5) && rst_seen(cycle - 4);
+        due = ring_valid[i][(cycle - 3) % 8] && instance_seen(i, cycle - 6) && instance_seen(i, cycle - 5) &&
+              instance_seen(i, cycle - 4);
         if (ring_valid[i + 1][cycle % 8] != due)
           fail($sformatf("instance %0d: chain_out_valid %b, beat sent at cycle %0d valid %b, expected %b",
                          i, link_valid[i + 1], cycle - 3, ring_valid[i][(cycle - 3) % 8], due));
@@ -236,20 +259,24 @@
       if (ring_valid[i][cycle % 8]) last_chain_cycle = cycle;
     end
 
-    // Credits on every link since reset: at most 8 and the beats taken, and never more than came from below
+    // Credits on every link since its instance's reset: at most 8 and the beats taken, and never more than
+    // came from below
     for (int i = 0; i < COLUMN; i++) begin
-      if (in_reset) begin
+      if (in_reset[i]) begin
         link_beats[i] = 0;
         link_credits[i] = 0;
+        counted_from[i] = cycle;
       end else begin
-        if (ring_valid[i][cycle % 8] && rst_seen(cycle - 3)) link_beats[i]++;
+        if (ring_valid[i][cycle % 8] && instance_seen(i, cycle - 3)) link_beats[i]++;
         if (link_credit[i] === 1'b1) link_credits[i]++;
       end
     end
     for (int i = 0; i < COLUMN; i++) begin
       if (link_credits[i] > 8 + link_beats[i])
         fail($sformatf("instance %0d: %0d credits returned for %0d beats since reset", i, link_credits[i], link_beats[i]));
-      if (i < COLUMN - 1 && link_credits[i] > link_credits[i + 1])
+      // Compare with the link below only while it has counted at least as long, because a link restarts its
+      // count at its own instance's reset
+      if (i < COLUMN - 1 && counted_from[i] >= counted_from[i + 1] && link_credits[i] > link_credits[i + 1])
         fail($sformatf("instance %0d: %0d credits returned, %0d came from below", i, link_credits[i], link_credits[i + 1]));
     end
 
@@ -1011,6 +1038,91 @@
     check_credits_back();
   endtask
 
+  // A reset that reaches the last instance reset_skew cycles before the rest of the column and the head's
+  // sources, 16 cycles long everywhere. Exactly 8 credits must reach the head, and a codebook for every
+  // instance and a batch must then run.
+  task automatic test_reset_skew();
+    int skew;
+    int reset_cycle;
+    int last_released;
+    int released;
+    int credits_before;
+    int initial_credits;
+    int window_end;
+    int first_sent;
+    int waited;
+    skew = 10;
+    void'($value$plusargs("reset_skew=%d", skew));
+    if (skew < 0 || skew > 12) begin
+      fail($sformatf("bench: reset skew of %0d cycles, outside the 12 cycles that the column's reset may spread", skew));
+      end_run();
+    end
+    power_up();
+
+    // Delay the reset of every instance but the last, and of the head's sources
+    source_delay = skew;
+    for (int i = 0; i < COLUMN - 1; i++) instance_delay[i] = skew;
+    reset_left = 16;
+    @(posedge clk);
+    while (instance_rst_n[COLUMN - 1]) @(posedge clk);
+    reset_cycle = cycle;
+    while (rst_n) @(posedge clk);
+    credits_before = credits_received;
+    $display("cycle %0d: rst_n low for 16 cycles, from cycle %0d at the last instance and from cycle %0d at the rest of the column and the head",
+             cycle, reset_cycle, cycle);
+
+    // Queue a codebook for every instance while the head is in reset
+    send_targeted_codebooks();
+    watch_beat = chain_beats_sent + 1;
+    watch_sent = -1;
+    while (!instance_rst_n[COLUMN - 1]) @(posedge clk);
+    last_released = cycle;
+    while (!rst_n) @(posedge clk);
+    released = cycle;
+    $display("cycle %0d: rst_n high at the head, %0d cycles after the last instance", cycle, released - last_released);
+
+    // Count the credits that reach the head before the first beat's own credit could return, 3 cycles down
+    // and 2 back through every instance
+    waited = 0;
+    while (first_credit_cycle < 0) begin
+      @(posedge clk);
+      if (++waited > 400) begin
+        fail($sformatf("no credit at the head within %0d cycles of rst_n rising", waited - 1));
+        end_run();
+      end
+    end
+    window_end = first_credit_cycle + 1 + (3 + CREDIT_HOP_CYCLES) * COLUMN;
+    while (cycle + 1 < window_end) @(posedge clk);
+    initial_credits = credits_received - credits_before;
+    $display("cycle %0d: first credit at the head at cycle %0d, %0d cycles after rst_n rose there; %0d credits before cycle %0d",
+             cycle, first_credit_cycle, first_credit_cycle - released, initial_credits, window_end);
+    if (initial_credits != 8) begin
+      fail($sformatf("%0d credits reached the head after reset, expected 8", initial_credits));
+      end_run();
+    end
+    check_first_credit(last_released);
+
+    // Codebooks of the column, from the first beat sent to the last and to the last credit back
+    first_sent = watch_sent;
+    watch_queue_end();
+    waited = 0;
+    while (watch_sent < 0 || chain_credits < 8) begin
+      @(posedge clk);
+      if (++waited > 20000) begin
+        fail($sformatf("16 codebooks not sent and their credits not back, %0d beats left", chain_queue.size()));
+        end_run();
+      end
+    end
+    $display("cycle %0d: 16 codebooks, beats sent from cycle %0d to %0d (%0d cycles), last credit back %0d cycles after the first beat",
+             cycle, first_sent, watch_sent, watch_sent - first_sent + 1, cycle - first_sent);
+    $display("cycle %0d: 16 codebooks sent %0d cycles and their credits back %0d cycles after rst_n rose at the head",
+             cycle, watch_sent - released, cycle - released);
+
+    queue_even_batch(4, BLOCK_CODES + 21);
+    wait_checked("a batch on the codebooks loaded after the skewed reset", 20000);
+    check_credits_back();
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1049,6 +1161,7 @@
       "broadcast_reset": test_broadcast_reset();
       "broadcast_held": test_broadcast_held();
       "targeted_only": test_targeted_only();
+      "reset_skew": test_reset_skew();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();

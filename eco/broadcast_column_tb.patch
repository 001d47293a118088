--- a/tb/pqs_column_tb.sv	2026-12-25 09:00:43.464219996 +0000
+++ b/tb/pqs_column_tb.sv	2026-12-25 09:17:11.259903725 +0000
@@ -16,6 +16,12 @@
   localparam int BLOCK_READS = 16 * 128;
   localparam int CREDIT_HOP_CYCLES = 2;
 
+  // The next batch's build starts once the current batch's last table is in
+  // the lookup array, so at most this many cycles before the current batch's
+  // first result: two units of 136 cycles, the 8-cycle lookup pipeline, a
+  // 32-entry FIFO and the 16-cycle list write, rounded up
+  localparam int BUILD_LEAD_CYCLES = 400;
+
   // Column wiring: link i enters instance i, link i+1 leaves it
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -32,6 +38,7 @@
   logic [63:0]  result_data [COLUMN];
   logic         result_last [COLUMN];
   logic [15:0]  scan_out [COLUMN];
+  logic [3:0]   inst_ids [COLUMN];
 
   assign link_credit[COLUMN] = 1'b1;
 
@@ -39,7 +46,7 @@
     pqs dut (
       .clk              (clk),
       .rst_n            (rst_n),
-      .inst_id          (4'(i)),
+      .inst_id          (inst_ids[i]),
       .scan_en          (1'b0),
       .scan_in          (16'd0),
       .scan_out         (scan_out[i]),
@@ -104,6 +111,12 @@
   int     last_code_cycle = -1;
   int     last_result_cycle = -1;
 
+  // Bench reference of the codebook loads: the last complete load of every
+  // instance in chain order, which the next batch's first query packet takes
+  codebook_t loaded_book [COLUMN];
+  bit     loaded_valid [COLUMN];
+  int     batch_result_cycles [COLUMN][$];
+
   typedef struct packed {
     logic [63:0] word;
     logic        last;
@@ -149,6 +162,8 @@
       blocks_ended[i] = 0;
       beats_in_block[i] = 0;
       first_code_cycle[i] = -1;
+      loaded_valid[i] = 1'b0;
+      batch_result_cycles[i].delete();
     end
   endfunction
 
@@ -270,6 +285,7 @@
       if (result_valid[i] === 1'b1 && result_ready[i]) begin
         results_received++;
         last_result_cycle = cycle;
+        if (result_data[i][63:56] === 8'd0) batch_result_cycles[i].push_back(cycle);
         if (expected[i].size() == 0) begin
           fail($sformatf("instance %0d: unexpected result %h", i, result_data[i]));
         end else begin
@@ -386,6 +402,12 @@
     end
   endtask
 
+  function automatic bit readouts_begun(int count);
+    for (int i = 0; i < COLUMN; i++)
+      if (batch_result_cycles[i].size() < count) return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic bit scans_ended(int count);
     for (int i = 0; i < COLUMN; i++)
       if (ready_rises[i].size() < count) return 1'b0;
@@ -604,6 +626,391 @@
     check_credits_back();
   endtask
 
+  // Release 1.1 broadcast codebook load
+
+  // Set one instance's strap, which may change only while rst_n is low
+  function automatic void set_strap(int instance_index, int id);
+    if (rst_n !== 1'b0) fail($sformatf("bench: strap of instance %0d changed while rst_n is high", instance_index));
+    inst_ids[instance_index] = 4'(id);
+  endfunction
+
+  // Queue a codebook packet with its broadcast bit and reserved bits 255:9, and note which instances load it
+  function automatic void send_codebook(bit all, int target, codebook_t book, logic [255:0] reserved = '0);
+    logic [255:0] header;
+    header = codebook_header(target);
+    header[255:9] = reserved[255:9];
+    header[8] = all;
+    chain_queue.push_back(header);
+    for (int b = 0; b < 64; b++) chain_queue.push_back(book[256*b +: 256]);
+    for (int i = 0; i < COLUMN; i++) begin
+      if (all || inst_ids[i] == 4'(target)) begin
+        loaded_book[i] = book;
+        loaded_valid[i] = 1'b1;
+      end
+    end
+  endfunction
+
+  // Queue a targeted codebook for every instance
+  function automatic void send_targeted_codebooks();
+    for (int i = 0; i < COLUMN; i++) send_codebook(1'b0, i, data_random.codebook());
+  endfunction
+
+  // Watch for the head to send the last beat of the packets queued so far
+  function automatic void watch_queue_end();
+    watch_beat = chain_beats_sent + chain_queue.size();
+    watch_sent = -1;
+  endfunction
+
+  // Queue one batch with the codebook that each instance loaded last, and
+  // codes[i] codes for instance i. A codebook packet can follow the query
+  // packet book_after.
+  task automatic queue_loaded_batch(int queries, int codes [COLUMN], int book_after = -1, bit book_all = 1'b1,
+                                    int book_target = 0, codebook_t book = '0);
+    dims_t dims [16];
+    int shifts [16];
+    pqs_batch batch [COLUMN];
+    for (int q = 0; q < queries; q++) dims[q] = data_random.dims();
+    for (int i = 0; i < COLUMN; i++) begin
+      if (!loaded_valid[i]) fail($sformatf("bench: a batch for instance %0d, which has no complete codebook", i));
+      batch[i] = new(i, queries, loaded_book[i]);
+      for (int q = 0; q < queries; q++) batch[i].set_query(q, dims[q], i == 0 ? -1 : shifts[q]);
+      if (i == 0) for (int q = 0; q < queries; q++) shifts[q] = batch[i].shift[q];
+    end
+    for (int q = 0; q < queries; q++) begin
+      for (int b = 0; b < 5; b++) chain_queue.push_back(batch[0].query_beat(q, b));
+      if (q == book_after) send_codebook(book_all, book_target, book);
+    end
+    for (int i = 0; i < COLUMN; i++) begin
+      for (int n = 0; n < codes[i]; n++) batch[i].add_code(data_random.code());
+      batch[i].finish(data_random.code());
+      foreach (batch[i].beats[k]) code_queue[i].push_back(batch[i].beats[k]);
+      for (int q = 0; q < queries; q++)
+        for (int r = 0; r < 16; r++)
+          expected[i].push_back('{word: batch[i].result(q, r), last: q == queries - 1 && r == 15});
+    end
+  endtask
+
+  task automatic queue_even_batch(int queries, int count);
+    int codes [COLUMN];
+    for (int i = 0; i < COLUMN; i++) codes[i] = count;
+    queue_loaded_batch(queries, codes);
+  endtask
+
+  task automatic power_up();
+    reset_left = 20;
+    @(posedge clk);
+    while (!rst_n) @(posedge clk);
+    wait_until_credits(8, 400);
+    $display("cycle %0d: 8 credits at the head after power-up", cycle);
+  endtask
+
+  task automatic wait_sent(string what);
+    int waited;
+    waited = 0;
+    while (chain_queue.size() > 0) begin
+      @(posedge clk);
+      if (++waited > 20000) begin
+        fail($sformatf("timeout: %0d chain beats of %s not sent", chain_queue.size(), what));
+        end_run();
+      end
+    end
+    $display("cycle %0d: %s sent", cycle, what);
+  endtask
+
+  // Wait until every instance has returned every result queued
+  task automatic wait_checked(string what, int limit);
+    int waited;
+    bit pending;
+    waited = 0;
+    pending = 1'b1;
+    while (pending) begin
+      @(posedge clk);
+      pending = 1'b0;
+      for (int i = 0; i < COLUMN; i++) pending |= expected[i].size() > 0;
+      if (pending) waited++;
+      if (pending && waited > limit) begin
+        for (int i = 0; i < COLUMN; i++)
+          if (expected[i].size() > 0) fail($sformatf("instance %0d: %0d results of %s missing", i, expected[i].size(), what));
+        end_run();
+      end
+    end
+    $display("cycle %0d: every instance's results of %s checked", cycle, what);
+  endtask
+
+  // Check that the watched beat left the head before batch number batch_index
+  // (from reset) began its readout in any instance
+  function automatic void check_sent_before_readout(string what, int batch_index);
+    int earliest;
+    earliest = -1;
+    for (int i = 0; i < COLUMN; i++) begin
+      if (batch_result_cycles[i].size() <= batch_index) begin
+        fail($sformatf("instance %0d: no readout of batch %0d", i, batch_index));
+      end else if (earliest < 0 || batch_result_cycles[i][batch_index] < earliest) begin
+        earliest = batch_result_cycles[i][batch_index];
+      end
+    end
+    if (watch_sent < 0 || watch_sent + 3 * COLUMN >= earliest)
+      fail($sformatf("bench: %s left the head at cycle %0d, not before the readout of batch %0d at cycle %0d",
+                     what, watch_sent, batch_index, earliest));
+    else
+      $display("%s: last beat left the head at cycle %0d, the readout of batch %0d began at cycle %0d", what, watch_sent,
+               batch_index, earliest);
+  endfunction
+
+  function automatic logic [255:0] reserved_bits();
+    logic [255:0] value;
+    value = data_random.beat();
+    value[8:0] = '0;
+    return value;
+  endfunction
+
+  // A targeted codebook for every instance and a batch, then a broadcast whose target is random and
+  // two batches that every instance scans with it
+  task automatic test_broadcast();
+    power_up();
+    send_targeted_codebooks();
+    queue_even_batch(4, BLOCK_CODES / 2);
+    wait_sent("16 targeted codebooks and a batch");
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    wait_sent("a broadcast codebook");
+    queue_even_batch(4, BLOCK_CODES + 37);
+    queue_even_batch(16, BLOCK_CODES - 5);
+    wait_checked("a batch on the targeted codebooks, a 4-query and a 16-query batch on the broadcast", 20000);
+    check_credits_back();
+  endtask
+
+  // Broadcasts that arrive during a batch's build and during its scan, each used from the next batch on
+  task automatic test_broadcast_mid_batch();
+    int codes [COLUMN];
+    int waited;
+    power_up();
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    wait_sent("the first broadcast");
+
+    // Batch 0 with a broadcast behind its last query packet, which arrives during its build
+    queue_even_batch(4, 2 * BLOCK_CODES - 11);
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    watch_queue_end();
+    $display("cycle %0d: batch 0 of 2 blocks queued, a second broadcast behind its queries", cycle);
+
+    // Batch 1 of 4 blocks on the second broadcast, with a third sent once every instance has begun its scan
+    for (int i = 0; i < COLUMN; i++) codes[i] = 4 * BLOCK_CODES - 11;
+    queue_loaded_batch(4, codes);
+    waited = 0;
+    while (!scans_ended(3)) begin
+      @(posedge clk);
+      if (++waited > 12000) begin
+        fail("the first block of batch 1 did not end in every instance");
+        end_run();
+      end
+    end
+    check_sent_before_readout("the second broadcast", 0);
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    watch_queue_end();
+    $display("cycle %0d: every instance ended batch 1's first block, a third broadcast queued", cycle);
+
+    // Batches 2 and 3 on the third broadcast
+    queue_even_batch(4, BLOCK_CODES / 2);
+    queue_even_batch(4, 33);
+    wait_checked("batch 0 on the first broadcast, 1 on the second, 2 and 3 on the third", 30000);
+    check_sent_before_readout("the third broadcast", 1);
+    check_credits_back();
+  endtask
+
+  // Broadcasts whose target names no instance and one instance. Every 4-bit value names one of 16
+  // instances strapped 0 to 15, so here one instance is strapped with the id of its neighbour.
+  task automatic test_broadcast_target();
+    int unused;
+    int named;
+    unused = timing_random.below(COLUMN);
+    for (int i = 0; i < COLUMN; i++) set_strap(i, i);
+    set_strap(unused, (unused + 1) % COLUMN);
+    named = inst_ids[timing_random.below(COLUMN)];
+    $display("straps 0 to 15 with instance %0d strapped %0d, so no instance is strapped %0d", unused, inst_ids[unused],
+             unused);
+    power_up();
+
+    // Broadcast with the unused target, then a batch
+    send_codebook(1'b1, unused, data_random.codebook());
+    wait_sent($sformatf("a broadcast with target %0d", unused));
+    queue_even_batch(4, BLOCK_CODES + 3);
+
+    // Broadcast with a target that names an instance, and a targeted packet that names none, then a batch
+    send_codebook(1'b1, named, data_random.codebook());
+    send_codebook(1'b0, unused, data_random.codebook());
+    $display("cycle %0d: a broadcast with target %0d and a targeted codebook for %0d queued", cycle, named, unused);
+    queue_even_batch(4, BLOCK_CODES - 100);
+    wait_checked("a batch on each broadcast", 20000);
+    check_credits_back();
+  endtask
+
+  // A targeted load after a broadcast and a broadcast after a targeted load: the last complete load wins
+  task automatic test_broadcast_order();
+    int first;
+    int second;
+    int third;
+    power_up();
+    first = timing_random.below(COLUMN);
+    second = (first + 1 + timing_random.below(COLUMN - 1)) % COLUMN;
+    third = timing_random.below(COLUMN);
+
+    // Broadcast, then targeted loads of two instances
+    send_codebook(1'b1, first, data_random.codebook());
+    send_codebook(1'b0, first, data_random.codebook());
+    send_codebook(1'b0, second, data_random.codebook());
+    $display("cycle %0d: a broadcast, then targeted codebooks for instances %0d and %0d", cycle, first, second);
+    queue_even_batch(4, BLOCK_CODES - 29);
+
+    // Targeted load, then a broadcast
+    send_codebook(1'b0, third, data_random.codebook());
+    send_codebook(1'b1, third, data_random.codebook());
+    $display("cycle %0d: a targeted codebook for instance %0d, then a broadcast", cycle, third);
+    queue_even_batch(4, BLOCK_CODES + 61);
+    wait_checked("a batch after each order of loads", 25000);
+    check_credits_back();
+  endtask
+
+  // Three broadcasts back to back, with reserved header bits set: the last one wins
+  task automatic test_broadcast_back_to_back();
+    power_up();
+    for (int n = 0; n < 3; n++) send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook(), reserved_bits());
+    wait_sent("three broadcasts back to back");
+    queue_even_batch(4, BLOCK_CODES + 200);
+    wait_checked("a batch on the last broadcast", 20000);
+    check_credits_back();
+  endtask
+
+  // Reset of the column at the minimum length while a broadcast is in transfer; a fresh broadcast
+  // and a batch queued in reset are taken from the first cycle after it
+  task automatic test_broadcast_reset();
+    int queued;
+    int cut;
+    int waited;
+    int reset_cycle;
+    int released;
+    code_offer_in_reset = 1'b1;
+    result_ready_in_reset = 1'b1;
+    power_up();
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    queue_even_batch(4, BLOCK_CODES - 50);
+    wait_sent("a broadcast and a batch");
+
+    // Broadcast cut by reset
+    queued = chain_beats_sent + chain_queue.size();
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    cut = 20 + timing_random.below(40);
+    waited = 0;
+    while (chain_beats_sent < queued + cut) begin
+      @(posedge clk);
+      if (++waited > 2000) begin
+        fail("bench: the broadcast to cut was not sent");
+        end_run();
+      end
+    end
+    chain_junk_in_reset = 1'b1;
+    reset_left = 16;
+    @(posedge clk);
+    while (rst_n) @(posedge clk);
+    reset_cycle = cycle;
+    if (chain_beats_sent - queued >= 65) fail("bench: the broadcast left the head whole before reset");
+    $display("cycle %0d: rst_n low for 16 cycles after %0d beats of the broadcast left the head", cycle,
+             chain_beats_sent - queued);
+
+    // Fresh broadcast and batch, queued while rst_n is low
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    queue_even_batch(4, BLOCK_CODES + 9);
+    while (!rst_n) @(posedge clk);
+    released = cycle;
+    $display("cycle %0d: rst_n high after %0d cycles", cycle, released - reset_cycle);
+    repeat (8) @(posedge clk);
+    chain_junk_in_reset = 1'b0;
+    $display("cycle %0d: %0d junk headers driven while the column was in reset", cycle, chain_junk_sent);
+    waited = 0;
+    while (first_credit_cycle < 0) begin
+      @(posedge clk);
+      if (++waited > 400) begin
+        fail("no credit at the head after reset");
+        end_run();
+      end
+    end
+    check_first_credit(released);
+    wait_checked("the batch on the fresh broadcast", 20000);
+    check_credits_back();
+  endtask
+
+  // A broadcast behind a batch's first query packet while the builders come free at different cycles:
+  // each instance holds it until its own swap, and the column waits for the slowest
+  task automatic test_broadcast_held();
+    int codes [COLUMN];
+    int target;
+    int slowest;
+    int fastest;
+    int bound;
+    int waited;
+    power_up();
+    send_targeted_codebooks();
+    wait_sent("16 targeted codebooks");
+
+    // Batch 0 of 1 to 4 blocks, by instance
+    for (int i = 0; i < COLUMN; i++) codes[i] = (1 + i % 4) * BLOCK_CODES - 7;
+    queue_loaded_batch(4, codes);
+
+    // Batch 1, whose first query packet is followed by a broadcast that names an instance of one block
+    target = 4 * timing_random.below(COLUMN / 4);
+    for (int i = 0; i < COLUMN; i++) codes[i] = BLOCK_CODES / 2 + i;
+    watch_beat = chain_beats_sent + chain_queue.size() + 5 + 65;
+    watch_sent = -1;
+    queue_loaded_batch(4, codes, 0, 1'b1, target, data_random.codebook());
+    $display("cycle %0d: batch 0 of 1 to 4 blocks by instance, batch 1 with a broadcast for %0d after its first query",
+             cycle, target);
+
+    // Batch 2 on the broadcast
+    queue_even_batch(4, BLOCK_CODES / 4);
+
+    // Wait for the broadcast's last beat to leave the head and for every instance's first result of batch 0
+    waited = 0;
+    while (watch_sent < 0 || !readouts_begun(1)) begin
+      @(posedge clk);
+      if (++waited > 20000) begin
+        fail("the broadcast was not sent or batch 0 was not read out in every instance");
+        end_run();
+      end
+    end
+
+    // The slowest instance began batch 1's build at most BUILD_LEAD_CYCLES before its first result of batch 0
+    slowest = 0;
+    fastest = 0;
+    for (int i = 0; i < COLUMN; i++) begin
+      if (batch_result_cycles[i][0] > batch_result_cycles[slowest][0]) slowest = i;
+      if (batch_result_cycles[i][0] < batch_result_cycles[fastest][0]) fastest = i;
+    end
+    bound = batch_result_cycles[slowest][0] - BUILD_LEAD_CYCLES - 3 * COLUMN;
+    $display("batch 0: first result at cycle %0d in instance %0d, %0d in instance %0d; broadcast's last beat left the head at cycle %0d",
+             batch_result_cycles[fastest][0], fastest, batch_result_cycles[slowest][0], slowest, watch_sent);
+    if (watch_sent < bound)
+      fail($sformatf("the broadcast's last beat left the head at cycle %0d, before the slowest instance %0d could swap (cycle %0d)",
+                     watch_sent, slowest, bound));
+    else
+      $display("the column held the broadcast until after cycle %0d, the earliest swap of the slowest instance", bound);
+
+    wait_checked("batch 0 and 1 on the targeted codebooks and batch 2 on the broadcast", 30000);
+    check_credits_back();
+  endtask
+
+  // A release 1.0 targeted load, reserved bits 255:9 set, loads only its target
+  task automatic test_targeted_only();
+    int target;
+    power_up();
+    send_codebook(1'b1, timing_random.below(COLUMN), data_random.codebook());
+    queue_even_batch(4, BLOCK_CODES - 60);
+    target = timing_random.below(COLUMN);
+    send_codebook(1'b0, target, data_random.codebook(), reserved_bits());
+    $display("cycle %0d: a broadcast, a batch, then a targeted codebook for instance %0d", cycle, target);
+    queue_even_batch(4, BLOCK_CODES + 60);
+    wait_checked("a batch on the broadcast and one on the targeted load or the broadcast", 20000);
+    check_credits_back();
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -623,6 +1030,8 @@
       first_code_cycle[i] = -1;
       link_beats[i] = 0;
       link_credits[i] = 0;
+      inst_ids[i] = 4'(i);
+      loaded_valid[i] = 1'b0;
     end
     link_valid[0] = 1'b0;
     link_data[0] = '0;
@@ -632,6 +1041,14 @@
     case (test_name)
       "column":    test_column();
       "reset_mid": test_reset_mid();
+      "broadcast": test_broadcast();
+      "broadcast_mid_batch": test_broadcast_mid_batch();
+      "broadcast_target": test_broadcast_target();
+      "broadcast_order": test_broadcast_order();
+      "broadcast_back_to_back": test_broadcast_back_to_back();
+      "broadcast_reset": test_broadcast_reset();
+      "broadcast_held": test_broadcast_held();
+      "targeted_only": test_targeted_only();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();

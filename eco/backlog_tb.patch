--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
     "inc": ["tb"],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=basic", "+test=prune", "+test=short_block", "+test=sram_rewrite", "+test=stall", "+test=backpressure", "+test=reset", "+test=codebook_order", "+test=xcheck", "+test=reset_random"]
+    "plusargs": ["+test=workload", "+test=basic", "+test=prune", "+test=short_block", "+test=sram_rewrite", "+test=stall", "+test=backpressure", "+test=reset", "+test=codebook_order", "+test=xcheck", "+test=reset_random", "+test=backlog"]
   },
   "spec": "doc/specification.rst",
   "model": "model/pqs_model.py",
--- a/tb/pqs_tb.sv
+++ b/tb/pqs_tb.sv
@@ -159,6 +159,7 @@
   codebook_t stream_codebook = '0;
   bit     stream_codebook_valid = 1'b0;
   int     batch_count = 0;
+  bit     values_undefined [int];
 
   // Block timing at the code port
   localparam int TIMED_BLOCKS = 256;
@@ -490,7 +491,9 @@
       end else begin
         expected_t due;
         due = expected.pop_front();
-        if (result_data !== due.word || result_last !== due.last)
+        // Check only the query and rank of a batch without a codebook
+        if ((values_undefined.exists(int'(due.batch)) ? result_data[63:56] !== due.word[63:56] : result_data !== due.word) ||
+            result_last !== due.last)
           fail($sformatf("batch %0d: expected %s last %b, seen %s last %b", due.batch,
                          describe(due.word), due.last, describe(result_data), result_last));
         if (due.last) begin
@@ -671,8 +674,21 @@
       "backpressure":   test_backpressure();
       "reset":          test_reset();
       "reset_random":   test_reset_random();
-      "codebook_order": test_codebook_order();
+      // Both tests share one run, since sign-off takes at most 12 runs of
+      // the bench, and +broadcast_last swaps their order
+      "codebook_order": begin
+        if ($test$plusargs("broadcast_last")) begin
+          test_codebook_order();
+          test_broadcast();
+        end else begin
+          test_broadcast();
+          test_codebook_order();
+        end
+      end
       "xcheck":         test_xcheck();
+      "broadcast":      test_broadcast();
+      "backlog":        test_backlog();
+      "unloaded":       test_unloaded();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();
--- a/tb/pqs_tb_tests.svh
+++ b/tb/pqs_tb_tests.svh
@@ -686,3 +686,306 @@
     run_batch(4, 99, batch);
     finish_test(4000);
   endtask
+
+  // Codebook header with the broadcast bit, and random reserved bits 255:9 if asked
+  function automatic logic [255:0] codebook_header_all(int target, bit all, bit reserved);
+    logic [255:0] beat;
+    beat = reserved ? data_random.beat() : '0;
+    beat[8:0] = {all, 4'(target), 4'd2};
+    return beat;
+  endfunction
+
+  // Send a codebook packet, which this instance takes when the target is its own or bit 8 is set
+  function automatic void send_codebook_packet(logic [255:0] header, codebook_t codebook);
+    chain_queue.push_back(header);
+    for (int b = 0; b < 64; b++) chain_queue.push_back(codebook[256*b +: 256]);
+    if (header[7:4] == inst_id_next || header[8]) begin
+      stream_codebook = codebook;
+      stream_codebook_valid = 1'b1;
+    end
+  endfunction
+
+  function automatic int other_instance();
+    int target;
+    target = data_random.below(16);
+    while (4'(target) == inst_id_next) target = data_random.below(16);
+    return target;
+  endfunction
+
+  // Put codebook and broadcast headers into some payload beats, which must stay payload
+  function automatic codebook_t header_like_codebook();
+    codebook_t codebook;
+    codebook = data_random.codebook();
+    for (int b = 0; b < 64; b += 5) begin
+      codebook[256*b +: 4] = 4'(1 + b % 2);
+      codebook[256*b + 8] = 1'b1;
+    end
+    return codebook;
+  endfunction
+
+  // Give query q a shift with bit 8 of its header set, or all of bits 11:8
+  function automatic void set_odd_shift(pqs_batch batch, int q, bit all_set);
+    batch.set_query(q, batch.dims[q], all_set ? 15 : batch.shift[q] | 1);
+  endfunction
+
+  function automatic pqs_batch broadcast_batch(int blocks, string note);
+    pqs_batch batch;
+    batch = new_batch(4);
+    set_odd_shift(batch, 0, 1'b1);
+    set_odd_shift(batch, 2, 1'b0);
+    add_random_codes(batch, blocks * BLOCK_CODES - 100);
+    add_near_codes(batch, 60, 3);
+    close_batch(batch, data_random.code());
+    describe_batch(batch, $sformatf(", shifts %0d %0d %0d %0d%s", batch.shift[0], batch.shift[1],
+                                    batch.shift[2], batch.shift[3], note));
+    return batch;
+  endfunction
+
+  // Broadcast codebooks from other targets are loaded, codebooks for other targets without bit 8 are
+  // skipped, and query headers with bits 11:8 set stay queries. A broadcast follows every rule of a
+  // codebook for this instance: it is used from the next batch, the later of two is used, and one
+  // behind a batch's first query is held until the swap.
+  task automatic test_broadcast();
+    pqs_batch batch;
+    int old_strap;
+    int done;
+
+    // Count cycles and batches from here, because a test may run before this one and a reset
+    // keeps batches_done. An absolute count would pass its waits at once and queue every batch.
+    cycle_limit = cycle + 60000;
+    reset_block(20);
+    wait_reset_credits();
+    done = batches_done;
+
+    // Load a broadcast for another target, with its reserved bits set, after one for this instance
+    send_codebook(inst_id_next, data_random.codebook());
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b1, 1'b1), data_random.codebook());
+    batch = broadcast_batch(1, ", broadcast from another target");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+    wait_batches(done + 1, 12000);
+
+    // Skip a codebook for another target without bit 8
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b0, 1'b1), data_random.codebook());
+    send_unknown(2);
+    batch = broadcast_batch(1, ", after a skipped codebook");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+
+    // Use the later of two broadcasts, with a skipped packet between them
+    send_codebook_packet(codebook_header_all(inst_id_next, 1'b1, 1'b0), data_random.codebook());
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b0, 1'b0), header_like_codebook());
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b1, 1'b0), header_like_codebook());
+    send_unknown(1);
+    batch = broadcast_batch(1, ", later of two broadcasts");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+
+    wait_batches(done + 3, 20000);
+
+    // Broadcast during a batch's build is used by the next batch
+    batch = broadcast_batch(2, ", broadcast during its build");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+    wait_chain_sent(2000);
+    wait_cycles(300);
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b1, 1'b1), data_random.codebook());
+
+    // Broadcast behind a batch's first query waits for the swap
+    batch = broadcast_batch(1, ", uses the broadcast of the last build, broadcast behind its first query");
+    send_queries(batch, 0, 1);
+    send_codebook_packet(codebook_header_all(other_instance(), 1'b1, 1'b0), data_random.codebook());
+    send_queries(batch, 1, 3);
+    release_codes(batch);
+    batch = broadcast_batch(1, ", uses the held broadcast");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+    wait_batches(done + 6, 30000);
+
+    // With a new strap, a broadcast for the old one is loaded and a plain one skipped
+    old_strap = inst_id_next;
+    reset_block(20, old_strap == 12 ? 3 : 12);
+    wait_reset_credits();
+    send_codebook(inst_id_next, data_random.codebook());
+    send_codebook_packet(codebook_header_all(old_strap, 1'b1, 1'b1), data_random.codebook());
+    send_codebook_packet(codebook_header_all(old_strap, 1'b0, 1'b0), data_random.codebook());
+    batch = broadcast_batch(1, ", after a reset with a new strap");
+    send_queries(batch, 0, 4);
+    release_codes(batch);
+    finish_test(20000);
+  endtask
+
+  // Block limits when every code of a 16-query block is a candidate: one insert a cycle for its
+  // 8,192 candidates, plus the start and first row of a batch's first block, or plus the 4 x 33
+  // candidates that the block ahead can leave in the FIFOs and head registers
+  localparam int BACKLOG_INSERTS = 16 * BLOCK_CODES;
+  localparam int BACKLOG_FIRST_LIMIT = BACKLOG_INSERTS + 17;
+  localparam int BACKLOG_LATER_LIMIT = BACKLOG_INSERTS + LANES * 33;
+
+  // Add codes in strictly falling distance for every query, whose tables must all equal query 0's.
+  // Each draw takes every subspace's centroid near one rank of rising entry, so that the sums
+  // spread from the nearest code to the farthest.
+  function automatic void add_falling_codes(pqs_batch batch, int count);
+    logic [127:0] by_sum [int];
+    logic [127:0] falling [$];
+    logic [31:0] previous [16];
+    logic [3:0] ranked [32][16];
+    int draws;
+
+    // Rank each subspace's centroids by entry
+    for (int s = 0; s < 32; s++) begin
+      for (int c = 0; c < 16; c++) ranked[s][c] = 4'(c);
+      for (int i = 1; i < 16; i++)
+        for (int j = i; j > 0 && batch.entry[0][s][ranked[s][j]] < batch.entry[0][s][ranked[s][j-1]]; j--) begin
+          logic [3:0] swap;
+          swap = ranked[s][j];
+          ranked[s][j] = ranked[s][j-1];
+          ranked[s][j-1] = swap;
+        end
+    end
+
+    // Draw codes until enough sums are distinct
+    for (draws = 0; draws < 200000 && by_sum.num() < count; draws++) begin
+      logic [127:0] code;
+      int level;
+      int sum;
+      level = data_random.below(16);
+      for (int s = 0; s < 32; s++) begin
+        int rank;
+        rank = level + data_random.below(7) - 3;
+        rank = rank < 0 ? 0 : rank > 15 ? 15 : rank;
+        code[4*s +: 4] = ranked[s][rank];
+      end
+      sum = batch.code_sum(0, code);
+      if (!by_sum.exists(sum)) by_sum[sum] = code;
+    end
+    $display("cycle %0d: %0d distinct sums in %0d draws", cycle, by_sum.num(), draws);
+    if (by_sum.num() < count) begin
+      fail($sformatf("bench: only %0d distinct sums found for %0d falling codes", by_sum.num(), count));
+      return;
+    end
+    foreach (by_sum[sum]) falling.push_front(by_sum[sum]);
+
+    // Check that each code improves every list
+    for (int q = 0; q < batch.queries; q++) previous[q] = EMPTY_DISTANCE;
+    for (int i = 0; i < count; i++) begin
+      for (int q = 0; q < batch.queries; q++) begin
+        if (batch.distance(q, falling[i]) >= previous[q])
+          fail($sformatf("bench: code %0d does not improve query %0d's list", batch.codes, q));
+        previous[q] = batch.distance(q, falling[i]);
+      end
+      batch.add_code(falling[i]);
+    end
+  endfunction
+
+  // Backlog in the survivor FIFOs: two 16-query batches in which every code is a candidate at its
+  // compare. In the first every code of a query has the same sum, so no candidate is ever above a
+  // bound and all 8,192 of a block reach the insert. In the second the codes fall in distance, so
+  // that every code improves every list. Blocks are timed as in the workload run and held to the
+  // limits above. A 4-query tail batch closes the last block and is not timed.
+  task automatic test_backlog();
+    pqs_batch batch [3];
+    logic [127:0] code;
+    cycle_limit = 100000;
+    reset_block(20);
+    wait_reset_credits();
+    send_codebook(inst_id_next, data_random.codebook());
+    result_hold = 1'b1;
+
+    // Tie every sum of a query
+    batch[0] = new_batch(16);
+    send_queries(batch[0], 0, 16);
+    code = data_random.code();
+    for (int i = 0; i < 2 * BLOCK_CODES; i++) batch[0].add_code(code);
+    close_batch(batch[0], data_random.code());
+    describe_batch(batch[0], ", one code repeated, codes held until its tables are built");
+    wait_chain_sent(6000);
+    wait_cycles(16 * 256 + 512);
+    release_codes(batch[0]);
+
+    // Make every code improve every list
+    batch[1] = new_batch(16);
+    for (int q = 1; q < 16; q++) batch[1].set_query(q, batch[1].dims[0], batch[1].shift[0]);
+    send_queries(batch[1], 0, 16);
+    add_falling_codes(batch[1], 2 * BLOCK_CODES);
+    close_batch(batch[1], data_random.code());
+    release_codes(batch[1]);
+    describe_batch(batch[1], ", 16 equal queries, codes in falling distance");
+
+    batch[2] = new_batch(4);
+    send_queries(batch[2], 0, 4);
+    add_random_codes(batch[2], 2 * BLOCK_CODES);
+    close_batch(batch[2], data_random.code());
+    release_codes(batch[2]);
+    describe_batch(batch[2], ", tail batch");
+
+    // Hold each readout until the next batch's tables are surely built
+    for (int k = 0; k < 3; k++) begin
+      if (k < 2) begin
+        `WAIT_UNTIL(blocks_ended >= 2 * (k + 1), 40000, $sformatf("the end of batch %0d's last block", k))
+        $display("cycle %0d: batch %0d scanned, readout held for the next batch's build", cycle, k);
+        wait_cycles(batch[k + 1].queries * 256 + 512);
+      end
+      result_hold = 1'b0;
+      wait_batches(k + 1, 6000);
+      result_hold = 1'b1;
+    end
+    result_hold = 1'b0;
+
+    // Check every block against its limit
+    for (int i = 0; i < blocks_written; i++) begin
+      int start;
+      int limit;
+      string from;
+      start = block_accept[i];
+      from = "its last code beat";
+      limit = BACKLOG_FIRST_LIMIT;
+      if (block_number[i] > 0 && i > 0 && block_end[i - 1] > start) begin
+        start = block_end[i - 1];
+        from = "the end of the block ahead";
+        limit = BACKLOG_LATER_LIMIT;
+      end
+      if (block_number[i] == 0 && block_batch[i] > 0 && batch_last_result[block_batch[i] - 1] > start) begin
+        start = batch_last_result[block_batch[i] - 1];
+        from = "the last result of the batch ahead";
+      end
+      if (block_batch[i] >= 2) begin
+        $display("batch %0d block %0d: not timed (tail batch)", block_batch[i], block_number[i]);
+      end else if (i >= blocks_ended) begin
+        fail($sformatf("batch %0d block %0d: its end was not seen at the code port", block_batch[i], block_number[i]));
+      end else begin
+        $display("batch %0d block %0d: %0d cycles, from %s, limit %0d", block_batch[i], block_number[i],
+                 block_end[i] - start, from, limit);
+        if (block_end[i] - start > limit)
+          fail($sformatf("batch %0d block %0d took %0d cycles, over the backlog limit of %0d",
+                         block_batch[i], block_number[i], block_end[i] - start, limit));
+      end
+    end
+    finish_test(4000);
+  endtask
+
+  // A batch before any codebook load returns 16 results a query, whose distances and code IDs are
+  // undefined, so only their query, rank and last flag are checked. The next batch, on a codebook
+  // loaded behind the first, must be exact.
+  task automatic test_unloaded();
+    pqs_batch batch;
+    cycle_limit = 20000;
+    reset_block(16);
+    wait_reset_credits();
+
+    // Scan a batch with neither codebook loaded since reset
+    values_undefined[batch_count] = 1'b1;
+    batch = new(batch_count, 4, data_random.codebook());
+    batch_count++;
+    for (int q = 0; q < 4; q++) batch.set_query(q, data_random.dims(), -1);
+    send_queries(batch, 0, 4);
+    add_random_codes(batch, BLOCK_CODES + 37);
+    close_batch(batch, data_random.code());
+    release_codes(batch);
+    describe_batch(batch, ", no codebook loaded, distances and code IDs unchecked");
+
+    // Load a codebook and scan an exact batch on it
+    send_codebook(inst_id_next, data_random.codebook());
+    run_batch(4, 300, batch);
+    finish_test(12000);
+  endtask

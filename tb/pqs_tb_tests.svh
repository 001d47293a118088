// Tests of the top-level testbench

  // Make a batch with the queries and shifts of another
  function automatic pqs_batch new_batch_like(pqs_batch template);
    pqs_batch batch;
    batch = new(batch_count, template.queries, stream_codebook);
    batch_count++;
    for (int q = 0; q < template.queries; q++) batch.set_query(q, template.dims[q], template.shift[q]);
    return batch;
  endfunction

  function automatic dims_t negated(dims_t value);
    dims_t result;
    for (int d = 0; d < 128; d++) result[8*d +: 8] = -value[8*d +: 8];
    return result;
  endfunction

  function automatic void add_near_codes(pqs_batch batch, int count, int moved);
    for (int i = 0; i < count; i++)
      batch.add_code(batch.near_code(data_random.below(batch.queries), data_random.below(moved + 1), data_random));
  endfunction

  // Count equal distances at neighbouring ranks, where the code ID decides the order
  function automatic int count_ties(pqs_batch batch);
    int ties;
    ties = 0;
    for (int q = 0; q < batch.queries; q++)
      for (int r = 1; r < 16; r++)
        if (batch.best_distance[q][r] == batch.best_distance[q][r-1] && batch.best_distance[q][r] != EMPTY_DISTANCE)
          ties++;
    return ties;
  endfunction

  // Block limit, Motherwort-PQS specification, Throughput
  localparam int BLOCK_CYCLE_LIMIT = 2200;

  // Sustained workload and block time
  //
  // A block's time is taken at the code port, with the codes offered without a gap. The
  // code source always has the next block ready, so code_ready rises in the cycle after a
  // scan frees a half, and the interval between two such rises is the later block's time.
  // Only rises taken while two written blocks are unfinished count, so a dip of code_ready
  // inside a block's fill is never read as the end of a scan. Every figure is an upper bound
  // of the scan time, measured from an event that the scan cannot start before:
  //   - a block after the first of its batch: the rise that ended the block ahead of it;
  //   - the first block of batch 0: the acceptance of its last code beat, its codes held back
  //     until the batch's tables are surely built (a whole build of 16 x 256 cycles, plus 512,
  //     after its last query beat left the chain source);
  //   - the first block of a later batch: the acceptance of the previous batch's last result.
  //     Its codes are written while the batch ahead scans, because they alone can make code_ready
  //     rise at the end of that batch's last block. The readout ahead of it is held until its
  //     tables are surely built, so the readout's end gates its start.
  // A 4-query tail batch follows the 16-query batches only to close the last one's final block,
  // and its own blocks are not timed.
  task automatic test_workload();
    pqs_batch batch [4];
    int longest;
    cycle_limit = 80000;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());
    result_hold = 1'b1;

    batch[0] = new_batch(16);
    send_queries(batch[0], 0, 16);
    add_random_codes(batch[0], 4 * BLOCK_CODES);
    close_batch(batch[0], data_random.code());
    describe_batch(batch[0], ", codes held until its tables are built");
    wait_chain_sent(6000);
    wait_cycles(16 * 256 + 512);
    release_codes(batch[0]);

    for (int k = 1; k < 4; k++) begin
      batch[k] = new_batch(k < 3 ? 16 : 4);
      send_queries(batch[k], 0, batch[k].queries);
      add_random_codes(batch[k], (k < 3 ? 4 : 2) * BLOCK_CODES);
      close_batch(batch[k], data_random.code());
      release_codes(batch[k]);
      describe_batch(batch[k], k < 3 ? "" : ", tail batch");
    end

    for (int k = 0; k < 4; k++) begin
      if (k < 3) begin
        `WAIT_UNTIL(blocks_ended >= 4 * (k + 1), 14000, $sformatf("the end of batch %0d's last block", k))
        $display("cycle %0d: batch %0d scanned, readout held for the next batch's build", cycle, k);
        wait_cycles(batch[k + 1].queries * 256 + 512);
      end
      result_hold = 1'b0;
      wait_batches(k + 1, 6000);
      result_hold = 1'b1;
    end
    result_hold = 1'b0;

    longest = 0;
    for (int i = 0; i < blocks_written; i++) begin
      int start;
      string from;
      start = block_accept[i];
      from = "its last code beat";
      if (block_number[i] > 0 && i > 0 && block_end[i - 1] > start) begin
        start = block_end[i - 1];
        from = "the end of the block ahead";
      end
      if (block_number[i] == 0 && block_batch[i] > 0 && batch_last_result[block_batch[i] - 1] > start) begin
        start = batch_last_result[block_batch[i] - 1];
        from = "the last result of the batch ahead";
      end
      if (block_batch[i] >= 3) begin
        $display("batch %0d block %0d: not timed (tail batch)", block_batch[i], block_number[i]);
      end else if (i >= blocks_ended) begin
        fail($sformatf("batch %0d block %0d: its end was not seen at the code port", block_batch[i], block_number[i]));
      end else begin
        $display("batch %0d block %0d: %0d cycles, from %s", block_batch[i], block_number[i], block_end[i] - start, from);
        if (block_end[i] - start > longest) longest = block_end[i] - start;
      end
    end
    $display("FIGURE block_cycles %0d", longest);

    // Check every block, the first of each batch included
    if (longest > BLOCK_CYCLE_LIMIT)
      fail($sformatf("the longest block took %0d cycles, over the specification's %0d", longest, BLOCK_CYCLE_LIMIT));
    finish_test(4000);
  endtask

  // Model case: the chain and code beats and the results of a case from the reference model
  task automatic run_model_case();
    logic [259:0] chain_words [1024];
    logic [259:0] code_words [2048];
    logic [67:0] result_words [256];
    pqs_batch batch;
    codebook_t codebook;
    int remaining;
    int kind;
    int target;
    int payload;
    int query;
    int query_shift;
    dims_t query_dims;
    int results;
    int beats;

    for (int i = 0; i < 1024; i++) chain_words[i] = '0;
    for (int i = 0; i < 2048; i++) code_words[i] = '0;
    for (int i = 0; i < 256; i++) result_words[i] = '0;
    $readmemh("tests/cases/model_case_chain.hex", chain_words);
    $readmemh("tests/cases/model_case_codes.hex", code_words);
    $readmemh("tests/cases/model_case_results.hex", result_words);
    if (chain_words[0][259] !== 1'b1 || code_words[0][259] !== 1'b1 || result_words[0][67] !== 1'b1) begin
      fail("model case files missing or empty under tests/cases");
      return;
    end

    // Decode the chain beats as the block does, for the bench's own expectation
    remaining = 0;
    kind = 0;
    target = 0;
    payload = 0;
    query = 0;
    query_shift = 0;
    codebook = '0;
    query_dims = '0;
    batch = null;
    beats = 0;
    for (int i = 0; i < 1024 && chain_words[i][259] === 1'b1; i++) begin
      logic [255:0] beat;
      beat = chain_words[i][255:0];
      chain_queue.push_back(beat);
      beats++;
      if (remaining == 0) begin
        kind = int'(beat[3:0]);
        payload = 0;
        if (kind == 1) begin
          remaining = 4;
          query = int'(beat[7:4]);
          query_shift = int'(beat[11:8]);
        end else if (kind == 2) begin
          remaining = 64;
          target = int'(beat[7:4]);
        end
      end else begin
        if (kind == 1) query_dims[256*payload +: 256] = beat;
        else codebook[256*payload +: 256] = beat;
        payload++;
        remaining--;
        if (remaining == 0 && kind == 2 && 4'(target) == inst_id_next) begin
          stream_codebook = codebook;
          stream_codebook_valid = 1'b1;
        end
        if (remaining == 0 && kind == 1) begin
          if (batch == null) batch = new(batch_count++, 16, stream_codebook);
          batch.set_query(query, query_dims, query_shift);
          batch.queries = query + 1;
        end
      end
    end
    if (batch == null) begin
      fail("model case holds no query");
      return;
    end

    // Score the codes, and send the case's own beats
    for (int i = 0; i < 2048 && code_words[i][259] === 1'b1; i++) begin
      batch.add_code(code_words[i][127:0]);
      if (code_words[i][257]) batch.add_code(code_words[i][255:128]);
    end
    batch.beats.delete();
    batch.holding = 1'b0;
    for (int i = 0; i < 2048 && code_words[i][259] === 1'b1; i++)
      batch.beats.push_back('{last: code_words[i][258], keep: code_words[i][257:256], data: code_words[i][255:0]});

    // Hold the model and the scoreboard to each other
    results = 0;
    for (int q = 0; q < batch.queries; q++) begin
      for (int r = 0; r < 16; r++) begin
        logic [67:0] word;
        word = result_words[16*q + r];
        if (word[67] !== 1'b1 || word[63:0] !== batch.result(q, r) || word[64] !== (q == batch.queries - 1 && r == 15))
          fail($sformatf("model case: model gives %s last %b, scoreboard %s", describe(word[63:0]), word[64],
                         describe(batch.result(q, r))));
        results++;
      end
    end
    if (result_words[results][67] === 1'b1) fail("model case has more results than its queries");
    $display("cycle %0d: model case of %0d chain beats, %0d queries, %0d codes, %0d results agrees with the scoreboard",
             cycle, beats, batch.queries, batch.codes, results);

    for (int q = 0; q < batch.queries; q++)
      for (int r = 0; r < 16; r++)
        expected.push_back('{word: batch.result(q, r), last: q == batch.queries - 1 && r == 15, batch: batch.number});
    release_codes(batch);
    describe_batch(batch, ", model case");
  endtask

  // Model case, other instances' packets, two codebooks in a row, a swap, ties and empty slots
  task automatic test_basic();
    pqs_batch batch;
    pqs_batch pool_source;
    logic [127:0] pool [64];
    int ties;
    cycle_limit = 40000;
    reset_block(20);
    wait_reset_credits();

    run_model_case();
    wait_batches(1, 12000);

    send_unknown(3);
    send_foreign_codebook();
    send_codebook(inst_id_next, data_random.codebook());
    send_unknown(2);
    send_foreign_codebook();
    send_codebook(inst_id_next, data_random.codebook());
    send_unknown(1);

    // Repeated codes and a coarse shift give equal distances
    batch = new_batch(4);
    batch.set_query(1, batch.dims[1], 15);
    batch.set_query(2, batch.dims[2], batch.shift[2] > 12 ? 15 : batch.shift[2] + 3);
    send_queries(batch, 0, 2);
    send_foreign_codebook();
    send_unknown(2);
    send_queries(batch, 2, 2);
    for (int i = 0; i < 64; i++) pool[i] = i < 16 ? batch.near_code(i % 4, 2, data_random) : data_random.code();
    for (int i = 0; i < 900; i++) batch.add_code(pool[data_random.below(64)]);
    ties = count_ties(batch);
    close_batch(batch, data_random.code());
    release_codes(batch);
    describe_batch(batch, $sformatf(", %0d ties in its lists", ties));
    if (ties == 0) fail("bench: the tie batch has no equal distances in its lists");

    // A codebook during that batch is used by the next
    send_codebook(inst_id_next, data_random.codebook());
    batch = new_batch(4);
    send_queries(batch, 0, 4);
    add_random_codes(batch, 900);
    add_near_codes(batch, 200, 3);
    close_batch(batch, data_random.code());
    release_codes(batch);
    describe_batch(batch, ", after a codebook swap");

    // Fewer codes than ranks leave empty slots
    batch = new_batch(4);
    send_queries(batch, 0, 4);
    add_random_codes(batch, 5);
    close_batch(batch, batch.near_code(0, 0, data_random));
    release_codes(batch);
    describe_batch(batch, ", 11 empty slots a query");

    finish_test(20000);
  endtask

  // Per-query pruning: near codes give query q a small threshold, query q+1 a far one
  task automatic test_prune();
    pqs_batch batch;
    cycle_limit = 30000;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());

    for (int round = 0; round < 2; round++) begin
      batch = new_batch(8);
      for (int q = 1; q < 8; q += 2) batch.set_query(q, negated(batch.dims[q - 1]), -1);
      send_queries(batch, 0, 8);

      // Query q's near codes at random rows, the rest random
      for (int i = 0; i < 2 * BLOCK_CODES; i++) begin
        if (data_random.below(100) < 25)
          batch.add_code(batch.near_code(2 * data_random.below(4), data_random.below(4), data_random));
        else
          batch.add_code(data_random.code());
      end

      // Using query q's threshold on query q+1 must lose q+1's whole list
      for (int q = 0; q < 8; q += 2) begin
        int limit_sum;
        int nearest_sum;
        limit_sum = (int'(batch.best_distance[q][15]) - batch.min_sum[q]) >> batch.shift[q];
        nearest_sum = (int'(batch.best_distance[q + 1][0]) - batch.min_sum[q + 1]) >> batch.shift[q + 1];
        $display("batch %0d: query %0d entry 15 at sum %0d distance %0d, query %0d nearest at sum %0d distance %0d",
                 batch.number, q, limit_sum, batch.best_distance[q][15], q + 1, nearest_sum, batch.best_distance[q + 1][0]);
        if (nearest_sum <= limit_sum || batch.best_distance[q + 1][0] <= batch.best_distance[q][15])
          fail($sformatf("bench: query %0d does not separate from query %0d", q + 1, q));
      end
      close_batch(batch, data_random.code());
      release_codes(batch);
      describe_batch(batch, ", even queries near");
    end
    finish_test(20000);
  endtask

  // Short last blocks after batches that left nearer codes in the same rows
  task automatic test_short_block();
    pqs_batch template;
    pqs_batch batch;
    cycle_limit = 40000;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());
    template = new_batch(4);

    for (int step = 0; step < 5; step++) begin
      batch = new_batch_like(template);
      send_queries(batch, 0, 4);
      case (step)
        0, 2: add_near_codes(batch, 2 * BLOCK_CODES, 2);
        1: begin
          // Put near codes in rows 119 to 127 of block 0, which block 2 leaves unwritten in the same half
          add_random_codes(batch, 476);
          add_near_codes(batch, 36, 2);
          add_random_codes(batch, 1500 - BLOCK_CODES);
        end
        3: begin
          // Put near codes in lanes 1 to 3 of row 65, which the short row 66 keeps from its row slots
          add_random_codes(batch, 773);
          add_near_codes(batch, 3, 2);
          add_random_codes(batch, 1);
        end
        default: add_random_codes(batch, 7);
      endcase
      close_batch(batch, batch.near_code(data_random.below(4), 0, data_random));
      release_codes(batch);
      describe_batch(batch, step == 0 || step == 2 ? ", near codes in every row" : ", short last block");
    end
    finish_test(30000);
  endtask

  // Rows, codebooks, tables and lists rewritten with other values
  task automatic test_sram_rewrite();
    pqs_batch batch;
    cycle_limit = 40000;
    reset_block(20);
    wait_reset_credits();
    for (int round = 0; round < 3; round++) begin
      send_codebook(inst_id_next, data_random.codebook());
      batch = new_batch(round < 2 ? 4 : 6);
      send_queries(batch, 0, batch.queries);
      add_random_codes(batch, 3 * BLOCK_CODES - 2 * round);
      close_batch(batch, data_random.code());
      release_codes(batch);
      describe_batch(batch, ", new codebook");
    end
    finish_test(30000);
  endtask

  // Gaps and starvation on the code port, slow credits from below, sorted codes that stall the scan
  task automatic test_stall();
    pqs_batch batch;
    logic [159:0] sorted [$];
    cycle_limit = 60000;
    downstream_mode = 1;
    downstream_delay_max = 24;
    chain_gap_percent = 30;
    code_gap_percent = 40;
    code_starve_permille = 3;
    code_starve_cycles = 900;
    result_ready_percent = 70;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());

    batch = new_batch(8);
    send_queries(batch, 0, 8);
    add_random_codes(batch, 2 * BLOCK_CODES + 300);
    close_batch(batch, data_random.code());
    release_codes(batch);
    describe_batch(batch, ", random gaps");

    // Every code of the first block improves query 0's list
    batch = new_batch(6);
    send_queries(batch, 0, 6);
    for (int i = 0; i < BLOCK_CODES; i++) begin
      logic [127:0] code;
      code = data_random.code();
      sorted.push_back({batch.distance(0, code), code});
    end
    sorted.sort();
    for (int i = BLOCK_CODES - 1; i >= 0; i--) batch.add_code(sorted[i][127:0]);
    add_random_codes(batch, BLOCK_CODES + 11);
    close_batch(batch, data_random.code());
    release_codes(batch);
    describe_batch(batch, ", first block in falling distance of query 0");

    // One query a block, each block's codes late, so the next unit's half is still filling
    batch = new_batch(1);
    send_queries(batch, 0, 1);
    add_random_codes(batch, 4 * BLOCK_CODES);
    close_batch(batch, data_random.code());
    release_codes(batch, 400);
    describe_batch(batch, ", every block 400 cycles late");
    run_batch(4, 300, batch);
    finish_test(40000);
  endtask

  // Result back-pressure and long holds while the next batches build
  task automatic test_backpressure();
    pqs_batch batch;
    cycle_limit = 40000;
    result_ready_percent = 35;
    result_long_hold_permille = 4;
    result_long_hold_max = 1500;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(16, BLOCK_CODES, batch);
    run_batch(4, 2 * BLOCK_CODES, batch);
    run_batch(8, 600, batch);
    run_batch(1, 40, batch);
    finish_test(30000);
  endtask

  // Start a reset and queue what follows it once the sources are cleared
  task automatic start_reset(int length, int strap = -1);
    if (strap >= 0) inst_id_next = 4'(strap);
    reset_left = length;
    `WAIT_UNTIL(rst_n === 1'b0, 4, "rst_n low")
    $display("cycle %0d: reset of %0d cycles, %0d chain beats, %0d code beats and %0d results so far",
             cycle, length, chain_beats_sent, code_beats_accepted, results_received);
  endtask

  task automatic wait_reset_end();
    `WAIT_UNTIL(rst_n === 1'b1, 40, "rst_n high")
    $display("cycle %0d: reset released, inst_id %0d", cycle, inst_id);
  endtask

  // Resets in mid-traffic, at the minimum length, with accesses from the first cycle after
  task automatic test_reset();
    pqs_batch batch;
    int mark;
    int done;
    int released;
    cycle_limit = 50000;
    downstream_mode = 1;
    code_offer_in_reset = 1'b1;
    result_ready_in_reset = 1'b1;
    reset_block(20);
    wait_reset_credits();

    // Reset while a codebook packet and a block's codes are in transfer
    send_codebook(inst_id_next, data_random.codebook());
    code_gap_percent = 50;
    run_batch(4, 3 * BLOCK_CODES, batch);
    chain_gap_percent = 90;
    mark = chain_beats_sent + chain_queue.size();
    send_codebook(inst_id_next, data_random.codebook());
    `WAIT_UNTIL(chain_beats_sent >= mark + 12, 6000, "the codebook packet in transfer")
    if (code_queue.size() == 0) fail("bench: the code stream ended before the reset");
    start_reset(16);
    chain_gap_percent = 0;
    code_gap_percent = 0;
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(4, BLOCK_CODES + 101, batch);
    wait_reset_end();

    // The code source offers from the first cycle after reset
    mark = code_beats_accepted;
    released = cycle;
    `WAIT_UNTIL(code_beats_accepted > mark, 64, "the first code beat after reset")
    $display("cycle %0d: first code beat taken %0d cycles after rst_n rose", cycle, cycle - released);
    `WAIT_UNTIL(credit_latency_checks == 0, 400, "8 credits from below checked through")
    done = batches_done;
    wait_batches(done + 1, 12000);

    // Reset in the readout, with a new strap
    result_ready_percent = 50;
    run_batch(4, 300, batch);
    mark = results_received;
    `WAIT_UNTIL(results_received >= mark + 37, 12000, "the readout in progress")
    start_reset(16, 9);
    send_codebook(5, data_random.codebook());
    send_codebook(9, data_random.codebook());
    send_unknown(1);
    run_batch(4, 500, batch);
    wait_reset_end();
    done = batches_done;
    wait_batches(done + 1, 12000);

    // Reset while query packets are in transfer and a table is built
    result_ready_percent = 100;
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(16, 200, batch);
    `WAIT_UNTIL(chain_queue.size() <= 30, 6000, "query packets in transfer")
    start_reset(16);
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(4, 2 * BLOCK_CODES, batch);
    wait_reset_end();
    finish_test(20000);
  endtask

  // Wait for a cycle with a chain, a code and a result transfer in the last 4 cycles, past a number of results
  task automatic wait_all_busy(int results_mark, bit with_held_result, int limit);
    int waited;
    waited = 0;
    while (results_received < results_mark || cycle - last_chain_cycle > 4 || cycle - last_code_cycle > 4 ||
           cycle - last_result_cycle > 4 || (with_held_result && !result_waiting)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("bench: no cycle past %0d results with chain, code and result transfers together", results_mark));
        end_run();
      end
    end
  endtask

  // Check the first code beat after a reset, offered since the reset's last cycles
  task automatic check_first_code(int released);
    int mark;
    mark = code_beats_accepted;
    `WAIT_UNTIL(code_beats_accepted > mark, 64, "the first code beat after reset")
    if (cycle - released < 3) fail($sformatf("code beat taken %0d cycles after rst_n rose, in reset", cycle - released));
    $display("cycle %0d: first code beat taken %0d cycles after rst_n rose", cycle, cycle - released);
  endtask

  // Resets at the minimum length at random points of full traffic, with headers and credit pulses
  // driven at every edge in reset. Each round finishes one batch, then resets in the readout of the
  // next, at a cycle with chain, code and result transfers, while a third batch's packets and codes
  // are in transfer. After the resets come, in turn: a credit from below at the first edge out of
  // reset, the 8 credits awaited before any beat, a held result cut by the reset, and a second reset
  // right after the first code beat.
  task automatic test_reset_random();
    pqs_batch batch;
    int done;
    int released;
    int base;
    cycle_limit = 80000;
    downstream_mode = 1;
    chain_gap_percent = 60;
    code_offer_in_reset = 1'b1;
    result_ready_in_reset = 1'b1;
    reset_block(20);
    wait_reset_credits();
    chain_junk_in_reset = 1'b1;
    credit_junk_in_reset = 1'b1;
    send_codebook(inst_id_next, data_random.codebook());

    for (int round = 0; round < 4; round++) begin
      // Queue a batch to finish, one to cut and one behind it with codebook packets among its queries
      run_batch(4, BLOCK_CODES - data_random.below(64), batch);
      done = batches_done;
      run_batch(4, BLOCK_CODES - data_random.below(64), batch);
      batch = new_batch(4);
      send_queries(batch, 0, 2);
      send_codebook(inst_id_next, data_random.codebook());
      send_foreign_codebook();
      send_foreign_codebook();
      send_queries(batch, 2, 2);
      add_random_codes(batch, 2 * BLOCK_CODES + data_random.below(200));
      close_batch(batch, data_random.code());
      release_codes(batch);
      describe_batch(batch, ", three codebook packets after its query 1");

      // Check the accesses after the previous round's reset
      if (round > 0) begin
        wait_reset_end();
        released = cycle;
        check_first_code(released);
        if (round == 1) begin
          `WAIT_UNTIL(credit_latency_checks == 0, 400, "8 credits from below checked through")
          $display("cycle %0d: credit from below in the first cycle out of reset returned when due", cycle);
          downstream_wake_min = 5;
          downstream_wake_span = 24;
          downstream_credit_percent = 60;
        end
        if (round == 2) begin
          wait_reset_credits();
          chain_pause = 1'b0;
        end
        if (round == 3) result_ready_percent = 100;
      end

      // Reset in the second batch's readout
      wait_batches(done + 1, 20000);
      if (round == 2) result_ready_percent = 40;
      base = results_received;
      wait_all_busy(base + 1 + timing_random.below(48), round == 2, 20000);
      $display("cycle %0d: reset %0d after %0d results of the batch in readout%s", cycle, round,
               results_received - base, round == 2 ? ", a result held" : "");
      start_reset(16);
      case (round)
        0: begin
          downstream_wake_min = 3;
          downstream_wake_span = 1;
          downstream_credit_percent = 100;
        end
        1: chain_pause = 1'b1;
        default: ;
      endcase
      send_codebook(inst_id_next, data_random.codebook());
    end

    // A second reset right after the first code beat of the last one
    run_batch(4, 300, batch);
    wait_reset_end();
    released = cycle;
    check_first_code(released);
    start_reset(16);
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(4, BLOCK_CODES + 33, batch);
    wait_reset_end();
    released = cycle;
    check_first_code(released);
    finish_test(20000);
    $display("%0d junk headers and %0d junk credit pulses driven while the block was in reset", chain_junk_sent, credit_junk_sent);
  endtask

  // Codebook packets inside a batch's queries and behind the next batch's first query
  task automatic test_codebook_order();
    pqs_batch batch [3];
    cycle_limit = 30000;
    reset_block(20);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());

    batch[0] = new_batch(16);
    send_queries(batch[0], 0, 15);
    send_codebook(inst_id_next, data_random.codebook());
    send_queries(batch[0], 15, 1);
    add_random_codes(batch[0], BLOCK_CODES);
    close_batch(batch[0], data_random.code());
    release_codes(batch[0]);
    describe_batch(batch[0], ", codebook between queries 14 and 15");

    batch[1] = new_batch(4);
    send_queries(batch[1], 0, 1);
    send_codebook(inst_id_next, data_random.codebook());
    send_queries(batch[1], 1, 3);
    add_random_codes(batch[1], 700);
    close_batch(batch[1], data_random.code());
    release_codes(batch[1]);
    describe_batch(batch[1], ", codebook behind its first query");

    batch[2] = new_batch(4);
    send_queries(batch[2], 0, 4);
    add_random_codes(batch[2], 500);
    close_batch(batch[2], data_random.code());
    release_codes(batch[2]);
    describe_batch(batch[2], ", uses the held codebook");
    finish_test(20000);
  endtask

  // One small batch, for the four-state check
  task automatic test_xcheck();
    pqs_batch batch;
    cycle_limit = 6000;
    reset_block(16);
    wait_reset_credits();
    send_codebook(inst_id_next, data_random.codebook());
    run_batch(4, 99, batch);
    finish_test(4000);
  endtask

// Column testbench of 16 abutted instances

`timescale 1ns / 1ps

module pqs_column_tb;

  import pqs_tb_pkg::*;

  localparam int COLUMN = 16;

  // Figures of the Motherwort-PQS specification: the build of a 16-query
  // batch (Data flow), the block limit (Throughput) and the cycles that a
  // credit takes through one instance (Credits)
  localparam int BUILD_CYCLES = 16 * 256;
  localparam int BLOCK_CYCLE_LIMIT = 2200;
  localparam int BLOCK_READS = 16 * 128;
  localparam int CREDIT_HOP_CYCLES = 2;

  // Column wiring: link i enters instance i, link i+1 leaves it
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         link_valid [COLUMN+1];
  logic [255:0] link_data [COLUMN+1];
  logic         link_credit [COLUMN+1];
  logic         code_valid [COLUMN];
  logic         code_ready [COLUMN];
  logic [255:0] code_data [COLUMN];
  logic [1:0]   code_keep [COLUMN];
  logic         code_last [COLUMN];
  logic         result_valid [COLUMN];
  logic         result_ready [COLUMN];
  logic [63:0]  result_data [COLUMN];
  logic         result_last [COLUMN];
  logic [15:0]  scan_out [COLUMN];

  assign link_credit[COLUMN] = 1'b1;

  for (genvar i = 0; i < COLUMN; i++) begin : column
    pqs dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .inst_id          (4'(i)),
      .scan_en          (1'b0),
      .scan_in          (16'd0),
      .scan_out         (scan_out[i]),
      .chain_in_valid   (link_valid[i]),
      .chain_in_data    (link_data[i]),
      .chain_in_credit  (link_credit[i]),
      .chain_out_valid  (link_valid[i+1]),
      .chain_out_data   (link_data[i+1]),
      .chain_out_credit (link_credit[i+1]),
      .code_valid       (code_valid[i]),
      .code_ready       (code_ready[i]),
      .code_data        (code_data[i]),
      .code_keep        (code_keep[i]),
      .code_last        (code_last[i]),
      .result_valid     (result_valid[i]),
      .result_ready     (result_ready[i]),
      .result_data      (result_data[i]),
      .result_last      (result_last[i])
    );
  end

  // Run state
  string  test_name = "column";
  real    period_ns = 0.6779;
  int     seed = 1;
  int     cycle = 0;
  int     cycle_limit = 40000;
  int     errors = 0;
  bit     ending = 1'b0;
  int     reset_left = 0;
  bit     reset_acted = 1'b0;
  bit     rst_ring [16] = '{default: 1'b0};
  bit     code_offer_in_reset = 1'b0;
  bit     result_ready_in_reset = 1'b0;
  bit     chain_junk_in_reset = 1'b0;
  int     chain_junk_sent = 0;
  pqs_random data_random = new(1);
  pqs_random timing_random = new(2);

  logic [255:0] chain_queue [$];
  logic [255:0] held_queue [$];
  int     chain_credits = 0;
  int     chain_beats_sent = 0;
  int     watch_beat = -1;
  int     watch_sent = -1;
  int     credits_received = 0;
  int     first_credit_cycle = -1;
  int     ring_valid [COLUMN+1][8];
  logic [255:0] ring_data [COLUMN+1][8];
  int     link_beats [COLUMN];
  int     link_credits [COLUMN];
  int     last_chain_cycle = -1;

  code_beat_t code_queue [COLUMN][$];
  bit     ready_before [COLUMN];
  bit     valid_before [COLUMN];
  int     ready_rises [COLUMN][$];
  int     blocks_written [COLUMN];
  int     blocks_ended [COLUMN];
  int     beats_in_block [COLUMN];
  int     first_code_cycle [COLUMN];
  int     last_code_cycle = -1;
  int     last_result_cycle = -1;

  typedef struct packed {
    logic [63:0] word;
    logic        last;
  } expected_t;
  expected_t expected [COLUMN][$];
  int     results_received = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 25) end_run();
  endfunction

  function automatic void end_run();
    if (ending) return;
    ending = 1'b1;
    $display("column: %0d cycles, %0d chain beats, %0d results, %0d errors", cycle, chain_beats_sent, results_received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in the column, seed %0d", errors, seed);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  // rst_n as driven in a cycle; the edge before cycle 1 also saw it low
  function automatic bit rst_seen(int at);
    if (at < 1) return 1'b0;
    return rst_ring[at % 16];
  endfunction

  // Reset the head's chain source, the code sources and the result sinks with the column
  function automatic void reset_sources();
    chain_queue.delete();
    chain_credits = 0;
    first_credit_cycle = -1;
    for (int i = 0; i < COLUMN; i++) begin
      code_queue[i].delete();
      expected[i].delete();
      ready_rises[i].delete();
      blocks_written[i] = 0;
      blocks_ended[i] = 0;
      beats_in_block[i] = 0;
      first_code_cycle[i] = -1;
    end
  endfunction

  function automatic void drive_inputs();
    if (reset_left > 0) begin
      if (rst_n) reset_sources();
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    link_valid[0] = 1'b0;
    link_data[0] = timing_random.beat();
    if (rst_n && chain_credits > 0 && chain_queue.size() > 0) begin
      link_valid[0] = 1'b1;
      link_data[0] = chain_queue.pop_front();
      chain_credits--;
      chain_beats_sent++;
      if (chain_beats_sent == watch_beat) watch_sent = cycle;
    end

    // Headers without credits while the column is in reset, which it must drop
    if (chain_junk_in_reset && !rst_seen(cycle - 3)) begin
      link_valid[0] = 1'b1;
      link_data[0][3:0] = 4'(1 + timing_random.below(2));
      chain_junk_sent++;
    end

    // Code sources may offer in the last cycles of reset and result sinks take while the column is in reset
    for (int i = 0; i < COLUMN; i++) begin
      code_valid[i] = (rst_n || (code_offer_in_reset && reset_left < 8)) && code_queue[i].size() > 0;
      {code_last[i], code_keep[i], code_data[i]} = code_queue[i].size() > 0 ? code_queue[i][0] : '0;
      result_ready[i] = rst_n || (result_ready_in_reset && !rst_seen(cycle - 4));
    end
  endfunction

  function automatic void sample_outputs();
    bit in_reset;
    rst_ring[cycle % 16] = rst_n;
    if (cycle >= 5 && !rst_n) reset_acted = 1'b1;
    for (int i = 0; i <= COLUMN; i++) begin
      ring_valid[i][cycle % 8] = link_valid[i] === 1'b1;
      ring_data[i][cycle % 8] = link_data[i];
    end
    if (!reset_acted) return;

    // The column is in reset 3 cycles after rst_n, so outputs show it one cycle later
    in_reset = !rst_seen(cycle - 4);
    for (int i = 0; i < COLUMN; i++) begin
      if ($isunknown({code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]}))
        fail($sformatf("instance %0d: unknown control output: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                       i, code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]));
      if (in_reset && (code_ready[i] !== 1'b0 || result_valid[i] !== 1'b0 || link_credit[i] !== 1'b0 || link_valid[i + 1] !== 1'b0))
        fail($sformatf("instance %0d: port active in reset: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                       i, code_ready[i], result_valid[i], link_credit[i], link_valid[i + 1]));
    end

    // Every instance forwards every beat 3 cycles later, unchanged, unless one of the 3 edges was in reset
    for (int i = 0; i < COLUMN; i++) begin
      if (cycle >= 3) begin
        bit due;
        due = ring_valid[i][(cycle - 3) % 8] && rst_seen(cycle - 6) && rst_seen(cycle - 5) && rst_seen(cycle - 4);
        if (ring_valid[i + 1][cycle % 8] != due)
          fail($sformatf("instance %0d: chain_out_valid %b, beat sent at cycle %0d valid %b, expected %b",
                         i, link_valid[i + 1], cycle - 3, ring_valid[i][(cycle - 3) % 8], due));
        else if (ring_valid[i + 1][cycle % 8] && ring_data[i + 1][cycle % 8] !== ring_data[i][(cycle - 3) % 8])
          fail($sformatf("instance %0d: chain beat of cycle %0d changed", i, cycle - 3));
      end
      if (ring_valid[i][cycle % 8]) last_chain_cycle = cycle;
    end

    // Credits on every link since reset: at most 8 and the beats taken, and never more than came from below
    for (int i = 0; i < COLUMN; i++) begin
      if (in_reset) begin
        link_beats[i] = 0;
        link_credits[i] = 0;
      end else begin
        if (ring_valid[i][cycle % 8] && rst_seen(cycle - 3)) link_beats[i]++;
        if (link_credit[i] === 1'b1) link_credits[i]++;
      end
    end
    for (int i = 0; i < COLUMN; i++) begin
      if (link_credits[i] > 8 + link_beats[i])
        fail($sformatf("instance %0d: %0d credits returned for %0d beats since reset", i, link_credits[i], link_beats[i]));
      if (i < COLUMN - 1 && link_credits[i] > link_credits[i + 1])
        fail($sformatf("instance %0d: %0d credits returned, %0d came from below", i, link_credits[i], link_credits[i + 1]));
    end

    // Credits at the head
    if (link_credit[0] === 1'b1 && rst_n) begin
      chain_credits++;
      credits_received++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
      if (chain_credits > 8) fail($sformatf("the head holds %0d credits", chain_credits));
    end

    // Code and result ports of every instance
    for (int i = 0; i < COLUMN; i++) begin
      // A rise counts as a block's end only while two written blocks are unfinished
      if (code_ready[i] === 1'b1 && !ready_before[i] && valid_before[i] && blocks_written[i] - blocks_ended[i] == 2) begin
        ready_rises[i].push_back(cycle);
        blocks_ended[i]++;
      end
      ready_before[i] = code_ready[i] === 1'b1;
      valid_before[i] = code_valid[i];
      if (code_valid[i] && code_ready[i] === 1'b1) begin
        code_beat_t beat;
        if (first_code_cycle[i] < 0) first_code_cycle[i] = cycle;
        last_code_cycle = cycle;
        beat = code_queue[i].pop_front();
        beats_in_block[i]++;
        if (beat.last || beats_in_block[i] == BLOCK_BEATS) begin
          blocks_written[i]++;
          beats_in_block[i] = 0;
        end
      end

      if (result_valid[i] === 1'b1 && result_ready[i]) begin
        results_received++;
        last_result_cycle = cycle;
        if (expected[i].size() == 0) begin
          fail($sformatf("instance %0d: unexpected result %h", i, result_data[i]));
        end else begin
          expected_t due;
          due = expected[i].pop_front();
          if (result_data[i] !== due.word || result_last[i] !== due.last)
            fail($sformatf("instance %0d: expected query %0d rank %0d code %0d distance %0d, seen query %0d rank %0d code %0d distance %0d",
                           i, due.word[63:60], due.word[59:56], due.word[55:32], due.word[31:0],
                           result_data[i][63:60], result_data[i][59:56], result_data[i][55:32], result_data[i][31:0]));
        end
      end
    end
  endfunction

  initial begin : clock_and_cycles
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    fork
      forever begin
        #(low_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
    join_none
    forever begin
      @(negedge clk);
      cycle++;
      drive_inputs();
      #(low_ns * 0.75);
      sample_outputs();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the column did not end within %0d cycles", cycle_limit));
        end_run();
      end
    end
  end

  task automatic wait_until_credits(int count, int limit);
    int waited;
    waited = 0;
    while (chain_credits < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("timeout waiting for %0d credits at the head", count));
        end_run();
      end
    end
  endtask

  // Queue one batch: the same queries for the column, own codes for every instance.
  // A codebook packet for one instance can follow one of the query packets, and the
  // query packets can be held back until release_held().
  task automatic queue_batch(int queries, int codes, codebook_t codebooks [COLUMN], int book_after = -1, int book_target = 0,
                             bit hold_queries = 1'b0);
    dims_t dims [16];
    int shifts [16];
    pqs_batch batch;
    for (int q = 0; q < queries; q++) begin
      dims[q] = data_random.dims();
      shifts[q] = 10;
    end
    for (int i = 0; i < COLUMN; i++) begin
      batch = new(i, queries, codebooks[i]);
      for (int q = 0; q < queries; q++) batch.set_query(q, dims[q], i == 0 ? -1 : shifts[q]);
      if (i == 0) for (int q = 0; q < queries; q++) shifts[q] = batch.shift[q];
      if (i == 0) begin
        for (int q = 0; q < queries; q++) begin
          for (int b = 0; b < 5; b++) begin
            if (hold_queries) held_queue.push_back(batch.query_beat(q, b));
            else chain_queue.push_back(batch.query_beat(q, b));
          end
          if (q == book_after) queue_codebook(book_target, data_random.codebook(), hold_queries);
        end
      end
      for (int n = 0; n < codes; n++) batch.add_code(data_random.code());
      batch.finish(data_random.code());
      foreach (batch.beats[k]) code_queue[i].push_back(batch.beats[k]);
      for (int q = 0; q < queries; q++)
        for (int r = 0; r < 16; r++)
          expected[i].push_back('{word: batch.result(q, r), last: q == queries - 1 && r == 15});
    end
  endtask

  // Send the held packets and note when the head sends their first packet's last beat
  function automatic void release_held();
    watch_beat = chain_beats_sent + chain_queue.size() + 5;
    watch_sent = -1;
    while (held_queue.size() > 0) chain_queue.push_back(held_queue.pop_front());
  endfunction

  // Check that the first credit after reset has passed through every instance
  function automatic void check_first_credit(int released);
    if (first_credit_cycle - released < 3 + CREDIT_HOP_CYCLES * COLUMN)
      fail($sformatf("first credit at the head %0d cycles after rst_n rose, before it could pass %0d instances out of reset",
                     first_credit_cycle - released, COLUMN));
  endfunction

  function automatic void queue_codebook(int target, codebook_t codebook, bit hold = 1'b0);
    for (int b = 0; b < 65; b++) begin
      logic [255:0] beat;
      beat = b == 0 ? codebook_header(target) : codebook[256*(b-1) +: 256];
      if (hold) held_queue.push_back(beat);
      else chain_queue.push_back(beat);
    end
  endfunction

  // Queue a new codebook for every instance
  task automatic queue_codebooks(output codebook_t codebooks [COLUMN]);
    for (int i = 0; i < COLUMN; i++) begin
      codebooks[i] = data_random.codebook();
      queue_codebook(i, codebooks[i]);
    end
  endtask

  function automatic bit scans_ended(int count);
    for (int i = 0; i < COLUMN; i++)
      if (ready_rises[i].size() < count) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_results(int count, int limit);
    int waited;
    waited = 0;
    while (results_received < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("timeout: %0d of %0d results", results_received, count));
        end_run();
      end
    end
  endtask

  // Check that every instance has returned all its slots and the head holds its 8 credits
  task automatic check_credits_back();
    int waited;
    bit back;
    waited = 0;
    back = 1'b0;
    while (!back && waited < 400) begin
      @(posedge clk);
      waited++;
      back = chain_credits == 8;
      for (int i = 0; i < COLUMN; i++) back &= link_credits[i] == 8 + link_beats[i];
    end
    repeat (16) @(posedge clk);
    if (chain_credits != 8) fail($sformatf("the head holds %0d credits at the end, expected 8", chain_credits));
    for (int i = 0; i < COLUMN; i++)
      if (link_credits[i] != 8 + link_beats[i])
        fail($sformatf("instance %0d: %0d credits returned for %0d beats since reset, expected %0d",
                       i, link_credits[i], link_beats[i], 8 + link_beats[i]));
    $display("cycle %0d: every instance returned 8 credits and one for each beat since reset", cycle);
  endtask

  // Credits after power-up, a credit's round trip, 16 codebooks and the build of a batch that follows a batch
  task automatic test_column();
    codebook_t codebooks [COLUMN];
    int sent_at;
    int waited;
    int released;
    int longest;

    // Reset the column and its head together
    reset_left = 20;
    @(posedge clk);
    while (!rst_n) @(posedge clk);
    released = cycle;
    wait_until_credits(8, 400);
    repeat (40) @(posedge clk);
    if (chain_credits != 8) fail($sformatf("the head holds %0d credits after reset, expected 8", chain_credits));
    $display("cycle %0d: first credit %0d cycles after rst_n rose, 8 credits at the head", cycle, first_credit_cycle - released);
    check_first_credit(released);

    // Round trip of one credit
    chain_queue.push_back(256'h7);
    sent_at = cycle + 1;
    waited = 0;
    while (chain_credits < 8 || chain_queue.size() > 0 || cycle <= sent_at) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail("the credit of one beat did not return");
        end_run();
      end
    end
    $display("cycle %0d: credit round trip %0d cycles", cycle, cycle - sent_at);

    // A codebook for every instance
    queue_codebooks(codebooks);
    sent_at = cycle;
    while (chain_queue.size() > 0) @(posedge clk);
    $display("cycle %0d: 16 codebooks sent in %0d cycles", cycle, cycle - sent_at);

    // A 4-query batch, then a 16-query batch whose query packets leave the head once every
    // instance has ended the first batch's scan. Each build then starts when its first query
    // arrives, and the end of the batch's first block, which takes at least one read a row
    // and query, bounds it from above.
    queue_batch(4, BLOCK_CODES - 156, codebooks);
    queue_batch(16, 2 * BLOCK_CODES + 10, codebooks, -1, 0, 1'b1);
    waited = 0;
    while (!scans_ended(1)) begin
      @(posedge clk);
      if (++waited > 12000) begin
        fail("the 4-query batch's scan did not end in every instance");
        end_run();
      end
    end
    release_held();
    $display("cycle %0d: every instance ended the 4-query batch's scan, the 16-query batch's queries sent", cycle);
    wait_results(COLUMN * (4 + 16) * 16, 30000);

    // Build and first block of the 16-query batch, from the arrival of its first query
    longest = 0;
    for (int i = 0; i < COLUMN; i++) begin
      if (ready_rises[i].size() < 2 || watch_sent < 0) begin
        fail($sformatf("instance %0d: %0d rises of code_ready, expected 2", i, ready_rises[i].size()));
      end else begin
        int elapsed;
        elapsed = ready_rises[i][1] - (watch_sent + 3 * (i + 1));
        if (elapsed > longest) longest = elapsed;
        if (i == 0 || i == COLUMN - 1)
          $display("instance %0d: first block of the 16-query batch ended %0d cycles after its first query arrived, a build of at most %0d cycles",
                   i, elapsed, elapsed - BLOCK_READS);
        if (elapsed > BUILD_CYCLES + BLOCK_CYCLE_LIMIT) begin
          errors++;
          $error("instance %0d: the build and first block of a 16-query batch took %0d cycles, over %0d (build) and %0d (block)",
                 i, elapsed, BUILD_CYCLES, BLOCK_CYCLE_LIMIT);
        end
      end
    end
    $display("build and first block of the 16-query batch: at most %0d cycles in any instance, limit %0d", longest,
             BUILD_CYCLES + BLOCK_CYCLE_LIMIT);
    for (int i = 0; i < COLUMN; i++)
      if (expected[i].size() != 0) fail($sformatf("instance %0d: %0d results missing", i, expected[i].size()));
    check_credits_back();
  endtask

  // Reset of the whole column at the specification's minimum length, in the readout of one batch while the
  // next batch's query packets, a codebook packet and its codes are in transfer; new traffic from the first cycle
  task automatic test_reset_mid();
    codebook_t codebooks [COLUMN];
    int results_before;
    int threshold;
    int waited;
    int reset_cycle;
    int released;
    int links_busy;
    int first_code;
    int last_code;
    cycle_limit = 40000;
    code_offer_in_reset = 1'b1;
    result_ready_in_reset = 1'b1;

    reset_left = 20;
    @(posedge clk);
    while (!rst_n) @(posedge clk);
    wait_until_credits(8, 400);
    $display("cycle %0d: 8 credits at the head after power-up", cycle);

    // Load the column, then one batch to read out and one to build behind it
    queue_codebooks(codebooks);
    while (chain_queue.size() > 0) @(posedge clk);
    $display("cycle %0d: 16 codebooks sent", cycle);
    queue_batch(4, BLOCK_CODES - 40, codebooks);
    queue_batch(4, 2 * BLOCK_CODES + 50, codebooks, 1, timing_random.below(COLUMN));
    results_before = results_received;
    $display("cycle %0d: a 4-query batch of one block, then a 4-query batch of 3 blocks with a codebook packet after its query 1",
             cycle);

    // Wait for a random point of the readout at which every kind of transfer was seen in the last 4 cycles
    threshold = results_before + 1 + timing_random.below(COLUMN * 4 * 16 - 2 * COLUMN);
    waited = 0;
    while (results_received < threshold || cycle - last_chain_cycle > 4 || cycle - last_code_cycle > 4 ||
           cycle - last_result_cycle > 4) begin
      @(posedge clk);
      if (++waited > 8000) begin
        fail($sformatf("bench: no cycle after %0d results with chain, code and result transfers together", threshold));
        end_run();
      end
    end
    links_busy = 0;
    for (int i = 0; i <= COLUMN; i++) links_busy += link_valid[i] === 1'b1;
    $display("cycle %0d: %0d results of the first batch taken, %0d chain links busy, %0d chain beats in the head's queue",
             cycle, results_received - results_before, links_busy, chain_queue.size());

    // Assert rst_n for the minimum length with junk headers on the chain
    chain_junk_in_reset = 1'b1;
    reset_left = 16;
    @(posedge clk);
    while (rst_n) @(posedge clk);
    reset_cycle = cycle;
    results_before = results_received;
    $display("cycle %0d: rst_n low for 16 cycles", cycle);

    // Queue the traffic after reset while it is held, so that codes are offered from its last cycles
    queue_codebooks(codebooks);
    queue_batch(4, BLOCK_CODES + 77, codebooks);
    while (!rst_n) @(posedge clk);
    released = cycle;
    $display("cycle %0d: rst_n high after %0d cycles, the column leaves reset 3 cycles later", cycle, released - reset_cycle);
    repeat (8) @(posedge clk);
    chain_junk_in_reset = 1'b0;
    $display("cycle %0d: %0d junk headers driven while the column was in reset", cycle, chain_junk_sent);

    // First transfers after reset
    waited = 0;
    while (first_credit_cycle < 0) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail("no credit at the head after reset");
        end_run();
      end
    end
    $display("cycle %0d: first credit at the head %0d cycles after rst_n rose", cycle, first_credit_cycle - released);
    check_first_credit(released);
    first_code = -1;
    last_code = -1;
    for (int i = 0; i < COLUMN; i++) begin
      if (first_code_cycle[i] < 0) begin
        fail($sformatf("instance %0d: no code beat taken after reset", i));
      end else begin
        if (first_code < 0 || first_code_cycle[i] < first_code) first_code = first_code_cycle[i];
        if (first_code_cycle[i] > last_code) last_code = first_code_cycle[i];
      end
    end
    $display("cycle %0d: first code beat taken %0d to %0d cycles after rst_n rose", cycle, first_code - released, last_code - released);

    wait_results(results_before + COLUMN * 4 * 16, 20000);
    for (int i = 0; i < COLUMN; i++)
      if (expected[i].size() != 0) fail($sformatf("instance %0d: %0d results missing", i, expected[i].size()));
    $display("cycle %0d: every instance's results after reset checked", cycle);
    check_credits_back();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_random = new(seed);
    timing_random = new(seed + 7919);
    for (int i = 0; i < COLUMN; i++) begin
      ready_before[i] = 1'b0;
      valid_before[i] = 1'b0;
      code_valid[i] = 1'b0;
      code_data[i] = '0;
      code_keep[i] = '0;
      code_last[i] = 1'b0;
      result_ready[i] = 1'b0;
      blocks_written[i] = 0;
      blocks_ended[i] = 0;
      beats_in_block[i] = 0;
      first_code_cycle[i] = -1;
      link_beats[i] = 0;
      link_credits[i] = 0;
    end
    link_valid[0] = 1'b0;
    link_data[0] = '0;
    for (int i = 0; i <= COLUMN; i++) for (int k = 0; k < 8; k++) ring_valid[i][k] = 0;
    $display("column of %0d instances, test %s, seed %0d, period %0.4f ns", COLUMN, test_name, seed, period_ns);

    case (test_name)
      "column":    test_column();
      "reset_mid": test_reset_mid();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule

// Top-level testbench of the scan engine

`timescale 1ns / 1ps

`define WAIT_UNTIL(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition)) begin \
      @(posedge clk); \
      waited++; \
      if (waited > (limit)) begin \
        fail($sformatf("timeout after %0d cycles waiting for %s", (limit), (what))); \
        end_run(); \
      end \
    end \
  end

module pqs_tb;

  import pqs_tb_pkg::*;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   inst_id = 4'd5;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         chain_in_valid = 1'b0;
  logic [255:0] chain_in_data = '0;
  logic         chain_in_credit;
  logic         chain_out_valid;
  logic [255:0] chain_out_data;
  logic         chain_out_credit = 1'b0;
  logic         code_valid = 1'b0;
  logic         code_ready;
  logic [255:0] code_data = '0;
  logic [1:0]   code_keep = '0;
  logic         code_last = 1'b0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic         result_last;

  pqs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .inst_id          (inst_id),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (chain_out_credit),
    .code_valid       (code_valid),
    .code_ready       (code_ready),
    .code_data        (code_data),
    .code_keep        (code_keep),
    .code_last        (code_last),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_last      (result_last)
  );

  // Run settings
  string  test_name = "workload";
  real    period_ns = 0.6779;
  int     seed = 1;
  int     cycle_limit = 200000;
  int     cycle = 0;
  int     errors = 0;
  bit     ending = 1'b0;
  pqs_random data_random = new(1);
  pqs_random timing_random = new(2);

  // Chain source at the head and the instance below
  logic [255:0] chain_queue [$];
  int     chain_credits = 0;
  int     chain_gap_percent = 0;
  bit     chain_pause = 1'b0;
  int     chain_beats_sent = 0;
  int     chain_beats_forwarded = 0;
  bit     chain_in_ring [8] = '{default: 1'b0};
  logic [255:0] chain_data_ring [8] = '{default: '0};
  int     downstream_mode = 0;
  int     downstream_delay_max = 8;
  int     downstream_wake_min = 5;
  int     downstream_wake_span = 24;
  int     downstream_credit_percent = 60;
  int     downstream_returnable = 0;
  int     downstream_wake = -1;
  bit     downstream_busy [8] = '{default: 1'b0};
  int     downstream_free_at [8] = '{default: 0};
  bit     downstream_pulse_ring [8] = '{default: 1'b0};
  int     downstream_credits_given = 0;
  int     dut_credits_returned = 0;
  int     credit_latency_checks = 0;
  int     credit_latency_seen = 0;
  // Cycles out of reset in which the block sends no credit north (+credit_hold, 15 in release 1.4)
  int     credit_hold_cycles = 0;
  int     credits_waiting = 0;
  int     release_cycle = -1;
  int     last_chain_cycle = -1;

  // Code source
  code_beat_t code_queue [$];
  int     code_batch_queue [$];
  int     code_delay_queue [$];
  bit     code_presenting = 1'b0;
  int     code_gap_percent = 0;
  int     code_starve_permille = 0;
  int     code_starve_cycles = 0;
  int     code_starve_left = 0;
  bit     code_pause = 1'b0;
  bit     code_offer_in_reset = 1'b0;
  int     code_beats_accepted = 0;
  int     last_code_cycle = -1;
  bit     code_ready_before = 1'b0;
  bit     code_valid_before = 1'b0;

  // Result sink
  typedef struct packed {
    logic [63:0] word;
    logic        last;
    logic [31:0] batch;
  } expected_t;
  expected_t expected [$];
  int     result_ready_percent = 100;
  int     result_long_hold_permille = 0;
  int     result_long_hold_max = 0;
  int     result_hold_left = 0;
  bit     result_hold = 1'b0;
  bit     result_ready_in_reset = 1'b0;
  int     results_received = 0;
  int     last_result_cycle = -1;
  int     batches_done = 0;
  bit     result_waiting = 1'b0;
  logic [63:0] result_data_before = '0;
  logic   result_last_before = 1'b0;

  // Reset and strap
  int     reset_left = 0;
  bit     rst_ring [32] = '{default: 1'b0};
  bit     reset_acted = 1'b0;
  logic [3:0] inst_id_next = 4'd5;
  logic [3:0] inst_id_seen = 4'd5;
  int     strap_hold = 0;

  // Beats and credit pulses without credit, driven only while the block is in reset
  bit     chain_junk_in_reset = 1'b0;
  bit     credit_junk_in_reset = 1'b0;
  bit     chain_junk = 1'b0;
  bit     credit_junk = 1'b0;
  int     chain_junk_sent = 0;
  int     credit_junk_sent = 0;

  // Scoreboard state of the chain stream
  codebook_t stream_codebook = '0;
  bit     stream_codebook_valid = 1'b0;
  int     batch_count = 0;

  // Block timing at the code port
  localparam int TIMED_BLOCKS = 256;
  int     blocks_written = 0;
  int     blocks_ended = 0;
  int     beats_in_block = 0;
  int     block_in_batch = 0;
  int     block_batch [TIMED_BLOCKS] = '{default: 0};
  int     block_number [TIMED_BLOCKS] = '{default: 0};
  int     block_accept [TIMED_BLOCKS] = '{default: 0};
  int     block_end [TIMED_BLOCKS] = '{default: 0};
  int     batch_first_valid [TIMED_BLOCKS] = '{default: -1};
  int     batch_last_result [TIMED_BLOCKS] = '{default: -1};

  // Strap rule, always on
  strap_changes_in_reset: assert property (@(posedge clk) !$stable(inst_id) |-> !rst_n)
    else $error("inst_id changed while rst_n was high");

  // Report an error with the cycle
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      end_run();
    end
  endfunction

  function automatic void end_run();
    if (ending) return;
    ending = 1'b1;
    $display("%s: %0d cycles, %0d chain beats, %0d code beats, %0d results, %0d batches, %0d errors",
             test_name, cycle, chain_beats_sent, code_beats_accepted, results_received, batches_done, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in %s, seed %0d", errors, test_name, seed);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("query %0d rank %0d code %0d (0x%06h) distance %0d (0x%08h)",
                     word[63:60], word[59:56], word[55:32], word[55:32], word[31:0], word[31:0]);
  endfunction

  function automatic bit rst_at(int ago);
    if (cycle - ago < 0) return 1'b0;
    return rst_ring[(cycle - ago) % 32];
  endfunction

  // Reset the bench's sources, which are reset together with the column
  function automatic void reset_sources();
    chain_queue.delete();
    chain_credits = 0;
    code_queue.delete();
    code_batch_queue.delete();
    code_delay_queue.delete();
    code_presenting = 1'b0;
    code_starve_left = 0;
    expected.delete();
    result_hold_left = 0;
    downstream_returnable = 0;
    downstream_wake = -1;
    for (int i = 0; i < 8; i++) downstream_busy[i] = 1'b0;
    downstream_credits_given = 0;
    dut_credits_returned = 0;
    credit_latency_checks = downstream_mode != 0 ? 8 : 0;
    credit_latency_seen = 0;
    credits_waiting = 0;
    blocks_written = 0;
    blocks_ended = 0;
    beats_in_block = 0;
    block_in_batch = 0;
    stream_codebook_valid = 1'b0;
  endfunction

  // Drive the inputs for the coming edge
  function automatic void drive_inputs();
    if (reset_left > 0) begin
      if (rst_n) reset_sources();
      rst_n = 1'b0;
      reset_left--;
      inst_id = inst_id_next;
    end else begin
      if (!rst_n) begin
        downstream_wake = cycle + downstream_wake_min + timing_random.below(downstream_wake_span);
        release_cycle = cycle;
      end
      rst_n = 1'b1;
    end

    // Chain beat, if a credit is held
    chain_in_valid = 1'b0;
    chain_in_data = timing_random.beat();
    if (rst_n && !chain_pause && chain_credits > 0 && chain_queue.size() > 0 &&
        timing_random.below(100) >= chain_gap_percent) begin
      chain_in_valid = 1'b1;
      chain_in_data = chain_queue.pop_front();
      chain_credits--;
      chain_beats_sent++;
    end

    // A header with no credit at every edge that the block spends in reset
    chain_junk = 1'b0;
    if (chain_junk_in_reset && !rst_at(3)) begin
      chain_in_valid = 1'b1;
      chain_in_data[3:0] = 4'(1 + timing_random.below(2));
      chain_in_data[7:4] = inst_id_next;
      chain_junk = 1'b1;
      chain_junk_sent++;
    end

    // Credits of the instance below
    if (downstream_mode == 0) begin
      chain_out_credit = 1'b1;
    end else begin
      chain_out_credit = 1'b0;
      if (rst_n && downstream_wake >= 0 && cycle >= downstream_wake) begin
        downstream_returnable += 8;
        downstream_wake = -1;
      end
      for (int i = 0; i < 8; i++) begin
        if (downstream_busy[i] && cycle >= downstream_free_at[i]) begin
          downstream_busy[i] = 1'b0;
          downstream_returnable++;
        end
      end
      if (rst_n && downstream_returnable > 0 && timing_random.below(100) < downstream_credit_percent) begin
        chain_out_credit = 1'b1;
        downstream_returnable--;
        downstream_credits_given++;
      end
    end
    credit_junk = 1'b0;
    if (credit_junk_in_reset && !rst_at(3) && !chain_out_credit) begin
      chain_out_credit = 1'b1;
      credit_junk = 1'b1;
      credit_junk_sent++;
    end
    downstream_pulse_ring[cycle % 8] = chain_out_credit && !credit_junk;

    // Code beat, held until taken
    if (!rst_n && !(code_offer_in_reset && reset_left < 8)) code_presenting = 1'b0;
    if (!code_presenting && (rst_n || (code_offer_in_reset && reset_left < 8))) begin
      if (code_starve_left > 0) begin
        code_starve_left--;
      end else if (code_delay_queue.size() > 0 && code_delay_queue[0] > 0) begin
        code_delay_queue[0]--;
      end else if (code_queue.size() > 0 && !code_pause) begin
        if (timing_random.below(1000) < code_starve_permille)
          code_starve_left = 1 + timing_random.below(code_starve_cycles);
        else if (timing_random.below(100) >= code_gap_percent)
          code_presenting = 1'b1;
      end
    end
    if (code_presenting) begin
      code_valid = 1'b1;
      {code_last, code_keep, code_data} = code_queue[0];
    end else begin
      code_valid = 1'b0;
      code_data = timing_random.beat();
      code_keep = 2'(timing_random.below(4));
      code_last = 1'(timing_random.below(2));
    end

    // Result ready
    if (!rst_n) begin
      result_ready = result_ready_in_reset;
    end else if (result_hold) begin
      result_ready = 1'b0;
    end else if (result_hold_left > 0) begin
      result_ready = 1'b0;
      result_hold_left--;
    end else if (timing_random.below(1000) < result_long_hold_permille) begin
      result_ready = 1'b0;
      result_hold_left = timing_random.below(result_long_hold_max);
    end else begin
      result_ready = timing_random.below(100) < result_ready_percent;
    end
  endfunction

  // Sample the outputs just before the edge
  function automatic void sample_outputs();
    bit in_reset;
    bit near_reset;
    rst_ring[cycle % 32] = rst_n;
    // The block is in reset from 3 cycles after rst_n falls until 3 cycles after it rises, seen one cycle later
    in_reset = cycle >= 4 && !rst_at(4);
    near_reset = 1'b0;
    for (int i = 0; i < 8; i++) near_reset |= !rst_at(i);
    if (!reset_acted && in_reset) reset_acted = 1'b1;
    chain_in_ring[cycle % 8] = chain_in_valid && !chain_junk;
    chain_data_ring[cycle % 8] = chain_in_data;

    // Strap rule: inst_id changes only in a reset of at least 16 cycles
    if (inst_id !== inst_id_seen) begin
      if (rst_n) fail($sformatf("inst_id changed from %0d to %0d while rst_n is high", inst_id_seen, inst_id));
      strap_hold = 16;
    end
    if (strap_hold > 0) begin
      if (rst_n) fail("rst_n rose within 16 cycles of an inst_id change");
      strap_hold--;
    end
    inst_id_seen = inst_id;
    if (!reset_acted) return;

    // Control outputs are never unknown once reset has acted
    if ($isunknown({code_ready, result_valid, chain_in_credit, chain_out_valid}))
      fail($sformatf("unknown control output: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                     code_ready, result_valid, chain_in_credit, chain_out_valid));
    if (result_valid === 1'b1 && $isunknown({result_last, result_data}))
      fail($sformatf("result_valid with unknown result_data %h or result_last %b", result_data, result_last));
    if (chain_out_valid === 1'b1 && $isunknown(chain_out_data))
      fail("chain_out_valid with unknown chain_out_data");

    // No port is active while the block is in reset
    if (in_reset && (code_ready !== 1'b0 || result_valid !== 1'b0 || chain_in_credit !== 1'b0 || chain_out_valid !== 1'b0))
      fail($sformatf("port active in reset: code_ready %b result_valid %b chain_in_credit %b chain_out_valid %b",
                     code_ready, result_valid, chain_in_credit, chain_out_valid));

    check_chain(near_reset);
    check_codes(near_reset);
    check_results(near_reset);
  endfunction

  // Chain: forwarding 3 cycles later, credits at the head and from below
  function automatic void check_chain(bit near_reset);
    if (cycle >= 3) begin
      if (chain_out_valid === 1'b1) begin
        if (!chain_in_ring[(cycle - 3) % 8])
          fail($sformatf("chain_out_valid with no beat sent at cycle %0d", cycle - 3));
        else if (chain_out_data !== chain_data_ring[(cycle - 3) % 8])
          fail($sformatf("chain beat of cycle %0d forwarded changed: sent %h seen %h",
                         cycle - 3, chain_data_ring[(cycle - 3) % 8], chain_out_data));
        chain_beats_forwarded++;
        last_chain_cycle = cycle;
      end else if (chain_in_ring[(cycle - 3) % 8] && !near_reset) begin
        fail($sformatf("chain beat sent at cycle %0d was not forwarded 3 cycles later", cycle - 3));
      end
    end

    if (chain_in_credit === 1'b1 && rst_n) begin
      chain_credits++;
      dut_credits_returned++;
      if (chain_credits > 8)
        fail($sformatf("chain source holds %0d credits, more than the 8 receive slots", chain_credits));
    end

    if (downstream_mode != 0 && rst_n) begin
      if (dut_credits_returned > downstream_credits_given)
        fail($sformatf("%0d credits returned upstream but only %0d came from below",
                       dut_credits_returned, downstream_credits_given));
      // A credit from below passes north 2 cycles later, except in the block's first
      // credit_hold_cycles cycles out of reset, in which it waits in the count from below and
      // then passes one a cycle
      if (credit_latency_checks > 0 && cycle >= 2) begin
        bit due;
        if (downstream_pulse_ring[(cycle - 2) % 8]) credits_waiting++;
        due = credits_waiting > 0 && cycle >= release_cycle + 4 + credit_hold_cycles;
        if (chain_in_credit !== due)
          fail($sformatf("credits from below: chain_in_credit %b at cycle %0d, expected %b (%0d waiting, rst_n high from cycle %0d, hold %0d cycles)",
                         chain_in_credit, cycle, due, credits_waiting, release_cycle, credit_hold_cycles));
        if (due) begin
          credits_waiting--;
          credit_latency_checks--;
          credit_latency_seen++;
        end
      end
      if (chain_out_valid === 1'b1) begin
        int slot;
        slot = -1;
        for (int i = 0; i < 8; i++) if (!downstream_busy[i] && slot < 0) slot = i;
        if (slot < 0) begin
          fail("chain beat forwarded to the instance below with none of its 8 slots free");
        end else begin
          downstream_busy[slot] = 1'b1;
          downstream_free_at[slot] = cycle + 1 + timing_random.below(downstream_delay_max);
        end
      end
    end
  endfunction

  // Code port: acceptance, block boundaries and the rise of code_ready
  function automatic void check_codes(bit near_reset);
    if (code_ready === 1'b1 && !code_ready_before && code_valid_before && rst_n && !near_reset &&
        blocks_written - blocks_ended == 2 && blocks_ended < TIMED_BLOCKS) begin
      block_end[blocks_ended] = cycle;
      blocks_ended++;
    end
    code_ready_before = code_ready === 1'b1;
    code_valid_before = code_valid;

    if (rst_n && code_valid && code_ready === 1'b1) begin
      code_beat_t beat;
      int batch;
      beat = code_queue.pop_front();
      batch = code_batch_queue.pop_front();
      void'(code_delay_queue.pop_front());
      code_presenting = 1'b0;
      code_beats_accepted++;
      last_code_cycle = cycle;
      if (blocks_written < TIMED_BLOCKS && beats_in_block == 0) begin
        block_batch[blocks_written] = batch;
        block_number[blocks_written] = block_in_batch;
      end
      beats_in_block++;
      if (beat.last || beats_in_block == BLOCK_BEATS) begin
        if (blocks_written < TIMED_BLOCKS) block_accept[blocks_written] = cycle;
        blocks_written++;
        beats_in_block = 0;
        block_in_batch = beat.last ? 0 : block_in_batch + 1;
      end
    end
  endfunction

  // Result port: order, content, held data
  function automatic void check_results(bit near_reset);
    if (result_waiting && rst_n && !near_reset) begin
      if (result_valid !== 1'b1)
        fail("result_valid fell before the result was taken");
      else if (result_data !== result_data_before || result_last !== result_last_before)
        fail($sformatf("result changed while held: %s, then %s", describe(result_data_before), describe(result_data)));
    end

    if (result_valid === 1'b1 && rst_n && !near_reset && expected.size() == 0 && !result_waiting)
      fail($sformatf("result offered with none due: %s", describe(result_data)));
    if (result_valid === 1'b1 && expected.size() > 0) begin
      int batch;
      batch = int'(expected[0].batch);
      if (batch < TIMED_BLOCKS && batch_first_valid[batch] < 0) batch_first_valid[batch] = cycle;
    end

    if (result_valid === 1'b1 && result_ready && rst_n) begin
      results_received++;
      last_result_cycle = cycle;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result %s, last %b", describe(result_data), result_last));
      end else begin
        expected_t due;
        due = expected.pop_front();
        if (result_data !== due.word || result_last !== due.last)
          fail($sformatf("batch %0d: expected %s last %b, seen %s last %b", due.batch,
                         describe(due.word), due.last, describe(result_data), result_last));
        if (due.last) begin
          $display("cycle %0d: batch %0d results checked", cycle, due.batch);
          batches_done++;
          if (due.batch < TIMED_BLOCKS) batch_last_result[due.batch] = cycle;
        end
      end
    end
    result_waiting = result_valid === 1'b1 && !result_ready && rst_n;
    result_data_before = result_data;
    result_last_before = result_last;
  endfunction

  // Stimulus helpers
  function automatic void send_codebook(int target, codebook_t codebook);
    chain_queue.push_back(codebook_header(target));
    for (int b = 0; b < 64; b++) chain_queue.push_back(codebook[256*b +: 256]);
    if (4'(target) == inst_id_next) begin
      stream_codebook = codebook;
      stream_codebook_valid = 1'b1;
    end
  endfunction

  // Send one-beat packets of unknown kinds
  function automatic void send_unknown(int count);
    for (int i = 0; i < count; i++) begin
      logic [255:0] beat;
      beat = data_random.beat();
      while (beat[3:0] == 4'd1 || beat[3:0] == 4'd2) beat[3:0] = 4'(data_random.below(16));
      chain_queue.push_back(beat);
    end
  endfunction

  // Send a codebook for another instance, with payload beats that look like headers
  function automatic void send_foreign_codebook();
    codebook_t codebook;
    int target;
    codebook = data_random.codebook();
    for (int b = 0; b < 64; b += 5) codebook[256*b +: 4] = 4'(1 + b % 2);
    target = data_random.below(16);
    while (4'(target) == inst_id_next) target = data_random.below(16);
    send_codebook(target, codebook);
  endfunction

  function automatic pqs_batch new_batch(int queries);
    pqs_batch batch;
    if (!stream_codebook_valid) fail("bench: a batch was made before any codebook was sent");
    batch = new(batch_count, queries, stream_codebook);
    batch_count++;
    for (int q = 0; q < queries; q++) batch.set_query(q, data_random.dims(), -1);
    return batch;
  endfunction

  function automatic void send_queries(pqs_batch batch, int first, int count);
    for (int q = first; q < first + count; q++)
      for (int b = 0; b < 5; b++) chain_queue.push_back(batch.query_beat(q, b));
  endfunction

  function automatic void add_random_codes(pqs_batch batch, int count);
    for (int i = 0; i < count; i++) batch.add_code(data_random.code());
  endfunction

  // Close a batch's codes and queue its results; batches are closed in the order they run
  function automatic void close_batch(pqs_batch batch, logic [127:0] filler);
    batch.finish(filler);
    for (int q = 0; q < batch.queries; q++)
      for (int r = 0; r < 16; r++)
        expected.push_back('{word: batch.result(q, r), last: q == batch.queries - 1 && r == 15, batch: batch.number});
  endfunction

  // Queue a batch's code beats; a block's first beat can wait a number of cycles
  function automatic void release_codes(pqs_batch batch, int block_delay = 0);
    foreach (batch.beats[i]) begin
      code_queue.push_back(batch.beats[i]);
      code_batch_queue.push_back(batch.number);
      code_delay_queue.push_back(i % BLOCK_BEATS == 0 ? block_delay : 0);
    end
  endfunction

  function automatic void describe_batch(pqs_batch batch, string note);
    $display("cycle %0d: batch %0d, %0d queries, %0d codes in %0d beats%s", cycle, batch.number,
             batch.queries, batch.codes, batch.beats.size(), note);
  endfunction

  // Clock and cycle loop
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
        fail($sformatf("watchdog: %s did not end within %0d cycles", test_name, cycle_limit));
        end_run();
      end
    end
  end

  // Apply reset for a number of cycles, optionally with a new strap
  task automatic reset_block(int length, int strap = -1);
    if (strap >= 0) inst_id_next = 4'(strap);
    reset_left = length;
    `WAIT_UNTIL(rst_n === 1'b0, 4, "rst_n low")
    `WAIT_UNTIL(rst_n === 1'b1, length + 4, "rst_n high")
    $display("cycle %0d: reset of %0d cycles released, inst_id %0d", cycle, length, inst_id);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for the 8 credits of a reset, with nothing more coming
  task automatic wait_reset_credits();
    `WAIT_UNTIL(chain_credits == 8, 400, "8 chain credits after reset")
    wait_cycles(24);
    if (chain_credits != 8) fail($sformatf("chain source holds %0d credits after reset, expected 8", chain_credits));
    $display("cycle %0d: chain source holds 8 credits", cycle);
  endtask

  task automatic wait_chain_sent(int limit);
    `WAIT_UNTIL(chain_queue.size() == 0, limit, "the chain queue to empty")
  endtask

  task automatic wait_batches(int count, int limit);
    `WAIT_UNTIL(batches_done >= count, limit, $sformatf("%0d batches of results", count))
  endtask

  // Let everything drain, then check that no transfer is left and every credit came back
  task automatic finish_test(int limit);
    `WAIT_UNTIL(expected.size() == 0 && code_queue.size() == 0 && chain_queue.size() == 0, limit, "the end of traffic")
    wait_cycles(64);
    if (result_valid === 1'b1) fail($sformatf("result offered after the last batch: %s", describe(result_data)));
    `WAIT_UNTIL(chain_credits == 8, 200, "every chain credit back at the end")
    wait_cycles(16);
    if (chain_credits != 8) fail($sformatf("chain source holds %0d credits at the end", chain_credits));
  endtask

  // Generic batch: queue its queries and codes at once
  task automatic run_batch(int queries, int codes, output pqs_batch batch);
    batch = new_batch(queries);
    send_queries(batch, 0, queries);
    add_random_codes(batch, codes);
    close_batch(batch, data_random.code());
    release_codes(batch);
    describe_batch(batch, "");
  endtask

  // Tests
  `include "pqs_tb_tests.svh"

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("credit_hold=%d", credit_hold_cycles));
    data_random = new(seed);
    timing_random = new(seed + 7919);
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":       test_workload();
      "basic":          test_basic();
      "prune":          test_prune();
      "short_block":    test_short_block();
      "sram_rewrite":   test_sram_rewrite();
      "stall":          test_stall();
      "backpressure":   test_backpressure();
      "reset":          test_reset();
      "reset_random":   test_reset_random();
      "codebook_order": test_codebook_order();
      "xcheck":         test_xcheck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule

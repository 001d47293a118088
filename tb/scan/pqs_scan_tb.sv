// Scan shift testbench

`timescale 1ns / 1ps

module pqs_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_EVERY = 500;
  localparam int SHOWN_MISMATCHES = 4;

  // Chain lengths and parities traced from the netlist
  `include "pqs_scan_chains.svh"

  function automatic int longest_chain();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > result) result = chain_length(chain);
    return result;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int RANDOM_CYCLES = 2 * LONGEST + 64;
  localparam int FLUSH_CYCLES = LONGEST + 16;
  localparam int TOTAL_CYCLES = RANDOM_CYCLES + 2 * FLUSH_CYCLES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          chain_in_credit;
  wire          chain_out_valid;
  wire  [255:0] chain_out_data;
  wire          code_ready;
  wire          result_valid;
  wire  [63:0]  result_data;
  wire          result_last;

  pqs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .inst_id          (4'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .chain_in_valid   (1'b0),
    .chain_in_data    (256'd0),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (1'b0),
    .code_valid       (1'b0),
    .code_ready       (code_ready),
    .code_data        (256'd0),
    .code_keep        (2'd0),
    .code_last        (1'b0),
    .result_valid     (result_valid),
    .result_ready     (1'b0),
    .result_data      (result_data),
    .result_last      (result_last)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Pattern state and results
  int        length [CHAINS];
  bit        driven [CHAINS][TOTAL_CYCLES];
  bit [31:0] generator [CHAINS];
  int        checked [CHAINS];
  int        mismatches [CHAINS];
  int        unknown [CHAINS];
  int        first_known [CHAINS];
  int        early_known [CHAINS];

  function automatic string phase_name(int cycle);
    if (cycle < RANDOM_CYCLES) return "random";
    if (cycle < RANDOM_CYCLES + FLUSH_CYCLES) return "flush 0";
    return "flush 1";
  endfunction

  // Draw the next bit of a chain's pattern (xorshift32)
  function automatic bit next_bit(int chain, int cycle);
    bit [31:0] state;
    if (cycle >= RANDOM_CYCLES + FLUSH_CYCLES) return 1'b1;
    if (cycle >= RANDOM_CYCLES) return 1'b0;
    state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // Compare one chain's output after a given number of shift edges
  task automatic check_chain(int chain, int edges);
    logic observed;
    logic expected;
    int   source;
    observed = scan_out[chain];
    source = edges - length[chain];

    // Until the first bit reaches the end, the flops still hold their
    // unknown start state; a known value there means a shorter path.
    if (source < 0) begin
      if (observed !== 1'bx && early_known[chain] < 0) early_known[chain] = edges;
    end else begin
      if (first_known[chain] < 0 && observed !== 1'bx) first_known[chain] = edges;
      expected = driven[chain][source] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (observed === 1'bx || observed === 1'bz) begin
        unknown[chain]++;
        if (unknown[chain] <= SHOWN_MISMATCHES)
          $display("scan: chain %0d scan_out is %b after edge %0d (%s)", chain, observed, edges,
                   phase_name(source));
      end else if (observed !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= SHOWN_MISMATCHES)
          $display("scan: chain %0d scan_out is %b after edge %0d, expected %b from cycle %0d (%s)",
                   chain, observed, edges, expected, source, phase_name(source));
      end
    end
  endtask

  int seed = 1;
  bit two_state = 1'b0;
  int failed_chains = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("pattern_seed=%d", seed));

    // A two-state simulator starts the flops known, so the check of the
    // unknown start state is dropped there
    two_state = $test$plusargs("two_state");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_length(chain);
      generator[chain] = seed * 32'h9e3779b9 + chain * 32'h85ebca6b + 1;
      if (generator[chain] == 0) generator[chain] = 32'h1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_known[chain] = -1;
      early_known[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %.1f ns, pattern seed %0d%s",
             CHAINS, LONGEST, TOTAL_CYCLES, PERIOD, seed, two_state ? ", two-state start" : "");

    // Shift from the unknown start state, with the specification's minimum
    // reset at the start; rst_n cannot reach an SI pin, so shifting goes on
    // through it.
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      rst_n = cycle >= RESET_CYCLES;
      for (int chain = 0; chain < CHAINS; chain++) begin
        driven[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = driven[chain][cycle];
      end

      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) check_chain(chain, cycle + 1);

      if ((cycle + 1) % REPORT_EVERY == 0 || cycle + 1 == TOTAL_CYCLES) begin
        int bad;
        bad = 0;
        for (int chain = 0; chain < CHAINS; chain++) bad += mismatches[chain] + unknown[chain];
        $display("scan: %0d of %0d cycles shifted (%s), %0d bad bits so far at %0t",
                 cycle + 1, TOTAL_CYCLES, phase_name(cycle), bad, $time);
      end
    end

    // Summarize every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = checked[chain] == TOTAL_CYCLES - length[chain] + 1 && mismatches[chain] == 0 &&
             unknown[chain] == 0 && (two_state || early_known[chain] < 0) && first_known[chain] == length[chain];
      $display("scan: chain %2d  length %4d  %s  first known after edge %4d  checked %4d  mismatches %0d  unknown %0d  %s",
               chain, length[chain], CHAIN_INVERTS[chain] ? "inverting" : "true     ",
               early_known[chain] >= 0 ? early_known[chain] : first_known[chain], checked[chain],
               mismatches[chain], unknown[chain], pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed_chains++;
        $error("scan: chain %0d failed", chain);
      end
    end

    if (failed_chains > 0) begin
      $display("scan: FAIL %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

// Lookup quarter of eight subspaces

module pqs_lut_quarter #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   load_valid,
  input  logic [1:0]             load_group,
  input  logic [255:0]           load_data,
  input  logic                   lookup_valid,
  input  logic                   lookup_first,
  input  logic [LANES-1:0][31:0] code,
  output logic [LANES-1:0][10:0] partial_sum
);

  // Local copies of the load and lookup controls
  logic       load_valid_q;
  logic [1:0] load_group_q;
  logic       capture_valid;
  logic       capture_first;
  logic       code_valid;
  logic       select_valid;
  logic       half_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      code_valid <= 1'b0;
      select_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      capture_valid <= lookup_valid;
      capture_first <= lookup_valid && lookup_first;
      code_valid <= capture_valid;
      select_valid <= code_valid;
      half_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_group_q <= load_group;
  end

  // Gate the load groups, the active bank and the lookup pipeline
  logic [3:0] load_clk;
  logic       active_clk;
  logic       pipe_clk;
  logic       pipe_enable;

  for (genvar group = 0; group < 4; group++) begin : g_load_gate
    pqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid_q && load_group_q == 2'(group)),
      .test_enable (scan_en),
      .gated_clk   (load_clk[group])
    );
  end

  pqs_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // A row moves every cycle, so the group runs while any stage takes one
  assign pipe_enable = capture_valid || code_valid || select_valid || half_valid;

  pqs_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Code register in the quarter
  logic [LANES-1:0][31:0] code_q;

  always_ff @(posedge pipe_clk) begin
    code_q <= code;
  end

  // Slices, subspace pair 2j and 2j+1 loaded by group j
  logic [7:0][LANES-1:0][7:0] entry;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic [LANES-1:0][3:0] nibble;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_nibble
      assign nibble[lane] = code_q[lane][4 * slice +: 4];
    end

    pqs_lut_slice #(
      .LANES (LANES)
    ) u_slice (
      .load_clk   (load_clk[slice / 2]),
      .active_clk (active_clk),
      .select_clk (pipe_clk),
      .load_data  (load_data[128 * (slice % 2) +: 128]),
      .code       (nibble),
      .entry      (entry[slice])
    );
  end

  // Partial sums: compress the 8 entries to a sum and a carry word, then add the two.
  // Only sum bits 9:0 and carry bits 9:2 can be set, so only those are kept.
  function automatic logic [1:0][10:0] add3(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    logic [1:0][10:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic logic [17:0] compress(input logic [7:0][7:0] value);
    logic [1:0][10:0] first;
    logic [1:0][10:0] second;
    logic [1:0][10:0] third;
    logic [1:0][10:0] fourth;
    logic [1:0][10:0] fifth;
    logic [1:0][10:0] result;
    first = add3(11'(value[0]), 11'(value[1]), 11'(value[2]));
    second = add3(11'(value[3]), 11'(value[4]), 11'(value[5]));
    third = add3(first[0], first[1], second[0]);
    fourth = add3(second[1], 11'(value[6]), 11'(value[7]));
    fifth = add3(third[0], third[1], fourth[0]);
    result = add3(fifth[0], fifth[1], fourth[1]);
    return {result[1][9:2], result[0][9:0]};
  endfunction

  logic [LANES-1:0][17:0] carry_save;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic [7:0][7:0] lane_entry;

    for (genvar slice = 0; slice < 8; slice++) begin : g_entry
      assign lane_entry[slice] = entry[slice][lane];
    end

    always_ff @(posedge pipe_clk) begin
      carry_save[lane] <= compress(lane_entry);
    end

    always_ff @(posedge pipe_clk) begin
      partial_sum[lane] <= 11'(carry_save[lane][9:0]) + {1'b0, carry_save[lane][17:10], 2'b00};
    end
  end

endmodule

// Motherwort-PQS scan engine

module pqs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   inst_id,
  input  logic         scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         chain_in_valid,
  input  logic [255:0] chain_in_data,
  output logic         chain_in_credit,
  output logic         chain_out_valid,
  output logic [255:0] chain_out_data,
  input  logic         chain_out_credit,
  input  logic         code_valid,
  output logic         code_ready,
  input  logic [255:0] code_data,
  input  logic [1:0]   code_keep,
  input  logic         code_last,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic         result_last
);

  assign scan_out = '0;

  // Reset pipeline, two stages here and one in every unit
  logic [1:0] reset_pipe;
  logic       reset;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], !rst_n};
  end

  assign reset = reset_pipe[1];

  // Chain and receive buffer
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          slot_freed;
  logic          query_valid;
  logic [3:0]    query_index;
  logic [3:0]    query_shift;
  logic          query_last;
  logic [1023:0] query_dims;
  logic          query_take;
  logic          codebook_write_valid;
  logic [7:0]    codebook_write_row;
  logic [63:0]   codebook_write_data;
  logic          codebook_write_done;

  pqs_chain u_chain (
    .clk              (clk),
    .reset            (reset),
    .chain_in_valid   (chain_in_valid),
    .chain_in_data    (chain_in_data),
    .chain_in_credit  (chain_in_credit),
    .chain_out_valid  (chain_out_valid),
    .chain_out_data   (chain_out_data),
    .chain_out_credit (chain_out_credit),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .slot_freed       (slot_freed)
  );

  pqs_chain_rx u_chain_rx (
    .clk                  (clk),
    .reset                (reset),
    .inst_id              (inst_id),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .slot_freed           (slot_freed),
    .query_valid          (query_valid),
    .query_index          (query_index),
    .query_shift          (query_shift),
    .query_last           (query_last),
    .query_dims           (query_dims),
    .query_take           (query_take),
    .codebook_write_valid (codebook_write_valid),
    .codebook_write_row   (codebook_write_row),
    .codebook_write_data  (codebook_write_data),
    .codebook_write_done  (codebook_write_done)
  );

  // Codebooks, builder and LUT stores
  logic          codebook_swap;
  logic          codebook_read_valid;
  logic [7:0]    codebook_read_row;
  logic [63:0]   codebook_read_data;
  logic          lut_write_valid;
  logic [1:0]    lut_write_store;
  logic [5:0]    lut_write_row;
  logic [255:0]  lut_write_data;
  logic          meta_valid;
  logic [3:0]    meta_query;
  logic [3:0]    meta_shift;
  logic [22:0]   meta_min_sum;
  logic          meta_last;
  logic          build_allowed;
  logic          table_load_valid;
  logic [5:0]    table_load_row;
  logic [1023:0] table_data;

  pqs_codebook u_codebook (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (codebook_write_valid),
    .write_row   (codebook_write_row),
    .write_data  (codebook_write_data),
    .write_done  (codebook_write_done),
    .read_valid  (codebook_read_valid),
    .read_row    (codebook_read_row),
    .read_data   (codebook_read_data),
    .swap        (codebook_swap)
  );

  pqs_lut_builder u_builder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .query_valid         (query_valid),
    .query_index         (query_index),
    .query_shift         (query_shift),
    .query_last          (query_last),
    .query_dims          (query_dims),
    .query_take          (query_take),
    .codebook_swap       (codebook_swap),
    .codebook_read_valid (codebook_read_valid),
    .codebook_read_row   (codebook_read_row),
    .codebook_read_data  (codebook_read_data),
    .lut_write_valid     (lut_write_valid),
    .lut_write_store     (lut_write_store),
    .lut_write_row       (lut_write_row),
    .lut_write_data      (lut_write_data),
    .meta_valid          (meta_valid),
    .meta_query          (meta_query),
    .meta_shift          (meta_shift),
    .meta_min_sum        (meta_min_sum),
    .meta_last           (meta_last),
    .build_allowed       (build_allowed)
  );

  pqs_lut_store u_lut_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (lut_write_valid),
    .write_store (lut_write_store),
    .write_row   (lut_write_row),
    .write_data  (lut_write_data),
    .read_valid  (table_load_valid),
    .read_row    (table_load_row),
    .read_data   (table_data)
  );

  // Code port
  logic [LANES-1:0]        slot_loads;
  logic [LANES-1:0][127:0] slot_data;
  logic                    write_valid;
  logic [7:0]              write_address;
  logic [1:0]              half_full;
  logic [1:0]              half_last;
  logic [1:0][6:0]         half_last_row;
  logic [1:0][3:0]         half_last_lane;
  logic                    release_valid;
  logic                    release_half;

  pqs_code_in #(
    .LANES (LANES)
  ) u_code_in (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .code_valid     (code_valid),
    .code_ready     (code_ready),
    .code_data      (code_data),
    .code_keep      (code_keep),
    .code_last      (code_last),
    .slot_load      (slot_loads),
    .slot_data      (slot_data),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .half_full      (half_full),
    .half_last      (half_last),
    .half_last_row  (half_last_row),
    .half_last_lane (half_last_lane),
    .release_valid  (release_valid),
    .release_half   (release_half)
  );

  // Scan controller
  logic                  lookup_valid;
  logic                  lookup_first;
  logic                  read_valid;
  logic [7:0]            read_address;
  logic                  row_valid;
  logic [LANES-1:0]      row_candidate;
  logic [4:0]            row_unit;
  logic [6:0]            row_index;
  logic [LANES-1:0][6:0] free_entries;
  logic                  unit_valid;
  logic                  unit_ready;
  logic [4:0]            unit_tag;
  logic                  unit_first_block;
  logic [23:0]           unit_code_base;
  logic                  unit_end_valid;
  logic [4:0]            unit_end_tag;
  logic                  batch_end;
  logic [4:0]            batch_queries;
  logic                  readout_done;

  pqs_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .reset            (reset),
    .meta_valid       (meta_valid),
    .meta_query       (meta_query),
    .meta_last        (meta_last),
    .build_start      (codebook_swap),
    .build_allowed    (build_allowed),
    .table_load_valid (table_load_valid),
    .table_load_row   (table_load_row),
    .lookup_valid     (lookup_valid),
    .lookup_first     (lookup_first),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .write_valid      (write_valid),
    .row_valid        (row_valid),
    .row_candidate    (row_candidate),
    .row_unit         (row_unit),
    .row_index        (row_index),
    .free_entries     (free_entries),
    .half_full        (half_full),
    .half_last        (half_last),
    .half_last_row    (half_last_row),
    .half_last_lane   (half_last_lane),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .unit_valid       (unit_valid),
    .unit_ready       (unit_ready),
    .unit_tag         (unit_tag),
    .unit_first_block (unit_first_block),
    .unit_code_base   (unit_code_base),
    .unit_end_valid   (unit_end_valid),
    .unit_end_tag     (unit_end_tag),
    .batch_end        (batch_end),
    .batch_queries    (batch_queries),
    .readout_done     (readout_done)
  );

  // LUT bank and lookup slices
  logic [LANES-1:0][127:0]     lane_code;
  logic [LANES-1:0][3:0][10:0] partial_sum;

  pqs_lut_bank #(
    .LANES (LANES)
  ) u_bank (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .load_valid   (table_load_valid),
    .load_group   (table_load_row[1:0]),
    .load_data    (table_data),
    .lookup_valid (lookup_valid),
    .lookup_first (lookup_first),
    .code         (lane_code),
    .partial_sum  (partial_sum)
  );

  // Lanes
  logic [1:0]             threshold_valid;
  logic [1:0][4:0]        threshold_unit;
  logic [1:0][12:0]       threshold_sum;
  logic                   bound_valid;
  logic [4:0]             bound_unit;
  logic [12:0]            bound_sum;
  logic [LANES-1:0]       lane_bound_valid;
  logic [LANES-1:0][4:0]  lane_bound_unit;
  logic [LANES-1:0][12:0] lane_bound_sum;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][4:0]  head_unit;
  logic [LANES-1:0][6:0]  head_row;
  logic [LANES-1:0][12:0] head_sum;
  logic [LANES-1:0]       head_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pqs_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .read_valid       (read_valid),
      .read_address     (read_address),
      .write_valid      (write_valid),
      .write_address    (write_address),
      .slot_load        (slot_loads[lane]),
      .slot_data        (slot_data[lane]),
      .code             (lane_code[lane]),
      .partial_sum      (partial_sum[lane]),
      .row_valid        (row_valid),
      .row_candidate    (row_candidate[lane]),
      .row_unit         (row_unit),
      .row_index        (row_index),
      .threshold_valid  (threshold_valid),
      .threshold_unit   (threshold_unit),
      .threshold_sum    (threshold_sum),
      .bound_valid      (bound_valid),
      .bound_unit       (bound_unit),
      .bound_sum        (bound_sum),
      .lane_bound_valid (lane_bound_valid[lane]),
      .lane_bound_unit  (lane_bound_unit[lane]),
      .lane_bound_sum   (lane_bound_sum[lane]),
      .head_valid       (head_valid[lane]),
      .head_unit        (head_unit[lane]),
      .head_row         (head_row[lane]),
      .head_sum         (head_sum[lane]),
      .head_pop         (head_pop[lane]),
      .free_entries     (free_entries[lane])
    );
  end

  // Top-k arbiter and result port
  pqs_topk #(
    .LANES (LANES)
  ) u_topk (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .meta_valid       (meta_valid),
    .meta_query       (meta_query),
    .meta_shift       (meta_shift),
    .meta_min_sum     (meta_min_sum),
    .unit_valid       (unit_valid),
    .unit_ready       (unit_ready),
    .unit_tag         (unit_tag),
    .unit_first_block (unit_first_block),
    .unit_code_base   (unit_code_base),
    .unit_end_valid   (unit_end_valid),
    .unit_end_tag     (unit_end_tag),
    .batch_end        (batch_end),
    .batch_queries    (batch_queries),
    .readout_done     (readout_done),
    .head_valid       (head_valid),
    .head_unit        (head_unit),
    .head_row         (head_row),
    .head_sum         (head_sum),
    .head_pop         (head_pop),
    .lane_bound_valid (lane_bound_valid),
    .lane_bound_unit  (lane_bound_unit),
    .lane_bound_sum   (lane_bound_sum),
    .bound_valid      (bound_valid),
    .bound_unit       (bound_unit),
    .bound_sum        (bound_sum),
    .threshold_valid  (threshold_valid),
    .threshold_unit   (threshold_unit),
    .threshold_sum    (threshold_sum),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_last      (result_last)
  );

endmodule

// Lookup lane

module pqs_lane #(
  parameter int LANES = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             read_valid,
  input  logic [7:0]       read_address,
  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic             slot_load,
  input  logic [127:0]     slot_data,
  output logic [127:0]     code,
  input  logic [3:0][10:0] partial_sum,
  input  logic             row_valid,
  input  logic             row_candidate,
  input  logic [4:0]       row_unit,
  input  logic [6:0]       row_index,
  input  logic [1:0]       threshold_valid,
  input  logic [1:0][4:0]  threshold_unit,
  input  logic [1:0][12:0] threshold_sum,
  input  logic             bound_valid,
  input  logic [4:0]       bound_unit,
  input  logic [12:0]      bound_sum,
  output logic             lane_bound_valid,
  output logic [4:0]       lane_bound_unit,
  output logic [12:0]      lane_bound_sum,
  output logic             head_valid,
  output logic [4:0]       head_unit,
  output logic [6:0]       head_row,
  output logic [12:0]      head_sum,
  input  logic             head_pop,
  output logic [6:0]       free_entries
);

  // Local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Buffer command beside the macro, a row write wins over a read
  logic       buffer_enable;
  logic       buffer_write;
  logic [7:0] buffer_address;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
    end else begin
      buffer_enable <= read_valid || write_valid;
      buffer_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_address <= write_valid ? write_address : read_address;
  end

  // Row slot, written into the buffer as a whole
  logic         slot_clk;
  logic [127:0] slot;

  pqs_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_data;
  end

  // Code buffer, clocked only on an access
  logic         buffer_clk;
  logic [127:0] buffer_data;

  pqs_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  pqs_sram_256x128 u_buffer (
    .clk          (buffer_clk),
    .chip_enable  (buffer_enable),
    .write_enable (buffer_write),
    .address      (buffer_address),
    .write_data   (slot),
    .read_data    (buffer_data)
  );

  // Capture the read data every cycle, never gated for a stall
  always_ff @(posedge clk) begin
    code <= buffer_data;
  end

  // Partial sums from the array, then the lane sum
  logic [3:0][10:0] partial_q;
  logic [12:0]      lane_sum;

  always_ff @(posedge clk) begin
    partial_q <= partial_sum;
  end

  always_ff @(posedge clk) begin
    lane_sum <= 13'(partial_q[0]) + 13'(partial_q[1]) + 13'(partial_q[2]) + 13'(partial_q[3]);
  end

  // Row descriptor beside the compare
  logic       row_valid_q;
  logic       row_candidate_q;
  logic [4:0] row_unit_q;
  logic [6:0] row_index_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_candidate_q <= row_candidate;
    row_unit_q <= row_unit;
    row_index_q <= row_index;
  end

  // Pruning compare and survivor FIFO; it takes the unit's reset and registers it itself
  pqs_survivor #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_survivor (
    .clk              (clk),
    .reset            (reset),
    .row_valid        (row_valid_q),
    .row_candidate    (row_candidate_q),
    .row_unit         (row_unit_q),
    .row_index        (row_index_q),
    .row_sum          (lane_sum),
    .threshold_valid  (threshold_valid),
    .threshold_unit   (threshold_unit),
    .threshold_sum    (threshold_sum),
    .bound_valid      (bound_valid),
    .bound_unit       (bound_unit),
    .bound_sum        (bound_sum),
    .lane_bound_valid (lane_bound_valid),
    .lane_bound_unit  (lane_bound_unit),
    .lane_bound_sum   (lane_bound_sum),
    .head_valid       (head_valid),
    .head_unit        (head_unit),
    .head_row         (head_row),
    .head_sum         (head_sum),
    .head_pop         (head_pop),
    .free_entries     (free_entries)
  );

  // Arm the checks only after reset_q has been high for four cycles in a row,
  // since a random start can show three from the reset pipeline alone. Only the
  // checks read these registers, so synthesis drops them and their start values
  // serve simulation alone.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       checks_armed;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_q === 1'b1};
    reset_seen <= reset_seen || &reset_history;
  end

  assign checks_armed = reset_q === 1'b0 && (reset_seen || &reset_history);

  // Checks
  // A row that pruning drops takes no entry, so check the FIFO's own push
  no_push_into_full: assert property (@(posedge clk) disable iff (!checks_armed) !(u_survivor.push && free_entries == '0));

endmodule

// Survivor FIFO and lane bound

module pqs_survivor #(
  parameter int LANES = 8,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             row_valid,
  input  logic             row_candidate,
  input  logic [4:0]       row_unit,
  input  logic [6:0]       row_index,
  input  logic [12:0]      row_sum,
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

  localparam int KEEP = (16 + LANES - 1) / LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SEEN_BITS = $clog2(KEEP + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [SEEN_BITS-1:0] KEEP_COUNT = SEEN_BITS'(KEEP);
  localparam logic [12:0] NO_SUM = 13'h1fff;

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Register the bounds beside the compare
  logic [1:0]       threshold_valid_q;
  logic [1:0][4:0]  threshold_unit_q;
  logic [1:0][12:0] threshold_sum_q;
  logic             bound_valid_q;
  logic [4:0]       bound_unit_q;
  logic [12:0]      bound_sum_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      threshold_valid_q <= '0;
      bound_valid_q <= 1'b0;
    end else begin
      threshold_valid_q <= threshold_valid;
      bound_valid_q <= bound_valid;
    end
  end

  always_ff @(posedge clk) begin
    threshold_unit_q <= threshold_unit;
    threshold_sum_q <= threshold_sum;
    bound_unit_q <= bound_unit;
    bound_sum_q <= bound_sum;
  end

  // Compare rows and heads with their own bounds
  logic [2:0] row_over;
  logic [2:0] head_over;
  logic [24:0] head_q;
  logic       push;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      row_over[i] = threshold_valid_q[i] && threshold_unit_q[i] == row_unit && row_sum > threshold_sum_q[i];
      head_over[i] = threshold_valid_q[i] && threshold_unit_q[i] == head_q[24:20] && head_q[12:0] > threshold_sum_q[i];
    end
    row_over[2] = bound_valid_q && bound_unit_q == row_unit && row_sum > bound_sum_q;
    head_over[2] = bound_valid_q && bound_unit_q == head_q[24:20] && head_q[12:0] > bound_sum_q;
  end

  assign push = row_valid && row_candidate && row_over == '0;

  // Write survivors into the storage
  logic [24:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer_q] <= {row_unit, row_index, row_sum};
    end
  end

  // Load and drop the head
  logic        head_valid_q;
  logic        head_fresh_q;
  logic        head_drop;
  logic        head_taken;
  logic        head_leave;
  logic        head_load;

  assign head_drop = head_over != '0;

  // A pop refers to the head of the cycle before, so ignore it once the head has changed
  assign head_taken = head_pop && !head_fresh_q;
  assign head_leave = head_valid_q && (head_drop || head_taken);
  assign head_load = (!head_valid_q || head_leave) && count_q != '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_valid_q <= 1'b0;
      head_fresh_q <= 1'b0;
    end else begin
      head_fresh_q <= head_load;
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (head_leave) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= storage[read_pointer_q];
    end
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST_POINTER) ? '0 : write_pointer_q + 1'b1;
      end
      if (head_load) begin
        read_pointer_q <= (read_pointer_q == LAST_POINTER) ? '0 : read_pointer_q + 1'b1;
      end
      if (push && !head_load) begin
        count_q <= count_q + 1'b1;
      end else if (!push && head_load) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_unit = head_q[24:20];
  assign head_row = head_q[19:13];
  assign head_sum = head_q[12:0];
  assign free_entries = 7'(FULL_COUNT - count_q);

  // Restart the lane bound at each unit's row 0, also when the tag repeats
  // across a batch boundary, because the tag alone cannot tell the two apart
  logic                  unit_start;
  logic                  take;
  logic [4:0]            lane_unit_q;
  logic [SEEN_BITS-1:0]  seen_q;
  logic [KEEP-1:0][12:0] smallest_q;
  logic [KEEP-1:0]       smaller;

  assign unit_start = row_valid && (row_index == '0 || row_unit != lane_unit_q);
  assign take = row_valid && row_candidate;

  always_comb begin
    for (int j = 0; j < KEEP; j++) begin
      smaller[j] = row_sum < smallest_q[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane_unit_q <= '0;
      seen_q <= '0;
    end else if (unit_start) begin
      lane_unit_q <= row_unit;
      seen_q <= take ? SEEN_BITS'(1) : '0;
    end else if (take && seen_q != KEEP_COUNT) begin
      seen_q <= seen_q + 1'b1;
    end
  end

  // Keep the smallest sums in order, empty places at NO_SUM
  always_ff @(posedge clk) begin
    if (unit_start) begin
      for (int j = 0; j < KEEP; j++) begin
        smallest_q[j] <= NO_SUM;
      end
      if (take) begin
        smallest_q[0] <= row_sum;
      end
    end else if (take) begin
      for (int j = 0; j < KEEP; j++) begin
        if (smaller[j]) begin
          if (j > 0 && smaller[j-1]) begin
            smallest_q[j] <= smallest_q[j-1];
          end else begin
            smallest_q[j] <= row_sum;
          end
        end
      end
    end
  end

  assign lane_bound_valid = seen_q == KEEP_COUNT;
  assign lane_bound_unit = lane_unit_q;
  assign lane_bound_sum = smallest_q[KEEP-1];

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
  no_push_when_full: assert property (@(posedge clk) disable iff (!checks_armed) !(push && count_q == FULL_COUNT));

endmodule

// Code port and row assembly

module pqs_code_in #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  // Only an odd lane count has a gated register here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    code_valid,
  output logic                    code_ready,
  input  logic [255:0]            code_data,
  input  logic [1:0]              code_keep,
  input  logic                    code_last,
  output logic [LANES-1:0]        slot_load,
  output logic [LANES-1:0][127:0] slot_data,
  output logic                    write_valid,
  output logic [7:0]              write_address,
  output logic [1:0]              half_full,
  output logic [1:0]              half_last,
  output logic [1:0][6:0]         half_last_row,
  output logic [1:0][3:0]         half_last_lane,
  input  logic                    release_valid,
  input  logic                    release_half
);

  localparam bit ODD = (LANES % 2) == 1;
  localparam logic [3:0] LAST_LANE = 4'(LANES - 1);
  localparam logic [3:0] NEXT_TO_LAST_LANE = 4'(LANES - 2);
  localparam int LANE_BITS = $clog2(LANES);

  // An even lane count places codes in pairs, so the lane's low bit is always zero
  localparam int LANE_LOW = ODD ? 0 : 1;

  // Local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Beat register at the port
  logic [1:0][127:0] beat;

  always_ff @(posedge clk) begin
    beat <= code_data;
  end

  // Fill position and block halves
  logic       fill_half;
  logic [6:0] row_pos;
  logic [3:0] lane_pos;
  logic [LANE_BITS-1:LANE_LOW] lane_pair;

  assign lane_pos = 4'(lane_pair) << LANE_LOW;

  // Place the beat's codes
  logic       accept;
  logic       two;
  logic       lower_ends;
  logic       upper_ends;
  logic       carry;
  logic [6:0] carry_row;
  logic [3:0] upper_lane;
  logic [3:0] advanced_lane;

  assign accept = code_valid && code_ready;
  assign two = code_keep[1];
  assign upper_lane = lane_pos + 4'd1;
  assign advanced_lane = two ? lane_pos + 4'd2 : upper_lane;

  // With an odd lane count a beat can end a row with its lower code and start the next with its upper.
  // Blocks hold an even number of codes, so that never happens in a block's last row.
  assign lower_ends = ODD && lane_pos == LAST_LANE;
  assign upper_ends = two && lane_pos == NEXT_TO_LAST_LANE;
  assign carry = lower_ends && two;
  assign carry_row = row_pos + 7'd1;

  // Row completed by this beat
  logic       row_done;
  logic       block_done;
  logic       block_last;
  // Lane arithmetic is 4 bits wide for any lane count, and only the register's bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] last_code_lane;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_done = accept && (lower_ends || upper_ends || code_last);
  assign block_done = row_done && ((row_pos == 7'd127 && upper_ends) || (code_last && !carry));
  assign block_last = code_last && !carry;
  assign last_code_lane = two ? upper_lane : lane_pos;

  // Carried code and the last row that it completes
  logic carry_write;
  logic carry_write_half;
  logic [6:0] carry_write_row;

  // Advance the fill position
  logic       fill_half_next;
  logic [6:0] row_pos_next;
  // Lane arithmetic is 4 bits wide for any lane count, and only the register's bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] lane_pos_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    fill_half_next = fill_half;
    row_pos_next = row_pos;
    lane_pos_next = lane_pos;
    if (accept) begin
      if (code_last) begin
        fill_half_next = !fill_half;
        row_pos_next = '0;
        lane_pos_next = '0;
      end else if (carry) begin
        row_pos_next = carry_row;
        lane_pos_next = 4'd1;
      end else if (lower_ends || upper_ends) begin
        fill_half_next = (row_pos == 7'd127) ? !fill_half : fill_half;
        row_pos_next = row_pos + 7'd1;
        lane_pos_next = '0;
      end else begin
        lane_pos_next = advanced_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_half <= 1'b0;
      row_pos <= '0;
      lane_pair <= '0;
    end else begin
      fill_half <= fill_half_next;
      row_pos <= row_pos_next;
      lane_pair <= lane_pos_next[LANE_BITS-1:LANE_LOW];
    end
  end

  // A half is full from its last row write until its scan ends
  logic [1:0] half_full_next;

  always_comb begin
    half_full_next = half_full;
    if (release_valid) begin
      half_full_next[release_half] = 1'b0;
    end
    if (block_done) begin
      half_full_next[fill_half] = 1'b1;
    end
    if (carry_write) begin
      half_full_next[carry_write_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      half_full <= '0;
    end else begin
      half_full <= half_full_next;
    end
  end

  // Record where each block ends
  always_ff @(posedge clk) begin
    if (reset_q) begin
      half_last <= '0;
    end else if (block_done) begin
      half_last[fill_half] <= block_last;
    end else if (carry_write) begin
      half_last[carry_write_half] <= 1'b1;
    end
  end

  logic [1:0][LANE_BITS-1:0] last_lane;

  always_ff @(posedge clk) begin
    if (block_done) begin
      half_last_row[fill_half] <= row_pos;
      last_lane[fill_half] <= block_last ? last_code_lane[LANE_BITS-1:0] : LAST_LANE[LANE_BITS-1:0];
    end else if (carry_write) begin
      half_last_row[carry_write_half] <= carry_write_row;
      last_lane[carry_write_half] <= '0;
    end
  end

  assign half_last_lane[0] = 4'(last_lane[0]);
  assign half_last_lane[1] = 4'(last_lane[1]);

  // Ready while the half being filled has room; a last carried row takes the write cycle after the beat
  logic blocked;

  assign blocked = half_full_next[fill_half_next] || (accept && carry && code_last);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      code_ready <= 1'b0;
    end else begin
      code_ready <= !blocked;
    end
  end

  // Row write into every lane's buffer
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= row_done || carry_write;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= row_done ? {fill_half, row_pos} : {carry_write_half, carry_write_row};
  end

  // Slot loads, one cycle after the beat
  logic [LANES-1:0] lower_load;
  logic [LANES-1:0] upper_load;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lower_load[lane] = accept && lane_pos == 4'(lane);
      upper_load[lane] = accept && two && !carry && upper_lane == 4'(lane);
    end
  end

  if (ODD) begin : g_carry
    logic             carry_capture;
    logic             carry_clk;
    logic [127:0]     carry_code;
    logic             slot_from_carry;
    logic [LANES-1:1] slot_upper;

    // Hold the carried code one cycle, so that the ended row still finds its lane 0 code in the slot
    always_ff @(posedge clk) begin
      if (reset_q) begin
        carry_capture <= 1'b0;
        carry_write <= 1'b0;
        slot_load <= '0;
      end else begin
        carry_capture <= accept && carry;
        carry_write <= accept && carry && code_last;
        slot_load <= lower_load | upper_load | LANES'(carry_capture);
      end
    end

    always_ff @(posedge clk) begin
      carry_write_half <= fill_half;
      carry_write_row <= carry_row;
      slot_from_carry <= carry_capture;
      slot_upper <= upper_load[LANES-1:1];
    end

    pqs_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_capture),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_code <= beat[1];
    end

    assign slot_data[0] = slot_from_carry ? carry_code : beat[0];

    for (genvar lane = 1; lane < LANES; lane++) begin : g_slot
      assign slot_data[lane] = slot_upper[lane] ? beat[1] : beat[0];
    end
  end else begin : g_pairs
    // Even lanes take the lower code and odd lanes the upper one
    assign carry_write = 1'b0;
    assign carry_write_half = 1'b0;
    assign carry_write_row = '0;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        slot_load <= '0;
      end else begin
        slot_load <= lower_load | upper_load;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
      assign slot_data[lane] = beat[lane % 2];
    end
  end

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
  keep_lower: assert property (@(posedge clk) disable iff (!checks_armed) !(accept && !code_keep[0]));
  keep_upper_last: assert property (@(posedge clk) disable iff (!checks_armed) !(accept && !code_keep[1] && !code_last));
  no_carry_at_block_end: assert property (@(posedge clk) disable iff (!checks_armed) !(accept && carry && row_pos == 7'd127));
  one_write: assert property (@(posedge clk) disable iff (!checks_armed) !(row_done && carry_write));

endmodule

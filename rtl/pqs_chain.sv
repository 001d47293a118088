// Chain pass-through and credit merge

module pqs_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         chain_in_valid,
  input  logic [255:0] chain_in_data,
  output logic         chain_in_credit,
  output logic         chain_out_valid,
  output logic [255:0] chain_out_data,
  input  logic         chain_out_credit,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         slot_freed
);

  logic         reset_local;
  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic         stage3_valid;
  logic [255:0] stage3_data;
  logic         credit_south;
  logic         credit_north;
  logic [3:0]   freed_count;
  logic [3:0]   below_count;
  logic         below_pending;
  logic         credit_send;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset_local) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= chain_in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Stage data, never stalled and not reset
  always_ff @(posedge clk) begin
    stage1_data <= chain_in_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
  end

  assign chain_out_valid = stage3_valid;
  assign chain_out_data  = stage3_data;
  assign beat_valid      = stage3_valid;
  assign beat_data       = stage3_data;

  // Merge credits from below with freed slots. The south register is
  // counted in the same cycle that it is seen, so that a credit from
  // below reaches the north register one cycle after the south one.
  assign below_pending = (below_count != 4'd0) || credit_south;
  assign credit_send   = (freed_count != 4'd0) && below_pending;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      credit_south <= 1'b0;
      credit_north <= 1'b0;
      freed_count  <= 4'd8;
      below_count  <= 4'd0;
    end else begin
      credit_south <= chain_out_credit;
      credit_north <= credit_send;
      freed_count  <= freed_count + {3'd0, slot_freed} - {3'd0, credit_send};
      if (credit_send) begin
        below_count <= below_count + {3'd0, credit_south} - 4'd1;
      end else if (credit_south && (below_count != 4'd15)) begin
        below_count <= below_count + 4'd1;
      end
    end
  end

  assign chain_in_credit = credit_north;

  // Arm the checks only after reset_local has been high for four cycles in a
  // row, since a random start can show three from the reset pipeline alone.
  // Only the checks read these registers, so synthesis drops them and their
  // start values serve simulation alone.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       checks_armed;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_local === 1'b1};
    reset_seen <= reset_seen || &reset_history;
  end

  assign checks_armed = reset_local === 1'b0 && (reset_seen || &reset_history);

  // Check that freed slots never exceed the buffer
  freed_within_buffer: assert property (@(posedge clk) disable iff (!checks_armed) freed_count <= 4'd8);

endmodule

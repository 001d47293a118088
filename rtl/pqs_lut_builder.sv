// LUT builder

module pqs_lut_builder (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          query_valid,
  input  logic [3:0]    query_index,
  input  logic [3:0]    query_shift,
  input  logic          query_last,
  input  logic [1023:0] query_dims,
  output logic          query_take,
  output logic          codebook_swap,
  output logic          codebook_read_valid,
  output logic [7:0]    codebook_read_row,
  input  logic [63:0]   codebook_read_data,
  output logic          lut_write_valid,
  output logic [1:0]    lut_write_store,
  output logic [5:0]    lut_write_row,
  output logic [255:0]  lut_write_data,
  output logic          meta_valid,
  output logic [3:0]    meta_query,
  output logic [3:0]    meta_shift,
  output logic [22:0]   meta_min_sum,
  output logic          meta_last,
  input  logic          build_allowed
);

  // Stages after the codebook read, counted from the distance register
  localparam int DELAY_STAGES = 9;

  logic                  reset_local;
  logic                  datapath_enable;
  logic                  datapath_clk;

  logic                  reading;
  logic [7:0]            read_row;
  logic                  take;
  logic [1023:0]         work_dims;
  logic [3:0]            work_index;
  logic [3:0]            work_shift;
  logic                  work_last;

  logic                  select_valid;
  logic [7:0]            select_row;
  logic [31:0]           select_dims;

  logic                  fetch_valid;
  logic [7:0]            fetch_row;
  logic [31:0]           fetch_dims;
  logic [63:0]           fetch_centroids;

  logic [7:0][8:0]       dim_value;
  logic [7:0][8:0]       centroid_value;
  logic [7:0][8:0]       forward;
  logic [7:0][8:0]       backward;
  logic                  magnitude_valid;
  logic [7:0]            magnitude_row;
  logic [7:0][7:0]       magnitude;

  logic                  square_valid;
  logic [7:0]            square_row;
  logic [7:0][15:0]      square;

  logic                  distance_valid;
  logic [7:0]            distance_row;
  logic [1:0][17:0]      distance;

  logic [DELAY_STAGES-1:0]       delay_valid;
  logic [7:0]                    delay_row      [0:DELAY_STAGES-1];
  logic [1:0][17:0]              delay_distance [0:DELAY_STAGES-1];

  logic [17:0]           pair_minimum;
  logic [17:0]           running_minimum;
  logic [17:0]           merged_minimum;
  logic [17:0]           subspace_minimum;
  logic                  minimum_new;
  logic                  minimum_first;
  logic                  minimum_final;
  logic [22:0]           minimum_total;
  logic [22:0]           minimum_total_next;
  logic [22:0]           table_minimum;

  logic                  offset_valid;
  logic [7:0]            offset_row;
  logic [1:0][17:0]      offset;
  logic [3:0]            offset_shift;

  logic                  shifted_valid;
  logic [7:0]            shifted_row;
  logic [1:0][17:0]      shifted;
  logic [1:0][7:0]       entry;

  logic [255:0]          row_entries;
  logic [3:0]            table_index;
  logic [3:0]            table_shift;
  logic                  table_last;
  logic                  row_done;
  logic [1:0]            row_store;
  logic [5:0]            row_address;
  logic                  row_end;
  logic                  write_end;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Take a query, gated by build_allowed at a batch's first query
  assign take          = query_valid && (!reading || (read_row == 8'd255)) && ((query_index != 4'd0) || build_allowed);
  assign query_take    = take;
  assign codebook_swap = take && (query_index == 4'd0);

  // Gate the datapath clock while no table is being built. Registers with
  // a reset stay on the free clock, so reset never waits on the gate.
  assign datapath_enable = take || reading || select_valid || fetch_valid || magnitude_valid || square_valid || distance_valid || (|delay_valid) || minimum_new || offset_valid || shifted_valid || row_done || lut_write_valid;

  pqs_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Copy the query, then rotate one subspace down after each eighth row,
  // so that the dims being read are always in the low 32 bits
  always_ff @(posedge datapath_clk) begin
    if (take) begin
      work_dims  <= query_dims;
      work_index <= query_index;
      work_shift <= query_shift;
      work_last  <= query_last;
    end else if (reading && (read_row[2:0] == 3'd7)) begin
      work_dims <= {work_dims[31:0], work_dims[1023:32]};
    end
  end

  // Read the 256 codebook rows of a table back to back
  always_ff @(posedge clk) begin
    if (reset_local) begin
      reading  <= 1'b0;
      read_row <= 8'd0;
    end else begin
      if (take) begin
        reading <= 1'b1;
      end else if (read_row == 8'd255) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_row <= read_row + 8'd1;
      end
    end
  end

  assign codebook_read_valid = reading;
  assign codebook_read_row   = read_row;

  // Capture the subspace's four dims beside the read
  always_ff @(posedge datapath_clk) begin
    select_dims <= work_dims[31:0];
    select_row  <= read_row;
    fetch_dims      <= select_dims;
    fetch_centroids <= codebook_read_data;
    fetch_row       <= select_row;
  end

  // Absolute differences of the 8 dims of two centroids. Both orders are
  // subtracted at once to keep the negation off the path.
  always_comb begin
    for (int term = 0; term < 8; term++) begin
      dim_value[term]      = {fetch_dims[8 * (term % 4) + 7], fetch_dims[8 * (term % 4) +: 8]};
      centroid_value[term] = {fetch_centroids[8 * term + 7], fetch_centroids[8 * term +: 8]};
      forward[term]        = dim_value[term] - centroid_value[term];
      backward[term]       = centroid_value[term] - dim_value[term];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int term = 0; term < 8; term++) begin
      magnitude[term] <= forward[term][8] ? backward[term][7:0] : forward[term][7:0];
    end
    magnitude_row <= fetch_row;
  end

  // Squares
  always_ff @(posedge datapath_clk) begin
    for (int term = 0; term < 8; term++) begin
      square[term] <= {8'd0, magnitude[term]} * {8'd0, magnitude[term]};
    end
    square_row <= magnitude_row;
  end

  // Distances of the two centroids
  always_ff @(posedge datapath_clk) begin
    for (int centroid = 0; centroid < 2; centroid++) begin
      distance[centroid] <= {2'd0, square[4 * centroid]} + {2'd0, square[4 * centroid + 1]} + {2'd0, square[4 * centroid + 2]} + {2'd0, square[4 * centroid + 3]};
    end
    distance_row <= square_row;
  end

  // Valid bits of the front stages
  always_ff @(posedge clk) begin
    if (reset_local) begin
      select_valid    <= 1'b0;
      fetch_valid     <= 1'b0;
      magnitude_valid <= 1'b0;
      square_valid    <= 1'b0;
      distance_valid  <= 1'b0;
    end else begin
      select_valid    <= reading;
      fetch_valid     <= select_valid;
      magnitude_valid <= fetch_valid;
      square_valid    <= magnitude_valid;
      distance_valid  <= square_valid;
    end
  end

  // Hold the distances until their subspace minimum is known. Stage 0
  // doubles as the pair-minimum stage.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_STAGES-2:0], distance_valid};
    end
  end

  always_ff @(posedge datapath_clk) begin
    delay_row[0]      <= distance_row;
    delay_distance[0] <= distance;
    for (int stage = 1; stage < DELAY_STAGES; stage++) begin
      delay_row[stage]      <= delay_row[stage-1];
      delay_distance[stage] <= delay_distance[stage-1];
    end
  end

  // Pair minimum
  always_ff @(posedge datapath_clk) begin
    pair_minimum <= (distance[1] < distance[0]) ? distance[1] : distance[0];
  end

  // Running minimum over the 8 rows of a subspace
  assign merged_minimum = ((delay_row[0][2:0] == 3'd0) || (pair_minimum < running_minimum)) ? pair_minimum : running_minimum;

  always_ff @(posedge datapath_clk) begin
    if (delay_valid[0]) begin
      running_minimum <= merged_minimum;
    end
    if (delay_valid[0] && (delay_row[0][2:0] == 3'd7)) begin
      subspace_minimum <= merged_minimum;
      minimum_first    <= delay_row[0][7:3] == 5'd0;
      minimum_final    <= delay_row[0][7:3] == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      minimum_new <= 1'b0;
    end else begin
      minimum_new <= delay_valid[0] && (delay_row[0][2:0] == 3'd7);
    end
  end

  // Sum of the 32 minima
  assign minimum_total_next = (minimum_first ? 23'd0 : minimum_total) + {5'd0, subspace_minimum};

  always_ff @(posedge datapath_clk) begin
    if (minimum_new) begin
      minimum_total <= minimum_total_next;
    end
    if (minimum_new && minimum_final) begin
      table_minimum <= minimum_total_next;
    end
  end

  // Subtract the minimum
  always_ff @(posedge datapath_clk) begin
    for (int centroid = 0; centroid < 2; centroid++) begin
      offset[centroid] <= delay_distance[DELAY_STAGES-1][centroid] - subspace_minimum;
    end
    offset_row <= delay_row[DELAY_STAGES-1];
    if (delay_valid[DELAY_STAGES-1] && (delay_row[DELAY_STAGES-1] == 8'd0)) begin
      offset_shift <= work_shift;
    end
  end

  // Shift
  always_ff @(posedge datapath_clk) begin
    for (int centroid = 0; centroid < 2; centroid++) begin
      shifted[centroid] <= offset[centroid] >> offset_shift;
    end
    shifted_row <= offset_row;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      offset_valid  <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      offset_valid  <= delay_valid[DELAY_STAGES-1];
      shifted_valid <= offset_valid;
    end
  end

  // Saturate and collect a table row of two subspaces
  always_comb begin
    for (int centroid = 0; centroid < 2; centroid++) begin
      entry[centroid] = (shifted[centroid][17:8] != 10'd0) ? 8'hff : shifted[centroid][7:0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (shifted_valid) begin
      row_entries <= {entry[1], entry[0], row_entries[255:16]};
    end
    if (shifted_valid && (shifted_row == 8'd0)) begin
      table_index <= work_index;
      table_shift <= offset_shift;
      table_last  <= work_last;
    end
    if (shifted_valid && (shifted_row == 8'd255)) begin
      meta_query <= table_index;
      meta_shift <= table_shift;
      meta_last  <= table_last;
    end
  end

  // Mark a row complete after its 16th pair
  always_ff @(posedge datapath_clk) begin
    row_store   <= shifted_row[7:6];
    row_address <= {table_index, shifted_row[5:4]};
    row_end     <= shifted_row[7:4] == 4'hf;
  end

  // Register the row once more on its way across the array to the stores
  always_ff @(posedge datapath_clk) begin
    if (row_done) begin
      lut_write_data <= row_entries;
    end
    lut_write_store <= row_store;
    lut_write_row   <= row_address;
    write_end       <= row_end;
  end

  // Report the table after its last row is written
  always_ff @(posedge clk) begin
    if (reset_local) begin
      row_done        <= 1'b0;
      lut_write_valid <= 1'b0;
      meta_valid      <= 1'b0;
    end else begin
      row_done        <= shifted_valid && (shifted_row[3:0] == 4'hf);
      lut_write_valid <= row_done;
      meta_valid      <= lut_write_valid && write_end;
    end
  end

  assign meta_min_sum = table_minimum;

endmodule

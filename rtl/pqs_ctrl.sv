// Scan controller

module pqs_ctrl #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  meta_valid,
  input  logic [3:0]            meta_query,
  input  logic                  meta_last,
  input  logic                  build_start,
  output logic                  build_allowed,
  output logic                  table_load_valid,
  output logic [5:0]            table_load_row,
  output logic                  lookup_valid,
  output logic                  lookup_first,
  output logic                  read_valid,
  output logic [7:0]            read_address,
  input  logic                  write_valid,
  output logic                  row_valid,
  output logic [LANES-1:0]      row_candidate,
  output logic [4:0]            row_unit,
  output logic [6:0]            row_index,
  input  logic [LANES-1:0][6:0] free_entries,
  input  logic [1:0]            half_full,
  input  logic [1:0]            half_last,
  input  logic [1:0][6:0]       half_last_row,
  input  logic [1:0][3:0]       half_last_lane,
  output logic                  release_valid,
  output logic                  release_half,
  output logic                  unit_valid,
  input  logic                  unit_ready,
  output logic [4:0]            unit_tag,
  output logic                  unit_first_block,
  output logic [23:0]           unit_code_base,
  output logic                  unit_end_valid,
  output logic [4:0]            unit_end_tag,
  output logic                  batch_end,
  output logic [4:0]            batch_queries,
  input  logic                  readout_done
);

  localparam logic [23:0] BLOCK_CODES = 24'(128 * LANES);
  localparam int BLOCK_BITS = $clog2(((1 << 24) + 128 * LANES - 1) / (128 * LANES));

  // Row stages after the commit: the array takes the row at stage 2, the
  // lanes at stage 8 and the survivor FIFO pushes it at the edge after stage
  // 9, so its free count shows it at stage 11
  localparam int LOOKUP_STAGE = 2;
  localparam int LANE_STAGE = 8;
  localparam int END_STAGE = 9;
  localparam int FREE_STAGE = 10;

  // Local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Tables in the LUT stores
  logic       tables_building;
  logic       tables_built;
  logic       built_batch;
  logic [4:0] built_queries;
  logic       tables_release;
  logic       tables_building_next;
  logic       tables_built_next;

  always_comb begin
    tables_building_next = tables_building;
    tables_built_next = tables_built;
    if (build_start) begin
      tables_building_next = 1'b1;
    end
    if (meta_valid && meta_last) begin
      tables_building_next = 1'b0;
      tables_built_next = 1'b1;
    end
    if (tables_release) begin
      tables_built_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tables_building <= 1'b0;
      tables_built <= 1'b0;
      built_batch <= 1'b1;
      build_allowed <= 1'b0;
    end else begin
      tables_building <= tables_building_next;
      tables_built <= tables_built_next;
      build_allowed <= !tables_building_next && !tables_built_next;
      if (meta_valid && meta_last) begin
        built_batch <= !built_batch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid && meta_last) begin
      built_queries <= 5'(meta_query) + 5'd1;
    end
  end

  // Current unit, whose rows are being read
  logic        cur_valid;
  logic        cur_half;
  logic [3:0]  cur_query;
  logic        cur_first;
  logic        cur_last_query;
  logic        cur_batch;
  logic [BLOCK_BITS-1:0] cur_block;
  logic [6:0]  cur_row;
  logic        cur_started;

  // Next unit, announced and given its table ahead of its first row
  logic        next_valid;
  logic        next_half;
  logic [3:0]  next_query;
  logic        next_first;
  logic        next_last_query;
  logic        next_batch;
  logic [BLOCK_BITS-1:0] next_block;
  logic        next_announced;
  logic        next_table;

  logic        next_block_half;
  logic        scan_batch;
  logic [4:0]  scan_queries;
  logic        readout_wait;

  // A batch's last unit is known once its block is complete
  logic cur_last_unit;
  logic next_last_unit;

  assign cur_last_unit = cur_valid && cur_last_query && half_last[cur_half];
  assign next_last_unit = next_valid && next_last_query && half_full[next_half] && half_last[next_half];

  // Row reads: a row write issued in the same cycle kills the read, which is issued again
  logic             pending;
  logic [4:0]       flight;
  logic [LANES-1:0][6:0] free_q;
  logic             killed;
  logic             commit;
  logic             unit_done;
  logic             next_ready;
  logic             promote;
  logic             cur_live;
  logic             stall;
  logic             issue;
  logic [6:0]       issue_row;

  assign killed = pending && write_valid;
  assign commit = pending && !write_valid;
  assign unit_done = commit && cur_row == 7'd127;
  assign next_ready = next_valid && next_announced && next_table && half_full[next_half];
  assign promote = (!cur_valid || unit_done) && next_ready;
  assign cur_live = promote || (cur_valid && !unit_done);

  always_comb begin
    if (promote) begin
      issue_row = '0;
    end else if (commit) begin
      issue_row = cur_row + 7'd1;
    end else begin
      issue_row = cur_row;
    end
  end

  // Stop reads while a survivor FIFO has no room for every row in flight
  always_comb begin
    stall = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (free_q[lane] <= 7'(flight)) begin
        stall = 1'b1;
      end
    end
  end

  assign issue = cur_live && !stall;

  always_ff @(posedge clk) begin
    free_q <= free_entries;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending <= 1'b0;
      read_valid <= 1'b0;
      cur_valid <= 1'b0;
      cur_started <= 1'b0;
    end else begin
      pending <= issue;
      read_valid <= issue;
      cur_valid <= cur_live;
      if (promote) begin
        cur_started <= 1'b0;
      end else if (commit && cur_row == '0) begin
        cur_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {promote ? next_half : cur_half, issue_row};
    cur_row <= issue_row;
    if (promote) begin
      cur_half <= next_half;
      cur_query <= next_query;
      cur_first <= next_first;
      cur_last_query <= next_last_query;
      cur_batch <= next_batch;
      cur_block <= next_block;
    end
  end

  // Define the next unit: the next query, the next block, or the next batch's first block
  logic define_query;
  logic define_block;
  logic define_batch;

  assign define_query = !next_valid && cur_valid && !cur_last_query;
  assign define_block = !next_valid && cur_valid && cur_last_query && !half_last[cur_half];
  assign define_batch = !next_valid && tables_built && built_batch != scan_batch && (!cur_valid || cur_last_unit);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      next_valid <= 1'b0;
      next_announced <= 1'b0;
      next_block_half <= 1'b0;
      scan_batch <= 1'b1;
    end else begin
      if (promote) begin
        next_valid <= 1'b0;
      end else if (define_query || define_block || define_batch) begin
        next_valid <= 1'b1;
      end
      if (promote) begin
        next_announced <= 1'b0;
      end else if (unit_valid && unit_ready) begin
        next_announced <= 1'b1;
      end
      if (define_block || define_batch) begin
        next_block_half <= !next_block_half;
      end
      if (define_batch) begin
        scan_batch <= built_batch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (define_query) begin
      next_half <= cur_half;
      next_query <= cur_query + 4'd1;
      next_first <= cur_first;
      next_last_query <= 5'(cur_query) + 5'd2 == scan_queries;
      next_batch <= cur_batch;
      next_block <= cur_block;
    end else if (define_block) begin
      next_half <= next_block_half;
      next_query <= '0;
      next_first <= 1'b0;
      next_last_query <= scan_queries == 5'd1;
      next_batch <= cur_batch;
      next_block <= cur_block + 1'b1;
    end else if (define_batch) begin
      next_half <= next_block_half;
      next_query <= '0;
      next_first <= 1'b1;
      next_last_query <= built_queries == 5'd1;
      next_batch <= built_batch;
      next_block <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (define_batch) begin
      scan_queries <= built_queries;
    end
  end

  // Table loads into the LUT bank, only once the current unit's first row has taken its table
  logic load_start;
  logic load_end;

  assign load_start = next_valid && !next_table && !table_load_valid && tables_built && next_batch == built_batch
                   && (!cur_valid || cur_started);
  assign load_end = table_load_valid && table_load_row[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      table_load_valid <= 1'b0;
      next_table <= 1'b0;
    end else begin
      table_load_valid <= load_start || (table_load_valid && !load_end);
      if (promote) begin
        next_table <= 1'b0;
      end else if (load_end) begin
        next_table <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_load_row <= load_start ? {next_query, 2'd0} : table_load_row + 6'd1;
  end

  // Free the LUT stores once the batch's last table is in the load bank and its unit is announced,
  // because the top-k unit takes the query's shift and minimum when it accepts the unit
  assign tables_release = tables_built
                       && ((next_last_unit && next_table && next_announced && next_batch == built_batch)
                        || (cur_last_unit && cur_batch == built_batch));

  // Announce the next unit to the top-k unit; a batch's first waits for the readout before it
  assign unit_valid = next_valid && !next_announced && !(next_first && readout_wait);
  assign unit_tag = {next_half, next_query};
  assign unit_first_block = next_first;
  assign unit_code_base = 24'(next_block) * BLOCK_CODES;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      readout_wait <= 1'b0;
    end else if (promote && next_last_unit) begin
      readout_wait <= 1'b1;
    end else if (readout_done) begin
      readout_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_valid && unit_ready && next_first && next_query == '0) begin
      batch_queries <= scan_queries;
    end
  end

  // Free the block half after its last read
  always_ff @(posedge clk) begin
    if (reset_q) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= unit_done && cur_last_query;
    end
  end

  always_ff @(posedge clk) begin
    release_half <= cur_half;
  end

  // Candidate lanes of a row, past the last code of a short block none
  logic [LANES-1:0] candidate;
  logic [6:0]       last_row;
  logic [3:0]       last_lane;

  assign last_row = half_last_row[cur_half];
  assign last_lane = half_last_lane[cur_half];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = cur_row < last_row || (cur_row == last_row && 4'(lane) <= last_lane);
    end
  end

  // Committed rows, stage by stage
  logic [FREE_STAGE:1]                 line_valid;
  logic [END_STAGE:1][4:0]             line_tag;
  logic [END_STAGE:1]                  line_end;
  logic [END_STAGE:1]                  line_last;
  logic [LOOKUP_STAGE:1]               line_first;
  logic [LANE_STAGE:1][6:0]            line_row;
  logic [LANE_STAGE:1][LANES-1:0]      line_candidate;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[FREE_STAGE-1:1], commit};
    end
  end

  always_ff @(posedge clk) begin
    line_tag <= {line_tag[END_STAGE-1:1], {cur_half, cur_query}};
    line_end <= {line_end[END_STAGE-1:1], cur_row == 7'd127};
    line_last <= {line_last[END_STAGE-1:1], cur_last_unit};
    line_first <= {line_first[LOOKUP_STAGE-1:1], cur_row == '0};
    line_row <= {line_row[LANE_STAGE-1:1], cur_row};
    line_candidate <= {line_candidate[LANE_STAGE-1:1], candidate};
  end

  assign lookup_valid = line_valid[LOOKUP_STAGE];
  assign lookup_first = line_first[LOOKUP_STAGE];
  assign row_valid = line_valid[LANE_STAGE];
  assign row_candidate = line_candidate[LANE_STAGE];
  assign row_unit = line_tag[LANE_STAGE];
  assign row_index = line_row[LANE_STAGE];

  // Rows read and not yet counted in the FIFOs' free entries
  always_ff @(posedge clk) begin
    if (reset_q) begin
      flight <= '0;
    end else begin
      flight <= flight + 5'(issue) - 5'(killed) - 5'(line_valid[FREE_STAGE]);
    end
  end

  // Unit and batch ends
  logic unit_end_last;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      unit_end_valid <= 1'b0;
      batch_end <= 1'b0;
    end else begin
      unit_end_valid <= line_valid[END_STAGE] && line_end[END_STAGE];
      batch_end <= unit_end_valid && unit_end_last;
    end
  end

  always_ff @(posedge clk) begin
    unit_end_tag <= line_tag[END_STAGE];
    unit_end_last <= line_last[END_STAGE];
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
  flight_bound: assert property (@(posedge clk) disable iff (!checks_armed) flight <= 5'(FREE_STAGE + 1));
  scan_full_half: assert property (@(posedge clk) disable iff (!checks_armed) !(cur_valid && !half_full[cur_half]));
  load_in_order: assert property (@(posedge clk) disable iff (!checks_armed) !(table_load_valid && tables_building));

endmodule

// Load bank table check

`timescale 1ns / 1ps

module pqs_tb_table_check (
  input logic         clk,
  input logic         reset_q,
  input logic         write_valid,
  input logic [7:0]   write_row,
  input logic [255:0] write_data,
  input logic         built_batch,
  input logic         cur_batch,
  input logic [3:0]   cur_query,
  input logic         load_start,
  input logic         load_first,
  input logic         load_busy,
  input logic [7:0]   load_row,
  input logic         tables_building,
  input logic         table_wait
);

  // Arm after reset_q has been high for four cycles in a row
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       checks_armed;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_q === 1'b1};
    reset_seen <= reset_seen || &reset_history;
  end

  assign checks_armed = reset_q === 1'b0 && (reset_seen || &reset_history);

  // Keep each build's rows apart. A build writes the tables of the batch
  // that takes the other parity when its last table is reported, and the
  // scan reads a batch's tables only while the next build cannot reach them.
  logic [255:0] written [2][256];

  always @(posedge clk) begin
    if (write_valid === 1'b1) begin
      written[!built_batch][write_row] <= write_data;
    end
  end

  // Compare each quarter's load bank, as it is copied at a unit's first row,
  // with the rows that the unit's build wrote: row 16q + 4k + j holds
  // subspaces 8k + 2j and 8k + 2j + 1 of query q
  int tables_checked = 0;
  int table_errors = 0;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic                  copy;
    logic [7:0][127:0]     held;
    logic [7:0][127:0]     expected;

    assign copy = u_bank.g_quarter[quarter].u_quarter.capture_first;

    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      assign held[slice] = u_bank.g_quarter[quarter].u_quarter.g_slice[slice].u_slice.load_entry;
      assign expected[slice] = written[cur_batch][{cur_query, 2'(quarter), 2'(slice / 2)}][128 * (slice % 2) +: 128];
    end

    always @(posedge clk) begin
      if (checks_armed && copy === 1'b1) begin
        if (quarter == 0) tables_checked++;
        if (held !== expected) begin
          table_errors++;
          $error("load_bank_table: quarter %0d holds another table than query %0d of batch parity %0d at its first row",
                 quarter, cur_query, cur_batch);
        end
      end
    end
  end

  // Count table 0 loads during a build, and resets that cut a load
  int first_loads = 0;
  int reset_loads = 0;
  logic reset_before = 1'b0;

  always @(posedge clk) begin
    if (checks_armed && load_start === 1'b1 && load_first === 1'b1 && tables_building === 1'b1) begin
      first_loads++;
      $display("table check: table 0 load started during a build at %0.1f ns", $realtime);
    end
    if (reset_q === 1'b1 && reset_before === 1'b0 && load_busy === 1'b1) begin
      reset_loads++;
      $display("table check: reset during the load of table %0d%s at %0.1f ns", load_row[7:4],
               tables_building === 1'b1 ? " in a build" : "", $realtime);
    end
    reset_before <= reset_q === 1'b1;
  end

  // Count cycles in which only its table keeps the next unit from starting
  int wait_cycles = 0;

  always @(posedge clk) begin
    if (checks_armed && table_wait === 1'b1) wait_cycles++;
  end

  final begin
    $display("table check: %0d unit tables checked, %0d mismatched, %0d table 0 loads during a build, %0d resets during a load, %0d cycles waited for a table",
             tables_checked, table_errors, first_loads, reset_loads, wait_cycles);
  end

endmodule

bind pqs pqs_tb_table_check u_table_check (
  .clk             (clk),
  .reset_q         (u_ctrl.reset_q),
  .write_valid     (lut_write_valid),
  .write_row       (lut_write_row),
  .write_data      (lut_write_data),
  .built_batch     (u_ctrl.built_batch),
  .cur_batch       (u_ctrl.cur_batch),
  .cur_query       (u_ctrl.cur_query),
  .load_start      (u_ctrl.load_start),
  .load_first      (u_ctrl.load_first),
  .load_busy       (u_ctrl.load_busy),
  .load_row        (u_ctrl.table_load_row),
  .tables_building (u_ctrl.tables_building),
  .table_wait      (u_ctrl.next_valid && u_ctrl.next_announced && u_ctrl.half_full[u_ctrl.next_half] && !u_ctrl.next_table
                    && (!u_ctrl.cur_valid || u_ctrl.unit_done))
);

// Four LUT stores

module pqs_lut_store (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          write_valid,
  input  logic [1:0]    write_store,
  input  logic [5:0]    write_row,
  input  logic [255:0]  write_data,
  input  logic          read_valid,
  input  logic [5:0]    read_row,
  output logic [1023:0] read_data
);

  logic       reset_local;
  logic [5:0] address;
  logic [3:0] store_write;
  logic [3:0] store_access;
  logic [3:0] store_clk;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  assign address = write_valid ? write_row : read_row;

  // Four stores, each clocked only on its own access
  for (genvar store = 0; store < 4; store++) begin : g_store
    assign store_write[store]  = write_valid && (write_store == store[1:0]);
    assign store_access[store] = store_write[store] || read_valid;

    pqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_access[store]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[store])
    );

    pqs_sram_64x256 u_sram (
      .clk          (store_clk[store]),
      .chip_enable  (store_access[store]),
      .write_enable (store_write[store]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[256 * store +: 256])
    );
  end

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

  // Check that builds and scans never overlap
  no_read_with_write: assert property (@(posedge clk) disable iff (!checks_armed) !(read_valid && write_valid));

endmodule

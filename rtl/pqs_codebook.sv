// Active and standby codebooks

module pqs_codebook (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        write_done,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  output logic [63:0] read_data,
  input  logic        swap
);

  logic        reset_local;
  logic        active_bank;
  logic        standby_complete;
  logic        standby_loading;
  logic        read_bank;
  logic [1:0]  bank_write;
  logic [1:0]  bank_access;
  logic [1:0]  bank_clk;
  logic [7:0]  bank_address [0:1];
  logic [63:0] bank_read_data [0:1];

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Bank roles, swapped only after a complete load
  always_ff @(posedge clk) begin
    if (reset_local) begin
      active_bank      <= 1'b0;
      standby_complete <= 1'b0;
    end else if (swap && standby_complete) begin
      active_bank      <= !active_bank;
      standby_complete <= 1'b0;
    end else if (write_done) begin
      standby_complete <= 1'b1;
    end
  end

  // Remember which bank the last read went to
  always_ff @(posedge clk) begin
    read_bank <= active_bank;
  end

  assign read_data = bank_read_data[read_bank];

  // Two banks, each clocked only on its own access
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank]   = write_valid && (active_bank != bank[0]);
    assign bank_access[bank]  = bank_write[bank] || (read_valid && (active_bank == bank[0]));
    assign bank_address[bank] = bank_write[bank] ? write_row : read_row;

    pqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    pqs_sram_256x64 u_sram (
      .clk          (bank_clk[bank]),
      .chip_enable  (bank_access[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // Track a load in progress for the checks below
  always_ff @(posedge clk) begin
    if (reset_local) begin
      standby_loading <= 1'b0;
    end else if (write_done) begin
      standby_loading <= 1'b0;
    end else if (write_valid) begin
      standby_loading <= 1'b1;
    end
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

  // Check that a swap never meets a load
  no_swap_during_load: assert property (@(posedge clk) disable iff (!checks_armed) !(swap && (write_valid || standby_loading)));

endmodule

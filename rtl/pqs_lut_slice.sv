// Lookup slice of one subspace

module pqs_lut_slice #(
  parameter int LANES = 8
) (
  input  logic                  load_clk,
  input  logic                  active_clk,
  input  logic                  select_clk,
  input  logic [15:0][7:0]      load_data,
  input  logic [LANES-1:0][3:0] code,
  output logic [LANES-1:0][7:0] entry
);

  logic [15:0][7:0] load_entry;
  logic [15:0][7:0] active_entry;

  // Fill the load copy from the store
  always_ff @(posedge load_clk) begin
    load_entry <= load_data;
  end

  // Take the next table at the query boundary
  always_ff @(posedge active_clk) begin
    active_entry <= load_entry;
  end

  // Select each lane's entry
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge select_clk) begin
      entry[lane] <= active_entry[code[lane]];
    end
  end

endmodule

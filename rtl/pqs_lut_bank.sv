// Ping-pong LUT bank

module pqs_lut_bank #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        load_valid,
  input  logic [1:0]                  load_group,
  input  logic [1023:0]               load_data,
  input  logic                        lookup_valid,
  input  logic                        lookup_first,
  input  logic [LANES-1:0][127:0]     code,
  output logic [LANES-1:0][3:0][10:0] partial_sum
);

  // Local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Quarter k under LUT store k
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic [LANES-1:0][31:0] quarter_code;
    logic [LANES-1:0][10:0] quarter_sum;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign quarter_code[lane] = code[lane][32 * quarter +: 32];
      assign partial_sum[lane][quarter] = quarter_sum[lane];
    end

    pqs_lut_quarter #(
      .LANES (LANES)
    ) u_quarter (
      .clk          (clk),
      .reset        (reset_q),
      .scan_en      (scan_en),
      .load_valid   (load_valid),
      .load_group   (load_group),
      .load_data    (load_data[256 * quarter +: 256]),
      .lookup_valid (lookup_valid),
      .lookup_first (lookup_first),
      .code         (quarter_code),
      .partial_sum  (quarter_sum)
    );
  end

endmodule

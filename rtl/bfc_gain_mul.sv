module bfc_gain_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stage1_en,
  input  logic        stage2_en,
  input  logic [32:0] sum,
  input  logic [15:0] gain,
  input  logic        negate,
  output logic [49:0] product
);

  logic stage1_clk;
  logic stage2_clk;

  bfc_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (stage1_en | rst),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  bfc_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (stage2_en | rst),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  // partial products
  logic [49:0] sum_row;
  logic [49:0] carry_row;

  bfc_booth_rows #(.MCAND_WIDTH(33), .MPLIER_WIDTH(16), .WIDTH(50)) u_rows (
    .mcand     (sum),
    .mplier    (gain),
    .negate    (negate),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  // stage 1
  logic [49:0] sum_row_q;
  logic [49:0] carry_row_q;

  always_ff @(posedge stage1_clk) begin
    sum_row_q   <= sum_row;
    carry_row_q <= carry_row;
  end

  // stage 2, final add
  always_ff @(posedge stage2_clk) begin
    product <= sum_row_q + carry_row_q;
  end

endmodule

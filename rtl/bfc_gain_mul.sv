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

  // booth digits of the gain
  logic [16:0] gain_ext;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_neg;

  assign gain_ext = {gain, 1'b0};

  for (genvar k = 0; k < 8; k++) begin : g_digit
    assign digit_one[k] = gain_ext[2*k+1] ^ gain_ext[2*k];
    assign digit_two[k] = (gain_ext[2*k+2] & ~gain_ext[2*k+1] & ~gain_ext[2*k]) | (~gain_ext[2*k+2] & gain_ext[2*k+1] & gain_ext[2*k]);
    assign digit_neg[k] = gain_ext[2*k+2] ^ negate;
  end

  // partial products
  logic [49:0] sum_row;
  logic [49:0] carry_row;

  bfc_booth_rows #(.MCAND_WIDTH(33), .MPLIER_WIDTH(16), .WIDTH(50)) u_rows (
    .mcand     (sum),
    .digit_one (digit_one),
    .digit_two (digit_two),
    .digit_neg (digit_neg),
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

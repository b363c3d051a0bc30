module bfc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_on,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic [31:0] sample,
  input  logic [23:0] weight,
  output logic [31:0] acc_re,
  output logic [31:0] acc_im
);

  logic lane_clk;
  logic acc_clk;

  logic operand_valid;
  logic operand_first;
  logic mul_valid;
  logic mul_first;
  logic prod_valid;
  logic prod_first;

  bfc_clock_gate u_root_gate (
    .clk     (clk),
    .en      (lane_on | rst),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  bfc_clock_gate u_acc_gate (
    .clk     (lane_clk),
    .en      (prod_valid | rst),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  // step valid and first flags
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      mul_valid     <= 1'b0;
      mul_first     <= 1'b0;
      prod_valid    <= 1'b0;
      prod_first    <= 1'b0;
    end else begin
      operand_valid <= step_valid;
      operand_first <= step_first;
      mul_valid     <= operand_valid;
      mul_first     <= operand_first;
      prod_valid    <= mul_valid;
      prod_first    <= mul_first;
    end
  end

  // operand registers and complex product
  logic [28:0] prod_re;
  logic [28:0] prod_im;

  bfc_cmul u_cmul (
    .clk        (lane_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .operand_en (step_valid),
    .stage1_en  (operand_valid),
    .stage2_en  (mul_valid),
    .w_re       (weight[11:0]),
    .w_im       (weight[23:12]),
    .x_re       (sample[15:0]),
    .x_im       (sample[31:16]),
    .prod_re    (prod_re),
    .prod_im    (prod_im)
  );

  // accumulate and clear
  logic [31:0] prod_re_ext;
  logic [31:0] prod_im_ext;

  assign prod_re_ext = {{3{prod_re[28]}}, prod_re};
  assign prod_im_ext = {{3{prod_im[28]}}, prod_im};

  always_ff @(posedge acc_clk) begin
    acc_re <= prod_first ? prod_re_ext : acc_re + prod_re_ext;
    acc_im <= prod_first ? prod_im_ext : acc_im + prod_im_ext;
  end

endmodule

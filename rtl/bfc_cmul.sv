module bfc_cmul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stage1_en,
  input  logic        stage2_en,
  input  logic [11:0] w_re,
  input  logic [11:0] w_im,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  output logic [28:0] prod_re,
  output logic [28:0] prod_im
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

  // partial products, two rows per real product
  logic [28:0] rr_sum;
  logic [28:0] rr_carry;
  logic [28:0] ii_sum;
  logic [28:0] ii_carry;
  logic [28:0] ri_sum;
  logic [28:0] ri_carry;
  logic [28:0] ir_sum;
  logic [28:0] ir_carry;

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_rr (
    .mcand     (x_re),
    .mplier    (w_re),
    .negate    (1'b0),
    .sum_row   (rr_sum),
    .carry_row (rr_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ii (
    .mcand     (x_im),
    .mplier    (w_im),
    .negate    (1'b1),
    .sum_row   (ii_sum),
    .carry_row (ii_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ri (
    .mcand     (x_im),
    .mplier    (w_re),
    .negate    (1'b0),
    .sum_row   (ri_sum),
    .carry_row (ri_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ir (
    .mcand     (x_re),
    .mplier    (w_im),
    .negate    (1'b0),
    .sum_row   (ir_sum),
    .carry_row (ir_carry)
  );

  // stage 1
  logic [28:0] rr_sum_q;
  logic [28:0] rr_carry_q;
  logic [28:0] ii_sum_q;
  logic [28:0] ii_carry_q;
  logic [28:0] ri_sum_q;
  logic [28:0] ri_carry_q;
  logic [28:0] ir_sum_q;
  logic [28:0] ir_carry_q;

  always_ff @(posedge stage1_clk) begin
    rr_sum_q   <= rr_sum;
    rr_carry_q <= rr_carry;
    ii_sum_q   <= ii_sum;
    ii_carry_q <= ii_carry;
    ri_sum_q   <= ri_sum;
    ri_carry_q <= ri_carry;
    ir_sum_q   <= ir_sum;
    ir_carry_q <= ir_carry;
  end

  // complex combine, four rows to two
  logic [28:0] re_sum1;
  logic [28:0] re_carry1;
  logic [28:0] re_sum2;
  logic [28:0] re_carry2;
  logic [28:0] im_sum1;
  logic [28:0] im_carry1;
  logic [28:0] im_sum2;
  logic [28:0] im_carry2;

  bfc_csa #(.WIDTH(29)) u_re_csa1 (
    .a     (rr_sum_q),
    .b     (rr_carry_q),
    .c     (ii_sum_q),
    .sum   (re_sum1),
    .carry (re_carry1)
  );

  bfc_csa #(.WIDTH(29)) u_re_csa2 (
    .a     (re_sum1),
    .b     (re_carry1),
    .c     (ii_carry_q),
    .sum   (re_sum2),
    .carry (re_carry2)
  );

  bfc_csa #(.WIDTH(29)) u_im_csa1 (
    .a     (ri_sum_q),
    .b     (ri_carry_q),
    .c     (ir_sum_q),
    .sum   (im_sum1),
    .carry (im_carry1)
  );

  bfc_csa #(.WIDTH(29)) u_im_csa2 (
    .a     (im_sum1),
    .b     (im_carry1),
    .c     (ir_carry_q),
    .sum   (im_sum2),
    .carry (im_carry2)
  );

  // stage 2, final adds
  always_ff @(posedge stage2_clk) begin
    prod_re <= re_sum2 + re_carry2;
    prod_im <= im_sum2 + im_carry2;
  end

endmodule

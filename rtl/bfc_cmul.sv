module bfc_cmul (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        operand_en,
  input  logic        stage1_en,
  input  logic        stage2_en,
  input  logic [11:0] w_re,
  input  logic [11:0] w_im,
  input  logic [15:0] x_re,
  input  logic [15:0] x_im,
  output logic [28:0] prod_re,
  output logic [28:0] prod_im
);

  logic operand_clk;
  logic stage1_clk;
  logic stage2_clk;

  bfc_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (operand_en | rst),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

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

  // booth digits of the weight, recoded ahead of the operand register so
  // that stage 1 starts from ready digit selects
  logic [12:0] re_ext;
  logic [12:0] im_ext;
  logic [5:0]  re_one;
  logic [5:0]  re_two;
  logic [5:0]  re_neg;
  logic [5:0]  im_one;
  logic [5:0]  im_two;
  logic [5:0]  im_neg;

  assign re_ext = {w_re, 1'b0};
  assign im_ext = {w_im, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : g_digit
    assign re_one[k] = re_ext[2*k+1] ^ re_ext[2*k];
    assign re_two[k] = (re_ext[2*k+2] & ~re_ext[2*k+1] & ~re_ext[2*k]) | (~re_ext[2*k+2] & re_ext[2*k+1] & re_ext[2*k]);
    assign re_neg[k] = re_ext[2*k+2];
    assign im_one[k] = im_ext[2*k+1] ^ im_ext[2*k];
    assign im_two[k] = (im_ext[2*k+2] & ~im_ext[2*k+1] & ~im_ext[2*k]) | (~im_ext[2*k+2] & im_ext[2*k+1] & im_ext[2*k]);
    assign im_neg[k] = im_ext[2*k+2];
  end

  // operand registers
  logic [15:0] x_re_q;
  logic [15:0] x_im_q;
  logic [5:0]  re_one_q;
  logic [5:0]  re_two_q;
  logic [5:0]  re_neg_q;
  logic [5:0]  im_one_q;
  logic [5:0]  im_two_q;
  logic [5:0]  im_neg_q;

  always_ff @(posedge operand_clk) begin
    x_re_q   <= x_re;
    x_im_q   <= x_im;
    re_one_q <= re_one;
    re_two_q <= re_two;
    re_neg_q <= re_neg;
    im_one_q <= im_one;
    im_two_q <= im_two;
    im_neg_q <= im_neg;
  end

  // partial products, two rows per real product, ii negated
  logic [28:0] rr_sum;
  logic [28:0] rr_carry;
  logic [28:0] ii_sum;
  logic [28:0] ii_carry;
  logic [28:0] ri_sum;
  logic [28:0] ri_carry;
  logic [28:0] ir_sum;
  logic [28:0] ir_carry;

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_rr (
    .mcand     (x_re_q),
    .digit_one (re_one_q),
    .digit_two (re_two_q),
    .digit_neg (re_neg_q),
    .sum_row   (rr_sum),
    .carry_row (rr_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ii (
    .mcand     (x_im_q),
    .digit_one (im_one_q),
    .digit_two (im_two_q),
    .digit_neg (~im_neg_q),
    .sum_row   (ii_sum),
    .carry_row (ii_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ri (
    .mcand     (x_im_q),
    .digit_one (re_one_q),
    .digit_two (re_two_q),
    .digit_neg (re_neg_q),
    .sum_row   (ri_sum),
    .carry_row (ri_carry)
  );

  bfc_booth_rows #(.MCAND_WIDTH(16), .MPLIER_WIDTH(12), .WIDTH(29)) u_ir (
    .mcand     (x_re_q),
    .digit_one (im_one_q),
    .digit_two (im_two_q),
    .digit_neg (im_neg_q),
    .sum_row   (ir_sum),
    .carry_row (ir_carry)
  );

  // complex combine, four rows to two for each part
  logic [28:0] re_sum1;
  logic [28:0] re_carry1;
  logic [28:0] re_sum;
  logic [28:0] re_carry;
  logic [28:0] im_sum1;
  logic [28:0] im_carry1;
  logic [28:0] im_sum;
  logic [28:0] im_carry;

  bfc_csa #(.WIDTH(29)) u_re_csa1 (
    .a     (rr_sum),
    .b     (rr_carry),
    .c     (ii_sum),
    .sum   (re_sum1),
    .carry (re_carry1)
  );

  bfc_csa #(.WIDTH(29)) u_re_csa2 (
    .a     (re_sum1),
    .b     (re_carry1),
    .c     (ii_carry),
    .sum   (re_sum),
    .carry (re_carry)
  );

  bfc_csa #(.WIDTH(29)) u_im_csa1 (
    .a     (ri_sum),
    .b     (ri_carry),
    .c     (ir_sum),
    .sum   (im_sum1),
    .carry (im_carry1)
  );

  bfc_csa #(.WIDTH(29)) u_im_csa2 (
    .a     (im_sum1),
    .b     (im_carry1),
    .c     (ir_carry),
    .sum   (im_sum),
    .carry (im_carry)
  );

  // stage 1, carry-save parts
  // the whole compression sits in this stage, so that stage 2 holds only
  // the carry-propagate add
  logic [28:0] re_sum_q;
  logic [28:0] re_carry_q;
  logic [28:0] im_sum_q;
  logic [28:0] im_carry_q;

  always_ff @(posedge stage1_clk) begin
    re_sum_q   <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q   <= im_sum;
    im_carry_q <= im_carry;
  end

  // stage 2, final adds
  always_ff @(posedge stage2_clk) begin
    prod_re <= re_sum_q + re_carry_q;
    prod_im <= im_sum_q + im_carry_q;
  end

endmodule

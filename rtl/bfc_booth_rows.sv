module bfc_booth_rows #(
  parameter int MCAND_WIDTH  = 16,
  parameter int MPLIER_WIDTH = 12,
  parameter int WIDTH        = 29
) (
  input  logic [MCAND_WIDTH-1:0]    mcand,
  input  logic [MPLIER_WIDTH/2-1:0] digit_one,
  input  logic [MPLIER_WIDTH/2-1:0] digit_two,
  input  logic [MPLIER_WIDTH/2-1:0] digit_neg,
  output logic [WIDTH-1:0]          sum_row,
  output logic [WIDTH-1:0]          carry_row
);

  localparam int DIGITS   = MPLIER_WIDTH / 2;
  localparam int PP_WIDTH = MCAND_WIDTH + 1;
  localparam int ROWS     = DIGITS + 1;

  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int level_rows(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_offset(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset = offset + level_rows(l);
    end
    return offset;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level_rows(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  // each partial product has its sign bit flipped to stay positive, and
  // this constant takes back the 2^(PP_WIDTH-1) that every flip adds
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (PP_WIDTH - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam int LEVELS     = level_count();
  localparam int TOTAL_ROWS = level_offset(LEVELS) + 2;

  logic [WIDTH-1:0] tree [TOTAL_ROWS];

  // partial products
  logic [PP_WIDTH-1:0] mcand_one;
  logic [PP_WIDTH-1:0] mcand_two;

  assign mcand_one = {mcand[MCAND_WIDTH-1], mcand};
  assign mcand_two = {mcand, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] product;

    assign magnitude = ({PP_WIDTH{digit_one[k]}} & mcand_one) | ({PP_WIDTH{digit_two[k]}} & mcand_two);
    assign product   = magnitude ^ {PP_WIDTH{digit_neg[k]}};
    assign tree[k]   = WIDTH'({~product[PP_WIDTH-1], product[PP_WIDTH-2:0]}) << (2 * k);
  end

  // negation carries and sign correction
  logic [WIDTH-1:0] correction;

  always_comb begin
    correction = sign_correction();
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = digit_neg[k];
    end
  end

  assign tree[DIGITS] = correction;

  // carry-save reduction
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN_ROWS    = level_rows(l);
    localparam int IN_OFFSET  = level_offset(l);
    localparam int OUT_OFFSET = level_offset(l + 1);

    for (genvar g = 0; g < IN_ROWS / 3; g++) begin : g_csa
      bfc_csa #(.WIDTH(WIDTH)) u_csa (
        .a     (tree[IN_OFFSET+3*g]),
        .b     (tree[IN_OFFSET+3*g+1]),
        .c     (tree[IN_OFFSET+3*g+2]),
        .sum   (tree[OUT_OFFSET+2*g]),
        .carry (tree[OUT_OFFSET+2*g+1])
      );
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign tree[OUT_OFFSET+2*(IN_ROWS/3)+r] = tree[IN_OFFSET+3*(IN_ROWS/3)+r];
    end
  end

  assign sum_row   = tree[TOTAL_ROWS-2];
  assign carry_row = tree[TOTAL_ROWS-1];

endmodule

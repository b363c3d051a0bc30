module bfc_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         read_slot,
  input  logic [3:0]   symbol,
  input  logic         raw_sel,
  input  logic [31:0]  cinv_rdata,
  input  logic [63:0]  raw0_rdata,
  input  logic [63:0]  raw1_rdata,
  input  logic [511:0] gains,
  output logic         cinv_rd,
  output logic [7:0]   cinv_addr,
  output logic         raw_rd,
  output logic [7:0]   raw_addr,
  output logic         wr_en,
  output logic [2:0]   wr_row,
  output logic [63:0]  wr_data0,
  output logic [63:0]  wr_data1,
  output logic         busy,
  output logic         done
);

  logic merge_clk;

  bfc_clock_gate u_root_gate (
    .clk     (clk),
    .en      (start | busy | rst),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  // read sequencer
  logic [8:0] cycle_count;
  logic       issue_active;
  logic [7:0] issue_count;
  logic       request;
  logic [3:0] request_row;
  logic [3:0] request_order;
  logic [3:0] request_column;

  assign request        = issue_active & read_slot & ~start & ~rst;
  assign request_row    = issue_count[3:0];
  assign request_order  = issue_count[7:4];
  assign request_column = {request_order[0], request_order[3:1]};

  assign cinv_rd   = request;
  assign cinv_addr = {request_row, request_column};
  assign raw_rd    = request;
  assign raw_addr  = {symbol, request_row[0], request_row[3:1]};

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      cycle_count  <= '0;
      issue_active <= 1'b0;
      issue_count  <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      done         <= 1'b0;
      cycle_count  <= '0;
      issue_active <= 1'b1;
      issue_count  <= '0;
    end else begin
      busy        <= busy & ~done;
      done        <= busy & (cycle_count == 9'd317);
      cycle_count <= cycle_count + 9'd1;
      if (request) begin
        issue_count  <= issue_count + 8'd1;
        issue_active <= issue_count != 8'd255;
      end
    end
  end

  // read tags down to the operands
  logic       access_valid;
  logic       access_gain;
  logic [3:0] access_row;
  logic [3:0] access_order;
  logic       data_even;
  logic       data_odd;
  logic [2:0] data_pair;
  logic [3:0] data_order;
  logic       pair_valid;
  logic       pair_second;
  logic       operand_load;
  logic       operand_valid;
  logic       mul_valid;
  logic       mul_first;
  logic       mul_last;
  logic [3:0] mul_order;
  logic       prod_valid;
  logic       prod_first;
  logic       prod_last;
  logic [3:0] prod_order;
  logic       sum_done;

  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      access_valid  <= 1'b0;
      access_gain   <= 1'b0;
      data_even     <= 1'b0;
      data_odd      <= 1'b0;
      pair_valid    <= 1'b0;
      pair_second   <= 1'b0;
      operand_load  <= 1'b0;
      operand_valid <= 1'b0;
      mul_valid     <= 1'b0;
      prod_valid    <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      access_valid  <= request;
      access_gain   <= request & (request_row == 4'd15);
      data_even     <= access_valid & ~access_row[0];
      data_odd      <= access_valid & access_row[0];
      pair_valid    <= data_odd;
      pair_second   <= pair_valid;
      operand_load  <= data_odd | pair_valid;
      operand_valid <= operand_load;
      mul_valid     <= operand_valid;
      prod_valid    <= mul_valid;
      sum_done      <= prod_valid & prod_last;
    end
  end

  always_ff @(posedge merge_clk) begin
    access_row   <= request_row;
    access_order <= request_order;
    data_pair    <= access_row[3:1];
    data_order   <= access_order;
  end

  // gain of the column, sampled in the access cycle of its last read
  logic        gain_clk;
  logic [31:0] gain_q;
  logic [3:0]  access_column;

  assign access_column = {access_order[0], access_order[3:1]};

  bfc_clock_gate u_gain_gate (
    .clk     (merge_clk),
    .en      (access_gain | rst),
    .test_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_q <= gains[32*access_column+:32];
  end

  // read data capture
  // an even row brings the beam 0 word of the pair and an odd row the beam 1
  // word, so the pair is complete once the odd read has landed
  logic        even_clk;
  logic        odd_clk;
  logic [47:0] raw_weights;
  logic [31:0] even_coupling;
  logic [47:0] even_weights;
  logic [31:0] odd_coupling;
  logic [47:0] odd_weights;
  logic [23:0] beam0_high;
  logic [2:0]  odd_pair;
  logic [3:0]  odd_order;

  assign raw_weights = raw_sel ? {raw1_rdata[55:32], raw1_rdata[23:0]} : {raw0_rdata[55:32], raw0_rdata[23:0]};

  bfc_clock_gate u_even_gate (
    .clk     (merge_clk),
    .en      (data_even | rst),
    .test_en (scan_en),
    .gclk    (even_clk)
  );

  bfc_clock_gate u_odd_gate (
    .clk     (merge_clk),
    .en      (data_odd | rst),
    .test_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_coupling <= cinv_rdata;
    even_weights  <= raw_weights;
  end

  always_ff @(posedge odd_clk) begin
    odd_coupling <= cinv_rdata;
    odd_weights  <= raw_weights;
    beam0_high   <= even_weights[47:24];
    odd_pair     <= data_pair;
    odd_order    <= data_order;
  end

  // mac operands, even row then odd row of the pair
  logic        operand_clk;
  logic [31:0] operand_coupling;
  logic [23:0] operand_beam0;
  logic [23:0] operand_beam1;
  logic        operand_first;
  logic        operand_last;
  logic [3:0]  operand_order;

  bfc_clock_gate u_operand_gate (
    .clk     (merge_clk),
    .en      (operand_load | rst),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (pair_second) begin
      operand_coupling <= odd_coupling;
      operand_beam0    <= beam0_high;
      operand_beam1    <= odd_weights[47:24];
      operand_first    <= 1'b0;
      operand_last     <= odd_pair == 3'd7;
    end else begin
      operand_coupling <= even_coupling;
      operand_beam0    <= even_weights[23:0];
      operand_beam1    <= odd_weights[23:0];
      operand_first    <= odd_pair == 3'd0;
      operand_last     <= 1'b0;
    end
    operand_order <= odd_order;
  end

  always_ff @(posedge merge_clk) begin
    mul_first  <= operand_first;
    mul_last   <= operand_last;
    mul_order  <= operand_order;
    prod_first <= mul_first;
    prod_last  <= mul_last;
    prod_order <= mul_order;
  end

  // two complex macs sharing the coupling word
  logic [28:0] beam0_prod_re;
  logic [28:0] beam0_prod_im;
  logic [28:0] beam1_prod_re;
  logic [28:0] beam1_prod_im;

  bfc_cmul u_beam0_cmul (
    .clk       (merge_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stage1_en (operand_valid),
    .stage2_en (mul_valid),
    .w_re      (operand_beam0[11:0]),
    .w_im      (operand_beam0[23:12]),
    .x_re      (operand_coupling[15:0]),
    .x_im      (operand_coupling[31:16]),
    .prod_re   (beam0_prod_re),
    .prod_im   (beam0_prod_im)
  );

  bfc_cmul u_beam1_cmul (
    .clk       (merge_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stage1_en (operand_valid),
    .stage2_en (mul_valid),
    .w_re      (operand_beam1[11:0]),
    .w_im      (operand_beam1[23:12]),
    .x_re      (operand_coupling[15:0]),
    .x_im      (operand_coupling[31:16]),
    .prod_re   (beam1_prod_re),
    .prod_im   (beam1_prod_im)
  );

  // column sums, carry-save
  logic        sum_clk;
  logic [32:0] term [4];
  logic [32:0] sum_row [4];
  logic [32:0] carry_row [4];
  logic [32:0] next_sum [4];
  logic [32:0] next_carry [4];
  logic [3:0]  sum_order;

  assign term[0] = {{4{beam0_prod_re[28]}}, beam0_prod_re};
  assign term[1] = {{4{beam0_prod_im[28]}}, beam0_prod_im};
  assign term[2] = {{4{beam1_prod_re[28]}}, beam1_prod_re};
  assign term[3] = {{4{beam1_prod_im[28]}}, beam1_prod_im};

  bfc_clock_gate u_sum_gate (
    .clk     (merge_clk),
    .en      (prod_valid | rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_sum
    bfc_csa #(.WIDTH(33)) u_csa (
      .a     (sum_row[s]),
      .b     (carry_row[s]),
      .c     (term[s]),
      .sum   (next_sum[s]),
      .carry (next_carry[s])
    );

    always_ff @(posedge sum_clk) begin
      sum_row[s]   <= prod_first ? term[s] : next_sum[s];
      carry_row[s] <= prod_first ? 33'd0 : next_carry[s];
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_order <= prod_order;
  end

  // finished column, resolved and held for the gain products
  logic        hold_clk;
  logic [32:0] hold_sum [4];
  logic [3:0]  hold_order;

  bfc_clock_gate u_hold_gate (
    .clk     (merge_clk),
    .en      (sum_done | rst),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int s = 0; s < 4; s++) begin
      hold_sum[s] <= sum_row[s] + carry_row[s];
    end
    hold_order <= sum_order;
  end

  // gain steps, k = {beam, imaginary, second term}
  logic       gain_active;
  logic [2:0] gain_step;

  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      gain_active <= 1'b0;
      gain_step   <= '0;
    end else if (sum_done) begin
      gain_active <= 1'b1;
      gain_step   <= '0;
    end else if (gain_active) begin
      gain_active <= gain_step != 3'd7;
      gain_step   <= gain_step + 3'd1;
    end
  end

  logic        gain_operand_clk;
  logic [32:0] gain_operand_sum;
  logic [15:0] gain_operand_gain;
  logic        gain_operand_negate;
  logic [2:0]  gain_operand_step;
  logic [3:0]  gain_operand_order;

  bfc_clock_gate u_gain_operand_gate (
    .clk     (merge_clk),
    .en      (gain_active | rst),
    .test_en (scan_en),
    .gclk    (gain_operand_clk)
  );

  always_ff @(posedge gain_operand_clk) begin
    gain_operand_sum    <= hold_sum[{gain_step[2], gain_step[0]}];
    gain_operand_gain   <= (gain_step[1] ^ gain_step[0]) ? gain_q[31:16] : gain_q[15:0];
    gain_operand_negate <= ~gain_step[1] & gain_step[0];
    gain_operand_step   <= gain_step;
    gain_operand_order  <= hold_order;
  end

  // gain product
  logic        gain_operand_valid;
  logic        gain_mul_valid;
  logic        gain_prod_first;
  logic        gain_prod_second;
  logic        low_valid;
  logic [2:0]  gain_mul_step;
  logic [3:0]  gain_mul_order;
  logic [2:1]  gain_prod_step;
  logic [3:0]  gain_prod_order;
  logic [49:0] gain_prod;
  logic [7:0]  part_load;
  logic [2:0]  low_part;

  // part p = {beam, column half, imaginary}
  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      gain_operand_valid <= 1'b0;
      gain_mul_valid     <= 1'b0;
      gain_prod_first    <= 1'b0;
      gain_prod_second   <= 1'b0;
      low_valid          <= 1'b0;
      part_load          <= '0;
      wr_en              <= 1'b0;
    end else begin
      gain_operand_valid <= gain_active;
      gain_mul_valid     <= gain_operand_valid;
      gain_prod_first    <= gain_mul_valid & ~gain_mul_step[0];
      gain_prod_second   <= gain_mul_valid & gain_mul_step[0];
      low_valid          <= gain_prod_second;
      for (int p = 0; p < 8; p++) begin
        part_load[p] <= low_valid & (low_part == 3'(p));
      end
      wr_en <= part_load[7];
    end
  end

  always_ff @(posedge merge_clk) begin
    gain_mul_step   <= gain_operand_step;
    gain_mul_order  <= gain_operand_order;
    gain_prod_step  <= gain_mul_step[2:1];
    gain_prod_order <= gain_mul_order;
  end

  bfc_gain_mul u_gain_mul (
    .clk       (merge_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .stage1_en (gain_operand_valid),
    .stage2_en (gain_mul_valid),
    .sum       (gain_operand_sum),
    .gain      (gain_operand_gain),
    .negate    (gain_operand_negate),
    .product   (gain_prod)
  );

  // effective weight part, sum of two gain products
  // the add is split over two stages at the rounding point, because this
  // path has cycles to spare and a 50-bit add does not fit one
  logic        first_clk;
  logic        low_clk;
  logic        weight_sum_clk;
  logic [49:0] first_prod;
  logic [28:0] low_sum;
  logic [21:0] high_first;
  logic [21:0] high_second;
  logic [2:0]  low_row;
  logic [49:0] weight_sum;
  logic [2:0]  weight_sum_row;

  bfc_clock_gate u_first_gate (
    .clk     (merge_clk),
    .en      (gain_prod_first | rst),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  bfc_clock_gate u_low_gate (
    .clk     (merge_clk),
    .en      (gain_prod_second | rst),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  bfc_clock_gate u_weight_sum_gate (
    .clk     (merge_clk),
    .en      (low_valid | rst),
    .test_en (scan_en),
    .gclk    (weight_sum_clk)
  );

  always_ff @(posedge first_clk) begin
    first_prod <= gain_prod;
  end

  always_ff @(posedge low_clk) begin
    low_sum     <= {1'b0, first_prod[27:0]} + {1'b0, gain_prod[27:0]};
    high_first  <= first_prod[49:28];
    high_second <= gain_prod[49:28];
    low_part    <= {gain_prod_step[2], gain_prod_order[0], gain_prod_step[1]};
    low_row     <= gain_prod_order[3:1];
  end

  always_ff @(posedge weight_sum_clk) begin
    weight_sum     <= {high_first + high_second + 22'(low_sum[28]), low_sum[27:0]};
    weight_sum_row <= low_row;
  end

  // rounding into the row buffer
  logic [11:0] weight_rounded;
  logic [11:0] row_part [8];

  bfc_round #(.IN_WIDTH(50), .DROP(28), .OUT_WIDTH(12)) u_round (
    .value   (weight_sum),
    .rounded (weight_rounded)
  );

  for (genvar p = 0; p < 8; p++) begin : g_part
    logic part_clk;

    bfc_clock_gate u_part_gate (
      .clk     (merge_clk),
      .en      (part_load[p] | rst),
      .test_en (scan_en),
      .gclk    (part_clk)
    );

    logic [11:0] part_q;

    always_ff @(posedge part_clk) begin
      part_q <= weight_rounded;
    end

    assign row_part[p] = part_q;
  end

  always_ff @(posedge merge_clk) begin
    wr_row <= weight_sum_row;
  end

  // shadow bank rows, antenna 8+k high and antenna k low
  assign wr_data0 = {8'd0, row_part[3], row_part[2], 8'd0, row_part[1], row_part[0]};
  assign wr_data1 = {8'd0, row_part[7], row_part[6], 8'd0, row_part[5], row_part[4]};

endmodule

module bfc_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         read_slot,
  input  logic [3:0]   symbol,
  input  logic [31:0]  cinv_rdata,
  input  logic [63:0]  raw_rdata,
  input  logic [511:0] gains,
  output logic         cinv_rd,
  output logic [7:0]   cinv_addr,
  output logic         raw_rd,
  output logic [7:0]   raw_addr,
  output logic         wr_en,
  output logic [3:0]   wr_row,
  output logic [63:0]  wr_data0,
  output logic [63:0]  wr_data1,
  output logic         busy,
  output logic         done
);

  localparam int BEAMS = 3;

  logic merge_clk;

  bfc_clock_gate u_root_gate (
    .clk     (clk),
    .en      (start | busy | rst),
    .test_en (scan_en),
    .gclk    (merge_clk)
  );

  // read sequencer, 18 raw words then 256 coupling words
  logic [8:0] cycle_count;
  logic       issue_active;
  logic       preload;
  logic [7:0] issue_count;
  logic       request;
  logic [3:0] request_row;
  logic [3:0] request_order;
  logic [3:0] request_column;

  assign request        = issue_active & read_slot & ~start & ~rst;
  assign request_row    = issue_count[3:0];
  assign request_order  = issue_count[7:4];
  assign request_column = {request_order[0], request_order[3:1]};

  // raw word 18 * symbol + n
  assign raw_rd    = request & preload;
  assign raw_addr  = {symbol, 4'd0} + {3'd0, symbol, 1'b0} + {3'd0, issue_count[4:0]};
  assign cinv_rd   = request & ~preload;
  assign cinv_addr = {request_row, request_column};

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      busy         <= 1'b0;
      done         <= 1'b0;
      cycle_count  <= '0;
      issue_active <= 1'b0;
      preload      <= 1'b0;
      issue_count  <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      done         <= 1'b0;
      cycle_count  <= '0;
      issue_active <= 1'b1;
      preload      <= 1'b1;
      issue_count  <= '0;
    end else begin
      busy        <= busy & ~done;
      done        <= busy & (cycle_count == 9'd349);
      cycle_count <= cycle_count + 9'd1;
      if (request) begin
        if (preload) begin
          preload     <= issue_count != 8'd17;
          issue_count <= (issue_count == 8'd17) ? 8'd0 : issue_count + 8'd1;
        end else begin
          issue_active <= issue_count != 8'd255;
          issue_count  <= issue_count + 8'd1;
        end
      end
    end
  end

  // read tags down to the operands
  logic        access_valid;
  logic        access_raw;
  logic        access_gain;
  logic [3:0]  access_row;
  logic [3:0]  access_order;
  logic        data_valid;
  logic        data_raw;
  logic [15:0] data_pick;
  logic [3:0]  data_order;
  logic        operand_valid;
  logic        mul_valid;
  logic        prod_valid;
  logic        prod_first;
  logic        prod_last;
  logic        sum_done;

  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      access_valid  <= 1'b0;
      access_raw    <= 1'b0;
      access_gain   <= 1'b0;
      data_valid    <= 1'b0;
      data_raw      <= 1'b0;
      operand_valid <= 1'b0;
      mul_valid     <= 1'b0;
      prod_valid    <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      access_valid  <= cinv_rd;
      access_raw    <= raw_rd;
      access_gain   <= cinv_rd & (request_row == 4'd15);
      data_valid    <= access_valid;
      data_raw      <= access_raw;
      operand_valid <= data_valid;
      mul_valid     <= operand_valid;
      prod_valid    <= mul_valid;
      sum_done      <= prod_valid & prod_last;
    end
  end

  // the row travels one-hot from here, to keep the weight select shallow
  always_ff @(posedge merge_clk) begin
    access_row   <= request_row;
    access_order <= request_order;
    data_pick    <= 16'd1 << access_row;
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

  // raw weights {R_2, R_1, R_0}, one store word per read, first word lowest
  logic          weights_clk;
  logic [1151:0] raw_weights;
  logic [383:0]  beam_weights [BEAMS];

  bfc_clock_gate u_weights_gate (
    .clk     (merge_clk),
    .en      (data_raw | rst),
    .test_en (scan_en),
    .gclk    (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    raw_weights <= {raw_rdata, raw_weights[1151:64]};
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam_weights
    assign beam_weights[b] = raw_weights[384*b+:384];
  end

  // mac operands, the coupling word and w[b][i] of every beam
  logic [23:0] picked_weight [BEAMS];
  logic        operand_first;
  logic        operand_last;
  logic [3:0]  operand_order;
  logic        mul_first;
  logic        mul_last;
  logic [3:0]  mul_order;
  logic [3:0]  prod_order;

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      picked_weight[b] = '0;
      for (int i = 0; i < 16; i++) begin
        picked_weight[b] = picked_weight[b] | (beam_weights[b][24*i+:24] & {24{data_pick[i]}});
      end
    end
  end

  always_ff @(posedge merge_clk) begin
    operand_first <= data_pick[0];
    operand_last  <= data_pick[15];
    operand_order <= data_order;
    mul_first     <= operand_first;
    mul_last      <= operand_last;
    mul_order     <= operand_order;
    prod_first    <= mul_first;
    prod_last     <= mul_last;
    prod_order    <= mul_order;
  end

  // three complex macs sharing the coupling word, each with its own
  // operand copy
  logic [28:0] prod_re [BEAMS];
  logic [28:0] prod_im [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    bfc_cmul u_cmul (
      .clk        (merge_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .operand_en (data_valid),
      .stage1_en  (operand_valid),
      .stage2_en  (mul_valid),
      .w_re       (picked_weight[b][11:0]),
      .w_im       (picked_weight[b][23:12]),
      .x_re       (cinv_rdata[15:0]),
      .x_im       (cinv_rdata[31:16]),
      .prod_re    (prod_re[b]),
      .prod_im    (prod_im[b])
    );
  end

  // column sums, s = 2 * beam + imaginary
  logic        sum_clk;
  logic [32:0] term [2*BEAMS];
  logic [32:0] column_sum [2*BEAMS];
  logic [3:0]  sum_order;

  for (genvar b = 0; b < BEAMS; b++) begin : g_term
    assign term[2*b]   = {{4{prod_re[b][28]}}, prod_re[b]};
    assign term[2*b+1] = {{4{prod_im[b][28]}}, prod_im[b]};
  end

  bfc_clock_gate u_sum_gate (
    .clk     (merge_clk),
    .en      (prod_valid | rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int s = 0; s < 2 * BEAMS; s++) begin
      column_sum[s] <= prod_first ? term[s] : column_sum[s] + term[s];
    end
    sum_order <= prod_order;
  end

  // finished column and its gain, held for the gain products
  logic        hold_clk;
  logic [32:0] hold_sum [2*BEAMS];
  logic [31:0] hold_gain;
  logic [3:0]  hold_order;

  bfc_clock_gate u_hold_gate (
    .clk     (merge_clk),
    .en      (sum_done | rst),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int s = 0; s < 2 * BEAMS; s++) begin
      hold_sum[s] <= column_sum[s];
    end
    hold_gain  <= gain_q;
    hold_order <= sum_order;
  end

  // gain steps, step = {beam, imaginary, second term}
  logic       gain_active;
  logic [3:0] gain_step;

  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      gain_active <= 1'b0;
      gain_step   <= '0;
    end else if (sum_done) begin
      gain_active <= 1'b1;
      gain_step   <= '0;
    end else if (gain_active) begin
      gain_active <= gain_step != 4'd11;
      gain_step   <= gain_step + 4'd1;
    end
  end

  logic        gain_operand_clk;
  logic [32:0] gain_operand_sum;
  logic [15:0] gain_operand_gain;
  logic        gain_operand_negate;
  logic [3:0]  gain_operand_step;
  logic [3:0]  gain_operand_order;

  bfc_clock_gate u_gain_operand_gate (
    .clk     (merge_clk),
    .en      (gain_active | rst),
    .test_en (scan_en),
    .gclk    (gain_operand_clk)
  );

  always_ff @(posedge gain_operand_clk) begin
    gain_operand_sum    <= hold_sum[{gain_step[3:2], gain_step[0]}];
    gain_operand_gain   <= (gain_step[1] ^ gain_step[0]) ? hold_gain[31:16] : hold_gain[15:0];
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
  logic [3:0]  gain_mul_step;
  logic [3:0]  gain_mul_order;
  logic [3:1]  gain_prod_step;
  logic [3:0]  gain_prod_order;
  logic [49:0] gain_prod;
  logic [11:0] part_load;
  logic [3:0]  low_part;
  logic        row_write;
  logic        extra_write;
  logic [2:0]  write_row;

  // part p = {beam, column half, imaginary}
  always_ff @(posedge merge_clk) begin
    if (rst | start) begin
      gain_operand_valid <= 1'b0;
      gain_mul_valid     <= 1'b0;
      gain_prod_first    <= 1'b0;
      gain_prod_second   <= 1'b0;
      low_valid          <= 1'b0;
      part_load          <= '0;
      row_write          <= 1'b0;
      extra_write        <= 1'b0;
    end else begin
      gain_operand_valid <= gain_active;
      gain_mul_valid     <= gain_operand_valid;
      gain_prod_first    <= gain_mul_valid & ~gain_mul_step[0];
      gain_prod_second   <= gain_mul_valid & gain_mul_step[0];
      low_valid          <= gain_prod_second;
      for (int p = 0; p < 12; p++) begin
        part_load[p] <= low_valid & (low_part == 4'(p));
      end
      row_write   <= part_load[11];
      extra_write <= row_write & (write_row == 3'd7);
    end
  end

  always_ff @(posedge merge_clk) begin
    gain_mul_step   <= gain_operand_step;
    gain_mul_order  <= gain_operand_order;
    gain_prod_step  <= gain_mul_step[3:1];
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
    low_part    <= {gain_prod_step[3:2], gain_prod_order[0], gain_prod_step[1]};
    low_row     <= gain_prod_order[3:1];
  end

  always_ff @(posedge weight_sum_clk) begin
    weight_sum     <= {high_first + high_second + 22'(low_sum[28]), low_sum[27:0]};
    weight_sum_row <= low_row;
  end

  // rounding into the row buffer
  logic [11:0] weight_rounded;
  logic [11:0] part [12];

  bfc_round #(.IN_WIDTH(50), .DROP(28), .OUT_WIDTH(12)) u_round (
    .value   (weight_sum),
    .rounded (weight_rounded)
  );

  for (genvar p = 0; p < 12; p++) begin : g_part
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

    assign part[p] = part_q;
  end

  // row k words, E_k = {w[2][8+k], w[2][k]}
  logic [47:0] beam2_pair;
  logic [63:0] row_word0;
  logic [63:0] row_word1;

  always_ff @(posedge merge_clk) begin
    write_row <= weight_sum_row;
  end

  assign beam2_pair = {part[11], part[10], part[9], part[8]};
  assign row_word0  = {beam2_pair[15:8], part[3], part[2], beam2_pair[7:0], part[1], part[0]};
  assign row_word1  = {beam2_pair[31:24], part[7], part[6], beam2_pair[23:16], part[5], part[4]};

  // row 8 collects E_k[47:32] of rows 0 to 7, row 0 lowest
  logic         extra_clk;
  logic [127:0] extra_row;

  bfc_clock_gate u_extra_gate (
    .clk     (merge_clk),
    .en      (row_write | rst),
    .test_en (scan_en),
    .gclk    (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_row <= {beam2_pair[47:32], extra_row[127:16]};
  end

  // shadow bank write request
  assign wr_en    = row_write | extra_write;
  assign wr_row   = extra_write ? 4'd8 : {1'b0, write_row};
  assign wr_data0 = extra_write ? extra_row[63:0] : row_word0;
  assign wr_data1 = extra_write ? extra_row[127:64] : row_word1;

endmodule

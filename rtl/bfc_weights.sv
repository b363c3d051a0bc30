module bfc_weights (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [2:0]    rd_beams,
  input  logic          rd_bank,
  input  logic [2:0]    rd_row,
  input  logic          bank_sel,
  input  logic          swap,
  input  logic          wr_en,
  input  logic [3:0]    wr_row,
  input  logic [63:0]   wr_data0,
  input  logic [63:0]   wr_data1,
  input  logic [2:0]    sel_load,
  input  logic          sel_bank,
  input  logic [2:0]    lane_step,
  input  logic          lane_bank,
  output logic [143:0]  weight
);

  logic [3:0]   req;
  logic [3:0]   we;
  logic [6:0]   addr [4];
  logic [63:0]  rdata [4];
  logic [1:0]   extra_rd;
  logic         extra_clk;
  logic [1:0]   extra_access_q;
  logic [1:0]   extra_load_q;
  logic         extra0_clk;
  logic         extra1_clk;
  logic [127:0] extra0_q;
  logic [127:0] extra1_q;
  logic [127:0] extra;
  logic [63:0]  word_a;
  logic [63:0]  word_b;
  logic [2:0]   select_clk;
  logic [47:0]  beam0_q;
  logic [47:0]  beam1_q;
  logic [31:0]  beam2_q;
  logic [15:0]  beam2_extra;

  // row 8 of the bank that becomes active, read only when the swap happens
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      extra_rd[bank] = swap & (bank_sel != bank[0]);
    end
  end

  // requests per macro (2 * bank + half), _a serves beams 0 and 2, _b beams 1 and 2
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        we[2 * bank + half] = wr_en & (bank_sel != bank[0]);
        req[2 * bank + half] = we[2 * bank + half] | extra_rd[bank]
                             | ((rd_beams[half] | rd_beams[2]) & (rd_bank == bank[0]));
        if (we[2 * bank + half])
          addr[2 * bank + half] = {3'd0, wr_row};
        else if (extra_rd[bank])
          addr[2 * bank + half] = 7'd8;
        else
          addr[2 * bank + half] = {4'd0, rd_row};
      end
    end
  end

  bfc_sram_128x64 u_weff0_a (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .req     (req[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wr_data0),
    .rdata   (rdata[0])
  );

  bfc_sram_128x64 u_weff0_b (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .req     (req[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wr_data1),
    .rdata   (rdata[1])
  );

  bfc_sram_128x64 u_weff1_a (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .req     (req[2]),
    .we      (we[2]),
    .addr    (addr[2]),
    .wdata   (wr_data0),
    .rdata   (rdata[2])
  );

  bfc_sram_128x64 u_weff1_b (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .req     (req[3]),
    .we      (we[3]),
    .addr    (addr[3]),
    .wdata   (wr_data1),
    .rdata   (rdata[3])
  );

  // row-8 read pipeline
  bfc_clock_gate u_extra_gate (
    .clk     (clk),
    .en      (swap | (extra_access_q != 2'd0) | (extra_load_q != 2'd0) | rst),
    .test_en (scan_en),
    .gclk    (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    if (rst) begin
      extra_access_q <= 2'd0;
      extra_load_q <= 2'd0;
    end else begin
      extra_access_q <= extra_rd;
      extra_load_q <= extra_access_q;
    end
  end

  // each bank loads from its own macros, ahead of the bank select, and keeps
  // its value through a reset
  bfc_clock_gate u_extra0_gate (
    .clk     (clk),
    .en      (extra_load_q[0]),
    .test_en (scan_en),
    .gclk    (extra0_clk)
  );

  always_ff @(posedge extra0_clk) begin
    extra0_q <= {rdata[1], rdata[0]};
  end

  bfc_clock_gate u_extra1_gate (
    .clk     (clk),
    .en      (extra_load_q[1]),
    .test_en (scan_en),
    .gclk    (extra1_clk)
  );

  always_ff @(posedge extra1_clk) begin
    extra1_q <= {rdata[3], rdata[2]};
  end

  // macro-side register of the tagged bank
  assign word_a = sel_bank ? rdata[2] : rdata[0];
  assign word_b = sel_bank ? rdata[3] : rdata[1];

  for (genvar beam = 0; beam < 3; beam++) begin : g_select
    bfc_clock_gate u_select_gate (
      .clk     (clk),
      .en      (sel_load[beam] | rst),
      .test_en (scan_en),
      .gclk    (select_clk[beam])
    );
  end

  always_ff @(posedge select_clk[0]) begin
    beam0_q <= {word_a[55:32], word_a[23:0]};
  end

  always_ff @(posedge select_clk[1]) begin
    beam1_q <= {word_b[55:32], word_b[23:0]};
  end

  always_ff @(posedge select_clk[2]) begin
    beam2_q <= {word_b[63:56], word_b[31:24], word_a[63:56], word_a[31:24]};
  end

  // lane weights, antenna k low and 8+k high
  // the top 16 bits of beam 2 antenna 8+k come from the row-8 register of the
  // frame's bank, selected in the lane load cycle by the lanes' own step and bank
  assign extra = lane_bank ? extra1_q : extra0_q;
  assign beam2_extra = extra[16 * lane_step +: 16];

  assign weight = {beam2_extra, beam2_q, beam1_q, beam0_q};

endmodule

module bfc_weights #(
  parameter int BEAMS = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [BEAMS-1:0]    rd_beams,
  input  logic                rd_bank,
  input  logic [2:0]          rd_row,
  input  logic                bank_sel,
  input  logic                wr_en,
  input  logic [2:0]          wr_row,
  input  logic [63:0]         wr_data0,
  input  logic [63:0]         wr_data1,
  input  logic [BEAMS-1:0]    sel_load,
  input  logic                sel_bank,
  output logic [48*BEAMS-1:0] weight
);

  logic [3:0]  req;
  logic [3:0]  we;
  logic [6:0]  addr [4];
  logic [63:0] rdata [4];

  // requests per macro (2 * bank + beam)
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int beam = 0; beam < 2; beam++) begin
        we[2 * bank + beam] = wr_en & (bank_sel != bank[0]);
        req[2 * bank + beam] = we[2 * bank + beam] | (rd_beams[beam] & (rd_bank == bank[0]));
        addr[2 * bank + beam] = {4'd0, we[2 * bank + beam] ? wr_row : rd_row};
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

  // macro-side register, antenna k in the low half, 8+k in the high half
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
    logic        select_clk;
    logic [63:0] word;
    logic [47:0] weight_q;

    bfc_clock_gate u_select_gate (
      .clk     (clk),
      .en      (sel_load[beam] | rst),
      .test_en (scan_en),
      .gclk    (select_clk)
    );

    assign word = sel_bank ? rdata[2 + beam] : rdata[beam];

    always_ff @(posedge select_clk) begin
      weight_q <= {word[55:32], word[23:0]};
    end

    assign weight[48 * beam +: 48] = weight_q;
  end

endmodule

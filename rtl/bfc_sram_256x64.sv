module bfc_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        macro_clk;

  bfc_sram_request #(
    .ADDR_BITS (8),
    .DATA_BITS (64)
  ) u_request (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .req_q     (req_q),
    .we_q      (we_q),
    .addr_q    (addr_q),
    .wdata_q   (wdata_q),
    .macro_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (req_q)
  );

endmodule

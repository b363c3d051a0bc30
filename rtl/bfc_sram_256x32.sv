module bfc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        macro_clk;

  bfc_sram_request #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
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

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (req_q)
  );

endmodule

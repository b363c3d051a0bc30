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
  logic        request_clk;
  logic        write_clk;
  logic        macro_clk;

  // request registers
  bfc_clock_gate u_request_gate (
    .clk     (clk),
    .en      (req | rst),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  bfc_clock_gate u_write_gate (
    .clk     (clk),
    .en      ((req & we) | rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      req_q <= 1'b0;
    else
      req_q <= req;
  end

  always_ff @(posedge request_clk) begin
    we_q <= we;
    addr_q <= addr;
  end

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  // macro clocked only in its access cycle
  bfc_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (req_q | rst),
    .test_en (scan_en),
    .gclk    (macro_clk)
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

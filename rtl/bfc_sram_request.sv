module bfc_sram_request #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst,
  input  logic                 req,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic                 req_q,
  output logic                 we_q,
  output logic [ADDR_BITS-1:0] addr_q,
  output logic [DATA_BITS-1:0] wdata_q,
  output logic                 macro_clk
);

  logic request_clk;
  logic write_clk;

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

endmodule

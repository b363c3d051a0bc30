`timescale 1ns/1ps
module bfc_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_sym;
  logic [63:0] in_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic out_valid;
  logic out_sym;
  logic out_err;
  logic [63:0] out_data;
  logic [7:0] scan_out;

  bfc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_sym   (in_sym),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_sym  (out_sym),
    .out_data (out_data),
    .out_err  (out_err),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.4521 clk = ~clk;

  string name;
  int file;
  int cycles;
  int limit;
  int unknown;
  logic [67:0] word;
  string line;

  // control outputs must be known from the cycle after reset has acted
  initial begin
    if (!$value$plusargs("stim=%s", name))
      name = "tests/cases/reset.stim";
    if (!$value$plusargs("cycles=%d", limit))
      limit = 3000;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("XCHECK FAIL cannot open %s", name);
      $finish;
    end
    rst_n = 1'b0;
    in_valid = 1'bx;
    in_sym = 1'bx;
    in_data = 'x;
    cycles = 0;
    unknown = 0;
    while (cycles < limit && !$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 17 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", word));
      @(negedge clk);
      rst_n = word[66];
      in_valid = word[65];
      in_sym = word[64];
      in_data = word[63:0];
      if (!in_valid) begin
        in_sym = 1'bx;
        in_data = 'x;
      end
      if (cycles >= 3 && $isunknown({out_valid, out_sym, out_err, scan_out})) begin
        if (unknown < 10)
          $display("unknown control output in cycle %0d: valid %b sym %b err %b scan_out %b", cycles, out_valid, out_sym, out_err, scan_out);
        unknown = unknown + 1;
      end
      cycles = cycles + 1;
    end
    if (cycles < 100) begin
      $display("XCHECK FAIL only %0d cycles read from %s", cycles, name);
      $finish;
    end
    if (unknown != 0)
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    else
      $display("XCHECK PASS %0d cycles, no unknown control output after reset", cycles);
    $finish;
  end

endmodule

`timescale 1ns/1ps
module bfc_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bfc dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .in_valid (1'b0),
    .in_sym   (1'b0),
    .in_data  (64'd0),
    .out_valid(),
    .out_sym  (),
    .out_data (),
    .out_err  (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int flops;
  int limit;
  int length [CHAINS];
  logic settled [CHAINS];
  logic [CHAINS-1:0] sent [$];
  int errors = 0;
  int total = 0;
  int shortest;
  int longest;
  logic [CHAINS-1:0] word;
  logic expected;

  // scan_in changes and scan_out is sampled at the falling edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("SCAN FLUSH FAIL no scan flop count (+flops=N)");
      $finish;
    end
    limit = flops / CHAINS + 16;
    @(negedge clk);

    // flush zeros, then one marker bit gives each chain's length and inversion
    repeat (limit) shift('0);
    for (int c = 0; c < CHAINS; c++) begin
      settled[c] = scan_out[c];
      length[c] = -1;
    end
    shift('1);
    for (int cycle = 1; cycle <= limit; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        if (length[c] < 0 && scan_out[c] !== settled[c])
          length[c] = cycle;
      shift('0);
    end

    shortest = limit;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, scan_out settles at %b", c, length[c], settled[c]);
      if (length[c] < 0 || settled[c] !== 1'(length[c] % 2)) begin
        $display("  chain %0d gives no marker or a wrong inversion", c);
        errors++;
      end
      total += length[c];
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
    end
    if (total != flops || longest - shortest > 1) begin
      $display("  chains hold %0d flops (netlist %0d), lengths %0d to %0d", total, flops, shortest, longest);
      errors++;
    end

    // a different random pattern in every chain, checked bit by bit at its scan_out
    if (errors == 0) begin
      for (int cycle = 0; cycle < PATTERN + longest; cycle++) begin
        logic [CHAINS-1:0] bits;
        bits = $urandom;
        sent.push_back(bits);
        for (int c = 0; c < CHAINS; c++) begin
          if (cycle >= length[c] && cycle < PATTERN + length[c]) begin
            word = sent[cycle - length[c]];
            expected = word[c] ^ 1'(length[c] % 2);
            if (scan_out[c] !== expected) begin
              if (errors < 10)
                $display("  chain %0d bit %0d: scan_out %b, expected %b", c, cycle - length[c], scan_out[c], expected);
              errors++;
            end
          end
        end
        shift(bits);
      end
    end

    if (errors == 0)
      $display("SCAN FLUSH PASS %0d chains, %0d flops, %0d pattern bits each", CHAINS, total, PATTERN);
    else
      $display("SCAN FLUSH FAIL %0d errors", errors);
    $finish;
  end

endmodule

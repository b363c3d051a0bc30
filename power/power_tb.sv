`timescale 1ps/1ps

module power_tb;

  bfc_tb bench ();

  string dump_file;
  int first_cycle;
  int last_cycle;

  // edge n starts cycle n, as in the bench
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file))
      $fatal(1, "no +power_vcd given");
    if (!$value$plusargs("power_from=%d", first_cycle) || !$value$plusargs("power_to=%d", last_cycle))
      $fatal(1, "no +power_from and +power_to given");
    if (last_cycle <= first_cycle)
      $fatal(1, "empty power window");

    repeat (first_cycle + 1) @(posedge bench.dut.clk);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("power window from cycle %0d at %0t ps", first_cycle, $time);

    repeat (last_cycle - first_cycle) @(posedge bench.dut.clk);
    $display("power window to cycle %0d at %0t ps", last_cycle, $time);
  end

endmodule

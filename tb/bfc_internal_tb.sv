`timescale 1ns/1ps

// this bench names signals inside the RTL, which the sign-off allows in no bench of its own, so it
// wraps the sign-off bench unchanged and runs on the RTL alone
module bfc_internal_tb;

  localparam int LANES = 6;
  localparam int BEAMS = 3;
  localparam int REPORT_LIMIT = 10;
  localparam int RESET_GATES = 12;
  localparam string RESET_GATE_NAMES[RESET_GATES] = '{
    "u_cfg.u_parser_gate", "u_cfg.u_gain_wr_gate", "u_ctrl.u_symbol_gate", "u_ctrl.u_pipe_gate",
    "u_merge.u_root_gate", "u_weights.u_extra_gate", "g_lane[0].u_lane.u_root_gate", "g_lane[1].u_lane.u_root_gate",
    "g_lane[2].u_lane.u_root_gate", "g_lane[3].u_lane.u_root_gate", "g_lane[4].u_lane.u_root_gate",
    "g_lane[5].u_lane.u_root_gate"};

  bfc_tb bench ();

  typedef struct {
    int first;
    int last;
    int bank;
    int count;
    int seen;
  } window_t;

  typedef struct {
    int row;
    logic [63:0] data_a;
    logic [63:0] unknown_a;
    logic [63:0] data_b;
    logic [63:0] unknown_b;
  } write_t;

  string test = "";
  bit loaded = 0;
  int violations = 0;

  bit [BEAMS-1:0] step_beams[int];
  bit frame_step[int];
  bit merge_load[int];
  window_t windows[$];
  write_t writes[$];
  int write_base[$];

  int lane_edge[LANES];
  int merge_edge[BEAMS];
  int gain_edge = -1;

  int lane_idle_ninth = 0;
  int lane_idle_disabled = 0;
  int lane_idle_none = 0;
  int lane_loads = 0;
  int merge_idle_outside = 0;
  int merge_idle_inside = 0;
  int merge_loads = 0;
  int gain_idle = 0;
  int reset_cycles = 0;
  int writes_compared = 0;
  int writes_undefined = 0;
  int current = 0;

  function automatic void violation(input string rule, input string text);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("internal: %s: %s", rule, text);
  endfunction

  function automatic bit read_expectations(input string path);
    int fd;
    int number;
    string text;
    string kind;
    int a;
    int b;
    int c;
    int d;
    write_t entry;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("internal: cannot open %s", path);
      return 0;
    end
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      if (text.len() <= 1 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if ($sscanf(text, "%s", kind) != 1) begin
        $display("internal: %s line %0d cannot be read", path, number);
        $fclose(fd);
        return 0;
      end
      if (kind == "steps" && $sscanf(text, "steps %d %d %d", a, b, c) == 3) begin
        for (int k = 0; k < c; k++) begin
          step_beams[b + k] = a[BEAMS-1:0];
          frame_step[b + k] = 1;
        end
      end
      else if (kind == "loads" && $sscanf(text, "loads %d %d", a, b) == 2) begin
        for (int k = 0; k < b; k++)
          merge_load[a + k] = 1;
      end
      else if (kind == "merge" && $sscanf(text, "merge %d %d %d %d", a, b, c, d) == 4) begin
        windows.push_back('{first: a, last: b, bank: c, count: d, seen: 0});
        write_base.push_back(writes.size());
      end
      else if (kind == "write" && windows.size() != 0
               && $sscanf(text, "write %d %h %h %h %h", entry.row, entry.data_a, entry.unknown_a,
                          entry.data_b, entry.unknown_b) == 5) begin
        writes.push_back(entry);
      end
      else begin
        $display("internal: %s line %0d cannot be read", path, number);
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    foreach (windows[index])
      if (index + 1 < windows.size() ? write_base[index + 1] - write_base[index] != windows[index].count
                                     : writes.size() - write_base[index] != windows[index].count) begin
        $display("internal: %s gives a merge from cycle %0d a wrong number of writes", path, windows[index].first);
        return 0;
      end
    return 1;
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      lane_edge[lane] = -1;
    for (int beam = 0; beam < BEAMS; beam++)
      merge_edge[beam] = -1;
    if (!$value$plusargs("test=%s", test))
      $display("internal: no +test given");
    else
      loaded = read_expectations({"tests/cases/", test, ".internal"});
  end

  // rst_q of cycle t
  function automatic bit reset_in(input int t);
    if (t < 1 || t > bench.stimulus.size())
      return 1;
    return !bench.stimulus[t - 1][66];
  endfunction

  function automatic bit in_merge(input int t);
    foreach (windows[index])
      if (windows[index].first - 2 <= t && t <= windows[index].last)
        return 1;
    return 0;
  endfunction

  // operand register clocks
  // an edge while bench.cycle is p loads at the end of cycle p-1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge bench.dut.g_lane[lane].u_lane.u_cmul.operand_clk)
      lane_edge[lane] = bench.cycle;
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
    always @(posedge bench.dut.u_merge.g_beam[beam].u_cmul.operand_clk)
      merge_edge[beam] = bench.cycle;
  end

  always @(posedge bench.dut.u_merge.gain_operand_clk)
    gain_edge = bench.cycle;

  // lane operands in idle cycles
  task automatic check_lanes(input int p);
    int t;
    bit step;
    string kind;

    t = p - 1;
    if (reset_in(t))
      return;
    step = frame_step.exists(t);
    for (int lane = 0; lane < LANES; lane++) begin
      if (step && step_beams[t][lane / 2]) begin
        lane_loads += lane_edge[lane] == p;
        continue;
      end
      if (step) begin
        kind = "disabled beam";
        lane_idle_disabled++;
      end
      else if (frame_step.exists(t - 1) && frame_step.exists(t + 1)) begin
        kind = "ninth slot";
        lane_idle_ninth++;
      end
      else begin
        kind = "no frame";
        lane_idle_none++;
      end
      if (lane_edge[lane] == p)
        violation("lane operands", $sformatf("lane %0d loaded its operands at the end of cycle %0d (%s)",
                                             lane, t, kind));
    end
  endtask

  // merge operands in idle cycles
  task automatic check_merge(input int p);
    int t;
    bit merging;

    t = p - 1;
    if (reset_in(t))
      return;
    merging = in_merge(t);
    if (!merging)
      gain_idle++;
    if (!merging && gain_edge == p)
      violation("gain operands", $sformatf("the gain multiplier loaded its operands at the end of cycle %0d, outside a merge", t));
    if (merge_load.exists(t)) begin
      for (int beam = 0; beam < BEAMS; beam++)
        merge_loads += merge_edge[beam] == p;
      return;
    end
    if (merging)
      merge_idle_inside += BEAMS;
    else
      merge_idle_outside += BEAMS;
    for (int beam = 0; beam < BEAMS; beam++)
      if (merge_edge[beam] == p)
        violation("merge operands", $sformatf("beam %0d of the merge loaded its operands at the end of cycle %0d (%s)",
                                              beam, t, merging ? "no coupling data" : "no merge"));
  endtask

  // gates over reset registers
  task automatic check_reset_gates(input int p);
    bit open[RESET_GATES];

    if (!reset_in(p))
      return;
    open = '{bench.dut.u_cfg.u_parser_gate.en, bench.dut.u_cfg.u_gain_wr_gate.en,
             bench.dut.u_ctrl.u_symbol_gate.en, bench.dut.u_ctrl.u_pipe_gate.en,
             bench.dut.u_merge.u_root_gate.en, bench.dut.u_weights.u_extra_gate.en,
             bench.dut.g_lane[0].u_lane.u_root_gate.en, bench.dut.g_lane[1].u_lane.u_root_gate.en,
             bench.dut.g_lane[2].u_lane.u_root_gate.en, bench.dut.g_lane[3].u_lane.u_root_gate.en,
             bench.dut.g_lane[4].u_lane.u_root_gate.en, bench.dut.g_lane[5].u_lane.u_root_gate.en};
    reset_cycles++;
    foreach (open[gate])
      if (!open[gate])
        violation("reset gates", $sformatf("%s is closed in cycle %0d, with rst_q high", RESET_GATE_NAMES[gate], p));
  endtask

  // shadow-bank writes
  task automatic check_writes(input int p);
    bit [3:0] we;
    logic [6:0] addr[4];
    logic [63:0] data[4];
    int bank;
    int index;
    write_t expected;

    we = {bench.dut.u_weights.u_weff1_b.u_macro.ce_in & bench.dut.u_weights.u_weff1_b.u_macro.we_in,
          bench.dut.u_weights.u_weff1_a.u_macro.ce_in & bench.dut.u_weights.u_weff1_a.u_macro.we_in,
          bench.dut.u_weights.u_weff0_b.u_macro.ce_in & bench.dut.u_weights.u_weff0_b.u_macro.we_in,
          bench.dut.u_weights.u_weff0_a.u_macro.ce_in & bench.dut.u_weights.u_weff0_a.u_macro.we_in};
    if (we == 4'b0000)
      return;
    addr = '{bench.dut.u_weights.u_weff0_a.u_macro.addr_in, bench.dut.u_weights.u_weff0_b.u_macro.addr_in,
             bench.dut.u_weights.u_weff1_a.u_macro.addr_in, bench.dut.u_weights.u_weff1_b.u_macro.addr_in};
    data = '{bench.dut.u_weights.u_weff0_a.u_macro.wd_in, bench.dut.u_weights.u_weff0_b.u_macro.wd_in,
             bench.dut.u_weights.u_weff1_a.u_macro.wd_in, bench.dut.u_weights.u_weff1_b.u_macro.wd_in};
    if (we != 4'b0011 && we != 4'b1100) begin
      violation("shadow writes", $sformatf("write enables %b in cycle %0d, not both macros of one bank", we, p));
      return;
    end
    bank = we[0] ? 0 : 1;
    if (addr[2 * bank] !== addr[2 * bank + 1]) begin
      violation("shadow writes", $sformatf("bank %0d written at rows %0d and %0d in cycle %0d", bank,
                                           addr[2 * bank], addr[2 * bank + 1], p));
      return;
    end

    while (current < windows.size() && windows[current].last < p)
      current++;
    if (current == windows.size() || windows[current].first > p) begin
      violation("shadow writes", $sformatf("bank %0d row %0d written in cycle %0d, outside every merge",
                                           bank, addr[2 * bank], p));
      return;
    end
    if (bank != windows[current].bank) begin
      violation("shadow writes", $sformatf("bank %0d written in cycle %0d by the merge from cycle %0d, whose shadow bank is %0d",
                                           bank, p, windows[current].first - 2, windows[current].bank));
      return;
    end
    if (windows[current].count == 0) begin
      writes_undefined++;
      return;
    end
    if (windows[current].seen == windows[current].count) begin
      violation("shadow writes", $sformatf("row %0d written in cycle %0d after the merge from cycle %0d wrote all its rows",
                                           addr[2 * bank], p, windows[current].first - 2));
      return;
    end
    index = write_base[current] + windows[current].seen;
    expected = writes[index];
    windows[current].seen++;
    writes_compared++;
    if (addr[2 * bank] != 7'(expected.row)
        || ((data[2 * bank] ^ expected.data_a) & ~expected.unknown_a) != 64'd0
        || ((data[2 * bank + 1] ^ expected.data_b) & ~expected.unknown_b) != 64'd0)
      violation("shadow writes", $sformatf("cycle %0d: bank %0d row %0d %h %h, expected row %0d %h %h (merge from cycle %0d)",
                                           p, bank, addr[2 * bank], data[2 * bank], data[2 * bank + 1], expected.row,
                                           expected.data_a, expected.data_b, windows[current].first - 2));
  endtask

  // mid-cycle, after the stimulus has settled
  always @(negedge bench.clk) begin
    if (loaded && bench.loaded && bench.cycle >= 1) begin
      check_lanes(bench.cycle);
      check_merge(bench.cycle);
      check_reset_gates(bench.cycle);
      check_writes(bench.cycle);
    end
  end

  final begin
    int missing;

    missing = 0;
    foreach (windows[index])
      if (windows[index].seen != windows[index].count) begin
        missing++;
        violation("shadow writes", $sformatf("the merge from cycle %0d wrote %0d of its %0d rows",
                                             windows[index].first - 2, windows[index].seen, windows[index].count));
      end
    $display("internal: lane operands held through %0d idle lane cycles (ninth slot %0d, disabled beam %0d, no frame %0d), %0d loads",
             lane_idle_ninth + lane_idle_disabled + lane_idle_none, lane_idle_ninth, lane_idle_disabled, lane_idle_none,
             lane_loads);
    $display("internal: merge operands held through %0d idle cycles (no merge %0d, no coupling data %0d), %0d loads; gain operands through %0d",
             merge_idle_outside + merge_idle_inside, merge_idle_outside, merge_idle_inside, merge_loads, gain_idle);
    $display("internal: reset gates open in %0d reset cycles; %0d shadow-bank writes compared, %0d of abandoned merges",
             reset_cycles, writes_compared, writes_undefined);
    if (!loaded || reset_cycles == 0 || lane_idle_none == 0 || (frame_step.size() != 0 && lane_loads == 0)) begin
      $display("internal: nothing or too little was checked");
      $display("INTERNAL FAIL");
    end
    else if (violations != 0) begin
      if (violations > REPORT_LIMIT)
        $display("internal: %0d more violations not shown", violations - REPORT_LIMIT);
      $display("INTERNAL FAIL %0d violations", violations);
    end
    else begin
      $display("INTERNAL PASS");
    end
  end

endmodule

`timescale 1ns/1ps

module bfc_tb;

  localparam int REPORT_LIMIT = 10;
  localparam int FIRST_CHECKED_CYCLE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sym = 1'b0;
  logic [63:0] in_data = '0;
  logic out_valid;
  logic out_sym;
  logic out_err;
  logic [63:0] out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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

  // every variable starts from a stated value, because gate-level runs randomize the others
  string test = "";
  real period_ns = 0.0;
  logic [67:0] stimulus[$];
  logic [67:0] expected[$];
  int meta[string];
  bit loaded = 0;
  bit failed = 0;
  bit completed = 0;
  int cycle = 0;
  int mismatches = 0;
  int beats_checked = 0;
  int pulses_checked = 0;

  // frame tracking for the measured figures
  int slot = 0;
  bit aligned = 0;
  bit [7:0] frame_valid = '0;
  int frame_start = 0;
  int pending_starts[$];
  int latency_max = 0;
  int latency_min = 0;
  int latency_frames = 0;
  int first_frame_beat = 0;
  int last_frame_beat = 0;
  int frames_seen = 0;
  bit valid_before = 0;
  bit measure_broken = 0;

  // power window, as times of the rising edges that open the listed cycles
  int window_start = -1;
  int window_end = -1;
  realtime window_start_ns = -1.0;
  realtime window_end_ns = -1.0;

  function automatic void fail_now(input string reason);
    $display("bench: %s", reason);
    failed = 1;
    $finish;
  endfunction

  function automatic bit read_vectors(input string path, ref logic [67:0] lines[$]);
    int fd;
    int number;
    string text;
    logic [67:0] value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
      return 0;
    end
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if (text.len() <= 1)
        continue;
      if ($sscanf(text, "%h", value) != 1) begin
        fail_now($sformatf("%s line %0d cannot be read", path, number));
        $fclose(fd);
        return 0;
      end
      lines.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit read_meta(input string path);
    int fd;
    string text;
    string key;
    int value;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%s %d", key, value) == 2)
        meta[key] = value;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic apply(input logic [67:0] word);
    rst_n = word[66];
    in_valid = word[65];
    in_sym = word[64];
    in_data = word[63:0];
  endtask

  // frames with all eight beats valid, in the order they enter
  task automatic track_input(input logic [67:0] word);
    bit beat;
    bit marker;

    // a frame gives its first beat only if reset stays high through c0+23
    if (!word[66]) begin
      aligned = 0;
      slot = 0;
      while (pending_starts.size() != 0 && pending_starts[$] + 23 >= cycle)
        void'(pending_starts.pop_back());
      return;
    end
    beat = word[65];
    marker = word[65] & word[64];
    if (marker) begin
      aligned = 1;
      slot = 0;
      frame_valid = '0;
    end
    if (aligned && slot < 8) begin
      if (slot == 0)
        frame_start = cycle;
      frame_valid[slot] = beat;
      if (slot == 7 && frame_valid == 8'hff)
        pending_starts.push_back(frame_start);
      if (slot == 7 && frame_valid != 8'hff && frame_valid != 8'h00)
        aligned = 0;
    end
    slot = (slot == 8) ? 0 : slot + 1;
    if (slot == 0)
      frame_valid = '0;
  endtask

  // the first beat of a frame follows a cycle without out_valid, the beam 2 beat comes next
  task automatic track_output();
    int latency;
    bit first;

    if (cycle < FIRST_CHECKED_CYCLE)
      return;
    first = out_valid && !valid_before;
    valid_before = out_valid;
    if (!first)
      return;
    if (frames_seen == 0)
      first_frame_beat = cycle;
    last_frame_beat = cycle;
    frames_seen++;
    if (pending_starts.size() == 0) begin
      measure_broken = 1;
      return;
    end
    latency = cycle - pending_starts.pop_front();
    if (latency_frames == 0 || latency > latency_max)
      latency_max = latency;
    if (latency_frames == 0 || latency < latency_min)
      latency_min = latency;
    latency_frames++;
  endtask

  task automatic check(input logic [67:0] word);
    bit known;
    logic [2:0] flags_expected;
    logic [2:0] flags_actual;
    logic [63:0] data_expected;
    bit bad;

    if (cycle < FIRST_CHECKED_CYCLE)
      return;
    known = word[67];
    flags_expected = word[66:64];
    data_expected = word[63:0];
    flags_actual = {out_valid, out_sym, out_err};
    bad = (flags_actual !== flags_expected) || (known && out_data !== data_expected);
    if (bad) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("mismatch at cycle %0d: expected valid %b sym %b err %b data %s, got valid %b sym %b err %b data %h",
                 cycle, flags_expected[2], flags_expected[1], flags_expected[0],
                 known ? $sformatf("%h", data_expected) : "undefined",
                 out_valid, out_sym, out_err, out_data);
      return;
    end
    if (flags_expected[2])
      beats_checked++;
    if (flags_expected[0])
      pulses_checked++;
  endtask

  function automatic string figure_text(input int span, input int count);
    if (span % count == 0)
      return $sformatf("%0d", span / count);
    return $sformatf("%0.3f", real'(span) / real'(count));
  endfunction

  task automatic finish_run();
    if (mismatches > REPORT_LIMIT)
      $display("%0d more mismatches not shown", mismatches - REPORT_LIMIT);
    $display("checked %0d output beats and %0d error pulses over %0d cycles, %0d mismatching cycles",
             beats_checked, pulses_checked, stimulus.size(), mismatches);
    if (window_start_ns >= 0.0 && window_end_ns >= 0.0) begin
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end

    if (test == "workload") begin
      if (measure_broken || latency_frames == 0 || frames_seen < 2) begin
        fail_now("output beats do not pair with complete input frames");
        return;
      end
      $display("latency from %0d to %0d cycles over %0d frames", latency_min, latency_max, latency_frames);
      $display("FIGURE cycles_per_frame %s", figure_text(last_frame_beat - first_frame_beat, frames_seen - 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (mismatches == 0) begin
        if (!meta.exists("merge_cycles")) begin
          fail_now("merge_cycles missing from the meta file");
          return;
        end
        $display("FIGURE merge_cycles %0d", meta["merge_cycles"]);
      end
    end

    if (mismatches != 0) begin
      fail_now($sformatf("%0d cycles mismatch", mismatches));
      return;
    end
    if (beats_checked == 0) begin
      fail_now("no output beat was checked");
      return;
    end
    completed = 1;
    $finish;
  endtask

  task automatic run_test();
    if (!$value$plusargs("test=%s", test)) begin
      fail_now("no +test given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail_now("no +period_ns given");
      return;
    end
    if (!read_vectors({"tests/cases/", test, ".stim"}, stimulus))
      return;
    if (!read_vectors({"tests/cases/", test, ".expect"}, expected))
      return;
    if (!read_meta({"tests/cases/", test, ".meta"}))
      return;
    if (stimulus.size() == 0) begin
      fail_now("empty stimulus");
      return;
    end
    if (expected.size() != stimulus.size()) begin
      fail_now($sformatf("%0d stimulus lines but %0d expected lines", stimulus.size(), expected.size()));
      return;
    end
    if (meta.exists("cycles") && meta["cycles"] != stimulus.size()) begin
      fail_now("cycle count differs from the meta file");
      return;
    end
    if (stimulus[0][66]) begin
      fail_now("the stimulus must open with reset");
      return;
    end
    $display("test %s, %0d cycles, clock period %0.4f ns", test, stimulus.size(), period_ns);
    loaded = 1;
    if (meta.exists("window_start") && meta.exists("window_end")) begin
      window_start = meta["window_start"];
      window_end = meta["window_end"];
    end

    apply(stimulus[0]);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    for (cycle = 0; cycle < stimulus.size(); cycle++) begin
      @(posedge clk);
      if (cycle == window_start)
        window_start_ns = $realtime;
      if (cycle == window_end)
        window_end_ns = $realtime;
      #(period_ns * 0.2);
      apply(stimulus[cycle]);
      track_input(stimulus[cycle]);
      #(period_ns * 0.7);
      check(expected[cycle]);
      track_output();
    end
    finish_run();
  endtask

  initial
    run_test();

  // the first $error stops a verilator run, so the verdict is given at the end
  final begin
    if (failed || !completed) begin
      $error("test %s failed", test);
      $display("BENCH FAIL");
    end
    else begin
      $display("BENCH PASS");
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(period_ns * real'(stimulus.size() + 200));
    fail_now($sformatf("watchdog expired at cycle %0d", cycle));
  end

endmodule

module bfc_collector (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sym,
  input  logic [63:0] in_data,
  output logic        beat_valid,
  output logic        beat_sym,
  output logic [63:0] beat_data,
  input  logic [7:0]  take,
  input  logic        handover,
  output logic        fill_bank,
  input  logic        read_next,
  input  logic [2:0]  read_step_next,
  input  logic        read_bank_next,
  output logic [63:0] sample
);

  logic [63:0] store [16];
  logic [15:0] select_q;
  logic        read_q;
  logic        select_clk;
  logic        sample_clk;
  logic [31:0] low_pick [16];
  logic [31:0] high_pick [16];
  logic [63:0] sample_next;

  // input register
  // valid and marker are qualified by the rst_n pin rather than rst, to
  // accept a marker in the first cycle after reset
  always_ff @(posedge clk) begin
    beat_valid <= in_valid & rst_n;
    beat_sym <= in_valid & in_sym & rst_n;
    beat_data <= in_data;
  end

  // fill pointer
  always_ff @(posedge clk) begin
    if (rst)
      fill_bank <= 1'b0;
    else if (handover)
      fill_bank <= ~fill_bank;
  end

  // sample banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_clk;

    bfc_clock_gate u_bank_gate (
      .clk     (clk),
      .en      ((fill_bank == bank[0]) | rst),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      logic        beat_clk;
      logic [63:0] word_q;

      bfc_clock_gate u_beat_gate (
        .clk     (bank_clk),
        .en      (take[beat] | rst),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        word_q <= beat_data;
      end

      assign store[8 * bank + beat] = word_q;
    end
  end

  // compute-bank read select
  bfc_clock_gate u_select_gate (
    .clk     (clk),
    .en      (read_next | rst),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int index = 0; index < 16; index++) begin
      select_q[index] <= ({read_bank_next, read_step_next} == index[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_q <= 1'b0;
    else
      read_q <= read_next;
  end

  // antenna k from beat k/2, antenna 8+k from beat 4+k/2
  for (genvar index = 0; index < 16; index++) begin : g_pick
    assign low_pick[index] = store[8 * (index / 8) + (index % 8) / 2][32 * (index % 2) +: 32];
    assign high_pick[index] = store[8 * (index / 8) + 4 + (index % 8) / 2][32 * (index % 2) +: 32];
  end

  always_comb begin
    sample_next = '0;
    for (int index = 0; index < 16; index++) begin
      sample_next[31:0] = sample_next[31:0] | ({32{select_q[index]}} & low_pick[index]);
      sample_next[63:32] = sample_next[63:32] | ({32{select_q[index]}} & high_pick[index]);
    end
  end

  bfc_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (read_q | rst),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_next;
  end

endmodule

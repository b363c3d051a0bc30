module bfc_cfg #(
  parameter int BEAMS = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cfg_word,
  input  logic             align_lost,
  input  logic [63:0]      beat_data,
  input  logic             raw_sel,
  output logic             raw_wr,
  output logic             raw_target,
  output logic [7:0]       raw_addr,
  output logic [63:0]      raw_wdata,
  output logic             cinv_wr,
  output logic [7:0]       cinv_addr,
  output logic [31:0]      cinv_wdata,
  output logic             mode_wr,
  output logic [BEAMS-1:0] mode_beams,
  output logic             mode_commit,
  output logic             cfg_err,
  output logic [511:0]     gains
);

  localparam logic [1:0] RAW = 2'd1;
  localparam logic [1:0] CINV = 2'd2;
  localparam logic [1:0] GAIN = 2'd3;

  logic        header;
  logic        payload;
  logic [2:0]  kind;
  logic        raw_ok;
  logic        header_err;
  logic        last_word;
  logic        gain_wr;
  logic        parser_clk;
  logic        open_q;
  logic [1:0]  type_q;
  logic [3:0]  word_q;
  logic [3:0]  index_q;
  logic        beam_q;
  logic        target_q;
  logic        gain_data_clk;
  logic [31:0] gain_data_q;
  logic        gain_wr_clk;
  logic        gain_busy_q;
  logic [15:0] gain_wr_q;

  // word decode
  always_comb begin
    header = cfg_word & beat_data[63];
    payload = cfg_word & ~beat_data[63] & open_q;
    kind = beat_data[62:60];
    raw_ok = (beat_data[59:56] <= 4'd13) & (beat_data[53:52] <= 2'(BEAMS - 1));
    header_err = (kind == 3'd0) | (kind > 3'd4) | ((kind == 3'd1) & ~raw_ok);
    cfg_err = (header & (header_err | open_q)) | (align_lost & open_q);
    last_word = (type_q == RAW) ? (word_q == 4'd7) : (word_q == 4'd15);
    mode_wr = header & (kind == 3'd4);
    mode_beams = beat_data[BEAMS-1:0];
    mode_commit = beat_data[8];
  end

  // packet parser
  bfc_clock_gate u_parser_gate (
    .clk     (clk),
    .en      (cfg_word | align_lost | rst),
    .test_en (scan_en),
    .gclk    (parser_clk)
  );

  always_ff @(posedge parser_clk) begin
    if (rst) begin
      open_q <= 1'b0;
      type_q <= 2'd0;
      word_q <= 4'd0;
      index_q <= 4'd0;
      beam_q <= 1'b0;
      target_q <= 1'b0;
    end else if (header) begin
      open_q <= ((kind == 3'd1) & raw_ok) | (kind == 3'd2) | (kind == 3'd3);
      type_q <= kind[1:0];
      word_q <= 4'd0;
      index_q <= beat_data[59:56];
      beam_q <= beat_data[52];
      target_q <= ~raw_sel;
    end else if (payload) begin
      word_q <= word_q + 4'd1;
      if (last_word)
        open_q <= 1'b0;
    end else if (align_lost) begin
      open_q <= 1'b0;
    end
  end

  // store writes
  always_comb begin
    raw_wr = payload & (type_q == RAW);
    raw_target = target_q;
    raw_addr = {index_q, beam_q, word_q[2:0]};
    raw_wdata = {8'd0, beat_data[55:32], 8'd0, beat_data[23:0]};
    cinv_wr = payload & (type_q == CINV);
    cinv_addr = {index_q, word_q};
    cinv_wdata = beat_data[31:0];
    gain_wr = payload & (type_q == GAIN);
  end

  // calibration gains, one word a cycle after its payload
  bfc_clock_gate u_gain_data_gate (
    .clk     (clk),
    .en      (gain_wr | rst),
    .test_en (scan_en),
    .gclk    (gain_data_clk)
  );

  always_ff @(posedge gain_data_clk) begin
    gain_data_q <= beat_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      gain_busy_q <= 1'b0;
    else
      gain_busy_q <= gain_wr;
  end

  bfc_clock_gate u_gain_wr_gate (
    .clk     (clk),
    .en      (gain_wr | gain_busy_q | rst),
    .test_en (scan_en),
    .gclk    (gain_wr_clk)
  );

  always_ff @(posedge gain_wr_clk) begin
    if (rst)
      gain_wr_q <= '0;
    else
      gain_wr_q <= gain_wr ? 16'd1 << word_q : 16'd0;
  end

  // gain words keep their value through a reset, which rules out forcing
  // their gates open with rst
  for (genvar index = 0; index < 16; index++) begin : g_gain
    logic        gain_clk;
    logic [31:0] gain_q;

    bfc_clock_gate u_gain_gate (
      .clk     (clk),
      .en      (gain_wr_q[index]),
      .test_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_q <= gain_data_q;
    end

    assign gains[32 * index +: 32] = gain_q;
  end

endmodule

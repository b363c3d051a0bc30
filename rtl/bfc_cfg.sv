module bfc_cfg #(
  parameter int BEAMS = 3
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
  logic [3:0]  symbol;
  logic [1:0]  beam;
  logic        raw_ok;
  logic        header_err;
  logic [7:0]  raw_base;
  logic        last_word;
  logic        raw_word;
  logic        gain_wr;
  logic [47:0] pair;
  logic        parser_clk;
  logic        open_q;
  logic [1:0]  type_q;
  logic [3:0]  word_q;
  logic [7:0]  addr_q;
  logic        target_q;
  logic        carry_clk;
  logic [47:0] carry_q;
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
    symbol = beat_data[59:56];
    beam = beat_data[53:52];
    raw_ok = (symbol <= 4'd13) & (beam <= 2'(BEAMS - 1));
    header_err = (kind == 3'd0) | (kind > 3'd4) | ((kind == 3'd1) & ~raw_ok);
    cfg_err = (header & (header_err | open_q)) | (align_lost & open_q);
    last_word = (type_q == RAW) ? (word_q == 4'd7) : (word_q == 4'd15);
    mode_wr = header & (kind == 3'd4);
    mode_beams = beat_data[BEAMS-1:0];
    mode_commit = beat_data[8];
  end

  // first store word of a beam, 18 words a symbol and 6 a beam
  always_comb begin
    raw_base = {symbol, 4'd0} + {3'd0, symbol, 1'b0} + {4'd0, beam, 2'd0} + {5'd0, beam, 1'b0};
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
      addr_q <= 8'd0;
      target_q <= 1'b0;
    end else if (header) begin
      open_q <= ((kind == 3'd1) & raw_ok) | (kind == 3'd2) | (kind == 3'd3);
      type_q <= kind[1:0];
      word_q <= 4'd0;
      addr_q <= (kind == 3'd1) ? raw_base : {symbol, 4'd0};
      target_q <= ~raw_sel;
    end else if (payload) begin
      word_q <= word_q + 4'd1;
      if (raw_wr | cinv_wr)
        addr_q <= addr_q + 8'd1;
      if (last_word)
        open_q <= 1'b0;
    end else if (align_lost) begin
      open_q <= 1'b0;
    end
  end

  // raw weight repacking
  // eight payload words of two weights fill six store words, written after
  // payload words 1, 2, 3, 5, 6 and 7 with the rest held in the carry
  assign pair = {beat_data[55:32], beat_data[23:0]};
  assign raw_word = payload & (type_q == RAW);

  bfc_clock_gate u_carry_gate (
    .clk     (clk),
    .en      (raw_word & (word_q[1:0] != 2'd3)),
    .test_en (scan_en),
    .gclk    (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    case (word_q[1:0])
      2'd0: carry_q <= pair;
      2'd1: carry_q <= {16'd0, pair[47:16]};
      default: carry_q <= {32'd0, pair[47:32]};
    endcase
  end

  always_comb begin
    case (word_q[1:0])
      2'd1: raw_wdata = {pair[15:0], carry_q[47:0]};
      2'd2: raw_wdata = {pair[31:0], carry_q[31:0]};
      default: raw_wdata = {pair[47:0], carry_q[15:0]};
    endcase
  end

  // store writes
  always_comb begin
    raw_wr = raw_word & (word_q[1:0] != 2'd0);
    raw_target = target_q;
    raw_addr = addr_q;
    cinv_wr = payload & (type_q == CINV);
    cinv_addr = addr_q;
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

module bfc_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sum_load,
  input  logic         frame_sym,
  input  logic [2:0]   beam_en,
  input  logic [191:0] acc_re,
  input  logic [191:0] acc_im,
  input  logic         err_event,
  output logic         out_valid,
  output logic         out_sym,
  output logic [63:0]  out_data,
  output logic         out_err
);

  localparam int BEAMS = 3;

  logic             half_valid;
  logic             half_sym;
  logic [BEAMS-1:0] half_en;
  logic             round_valid;
  logic             round_sym;
  logic             second_valid;

  // frame valid, marker and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid   <= 1'b0;
      half_sym     <= 1'b0;
      half_en      <= '0;
      round_valid  <= 1'b0;
      round_sym    <= 1'b0;
      second_valid <= 1'b0;
      out_valid    <= 1'b0;
      out_sym      <= 1'b0;
      out_err      <= 1'b0;
    end else begin
      half_valid   <= sum_load;
      half_sym     <= sum_load & frame_sym;
      half_en      <= sum_load ? beam_en : '0;
      round_valid  <= half_valid;
      round_sym    <= half_sym;
      second_valid <= round_valid;
      out_valid    <= round_valid | second_valid;
      out_sym      <= round_sym;
      out_err      <= err_event;
    end
  end

  logic [31:0] beam_word [BEAMS];

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    logic half_clk;
    logic round_clk;

    bfc_clock_gate u_half_gate (
      .clk     (clk),
      .en      ((sum_load & beam_en[b]) | rst),
      .test_en (scan_en),
      .gclk    (half_clk)
    );

    bfc_clock_gate u_round_gate (
      .clk     (clk),
      .en      (half_valid | rst),
      .test_en (scan_en),
      .gclk    (round_clk)
    );

    // half-sums
    logic [32:0] half_re;
    logic [32:0] half_im;

    always_ff @(posedge half_clk) begin
      half_re <= {acc_re[64*b+31], acc_re[64*b+31:64*b]} + {acc_re[64*b+63], acc_re[64*b+63:64*b+32]};
      half_im <= {acc_im[64*b+31], acc_im[64*b+31:64*b]} + {acc_im[64*b+63], acc_im[64*b+63:64*b+32]};
    end

    // rounding, saturation and zero mask
    logic [15:0] beam_re;
    logic [15:0] beam_im;

    bfc_round #(.IN_WIDTH(33), .DROP(11), .OUT_WIDTH(16)) u_round_re (
      .value   (half_re),
      .rounded (beam_re)
    );

    bfc_round #(.IN_WIDTH(33), .DROP(11), .OUT_WIDTH(16)) u_round_im (
      .value   (half_im),
      .rounded (beam_im)
    );

    logic [31:0] word_q;

    always_ff @(posedge round_clk) begin
      word_q <= half_en[b] ? {beam_im, beam_re} : 32'd0;
    end

    assign beam_word[b] = word_q;
  end

  // output register, beams 0 and 1 first, then beam 2
  // out_data keeps its value through a reset, so this gate stays shut while
  // rst is high and opens only for a beat
  logic output_clk;

  bfc_clock_gate u_output_gate (
    .clk     (clk),
    .en      ((round_valid | second_valid) & ~rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= second_valid ? {32'd0, beam_word[2]} : {beam_word[1], beam_word[0]};
  end

endmodule

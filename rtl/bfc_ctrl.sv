module bfc_ctrl #(
  parameter int BEAMS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_sym,
  input  logic             fill_bank,
  output logic [7:0]       take,
  output logic             handover,
  output logic             read_next,
  output logic [2:0]       read_step_next,
  output logic             read_bank_next,

  output logic             cfg_word,
  output logic             align_lost,
  input  logic             cfg_err,
  input  logic             mode_wr,
  input  logic [BEAMS-1:0] mode_beams,
  input  logic             mode_commit,
  output logic             raw_sel,

  output logic [BEAMS-1:0] rd_beams,
  output logic             rd_bank,
  output logic [2:0]       rd_row,
  output logic [BEAMS-1:0] sel_load,
  output logic             sel_bank,
  output logic             bank_sel,
  output logic             swap,

  output logic [BEAMS-1:0] lane_on,
  output logic [BEAMS-1:0] step_valid,
  output logic [BEAMS-1:0] step_first,
  output logic [2:0]       lane_step,
  output logic             lane_bank,
  output logic             sum_load,
  output logic             frame_sym,
  output logic [BEAMS-1:0] beam_en,
  output logic             err_event,

  output logic             merge_start,
  output logic             read_slot,
  output logic [3:0]       symbol,
  input  logic             merge_busy,
  input  logic             merge_done
);

  logic             marker;
  logic [3:0]       slot;
  logic [3:0]       count_q;
  logic [3:0]       count_next;
  logic             aligned_q;
  logic             aligned_next;
  logic             any_q;
  logic             any_next;
  logic             all_q;
  logic             all_next;
  logic             sym_q;
  logic             ready_q;
  logic             config_q;
  logic             judge;
  logic             partial;
  logic             realign_err;
  logic             busy_err;

  logic             symbol_clk;
  logic [3:0]       next_symbol_q;
  logic             commit_q;
  logic [BEAMS-1:0] mode_en_q;
  logic [BEAMS-1:0] en_pending_q;
  logic [BEAMS-1:0] en_active_q;

  logic             pipe_clk;
  logic [3:0]       run_q;
  logic             busy_q;
  logic [2:0]       step_q;
  logic             tag_bank_q;
  logic [BEAMS-1:0] tag_beams_q;
  logic             tag_fill_q;
  logic             tag_sym_q;
  logic             s0_valid;
  logic [2:0]       s0_step;
  logic             s0_bank;
  logic [BEAMS-1:0] s0_beams;
  logic             s0_fill;
  logic             s0_sym;
  logic             s1_valid_q;
  logic [2:0]       s1_step_q;
  logic             s1_bank_q;
  logic [BEAMS-1:0] s1_beams_q;
  logic             s1_fill_q;
  logic             s1_sym_q;
  logic             s2_valid_q;
  logic [2:0]       s2_step_q;
  logic             s2_bank_q;
  logic [BEAMS-1:0] s2_beams_q;
  logic             s2_sym_q;
  logic             s3_last_q;
  logic [BEAMS-1:0] s3_beams_q;
  logic [BEAMS-1:0] s3_first_q;
  logic             s3_sym_q;
  logic [2:0]       s3_step_q;
  logic             s3_bank_q;
  logic [3:0]       end_valid_q;
  logic [3:0]       end_sym_q;
  logic [BEAMS-1:0] end_beams_q [4];
  logic [3:0]       lane_left_q [BEAMS];

  // slot of the beat in the input register
  assign marker = beat_sym;

  always_comb begin
    slot = marker ? 4'd0 : count_q;
    count_next = (slot == 4'd8) ? 4'd0 : slot + 4'd1;
    judge = aligned_q & ~marker & (count_q == 4'd7);
    any_next = (slot == 4'd0) ? beat_valid : any_q | beat_valid;
    all_next = (slot == 4'd0) ? beat_valid : all_q & beat_valid;
    partial = judge & any_next & ~all_next;
    realign_err = marker & aligned_q & (count_q != 4'd0) & (count_q != 4'd8) & any_q;
    busy_err = marker & merge_busy;
    aligned_next = marker | (aligned_q & ~partial);
  end

  // a complete frame is handed over in its slot-7 cycle
  assign handover = ready_q & beat_valid & ~beat_sym;
  assign align_lost = partial;
  assign cfg_word = config_q & beat_valid & ~beat_sym;
  assign merge_start = marker;
  assign read_slot = (slot != 4'd8);

  // a marker in the done cycle restarts the merge and cancels the swap
  assign swap = merge_done & ~marker & ~rst;

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      take[beat] = beat_valid & (marker | aligned_q) & (slot == beat[3:0]);
    end
  end

  // frame alignment
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 4'd0;
      aligned_q <= 1'b0;
      any_q <= 1'b0;
      all_q <= 1'b0;
      sym_q <= 1'b0;
      ready_q <= 1'b0;
      config_q <= 1'b0;
    end else begin
      count_q <= count_next;
      aligned_q <= aligned_next;
      any_q <= any_next;
      all_q <= all_next;
      if (slot == 4'd0)
        sym_q <= marker;
      ready_q <= aligned_next & all_next & (count_next == 4'd7);
      config_q <= aligned_next & (count_next == 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      err_event <= 1'b0;
    else
      err_event <= partial | realign_err | busy_err | cfg_err;
  end

  // symbol index, raw-store select, enables and bank select
  bfc_clock_gate u_symbol_gate (
    .clk     (clk),
    .en      (marker | mode_wr | merge_done | rst),
    .test_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (rst) begin
      next_symbol_q <= 4'd0;
      symbol <= 4'd0;
      raw_sel <= 1'b0;
      commit_q <= 1'b0;
      mode_en_q <= '0;
      en_pending_q <= '0;
      en_active_q <= '0;
      bank_sel <= 1'b0;
    end else begin
      if (mode_wr) begin
        mode_en_q <= mode_beams;
        if (mode_commit)
          commit_q <= 1'b1;
      end
      if (marker) begin
        en_pending_q <= mode_en_q;
        if (commit_q) begin
          raw_sel <= ~raw_sel;
          symbol <= 4'd0;
          next_symbol_q <= 4'd1;
          commit_q <= 1'b0;
        end else begin
          symbol <= next_symbol_q;
          next_symbol_q <= (next_symbol_q == 4'd13) ? 4'd0 : next_symbol_q + 4'd1;
        end
      end
      if (swap) begin
        bank_sel <= ~bank_sel;
        en_active_q <= en_pending_q;
      end
    end
  end

  // compute steps
  always_comb begin
    s0_valid = handover | busy_q;
    s0_step = handover ? 3'd0 : step_q;
    s0_bank = handover ? bank_sel : tag_bank_q;
    s0_beams = handover ? en_active_q : tag_beams_q;
    s0_fill = handover ? fill_bank : tag_fill_q;
    s0_sym = handover ? sym_q : tag_sym_q;
    rd_beams = s0_valid ? s0_beams : '0;
    rd_bank = s0_bank;
    rd_row = s0_step;
  end

  // pipeline gate opens in the slot-7 cycle of a frame that can complete
  bfc_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (ready_q | (run_q != 4'd0) | rst),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      run_q <= 4'd0;
      busy_q <= 1'b0;
      step_q <= 3'd0;
    end else begin
      if (handover)
        run_q <= 4'd14;
      else if (run_q != 4'd0)
        run_q <= run_q - 4'd1;
      if (handover)
        busy_q <= 1'b1;
      else if (step_q == 3'd7)
        busy_q <= 1'b0;
      if (s0_valid)
        step_q <= s0_step + 3'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (handover) begin
      tag_bank_q <= bank_sel;
      tag_beams_q <= en_active_q;
      tag_fill_q <= fill_bank;
      tag_sym_q <= sym_q;
    end
  end

  // step valid and tag down the pipeline
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_beams_q <= '0;
      s2_valid_q <= 1'b0;
      s2_beams_q <= '0;
      s3_last_q <= 1'b0;
      s3_beams_q <= '0;
      s3_first_q <= '0;
      end_valid_q <= 4'd0;
    end else begin
      s1_valid_q <= s0_valid;
      s1_beams_q <= rd_beams;
      s2_valid_q <= s1_valid_q;
      s2_beams_q <= s1_beams_q;
      s3_last_q <= s2_valid_q & (s2_step_q == 3'd7);
      s3_beams_q <= s2_beams_q;
      s3_first_q <= (s2_step_q == 3'd0) ? s2_beams_q : '0;
      end_valid_q <= {end_valid_q[2:0], s3_last_q};
    end
  end

  always_ff @(posedge pipe_clk) begin
    s1_step_q <= s0_step;
    s1_bank_q <= s0_bank;
    s1_fill_q <= s0_fill;
    s1_sym_q <= s0_sym;
    s2_step_q <= s1_step_q;
    s2_bank_q <= s1_bank_q;
    s2_sym_q <= s1_sym_q;
    s3_sym_q <= s2_sym_q;
    s3_step_q <= s2_step_q;
    s3_bank_q <= s2_bank_q;
    end_sym_q <= {end_sym_q[2:0], s3_sym_q};
    end_beams_q[0] <= s3_beams_q;
    for (int stage = 1; stage < 4; stage++) begin
      end_beams_q[stage] <= end_beams_q[stage - 1];
    end
  end

  // lane root enables
  always_ff @(posedge pipe_clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (rst) begin
        lane_left_q[beam] <= 4'd0;
        lane_on[beam] <= 1'b0;
      end else if (s1_beams_q[beam] & (s1_step_q == 3'd0)) begin
        lane_left_q[beam] <= 4'd12;
        lane_on[beam] <= 1'b1;
      end else if (lane_left_q[beam] != 4'd0) begin
        lane_left_q[beam] <= lane_left_q[beam] - 4'd1;
        lane_on[beam] <= 1'b1;
      end else begin
        lane_on[beam] <= 1'b0;
      end
    end
  end

  // collector and weight path
  assign read_next = |s1_beams_q;
  assign read_step_next = s1_step_q;
  assign read_bank_next = s1_fill_q;
  assign sel_load = s2_beams_q;
  assign sel_bank = s2_bank_q;

  // lanes and output stage
  assign step_valid = s3_beams_q;
  assign step_first = s3_first_q;
  assign lane_step = s3_step_q;
  assign lane_bank = s3_bank_q;
  assign sum_load = end_valid_q[3];
  assign frame_sym = end_sym_q[3];
  assign beam_en = end_beams_q[3];

endmodule

module bfc #(
  parameter int BEAMS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sym,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic        out_sym,
  output logic [63:0] out_data,
  output logic        out_err,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 2 * BEAMS;

  if (BEAMS != 3) begin : g_beams_check
    $fatal(1, "bfc: BEAMS = %0d is not supported, the weight path is built for 3", BEAMS);
  end

  logic                rst_q;

  logic                beat_valid;
  logic                beat_sym;
  logic [63:0]         beat_data;
  logic [7:0]          take;
  logic                handover;
  logic                fill_bank;
  logic                read_next;
  logic [2:0]          read_step_next;
  logic                read_bank_next;
  logic [63:0]         sample;

  logic                cfg_word;
  logic                align_lost;
  logic                cfg_err;
  logic                mode_wr;
  logic [BEAMS-1:0]    mode_beams;
  logic                mode_commit;
  logic                raw_sel;
  logic                cfg_raw_wr;
  logic                cfg_raw_target;
  logic [7:0]          cfg_raw_addr;
  logic [63:0]         cfg_raw_wdata;
  logic                cfg_cinv_wr;
  logic [7:0]          cfg_cinv_addr;
  logic [31:0]         cfg_cinv_wdata;
  logic [511:0]        gains;

  logic [BEAMS-1:0]    rd_beams;
  logic                rd_bank;
  logic [2:0]          rd_row;
  logic [BEAMS-1:0]    sel_load;
  logic                sel_bank;
  logic                bank_sel;
  logic                swap;
  logic [2:0]          lane_step;
  logic                lane_bank;
  logic [48*BEAMS-1:0] weight;

  logic [BEAMS-1:0]    lane_on;
  logic [BEAMS-1:0]    step_valid;
  logic [BEAMS-1:0]    step_first;
  logic [32*LANES-1:0] acc_re;
  logic [32*LANES-1:0] acc_im;
  logic                sum_load;
  logic                frame_sym;
  logic [BEAMS-1:0]    beam_en;
  logic                err_event;

  logic                merge_start;
  logic                read_slot;
  logic [3:0]          symbol;
  logic                merge_busy;
  logic                merge_done;
  logic                merge_cinv_rd;
  logic [7:0]          merge_cinv_addr;
  logic                merge_raw_rd;
  logic [7:0]          merge_raw_addr;
  logic                merge_wr_en;
  logic [3:0]          merge_wr_row;
  logic [63:0]         merge_wr_data0;
  logic [63:0]         merge_wr_data1;

  logic [1:0]          raw_req;
  logic [1:0]          raw_we;
  logic [7:0]          raw_addr [2];
  logic [63:0]         raw_rdata [2];
  logic [1:0]          raw_store_q;
  logic [63:0]         merge_raw_rdata;
  logic                cinv_req;
  logic [7:0]          cinv_addr;
  logic [31:0]         cinv_rdata;

  // registered reset beside its pin
  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  assign scan_out = 8'd0;

  bfc_collector u_collector (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sym         (in_sym),
    .in_data        (in_data),
    .beat_valid     (beat_valid),
    .beat_sym       (beat_sym),
    .beat_data      (beat_data),
    .take           (take),
    .handover       (handover),
    .fill_bank      (fill_bank),
    .read_next      (read_next),
    .read_step_next (read_step_next),
    .read_bank_next (read_bank_next),
    .sample         (sample)
  );

  bfc_ctrl #(
    .BEAMS (BEAMS)
  ) u_ctrl (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sym       (beat_sym),
    .fill_bank      (fill_bank),
    .take           (take),
    .handover       (handover),
    .read_next      (read_next),
    .read_step_next (read_step_next),
    .read_bank_next (read_bank_next),
    .cfg_word       (cfg_word),
    .align_lost     (align_lost),
    .cfg_err        (cfg_err),
    .mode_wr        (mode_wr),
    .mode_beams     (mode_beams),
    .mode_commit    (mode_commit),
    .raw_sel        (raw_sel),
    .rd_beams       (rd_beams),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .sel_load       (sel_load),
    .sel_bank       (sel_bank),
    .bank_sel       (bank_sel),
    .swap           (swap),
    .lane_on        (lane_on),
    .step_valid     (step_valid),
    .step_first     (step_first),
    .lane_step      (lane_step),
    .lane_bank      (lane_bank),
    .sum_load       (sum_load),
    .frame_sym      (frame_sym),
    .beam_en        (beam_en),
    .err_event      (err_event),
    .merge_start    (merge_start),
    .read_slot      (read_slot),
    .symbol         (symbol),
    .merge_busy     (merge_busy),
    .merge_done     (merge_done)
  );

  bfc_cfg #(
    .BEAMS (BEAMS)
  ) u_cfg (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .cfg_word    (cfg_word),
    .align_lost  (align_lost),
    .beat_data   (beat_data),
    .raw_sel     (raw_sel),
    .raw_wr      (cfg_raw_wr),
    .raw_target  (cfg_raw_target),
    .raw_addr    (cfg_raw_addr),
    .raw_wdata   (cfg_raw_wdata),
    .cinv_wr     (cfg_cinv_wr),
    .cinv_addr   (cfg_cinv_addr),
    .cinv_wdata  (cfg_cinv_wdata),
    .mode_wr     (mode_wr),
    .mode_beams  (mode_beams),
    .mode_commit (mode_commit),
    .cfg_err     (cfg_err),
    .gains       (gains)
  );

  // store requests
  // configuration writes are requested only in slot-8 cycles and merge reads
  // only in slot 0 to 7 cycles, which never coincide
  always_comb begin
    for (int store = 0; store < 2; store++) begin
      raw_we[store] = cfg_raw_wr & (cfg_raw_target == store[0]);
      raw_req[store] = raw_we[store] | (merge_raw_rd & (raw_sel == store[0]));
      raw_addr[store] = raw_we[store] ? cfg_raw_addr : merge_raw_addr;
    end
    cinv_req = cfg_cinv_wr | merge_cinv_rd;
    cinv_addr = cfg_cinv_wr ? cfg_cinv_addr : merge_cinv_addr;
  end

  bfc_sram_256x64 u_raw0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst_q),
    .req     (raw_req[0]),
    .we      (raw_we[0]),
    .addr    (raw_addr[0]),
    .wdata   (cfg_raw_wdata),
    .rdata   (raw_rdata[0])
  );

  bfc_sram_256x64 u_raw1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst_q),
    .req     (raw_req[1]),
    .we      (raw_we[1]),
    .addr    (raw_addr[1]),
    .wdata   (cfg_raw_wdata),
    .rdata   (raw_rdata[1])
  );

  bfc_sram_256x32 u_cinv (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst_q),
    .req     (cinv_req),
    .we      (cfg_cinv_wr),
    .addr    (cinv_addr),
    .wdata   (cfg_cinv_wdata),
    .rdata   (cinv_rdata)
  );

  // merge read data from the store it read, two cycles after the request
  always_ff @(posedge clk) begin
    if (rst_q)
      raw_store_q <= 2'd0;
    else
      raw_store_q <= {raw_store_q[0], raw_sel};
  end

  assign merge_raw_rdata = raw_store_q[1] ? raw_rdata[1] : raw_rdata[0];

  bfc_merge u_merge (
    .clk        (clk),
    .rst        (rst_q),
    .scan_en    (scan_en),
    .start      (merge_start),
    .read_slot  (read_slot),
    .symbol     (symbol),
    .cinv_rdata (cinv_rdata),
    .raw_rdata  (merge_raw_rdata),
    .gains      (gains),
    .cinv_rd    (merge_cinv_rd),
    .cinv_addr  (merge_cinv_addr),
    .raw_rd     (merge_raw_rd),
    .raw_addr   (merge_raw_addr),
    .wr_en      (merge_wr_en),
    .wr_row     (merge_wr_row),
    .wr_data0   (merge_wr_data0),
    .wr_data1   (merge_wr_data1),
    .busy       (merge_busy),
    .done       (merge_done)
  );

  bfc_weights u_weights (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .rd_beams  (rd_beams),
    .rd_bank   (rd_bank),
    .rd_row    (rd_row),
    .bank_sel  (bank_sel),
    .swap      (swap),
    .wr_en     (merge_wr_en),
    .wr_row    (merge_wr_row),
    .wr_data0  (merge_wr_data0),
    .wr_data1  (merge_wr_data1),
    .sel_load  (sel_load),
    .sel_bank  (sel_bank),
    .lane_step (lane_step),
    .lane_bank (lane_bank),
    .weight    (weight)
  );

  // lane 2b takes antennas 0 to 7 of beam b, lane 2b+1 antennas 8 to 15
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bfc_lane u_lane (
      .clk        (clk),
      .rst        (rst_q),
      .scan_en    (scan_en),
      .lane_on    (lane_on[lane / 2]),
      .step_valid (step_valid[lane / 2]),
      .step_first (step_first[lane / 2]),
      .sample     (sample[32 * (lane % 2) +: 32]),
      .weight     (weight[48 * (lane / 2) + 24 * (lane % 2) +: 24]),
      .acc_re     (acc_re[32 * lane +: 32]),
      .acc_im     (acc_im[32 * lane +: 32])
    );
  end

  bfc_output u_output (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .sum_load  (sum_load),
    .frame_sym (frame_sym),
    .beam_en   (beam_en),
    .acc_re    (acc_re),
    .acc_im    (acc_im),
    .err_event (err_event),
    .out_valid (out_valid),
    .out_sym   (out_sym),
    .out_data  (out_data),
    .out_err   (out_err)
  );

endmodule

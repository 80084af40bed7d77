// Cumberland-DCR top

module dcr_top
  import dcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  output logic        pix_ready,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_sync_n;
  logic rst_reg_sync_n;

  dcr_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (rst_sync_n)
  );

  dcr_reset_sync u_rst_reg_sync (
    .clk        (clk_reg),
    .rst_in_n   (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (rst_reg_sync_n)
  );

  // settings from the register file
  logic [7:0] cfg_contrast;
  logic [7:0] cfg_strong;
  logic [1:0] cfg_passes;
  logic [8:0] cfg_vote_min;
  logic [8:0] cfg_vote_max;
  logic [4:0] cfg_code_size;

  // front end to decoder
  logic       frame_open;
  logic       list_hand_valid;
  logic       list_hand_num;
  logic [9:0] list_hand_count;
  logic       list_hand_full;
  logic [1:0] list_busy;
  logic       list_drop;

  // dot list read port, fixed latency of two cycles
  logic        dot_rd_en;
  logic        dot_rd_list;
  logic [8:0]  dot_rd_addr;
  logic [31:0] dot_rd_data;
  logic        vote_dot_rd_en;
  logic        vote_dot_rd_list;
  logic [8:0]  vote_dot_rd_addr;
  logic        lat_dot_rd_en;
  logic        lat_dot_rd_list;
  logic [8:0]  lat_dot_rd_addr;

  // pixel input, line buffer, window, lanes, dot list
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_sol;
  logic        beat_eol;
  logic        beat_eof;
  logic        beat_row_test;
  logic        beat_list;
  logic [7:0]  beat_col;
  logic [9:0]  beat_line;
  logic        fifo_hold;

  dcr_pix_in u_pix_in (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .pix_ready      (pix_ready),
    .fifo_hold      (fifo_hold),
    .list_busy      (list_busy),
    .list_hand_valid (list_hand_valid),
    .list_hand_num  (list_hand_num),
    .frame_open     (frame_open),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sol       (beat_sol),
    .beat_eol       (beat_eol),
    .beat_eof       (beat_eof),
    .beat_row_test  (beat_row_test),
    .beat_list      (beat_list),
    .beat_col       (beat_col),
    .beat_line      (beat_line)
  );

  logic         rows_valid;
  logic [159:0] rows_data;
  logic         rows_sol;
  logic         rows_eol;
  logic         rows_eof;
  logic         rows_row_test;
  logic         rows_list;
  logic [7:0]   rows_col;
  logic [9:0]   rows_line;

  dcr_linebuf u_linebuf (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sol       (beat_sol),
    .beat_eol       (beat_eol),
    .beat_eof       (beat_eof),
    .beat_row_test  (beat_row_test),
    .beat_list      (beat_list),
    .beat_col       (beat_col),
    .beat_line      (beat_line),
    .rows_valid     (rows_valid),
    .rows_data      (rows_data),
    .rows_sol       (rows_sol),
    .rows_eol       (rows_eol),
    .rows_eof       (rows_eof),
    .rows_row_test  (rows_row_test),
    .rows_list      (rows_list),
    .rows_col       (rows_col),
    .rows_line      (rows_line)
  );

  logic         win_valid;
  logic [479:0] win_pixels;
  logic [3:0]   win_test;
  logic [9:0]   win_x;
  logic [9:0]   win_y;
  logic         win_marker;
  logic         win_list;

  dcr_window u_window (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .rows_valid     (rows_valid),
    .rows_data      (rows_data),
    .rows_sol       (rows_sol),
    .rows_eol       (rows_eol),
    .rows_eof       (rows_eof),
    .rows_row_test  (rows_row_test),
    .rows_list      (rows_list),
    .rows_col       (rows_col),
    .rows_line      (rows_line),
    .win_valid      (win_valid),
    .win_pixels     (win_pixels),
    .win_test       (win_test),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_marker     (win_marker),
    .win_list       (win_list)
  );

  logic [3:0]  lane_dot;
  logic [31:0] lane_record [4];
  logic        lane_valid;
  logic        lane_marker;
  logic        lane_list;
  logic [9:0]  lane_x;
  logic [9:0]  lane_y;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dcr_detect_lane #(.LANE(lane)) u_lane (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .cfg_contrast  (cfg_contrast),
      .cfg_strong    (cfg_strong),
      .win_valid     (win_valid),
      .win_pixels    (win_pixels),
      .win_test      (win_test[lane]),
      .tag_x         (lane_x),
      .tag_y         (lane_y),
      .dot_found     (lane_dot[lane]),
      .dot_record    (lane_record[lane])
    );
  end

  // marker, list number and position follow the lanes' pipeline
  dcr_lane_tag u_lane_tag (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .win_valid    (win_valid),
    .win_marker   (win_marker),
    .win_list     (win_list),
    .win_x        (win_x),
    .win_y        (win_y),
    .tag_valid    (lane_valid),
    .tag_marker   (lane_marker),
    .tag_list     (lane_list),
    .tag_x        (lane_x),
    .tag_y        (lane_y)
  );

  dcr_dotlist u_dotlist (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .lane_valid       (lane_valid),
    .lane_dot         (lane_dot),
    .lane_record      (lane_record),
    .lane_marker      (lane_marker),
    .lane_list        (lane_list),
    .fifo_hold        (fifo_hold),
    .list_hand_valid  (list_hand_valid),
    .list_hand_num    (list_hand_num),
    .list_hand_count  (list_hand_count),
    .list_hand_full   (list_hand_full),
    .list_drop        (list_drop),
    .rd_en            (dot_rd_en),
    .rd_list          (dot_rd_list),
    .rd_addr          (dot_rd_addr),
    .rd_data          (dot_rd_data)
  );

  // dot list readers never overlap
  assign dot_rd_en = vote_dot_rd_en | lat_dot_rd_en;
  assign dot_rd_list = vote_dot_rd_en ? vote_dot_rd_list : lat_dot_rd_list;
  assign dot_rd_addr = vote_dot_rd_en ? vote_dot_rd_addr : lat_dot_rd_addr;

  // sequencer
  logic        dec_busy;
  logic        dec_list;
  logic [9:0]  dec_count;
  logic [1:0]  dec_pass;
  logic [8:0]  dec_vote_min;
  logic [8:0]  dec_vote_max;
  logic [4:0]  dec_code_size;
  logic        hist_clear_start;
  logic        hist_clear_done;
  logic        vote_start;
  logic        vote_done;
  logic        peak_start;
  logic        peak_done;
  logic        peak_fail;
  logic        inv_start;
  logic        inv_done;
  logic        inv_fail;
  logic        xform_start;
  logic        xform_done;
  logic        samp_start;
  logic        samp_done;
  logic [2:0]  samp_status;
  logic        res_start;
  logic [2:0]  res_status;
  logic        res_done;
  logic        dec_start;
  logic [15:0] dec_cycles;
  logic        dec_cycles_valid;

  dcr_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .cfg_passes       (cfg_passes),
    .cfg_vote_min     (cfg_vote_min),
    .cfg_vote_max     (cfg_vote_max),
    .cfg_code_size    (cfg_code_size),
    .list_hand_valid  (list_hand_valid),
    .list_hand_num    (list_hand_num),
    .list_hand_count  (list_hand_count),
    .list_busy        (list_busy),
    .dec_busy         (dec_busy),
    .dec_start        (dec_start),
    .dec_list         (dec_list),
    .dec_count        (dec_count),
    .dec_pass         (dec_pass),
    .dec_vote_min     (dec_vote_min),
    .dec_vote_max     (dec_vote_max),
    .dec_code_size    (dec_code_size),
    .hist_clear_start (hist_clear_start),
    .hist_clear_done  (hist_clear_done),
    .vote_start       (vote_start),
    .vote_done        (vote_done),
    .peak_start       (peak_start),
    .peak_done        (peak_done),
    .peak_fail        (peak_fail),
    .inv_start        (inv_start),
    .inv_done         (inv_done),
    .inv_fail         (inv_fail),
    .xform_start      (xform_start),
    .xform_done       (xform_done),
    .samp_start       (samp_start),
    .samp_done        (samp_done),
    .samp_status      (samp_status),
    .res_start        (res_start),
    .res_status       (res_status),
    .res_done         (res_done),
    .dec_cycles       (dec_cycles),
    .dec_cycles_valid (dec_cycles_valid)
  );

  // vote array and histogram banks
  logic        vote0_valid;
  logic [9:0]  vote0_bin;
  logic        vote0_strong_pair;
  logic        vote1_valid;
  logic [9:0]  vote1_bin;
  logic        vote1_strong_pair;
  logic        vote_idle;
  logic signed [10:0] origin0_p;
  logic signed [10:0] origin0_s;
  logic signed [10:0] origin1_p;
  logic signed [10:0] origin1_s;

  dcr_vote u_vote (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .vote_start        (vote_start),
    .dec_pass          (dec_pass),
    .dec_list          (dec_list),
    .dec_count         (dec_count),
    .dec_vote_min      (dec_vote_min),
    .dec_vote_max      (dec_vote_max),
    .origin0_p         (origin0_p),
    .origin0_s         (origin0_s),
    .origin1_p         (origin1_p),
    .origin1_s         (origin1_s),
    .dot_rd_en         (vote_dot_rd_en),
    .dot_rd_list       (vote_dot_rd_list),
    .dot_rd_addr       (vote_dot_rd_addr),
    .dot_rd_data       (dot_rd_data),
    .vote0_valid       (vote0_valid),
    .vote0_bin         (vote0_bin),
    .vote0_strong_pair (vote0_strong_pair),
    .vote1_valid       (vote1_valid),
    .vote1_bin         (vote1_bin),
    .vote1_strong_pair (vote1_strong_pair),
    .vote_idle         (vote_idle)
  );

  logic        peak_rd_en;
  logic [8:0]  peak_rd_addr0;
  logic [8:0]  peak_rd_addr1;
  logic        samp_rd_en;
  logic [8:0]  samp_rd_addr;
  logic        hist0_rd_en;
  logic [8:0]  hist0_rd_addr;
  logic [31:0] hist0_rd_data;
  logic [31:0] hist1_rd_data;
  logic        site_set_valid;
  logic [8:0]  site_set_addr;
  logic [4:0]  site_set_bit;
  logic        hist0_idle;
  logic        hist1_idle;
  logic        hist0_clear_done;
  logic        hist1_clear_done;
  logic [15:0] strong0_count;
  logic [15:0] strong1_count;

  // peak scan and sampler share bank 0's read port in turn
  assign hist0_rd_en = peak_rd_en | samp_rd_en;
  assign hist0_rd_addr = peak_rd_en ? peak_rd_addr0 : samp_rd_addr;

  dcr_hist_bank u_hist0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .clear_start      (hist_clear_start),
    .clear_done       (hist0_clear_done),
    .count_start      (vote_start),
    .vote_valid       (vote0_valid),
    .vote_bin         (vote0_bin),
    .vote_strong_pair (vote0_strong_pair),
    .set_valid        (site_set_valid),
    .set_addr         (site_set_addr),
    .set_bit          (site_set_bit),
    .rd_en            (hist0_rd_en),
    .rd_addr          (hist0_rd_addr),
    .rd_data          (hist0_rd_data),
    .idle             (hist0_idle),
    .strong_count     (strong0_count)
  );

  dcr_hist_bank u_hist1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .clear_start      (hist_clear_start),
    .clear_done       (hist1_clear_done),
    .count_start      (vote_start),
    .vote_valid       (vote1_valid),
    .vote_bin         (vote1_bin),
    .vote_strong_pair (vote1_strong_pair),
    .set_valid        (1'b0),
    .set_addr         (9'd0),
    .set_bit          (5'd0),
    .rd_en            (peak_rd_en),
    .rd_addr          (peak_rd_addr1),
    .rd_data          (hist1_rd_data),
    .idle             (hist1_idle),
    .strong_count     (strong1_count)
  );

  // both banks clear in step
  logic vote_done_raw;
  logic vote_active;

  assign hist_clear_done = hist0_clear_done;
  assign vote_done_raw = vote_idle & hist0_idle & hist1_idle;

  // end a vote pass once the array and both banks have drained
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      vote_active <= 1'b0;
    end else if (vote_start) begin
      vote_active <= 1'b1;
    end else if (vote_active && vote_done_raw) begin
      vote_active <= 1'b0;
    end
  end

  assign vote_done = vote_active & vote_done_raw & ~vote_start;

  logic [9:0]  peak_bin0;
  logic [9:0]  peak_bin1;
  logic [15:0] peak_count0;
  logic [15:0] peak_count1;
  logic        peak_valid;
  logic signed [15:0] vec_ax;
  logic signed [15:0] vec_ay;
  logic signed [15:0] vec_bx;
  logic signed [15:0] vec_by;
  logic        vec_valid;

  dcr_peak u_peak (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .dec_start    (dec_start),
    .peak_start   (peak_start),
    .dec_pass     (dec_pass),
    .rd_en        (peak_rd_en),
    .rd_addr0     (peak_rd_addr0),
    .rd_addr1     (peak_rd_addr1),
    .rd_data0     (hist0_rd_data),
    .rd_data1     (hist1_rd_data),
    .peak_bin0    (peak_bin0),
    .peak_bin1    (peak_bin1),
    .peak_count0  (peak_count0),
    .peak_count1  (peak_count1),
    .peak_valid   (peak_valid),
    .vec_ax       (vec_ax),
    .vec_ay       (vec_ay),
    .vec_bx       (vec_bx),
    .vec_by       (vec_by),
    .vec_valid    (vec_valid),
    .origin0_p    (origin0_p),
    .origin0_s    (origin0_s),
    .origin1_p    (origin1_p),
    .origin1_s    (origin1_s),
    .peak_done    (peak_done),
    .peak_fail    (peak_fail)
  );

  // lattice inverse and transform
  logic signed [7:0] box_imin;
  logic signed [7:0] box_jmin;
  logic signed [7:0] box_imax;
  logic signed [7:0] box_jmax;

  dcr_lattice u_lattice (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .vec_ax         (vec_ax),
    .vec_ay         (vec_ay),
    .vec_bx         (vec_bx),
    .vec_by         (vec_by),
    .inv_start      (inv_start),
    .inv_done       (inv_done),
    .inv_fail       (inv_fail),
    .xform_start    (xform_start),
    .xform_done     (xform_done),
    .dec_list       (dec_list),
    .dec_count      (dec_count),
    .dot_rd_en      (lat_dot_rd_en),
    .dot_rd_list    (lat_dot_rd_list),
    .dot_rd_addr    (lat_dot_rd_addr),
    .dot_rd_data    (dot_rd_data),
    .set_valid      (site_set_valid),
    .set_addr       (site_set_addr),
    .set_bit        (site_set_bit),
    .box_imin       (box_imin),
    .box_jmin       (box_jmin),
    .box_imax       (box_imax),
    .box_jmax       (box_jmax)
  );

  // sampler and result stream
  logic [255:0] code_bits;
  logic [2:0]   code_orientation;

  dcr_sampler u_sampler (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .samp_start       (samp_start),
    .samp_done        (samp_done),
    .samp_status      (samp_status),
    .dec_code_size    (dec_code_size),
    .box_imin         (box_imin),
    .box_jmin         (box_jmin),
    .box_imax         (box_imax),
    .box_jmax         (box_jmax),
    .rd_en            (samp_rd_en),
    .rd_addr          (samp_rd_addr),
    .rd_data          (hist0_rd_data),
    .code_bits        (code_bits),
    .code_orientation (code_orientation)
  );

  logic [31:0] header_word;
  logic        dec_list_full;
  logic [9:0]  dec_sequence;

  dcr_result u_result (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .res_start        (res_start),
    .res_status       (res_status),
    .dec_code_size    (dec_code_size),
    .dec_count        (dec_count),
    .dec_list_full    (dec_list_full),
    .dec_sequence     (dec_sequence),
    .code_bits        (code_bits),
    .code_orientation (code_orientation),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_ready        (res_ready),
    .res_done         (res_done),
    .header_word      (header_word)
  );

  // list-full flag and sequence number of the list in decode
  logic list_full_held [2];

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      list_full_held[0] <= 1'b0;
      list_full_held[1] <= 1'b0;
    end else if (list_hand_valid) begin
      list_full_held[list_hand_num] <= list_hand_full;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      dec_sequence <= 10'd0;
    end else if (res_done) begin
      dec_sequence <= dec_sequence + 10'd1;
    end
  end

  assign dec_list_full = list_full_held[dec_list];

  // register file and port
  logic        rf_req;
  logic        rf_we;
  logic [4:0]  rf_addr;
  logic [31:0] rf_wdata;
  logic        rf_ack;
  logic [31:0] rf_rdata;

  dcr_regport u_regport (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .clk_rst_n      (rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (rf_req),
    .hold_we        (rf_we),
    .hold_addr      (rf_addr),
    .hold_wdata     (rf_wdata),
    .ack_level      (rf_ack),
    .hold_rdata     (rf_rdata)
  );

  dcr_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .reg_rst_n         (rst_reg_sync_n),
    .req_level         (rf_req),
    .hold_we           (rf_we),
    .hold_addr         (rf_addr),
    .hold_wdata        (rf_wdata),
    .ack_level         (rf_ack),
    .hold_rdata        (rf_rdata),
    .cfg_contrast      (cfg_contrast),
    .cfg_strong        (cfg_strong),
    .cfg_passes        (cfg_passes),
    .cfg_vote_min      (cfg_vote_min),
    .cfg_vote_max      (cfg_vote_max),
    .cfg_code_size     (cfg_code_size),
    .dec_busy          (dec_busy),
    .dec_start         (dec_start),
    .list_busy         (list_busy),
    .frame_open        (frame_open),
    .list_hand_valid   (list_hand_valid),
    .list_hand_num     (list_hand_num),
    .list_hand_count   (list_hand_count),
    .list_hand_full    (list_hand_full),
    .list_drop         (list_drop),
    .peak_valid        (peak_valid),
    .dec_pass          (dec_pass),
    .peak_bin0         (peak_bin0),
    .peak_bin1         (peak_bin1),
    .peak_count0       (peak_count0),
    .peak_count1       (peak_count1),
    .vec_valid         (vec_valid),
    .vec_ax            (vec_ax),
    .vec_ay            (vec_ay),
    .vec_bx            (vec_bx),
    .vec_by            (vec_by),
    .strong0_count     (strong0_count),
    .strong1_count     (strong1_count),
    .res_done          (res_done),
    .header_word       (header_word),
    .dec_cycles        (dec_cycles),
    .dec_cycles_valid  (dec_cycles_valid)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule

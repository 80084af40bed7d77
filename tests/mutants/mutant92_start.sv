// Mutant 92 sampler start

module mutant92_start (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [1:0]         cfg_passes,
  input  logic [8:0]         cfg_vote_min,
  input  logic [8:0]         cfg_vote_max,
  input  logic [4:0]         cfg_code_size,
  input  logic               list_hand_valid,
  input  logic               list_hand_num,
  input  logic [9:0]         list_hand_count,
  input  logic               hist_clear_done,
  input  logic               vote_done,
  input  logic               peak_done,
  input  logic               peak_fail,
  input  logic               res_done,

  input  logic signed [15:0] vec_ax,
  input  logic signed [15:0] vec_ay,
  input  logic signed [15:0] vec_bx,
  input  logic signed [15:0] vec_by,
  input  logic [31:0]        dot_rd_data,
  input  logic [31:0]        rd_data
);

  // sequencer and lattice as in dcr_top, with the other units left free
  logic [1:0]        list_busy;
  logic              dec_busy;
  logic              dec_start;
  logic              dec_list;
  logic [9:0]        dec_count;
  logic [1:0]        dec_pass;
  logic [8:0]        dec_vote_min;
  logic [8:0]        dec_vote_max;
  logic [4:0]        dec_code_size;
  logic              hist_clear_start;
  logic              vote_start;
  logic              peak_start;
  logic              inv_start;
  logic              inv_done;
  logic              inv_fail;
  logic              xform_start;
  logic              xform_done;
  logic              samp_start;
  logic              samp_done;
  logic [2:0]        samp_status;
  logic              res_start;
  logic [2:0]        res_status;
  logic [15:0]       dec_cycles;
  logic              dec_cycles_valid;
  logic              dot_rd_en;
  logic              dot_rd_list;
  logic [8:0]        dot_rd_addr;
  logic              set_valid;
  logic [8:0]        set_addr;
  logic [4:0]        set_bit;
  logic signed [7:0] box_imin;
  logic signed [7:0] box_jmin;
  logic signed [7:0] box_imax;
  logic signed [7:0] box_jmax;

  dcr_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_passes        (cfg_passes),
    .cfg_vote_min      (cfg_vote_min),
    .cfg_vote_max      (cfg_vote_max),
    .cfg_code_size     (cfg_code_size),
    .list_hand_valid   (list_hand_valid),
    .list_hand_num     (list_hand_num),
    .list_hand_count   (list_hand_count),
    .list_busy         (list_busy),
    .dec_busy          (dec_busy),
    .dec_start         (dec_start),
    .dec_list          (dec_list),
    .dec_count         (dec_count),
    .dec_pass          (dec_pass),
    .dec_vote_min      (dec_vote_min),
    .dec_vote_max      (dec_vote_max),
    .dec_code_size     (dec_code_size),
    .hist_clear_start  (hist_clear_start),
    .hist_clear_done   (hist_clear_done),
    .vote_start        (vote_start),
    .vote_done         (vote_done),
    .peak_start        (peak_start),
    .peak_done         (peak_done),
    .peak_fail         (peak_fail),
    .inv_start         (inv_start),
    .inv_done          (inv_done),
    .inv_fail          (inv_fail),
    .xform_start       (xform_start),
    .xform_done        (xform_done),
    .samp_start        (samp_start),
    .samp_done         (samp_done),
    .samp_status       (samp_status),
    .res_start         (res_start),
    .res_status        (res_status),
    .res_done          (res_done),
    .dec_cycles        (dec_cycles),
    .dec_cycles_valid  (dec_cycles_valid)
  );

  dcr_lattice u_lattice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .vec_ax       (vec_ax),
    .vec_ay       (vec_ay),
    .vec_bx       (vec_bx),
    .vec_by       (vec_by),
    .inv_start    (inv_start),
    .inv_done     (inv_done),
    .inv_fail     (inv_fail),
    .xform_start  (xform_start),
    .xform_done   (xform_done),
    .dec_list     (dec_list),
    .dec_count    (dec_count),
    .dot_rd_en    (dot_rd_en),
    .dot_rd_list  (dot_rd_list),
    .dot_rd_addr  (dot_rd_addr),
    .dot_rd_data  (dot_rd_data),
    .set_valid    (set_valid),
    .set_addr     (set_addr),
    .set_bit      (set_bit),
    .box_imin     (box_imin),
    .box_jmin     (box_jmin),
    .box_imax     (box_imax),
    .box_jmax     (box_jmax)
  );

  // the sampler that the sequencer waits for
  logic         rd_en;
  logic [8:0]   rd_addr;
  logic [255:0] code_bits;
  logic [2:0]   code_orientation;

  dcr_sampler u_sampler (
    .clk               (clk),
    .rst_n             (rst_n),
    .samp_start        (samp_start),
    .samp_done         (samp_done),
    .samp_status       (samp_status),
    .dec_code_size     (dec_code_size),
    .box_imin          (box_imin),
    .box_jmin          (box_jmin),
    .box_imax          (box_imax),
    .box_jmax          (box_jmax),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .code_bits         (code_bits),
    .code_orientation  (code_orientation)
  );

  // keep the cycle before
  logic        started = 1'b0;
  logic        running_before;
  logic        idle_before;
  logic [31:0] box_before;

  always @(posedge clk) begin
    started <= 1'b1;
    running_before <= rst_n;
    idle_before <= (u_sampler.state == 3'd0);
    box_before <= {box_imin, box_jmin, box_imax, box_jmax};
  end

  // start in reset
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A start finds the sampler in IDLE (state 0) for two cycles, out of reset,
  // and a box that has not moved since the cycle before.
  always @* begin
    if (started && samp_start) begin
      assert (running_before && idle_before && (u_sampler.state == 3'd0));
      assert ({box_imin, box_jmin, box_imax, box_jmax} == box_before);
    end
  end

endmodule

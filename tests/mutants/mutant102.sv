// Mutant 102 miter

module mutant102_miter
  import dcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_rst_n,

  input  logic               req_level,
  input  logic               hold_we,
  input  logic [4:0]         hold_addr,
  input  logic [31:0]        hold_wdata,

  input  logic               list_hand_valid,
  input  logic               list_hand_num,
  input  logic [9:0]         list_hand_count,
  input  logic               list_hand_full,
  input  logic               list_drop,
  input  logic               frame_open,

  input  logic               hist_clear_done,
  input  logic               vote_done,
  input  logic               peak_done,
  input  logic               peak_fail,
  input  logic               inv_done,
  input  logic               inv_fail,
  input  logic               xform_done,
  input  logic               samp_done,
  input  logic [2:0]         samp_status,
  input  logic               res_done,

  input  logic               peak_valid,
  input  logic [9:0]         peak_bin0,
  input  logic [9:0]         peak_bin1,
  input  logic [15:0]        peak_count0,
  input  logic [15:0]        peak_count1,
  input  logic               vec_valid,
  input  logic signed [15:0] vec_ax,
  input  logic signed [15:0] vec_ay,
  input  logic signed [15:0] vec_bx,
  input  logic signed [15:0] vec_by,
  input  logic [15:0]        strong0_count,
  input  logic [15:0]        strong1_count,
  input  logic [31:0]        header_word
);

  // Each side is a sequencer and a register file, wired as in dcr_top.
  // Every other input is shared and free.
  `define SIDE(seq_module, p) \
    logic [7:0]  p``_cfg_contrast; \
    logic [7:0]  p``_cfg_strong; \
    logic [1:0]  p``_cfg_passes; \
    logic [8:0]  p``_cfg_vote_min; \
    logic [8:0]  p``_cfg_vote_max; \
    logic [4:0]  p``_cfg_code_size; \
    logic [1:0]  p``_list_busy; \
    logic        p``_dec_busy; \
    logic        p``_dec_start; \
    logic        p``_dec_list; \
    logic [9:0]  p``_dec_count; \
    logic [1:0]  p``_dec_pass; \
    logic [8:0]  p``_dec_vote_min; \
    logic [8:0]  p``_dec_vote_max; \
    logic [4:0]  p``_dec_code_size; \
    logic        p``_hist_clear_start; \
    logic        p``_vote_start; \
    logic        p``_peak_start; \
    logic        p``_inv_start; \
    logic        p``_xform_start; \
    logic        p``_samp_start; \
    logic        p``_res_start; \
    logic [2:0]  p``_res_status; \
    logic [15:0] p``_dec_cycles; \
    logic        p``_dec_cycles_valid; \
    logic        p``_ack_level; \
    logic [31:0] p``_hold_rdata; \
    seq_module u_``p``_seq ( \
      .clk (clk), .rst_n (rst_n), \
      .cfg_passes (p``_cfg_passes), .cfg_vote_min (p``_cfg_vote_min), .cfg_vote_max (p``_cfg_vote_max), \
      .cfg_code_size (p``_cfg_code_size), \
      .list_hand_valid (list_hand_valid), .list_hand_num (list_hand_num), .list_hand_count (list_hand_count), \
      .list_busy (p``_list_busy), .dec_busy (p``_dec_busy), .dec_start (p``_dec_start), .dec_list (p``_dec_list), \
      .dec_count (p``_dec_count), .dec_pass (p``_dec_pass), .dec_vote_min (p``_dec_vote_min), \
      .dec_vote_max (p``_dec_vote_max), .dec_code_size (p``_dec_code_size), \
      .hist_clear_start (p``_hist_clear_start), .hist_clear_done (hist_clear_done), \
      .vote_start (p``_vote_start), .vote_done (vote_done), \
      .peak_start (p``_peak_start), .peak_done (peak_done), .peak_fail (peak_fail), \
      .inv_start (p``_inv_start), .inv_done (inv_done), .inv_fail (inv_fail), \
      .xform_start (p``_xform_start), .xform_done (xform_done), \
      .samp_start (p``_samp_start), .samp_done (samp_done), .samp_status (samp_status), \
      .res_start (p``_res_start), .res_status (p``_res_status), .res_done (res_done), \
      .dec_cycles (p``_dec_cycles), .dec_cycles_valid (p``_dec_cycles_valid) \
    ); \
    dcr_regs u_``p``_regs ( \
      .clk (clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n), \
      .req_level (req_level), .hold_we (hold_we), .hold_addr (hold_addr), .hold_wdata (hold_wdata), \
      .ack_level (p``_ack_level), .hold_rdata (p``_hold_rdata), \
      .cfg_contrast (p``_cfg_contrast), .cfg_strong (p``_cfg_strong), .cfg_passes (p``_cfg_passes), \
      .cfg_vote_min (p``_cfg_vote_min), .cfg_vote_max (p``_cfg_vote_max), .cfg_code_size (p``_cfg_code_size), \
      .dec_busy (p``_dec_busy), .dec_start (p``_dec_start), .list_busy (p``_list_busy), .frame_open (frame_open), \
      .list_hand_valid (list_hand_valid), .list_hand_num (list_hand_num), .list_hand_count (list_hand_count), \
      .list_hand_full (list_hand_full), .list_drop (list_drop), \
      .peak_valid (peak_valid), .dec_pass (p``_dec_pass), .peak_bin0 (peak_bin0), .peak_bin1 (peak_bin1), \
      .peak_count0 (peak_count0), .peak_count1 (peak_count1), \
      .vec_valid (vec_valid), .vec_ax (vec_ax), .vec_ay (vec_ay), .vec_bx (vec_bx), .vec_by (vec_by), \
      .strong0_count (strong0_count), .strong1_count (strong1_count), \
      .res_done (res_done), .header_word (header_word), \
      .dec_cycles (p``_dec_cycles), .dec_cycles_valid (p``_dec_cycles_valid) \
    );

  `SIDE(dcr_seq, original)
  `SIDE(dcr_seq_mutant, mutant)

  // start in reset, both sides alike
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
      `include "power_up_seq.svh"
      `include "power_up_regs.svh"
    end
  end

  // compare everything that leaves the pair except the cycle count itself
  always @* begin
    if (started) begin
      assert (original_ack_level == mutant_ack_level);
      assert (original_hold_rdata == mutant_hold_rdata);
      assert ({original_cfg_contrast, original_cfg_strong, original_cfg_passes, original_cfg_vote_min,
               original_cfg_vote_max, original_cfg_code_size}
              == {mutant_cfg_contrast, mutant_cfg_strong, mutant_cfg_passes, mutant_cfg_vote_min,
                  mutant_cfg_vote_max, mutant_cfg_code_size});
      assert (original_list_busy == mutant_list_busy);
      assert ({original_dec_busy, original_dec_start, original_dec_list, original_dec_count, original_dec_pass}
              == {mutant_dec_busy, mutant_dec_start, mutant_dec_list, mutant_dec_count, mutant_dec_pass});
      assert ({original_dec_vote_min, original_dec_vote_max, original_dec_code_size}
              == {mutant_dec_vote_min, mutant_dec_vote_max, mutant_dec_code_size});
      assert ({original_hist_clear_start, original_vote_start, original_peak_start, original_inv_start,
               original_xform_start, original_samp_start, original_res_start, original_res_status}
              == {mutant_hist_clear_start, mutant_vote_start, mutant_peak_start, mutant_inv_start,
                  mutant_xform_start, mutant_samp_start, mutant_res_start, mutant_res_status});
    end
  end

  // Steps of the proof. Every other register is equal, and the two counts
  // agree from the cycle after dec_start until the decode ends. The sanity
  // run leaves them out, so that its failure shows at the outputs.
`ifndef NO_STEPS
  always @* begin
    if (started) begin
      `include "registers_seq.svh"
      `include "registers_regs.svh"
      if (original_dec_busy && !original_dec_start) begin
        assert (original_dec_cycles == mutant_dec_cycles);
      end
    end
  end
`endif

endmodule

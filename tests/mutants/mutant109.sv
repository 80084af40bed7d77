// Mutant 109 miter

module mutant109_miter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic signed [15:0] vec_ax,
  input  logic signed [15:0] vec_ay,
  input  logic signed [15:0] vec_bx,
  input  logic signed [15:0] vec_by,
  input  logic               inv_start,
  input  logic               xform_start,
  input  logic               dec_list,
  input  logic [9:0]         dec_count,
  input  logic [31:0]        dot_rd_data
);

  // original and mutant lattice on the same vectors, starts and list data
  logic              original_inv_done;
  logic              original_inv_fail;
  logic              original_xform_done;
  logic              original_dot_rd_en;
  logic              original_dot_rd_list;
  logic [8:0]        original_dot_rd_addr;
  logic              original_set_valid;
  logic [8:0]        original_set_addr;
  logic [4:0]        original_set_bit;
  logic signed [7:0] original_box_imin;
  logic signed [7:0] original_box_jmin;
  logic signed [7:0] original_box_imax;
  logic signed [7:0] original_box_jmax;
  logic              mutant_inv_done;
  logic              mutant_inv_fail;
  logic              mutant_xform_done;
  logic              mutant_dot_rd_en;
  logic              mutant_dot_rd_list;
  logic [8:0]        mutant_dot_rd_addr;
  logic              mutant_set_valid;
  logic [8:0]        mutant_set_addr;
  logic [4:0]        mutant_set_bit;
  logic signed [7:0] mutant_box_imin;
  logic signed [7:0] mutant_box_jmin;
  logic signed [7:0] mutant_box_imax;
  logic signed [7:0] mutant_box_jmax;

  dcr_lattice u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .vec_ax       (vec_ax),
    .vec_ay       (vec_ay),
    .vec_bx       (vec_bx),
    .vec_by       (vec_by),
    .inv_start    (inv_start),
    .inv_done     (original_inv_done),
    .inv_fail     (original_inv_fail),
    .xform_start  (xform_start),
    .xform_done   (original_xform_done),
    .dec_list     (dec_list),
    .dec_count    (dec_count),
    .dot_rd_en    (original_dot_rd_en),
    .dot_rd_list  (original_dot_rd_list),
    .dot_rd_addr  (original_dot_rd_addr),
    .dot_rd_data  (dot_rd_data),
    .set_valid    (original_set_valid),
    .set_addr     (original_set_addr),
    .set_bit      (original_set_bit),
    .box_imin     (original_box_imin),
    .box_jmin     (original_box_jmin),
    .box_imax     (original_box_imax),
    .box_jmax     (original_box_jmax)
  );

  dcr_lattice_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .vec_ax       (vec_ax),
    .vec_ay       (vec_ay),
    .vec_bx       (vec_bx),
    .vec_by       (vec_by),
    .inv_start    (inv_start),
    .inv_done     (mutant_inv_done),
    .inv_fail     (mutant_inv_fail),
    .xform_start  (xform_start),
    .xform_done   (mutant_xform_done),
    .dec_list     (dec_list),
    .dec_count    (dec_count),
    .dot_rd_en    (mutant_dot_rd_en),
    .dot_rd_list  (mutant_dot_rd_list),
    .dot_rd_addr  (mutant_dot_rd_addr),
    .dot_rd_data  (dot_rd_data),
    .set_valid    (mutant_set_valid),
    .set_addr     (mutant_set_addr),
    .set_bit      (mutant_set_bit),
    .box_imin     (mutant_box_imin),
    .box_jmin     (mutant_box_jmin),
    .box_imax     (mutant_box_imax),
    .box_jmax     (mutant_box_jmax)
  );

  // Start in reset. The proof script sets every register without a reset to
  // 0 on both sides.
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs. inv_fail may differ only where the original's
  // recip reached 2**38, which holds recip_over until the next inverse.
  // The sanity run compares it there too.
  always @* begin
    if (started) begin
      assert ({original_inv_done, original_xform_done} == {mutant_inv_done, mutant_xform_done});
      assert ({original_dot_rd_en, original_dot_rd_list, original_dot_rd_addr}
              == {mutant_dot_rd_en, mutant_dot_rd_list, mutant_dot_rd_addr});
      assert ({original_set_valid, original_set_addr, original_set_bit}
              == {mutant_set_valid, mutant_set_addr, mutant_set_bit});
      assert ({original_box_imin, original_box_jmin, original_box_imax, original_box_jmax}
              == {mutant_box_imin, mutant_box_jmin, mutant_box_imax, mutant_box_jmax});
`ifdef EVERY_FAIL
      assert (original_inv_fail == mutant_inv_fail);
`else
      if (!u_original.recip_over) begin
        assert (original_inv_fail == mutant_inv_fail);
      end
`endif
    end
  end

  // Steps of the proof. Every other register is equal, and the mutant's
  // recip_over is set only where the original's is. The sanity run leaves
  // them out, so that its failure shows at the outputs.
`ifndef NO_STEPS
  always @* begin
    if (started) begin
      `include "registers.svh"
      if (u_mutant.recip_over) begin
        assert (u_original.recip_over);
      end
    end
  end
`endif

endmodule

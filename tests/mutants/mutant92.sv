// Mutant 92 miter

module mutant92_miter (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              samp_start,
  input  logic [4:0]        dec_code_size,
  input  logic signed [7:0] box_imin,
  input  logic signed [7:0] box_jmin,
  input  logic signed [7:0] box_imax,
  input  logic signed [7:0] box_jmax,
  input  logic [31:0]       rd_data
);

  // original and mutant sampler on the same start, box and bank data
  logic         original_done;
  logic [2:0]   original_status;
  logic         original_rd_en;
  logic [8:0]   original_rd_addr;
  logic [255:0] original_code_bits;
  logic [2:0]   original_orientation;
  logic         mutant_done;
  logic [2:0]   mutant_status;
  logic         mutant_rd_en;
  logic [8:0]   mutant_rd_addr;
  logic [255:0] mutant_code_bits;
  logic [2:0]   mutant_orientation;

  dcr_sampler u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .samp_start        (samp_start),
    .samp_done         (original_done),
    .samp_status       (original_status),
    .dec_code_size     (dec_code_size),
    .box_imin          (box_imin),
    .box_jmin          (box_jmin),
    .box_imax          (box_imax),
    .box_jmax          (box_jmax),
    .rd_en             (original_rd_en),
    .rd_addr           (original_rd_addr),
    .rd_data           (rd_data),
    .code_bits         (original_code_bits),
    .code_orientation  (original_orientation)
  );

  dcr_sampler_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .samp_start        (samp_start),
    .samp_done         (mutant_done),
    .samp_status       (mutant_status),
    .dec_code_size     (dec_code_size),
    .box_imin          (box_imin),
    .box_jmin          (box_jmin),
    .box_imax          (box_imax),
    .box_jmax          (box_jmax),
    .rd_en             (mutant_rd_en),
    .rd_addr           (mutant_rd_addr),
    .rd_data           (rd_data),
    .code_bits         (mutant_code_bits),
    .code_orientation  (mutant_orientation)
  );

  // keep the cycle before
  logic        started = 1'b0;
  logic        running_before;
  logic        idle_before;
  logic [31:0] box_before;

  always @(posedge clk) begin
    started <= 1'b1;
    running_before <= rst_n;
    idle_before <= (u_original.state == 3'd0);
    box_before <= {box_imin, box_jmin, box_imax, box_jmax};
  end

  // Start in reset with both samplers alike. Each start is one that
  // mutant92_start.sv proves of the sequencer and the lattice.
  always @* begin
    if (!started) begin
      assume (!rst_n);
      `include "power_up.svh"
    end
    if (samp_start) begin
      assume (running_before && idle_before && (u_original.state == 3'd0));
`ifndef MOVING_BOX
      assume ({box_imin, box_jmin, box_imax, box_jmax} == box_before);
`endif
    end
  end

  // Compare the outputs. The bank ignores rd_addr while rd_en is low.
  always @* begin
    if (started) begin
      assert ({original_done, original_status} == {mutant_done, mutant_status});
      assert ({original_code_bits, original_orientation} == {mutant_code_bits, mutant_orientation});
      assert (original_rd_en == mutant_rd_en);
      if (original_rd_en) begin
        assert (original_rd_addr == mutant_rd_addr);
      end
    end
  end

  // Steps of the proof. Every other register is equal, and first_row differs
  // only in IDLE. The sanity run leaves them out, so that its failure shows
  // at the outputs.
`ifndef NO_STEPS
  always @* begin
    if (started) begin
      `include "registers.svh"
      if (u_original.state != 3'd0) begin
        assert (u_original.first_row == u_mutant.first_row);
      end
    end
  end
`endif

endmodule

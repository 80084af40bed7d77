// Mutant 7 miter

module mutant7_miter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_start,
  input  logic        count_start,
  input  logic        vote_valid,
  input  logic [9:0]  vote_bin,
  input  logic        vote_strong_pair,
  input  logic        set_valid,
  input  logic [8:0]  set_addr,
  input  logic [4:0]  set_bit,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,

  input  logic [31:0] other_word
);

  // original and mutant bank on the same requests
  logic        original_clear_done;
  logic [31:0] original_rd_data;
  logic        original_idle;
  logic [15:0] original_strong_count;
  logic        mutant_clear_done;
  logic [31:0] mutant_rd_data;
  logic        mutant_idle;
  logic [15:0] mutant_strong_count;

  dcr_hist_bank u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_start       (clear_start),
    .clear_done        (original_clear_done),
    .count_start       (count_start),
    .vote_valid        (vote_valid),
    .vote_bin          (vote_bin),
    .vote_strong_pair  (vote_strong_pair),
    .set_valid         (set_valid),
    .set_addr          (set_addr),
    .set_bit           (set_bit),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (original_rd_data),
    .idle              (original_idle),
    .strong_count      (original_strong_count)
  );

  dcr_hist_bank_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_start       (clear_start),
    .clear_done        (mutant_clear_done),
    .count_start       (count_start),
    .vote_valid        (vote_valid),
    .vote_bin          (vote_bin),
    .vote_strong_pair  (vote_strong_pair),
    .set_valid         (set_valid),
    .set_addr          (set_addr),
    .set_bit           (set_bit),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (mutant_rd_data),
    .idle              (mutant_idle),
    .strong_count      (mutant_strong_count)
  );

  // follow one SRAM word in each bank, at an address that the proof leaves free
  logic [8:0]  watch;
  logic [31:0] original_word;
  logic [31:0] mutant_word;

  always @(posedge clk) begin
    watch <= watch;
    if (u_original.bank_sram.write_en && (u_original.bank_sram.write_addr == watch)) begin
      original_word <= u_original.bank_sram.write_data;
    end
    if (u_mutant.bank_sram.write_en && (u_mutant.bank_sram.write_addr == watch)) begin
      mutant_word <= u_mutant.bank_sram.write_data;
    end
  end

  // Read the watched word from its own bank, and any other word as
  // other_word on both sides. The assertions below hold for every watched
  // address, so the first read that differs would show on one of them.
  assign u_original.bank_sram.value = (u_original.bank_sram.read_addr == watch) ? original_word : other_word;
  assign u_mutant.bank_sram.value = (u_mutant.bank_sram.read_addr == watch) ? mutant_word : other_word;

  // track clears as the sequencer sees them, from clear_start to clear_done
  logic        started = 1'b0;
  logic        clearing;
  logic        cleared;
  logic [31:0] original_start;
  logic [31:0] mutant_start;

  always @(posedge clk) begin
    started <= 1'b1;
    if (clear_start) begin
      original_start <= original_word;
      mutant_start <= mutant_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      cleared <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
    end else if (original_clear_done) begin
      clearing <= 1'b0;
      cleared <= 1'b1;
    end
  end

  // Start in reset with both banks alike. The sequencer starts a clear only
  // while the bank is idle, and leaves the bank alone from clear_start to
  // clear_done and after a reset until a clear has finished.
  logic quiet;

  assign quiet = !started || !rst_n || !cleared || clear_start || clearing;

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (original_word == mutant_word);
      `include "power_up.svh"
    end
    if (clear_start) begin
      assume (original_idle && !clearing);
    end
    if (quiet) begin
      assume (!vote_valid && !set_valid);
`ifdef READ_IN_CLEAR
      assume (!rd_en || clearing);
`else
      assume (!rd_en);
`endif
    end
  end

  // same outputs and reads, and the same words once a clear is over
  always @* begin
    if (started) begin
      assert ({original_clear_done, original_idle, original_strong_count}
              == {mutant_clear_done, mutant_idle, mutant_strong_count});
      assert (original_rd_data == mutant_rd_data);
      assert (u_original.bank_sram.read_en == u_mutant.bank_sram.read_en);
      if (u_original.bank_sram.read_en) begin
        assert (u_original.bank_sram.read_addr == u_mutant.bank_sram.read_addr);
      end
      if (rst_n && cleared && !clearing) begin
        assert (original_word == mutant_word);
      end
    end
  end

  // Steps of the induction. At clear step s the mutant counter reads s with
  // bit 6 inverted when s is even. A word is written two cycles after its
  // step, and the mutant writes the watched word at step order(watch),
  // because the order is its own inverse.
  function automatic logic [9:0] order(logic [8:0] step);
    return {1'b0, step[0] ? step : step ^ 9'd64};
  endfunction

  logic [9:0] step;

  assign step = {1'b0, u_original.clear_addr};

  always @* begin
    if (started && rst_n) begin
      assert (clearing == (u_original.clearing || original_clear_done));
      assert (u_mutant.clearing == u_original.clearing);
      if (u_original.clearing) begin
        assert ({1'b0, u_mutant.clear_addr} == order(u_original.clear_addr));
        assert (original_word == (({1'b0, watch} + 10'd2 <= step) ? 32'd0 : original_start));
        assert (mutant_word == ((order(watch) + 10'd2 <= step) ? 32'd0 : mutant_start));
      end
      if (clearing && original_clear_done) begin
        assert (original_word == ((watch != 9'd511) ? 32'd0 : original_start));
        assert (mutant_word == ((watch != 9'd511) ? 32'd0 : mutant_start));
      end
    end
  end

endmodule

// Histogram bank

module dcr_hist_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_start,
  output logic        clear_done,
  input  logic        count_start,

  input  logic        vote_valid,
  input  logic [9:0]  vote_bin,
  input  logic        vote_strong_pair,

  input  logic        set_valid,
  input  logic [8:0]  set_addr,
  input  logic [4:0]  set_bit,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  output logic        idle,
  output logic [15:0] strong_count
);

  // drive the write port from the result register
  logic        result_valid;
  logic [8:0]  result_addr;
  logic [31:0] result_data;

  // accept a vote or a site bit
  logic       request_valid;
  logic       request_set;
  logic [8:0] request_addr;
  logic [4:0] request_select;
  logic       write_clash;

  assign request_valid = vote_valid | set_valid;
  assign request_set = set_valid;
  assign request_addr = set_valid ? set_addr : vote_bin[9:1];
  assign request_select = set_valid ? set_bit : {4'd0, vote_bin[0]};

  // Drop a read of the word that port B writes in the same cycle, because the macro has no conflict
  // handling. The oldest bypass register supplies that word two cycles later.
  assign write_clash = result_valid & (result_addr == request_addr);

  // read through port A
  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  assign read_en = rd_en | (request_valid & ~write_clash);
  assign read_addr = rd_en ? rd_addr : request_addr;

  dcr_sram_hist bank_sram (
    .clk        (clk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (result_valid),
    .write_addr (result_addr),
    .write_data (result_data)
  );

  // register the data at the SRAM pins
  logic [31:0] bank_data;

  always_ff @(posedge clk) begin
    bank_data <= read_data;
  end

  assign rd_data = bank_data;

  // follow the read
  logic       s1_valid;
  logic       s1_set;
  logic [8:0] s1_addr;
  logic [4:0] s1_select;
  logic       s1_strong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= request_set;
    s1_addr <= request_addr;
    s1_select <= request_select;
    s1_strong <= vote_strong_pair;
  end

  // keep the last three writes
  logic        older_valid;
  logic [8:0]  older_addr;
  logic [31:0] older_data;
  logic [31:0] oldest_data;

  // compare word addresses a stage early
  // Each flag compares against what its bypass register will hold in the next cycle, so the loop itself
  // sees only registered selects.
  logic       s2_valid;
  logic       s2_set;
  logic [8:0] s2_addr;
  logic [4:0] s2_select;
  logic       s2_strong;
  logic       s2_from_result;
  logic       s2_from_older;
  logic       s2_from_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_addr <= s1_addr;
    s2_select <= s1_select;
    s2_strong <= s1_strong;
    s2_from_result <= s2_valid & (s2_addr == s1_addr);
    s2_from_older <= result_valid & (result_addr == s1_addr);
    s2_from_oldest <= older_valid & (older_addr == s1_addr);
  end

  // bypass, newest write first
  logic [31:0] base;

  always_comb begin
    if (s2_from_result) begin
      base = result_data;
    end else if (s2_from_older) begin
      base = older_data;
    end else if (s2_from_oldest) begin
      base = oldest_data;
    end else begin
      base = bank_data;
    end
  end

  // increment the addressed half
  (* keep *) logic       strong_pair_at_increment;
  (* keep *) logic [1:0] increment_operand;
  logic [15:0] half_count;
  logic [15:0] half_sum;
  logic [31:0] vote_word;
  logic [31:0] set_word;

  assign strong_pair_at_increment = s2_strong;

  // Tie the operand to 1 with kept cells. Revision B rewires it to the strong-pair net and its inverse
  // in metal, and the kept module stops synthesis from folding it into the bypass logic.
  (* keep *) (* dont_touch = "true" *)
  sg13g2_tiehi u_operand_one (
    .L_HI (increment_operand[0])
  );

  (* keep *) (* dont_touch = "true" *)
  sg13g2_tielo u_operand_zero (
    .L_LO (increment_operand[1])
  );

  assign half_count = s2_select[0] ? base[31:16] : base[15:0];

  dcr_hist_incr u_incr (
    .count   (half_count),
    .operand (increment_operand),
    .sum     (half_sum)
  );

  assign vote_word = s2_select[0] ? {half_sum, base[15:0]} : {base[31:16], half_sum};
  assign set_word = base | (32'd1 << s2_select);

  // clear all 512 words
  logic       clearing;
  logic [8:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= 9'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing & (clear_addr == 9'd511);
      if (clear_start) begin
        clearing <= 1'b1;
        clear_addr <= 9'd0;
      end else if (clearing) begin
        clearing <= clear_addr != 9'd511;
        clear_addr <= clear_addr + 9'd1;
      end
    end
  end

  // load the result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      result_valid <= clearing | s2_valid;
      older_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      result_addr <= clear_addr;
      result_data <= 32'd0;
    end else begin
      result_addr <= s2_addr;
      result_data <= s2_set ? set_word : vote_word;
    end
    older_addr <= result_addr;
    older_data <= result_data;
    oldest_data <= older_data;
  end

  // count strong-pair votes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strong_count <= 16'd0;
    end else if (count_start) begin
      strong_count <= 16'd0;
    end else if (s2_valid & ~s2_set & strong_pair_at_increment & (strong_count != 16'hffff)) begin
      strong_count <= strong_count + 16'd1;
    end
  end

  assign idle = ~clearing & ~request_valid & ~s1_valid & ~s2_valid & ~result_valid;

endmodule

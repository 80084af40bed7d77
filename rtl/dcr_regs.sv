// Register file

module dcr_regs
  import dcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_rst_n,

  input  logic               req_level,
  input  logic               hold_we,
  input  logic [4:0]         hold_addr,
  input  logic [31:0]        hold_wdata,
  output logic               ack_level,
  output logic [31:0]        hold_rdata,

  output logic [7:0]         cfg_contrast,
  output logic [7:0]         cfg_strong,
  output logic [1:0]         cfg_passes,
  output logic [8:0]         cfg_vote_min,
  output logic [8:0]         cfg_vote_max,
  output logic [4:0]         cfg_code_size,

  input  logic               dec_busy,
  input  logic               dec_start,
  input  logic [1:0]         list_busy,
  input  logic               frame_open,
  input  logic               list_hand_valid,
  input  logic               list_hand_num,
  input  logic [9:0]         list_hand_count,
  input  logic               list_hand_full,
  input  logic               list_drop,

  input  logic               peak_valid,
  input  logic [1:0]         dec_pass,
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

  input  logic               res_done,
  input  logic [31:0]        header_word,
  input  logic [15:0]        dec_cycles,
  input  logic               dec_cycles_valid
);

  // synchronize request and port reset
  logic req_seen;
  logic port_ready;

  dcr_sync #(.WIDTH(1)) u_req_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_in   (req_level),
    .data_out  (req_seen)
  );

  dcr_sync #(.WIDTH(1)) u_port_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .data_in   (reg_rst_n),
    .data_out  (port_ready)
  );

  // Start an access on a new request. The strobes are flops that only rst_n
  // clears, so a port reset can never cut a write in the middle of a cycle.
  logic access_start;
  logic write_strobe;
  logic read_strobe;

  assign access_start = req_seen && port_ready && !ack_level && !write_strobe && !read_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_strobe <= 1'b0;
    end else begin
      write_strobe <= access_start && hold_we;
      read_strobe <= access_start && !hold_we;
    end
  end

  // raise and drop the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (write_strobe || read_strobe) begin
      ack_level <= 1'b1;
    end else if (!req_seen || !port_ready) begin
      ack_level <= 1'b0;
    end
  end

  // decode the write
  logic write_control;
  logic write_detect;
  logic write_vote_range;
  logic write_code_size;

  assign write_control = write_strobe && (hold_addr == ADDR_CONTROL);
  assign write_detect = write_strobe && (hold_addr == ADDR_DETECT);
  assign write_vote_range = write_strobe && (hold_addr == ADDR_VOTE_RANGE);
  assign write_code_size = write_strobe && (hold_addr == ADDR_CODE_SIZE);

  // hold the settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_passes <= PASSES_RESET;
      cfg_contrast <= CONTRAST_RESET;
      cfg_strong <= STRONG_RESET;
      cfg_vote_min <= VOTE_MIN_RESET;
      cfg_vote_max <= VOTE_MAX_RESET;
      cfg_code_size <= CODE_SIZE_RESET;
    end else begin
      if (write_control) begin
        cfg_passes <= hold_wdata[1:0];
      end
      if (write_detect) begin
        cfg_contrast <= hold_wdata[7:0];
        cfg_strong <= hold_wdata[15:8];
      end
      if (write_vote_range) begin
        cfg_vote_min <= hold_wdata[8:0];
        cfg_vote_max <= hold_wdata[24:16];
      end
      if (write_code_size) begin
        cfg_code_size <= hold_wdata[4:0];
      end
    end
  end

  // record the handed list
  logic [9:0] list_count;
  logic       list_full;
  logic       list_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= 10'd0;
      list_full <= 1'b0;
      list_number <= 1'b0;
    end else if (list_hand_valid) begin
      list_count <= list_hand_count;
      list_full <= list_hand_full;
      list_number <= list_hand_num;
    end
  end

  // count records and cycles
  logic [15:0] frames;
  logic [31:0] last_header;
  logic [15:0] decode_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      last_header <= 32'd0;
    end else if (res_done) begin
      frames <= frames + 16'd1;
      last_header <= header_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_cycles <= 16'd0;
    end else if (dec_cycles_valid) begin
      decode_cycles <= dec_cycles;
    end
  end

  // store the peaks of each pass
  logic [9:0]  peak_bin_0 [3];
  logic [9:0]  peak_bin_1 [3];
  logic [15:0] peak_count_0 [3];
  logic [15:0] peak_count_1 [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 3; p++) begin
        peak_bin_0[p] <= 10'd0;
        peak_bin_1[p] <= 10'd0;
        peak_count_0[p] <= 16'd0;
        peak_count_1[p] <= 16'd0;
      end
    end else if (dec_start) begin
      for (int p = 0; p < 3; p++) begin
        peak_bin_0[p] <= 10'd0;
        peak_bin_1[p] <= 10'd0;
        peak_count_0[p] <= 16'd0;
        peak_count_1[p] <= 16'd0;
      end
    end else if (peak_valid) begin
      for (int p = 0; p < 3; p++) begin
        if (dec_pass == 2'(p + 1)) begin
          peak_bin_0[p] <= peak_bin0;
          peak_bin_1[p] <= peak_bin1;
          peak_count_0[p] <= peak_count0;
          peak_count_1[p] <= peak_count1;
        end
      end
    end
  end

  // store the last vectors
  logic [15:0] vector_ax;
  logic [15:0] vector_ay;
  logic [15:0] vector_bx;
  logic [15:0] vector_by;
  logic [15:0] strong_votes_0;
  logic [15:0] strong_votes_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_ax <= 16'd0;
      vector_ay <= 16'd0;
      vector_bx <= 16'd0;
      vector_by <= 16'd0;
      strong_votes_0 <= 16'd0;
      strong_votes_1 <= 16'd0;
    end else if (dec_start) begin
      vector_ax <= 16'd0;
      vector_ay <= 16'd0;
      vector_bx <= 16'd0;
      vector_by <= 16'd0;
      strong_votes_0 <= 16'd0;
      strong_votes_1 <= 16'd0;
    end else if (vec_valid) begin
      vector_ax <= vec_ax;
      vector_ay <= vec_ay;
      vector_bx <= vec_bx;
      vector_by <= vec_by;
      strong_votes_0 <= strong0_count;
      strong_votes_1 <= strong1_count;
    end
  end

  // Revision B provisions. The read strobe of STATUS and the drop pulse stay
  // as named nets, and a kept tie cell drives STATUS bit 2, so the sticky
  // overflow flag can be wired in later with spare cells and metal alone.
  (* keep *) logic status_read_strobe;
  (* keep *) logic list_drop_seen;
  (* keep *) logic status_overflow;

  assign status_read_strobe = read_strobe && (hold_addr == ADDR_STATUS);
  assign list_drop_seen = list_drop;

  (* keep *) (* dont_touch = "true" *)
  sg13g2_tielo u_overflow_tie (
    .L_LO  (status_overflow)
  );

  // select the read word
  logic        list_waiting;
  logic [31:0] read_word;

  assign list_waiting = dec_busy ? (list_busy == 2'b11) : (list_busy != 2'b00);

  always_comb begin
    case (hold_addr)
      ADDR_ID:            read_word = ID_VALUE;
      ADDR_CONTROL:       read_word = {30'd0, cfg_passes};
      ADDR_DETECT:        read_word = {16'd0, cfg_strong, cfg_contrast};
      ADDR_VOTE_RANGE:    read_word = {7'd0, cfg_vote_max, 7'd0, cfg_vote_min};
      ADDR_CODE_SIZE:     read_word = {27'd0, cfg_code_size};
      ADDR_STATUS:        read_word = {28'd0, frame_open, status_overflow, list_waiting, dec_busy};
      ADDR_LIST:          read_word = {7'd0, list_number, 7'd0, list_full, 6'd0, list_count};
      ADDR_FRAMES:        read_word = {16'd0, frames};
      ADDR_PEAK_BIN1:     read_word = {6'd0, peak_bin_1[0], 6'd0, peak_bin_0[0]};
      ADDR_PEAK_COUNT1:   read_word = {peak_count_1[0], peak_count_0[0]};
      ADDR_PEAK_BIN2:     read_word = {6'd0, peak_bin_1[1], 6'd0, peak_bin_0[1]};
      ADDR_PEAK_COUNT2:   read_word = {peak_count_1[1], peak_count_0[1]};
      ADDR_PEAK_BIN3:     read_word = {6'd0, peak_bin_1[2], 6'd0, peak_bin_0[2]};
      ADDR_PEAK_COUNT3:   read_word = {peak_count_1[2], peak_count_0[2]};
      ADDR_VECTOR_A:      read_word = {vector_ay, vector_ax};
      ADDR_VECTOR_B:      read_word = {vector_by, vector_bx};
      ADDR_STRONG_VOTES:  read_word = {strong_votes_1, strong_votes_0};
      ADDR_DECODE_CYCLES: read_word = {16'd0, decode_cycles};
      ADDR_LAST_HEADER:   read_word = last_header;
      default:            read_word = 32'd0;
    endcase
  end

  // capture the read word
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      hold_rdata <= read_word;
    end
  end

endmodule

// Peak search and lattice vectors

module dcr_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               dec_start,
  input  logic               peak_start,
  input  logic [1:0]         dec_pass,

  output logic               rd_en,
  output logic [8:0]         rd_addr0,
  output logic [8:0]         rd_addr1,
  input  logic [31:0]        rd_data0,
  input  logic [31:0]        rd_data1,

  output logic [9:0]         peak_bin0,
  output logic [9:0]         peak_bin1,
  output logic [15:0]        peak_count0,
  output logic [15:0]        peak_count1,
  output logic               peak_valid,

  output logic signed [15:0] vec_ax,
  output logic signed [15:0] vec_ay,
  output logic signed [15:0] vec_bx,
  output logic signed [15:0] vec_by,
  output logic               vec_valid,

  output logic signed [10:0] origin0_p,
  output logic signed [10:0] origin0_s,
  output logic signed [10:0] origin1_p,
  output logic signed [10:0] origin1_s,

  output logic               peak_done,
  output logic               peak_fail
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    FOUND,
    PART,
    PART_WAIT,
    BASIS_LOAD,
    BASIS,
    BASIS_WAIT,
    NEIGHBOUR,
    NEIGHBOUR_WAIT,
    DIVIDE_P,
    DIVIDE_S,
    FINISH
  } state_t;

  state_t state;

  logic       coarse;
  logic       bank;
  logic [8:0] scan_addr;
  logic [2:0] neighbour_step;
  logic       divide_start;
  logic       divide_done;
  logic       divide_wait;

  // address the neighbour words
  // Each of the three rows needs the words of the columns left and right of the centre, both clamped to
  // 0..31. Rows outside the bank and a second word equal to the first are not read. The centre is the
  // peak for the means, and in the pass-1 box reads each bank reads the box of its own candidate.
  logic       boxing;
  logic [9:0] peak_centre;
  logic [4:0] centre_x;
  logic [4:0] centre_y;
  logic [9:0] part_centre [2];
  logic [9:0] part_bin [2];
  logic [9:0] candidate_bin [2];
  logic [9:0] read_centre [2];
  logic [4:0] read_x [2];
  logic [8:0] read_addr [2];
  logic       read_use [2];

  assign boxing = (state == PART) | (state == BASIS);
  assign peak_centre = bank ? peak_bin1 : peak_bin0;
  assign centre_x = peak_centre[4:0];
  assign centre_y = peak_centre[9:5];

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic signed [6:0] row;
    logic [4:0]        left;
    logic [4:0]        right;
    logic [3:0]        column_word;

    assign read_centre[b] = (state == BASIS) ? candidate_bin[b] : (state == PART) ? part_bin[b] : peak_centre;
    assign read_x[b] = read_centre[b][4:0];
    assign row = $signed({2'b00, read_centre[b][9:5]}) + $signed({5'd0, neighbour_step[2:1]}) - 7'sd1;
    assign left = (read_x[b] == 5'd0) ? 5'd0 : read_x[b] - 5'd1;
    assign right = (read_x[b] == 5'd31) ? 5'd31 : read_x[b] + 5'd1;
    assign column_word = neighbour_step[0] ? right[4:1] : left[4:1];
    assign read_addr[b] = {row[4:0], column_word};
    assign read_use[b] = (row >= 7'sd0) & (row <= 7'sd31) & ~(neighbour_step[0] & (left[4:1] == right[4:1]));
  end

  // address the part bins
  // In pass 1 each bank's peak gives way to the box of its k-th part, for k from 2 to 7, so that a vote
  // range that admits multiples of the code's vectors still finds the vectors themselves. Both banks
  // read their parts side by side.
  logic [2:0] part_k;
  logic [9:0] scan_bin0;
  logic [9:0] scan_bin1;

  assign part_centre[0] = scan_bin0;
  assign part_centre[1] = scan_bin1;

  // floor(x / k) and floor((y - 16) / k) + 16, from unsigned sums
  for (genvar b = 0; b < 2; b++) begin : g_part
    logic [4:0] part_x;
    logic [4:0] part_y;

    always_comb begin
      case (part_k)
        3'd2: begin
          part_x = part_centre[b][4:0] >> 1;
          part_y = 5'((6'(part_centre[b][9:5]) >> 1) + 6'd8);
        end
        3'd3: begin
          part_x = 5'(6'(part_centre[b][4:0]) / 6'd3);
          part_y = 5'((6'(part_centre[b][9:5]) + 6'd2) / 6'd3 + 6'd10);
        end
        3'd4: begin
          part_x = part_centre[b][4:0] >> 2;
          part_y = 5'((6'(part_centre[b][9:5]) >> 2) + 6'd12);
        end
        3'd5: begin
          part_x = 5'(6'(part_centre[b][4:0]) / 6'd5);
          part_y = 5'((6'(part_centre[b][9:5]) + 6'd4) / 6'd5 + 6'd12);
        end
        3'd6: begin
          part_x = 5'(6'(part_centre[b][4:0]) / 6'd6);
          part_y = 5'((6'(part_centre[b][9:5]) + 6'd2) / 6'd6 + 6'd13);
        end
        default: begin
          part_x = 5'(6'(part_centre[b][4:0]) / 6'd7);
          part_y = 5'((6'(part_centre[b][9:5]) + 6'd5) / 6'd7 + 6'd13);
        end
      endcase
    end

    assign part_bin[b] = {part_y, part_x};
  end

  // form the basis candidates
  // Each bank's candidates are (i P + j Q) / n, with P its own peak and Q the other bank's, both taken as
  // their bin centres in 1/8 pixel as (dx, dy), so bank 0 holds (8 x + 3, 8 (y - 16) + 3) and bank 1
  // the same swapped. The index runs three cycles ahead of the reads through a three-stage pipeline.
  // Index 15 gives P itself, whose length starts the round.
  logic [3:0]         basis_index;
  logic [3:0]         feed_index;
  logic               basis_round;
  logic [1:0]         load_step;
  logic signed [9:0]  centre_dx [2];
  logic signed [9:0]  centre_dy [2];
  logic [16:0]        candidate_length [2];
  logic               candidate_fits [2];

  assign centre_dx[0] = $signed({2'b00, scan_bin0[4:0], 3'd3});
  assign centre_dy[0] = $signed({2'b00, scan_bin0[9:5], 3'd3}) - 10'sd128;
  assign centre_dx[1] = $signed({2'b00, scan_bin1[9:5], 3'd3}) - 10'sd128;
  assign centre_dy[1] = $signed({2'b00, scan_bin1[4:0], 3'd3});

  // feed the pipeline
  always_comb begin
    if (state == BASIS_LOAD) begin
      feed_index = (load_step == 2'd0) ? 4'd15 : 4'd0;
    end else begin
      feed_index = (neighbour_step >= 3'd3) ? basis_index + 4'd1 : basis_index;
    end
  end

  // pick i, j and n
  logic       feed_double;
  logic       feed_minus;
  logic       feed_alone;
  logic [1:0] feed_divisor;

  always_comb begin
    feed_double = 1'b0;
    feed_minus = 1'b0;
    feed_alone = 1'b0;
    feed_divisor = 2'd0;
    case (feed_index)
      4'd0: feed_minus = 1'b1;
      4'd1: ;
      4'd2: feed_divisor = 2'd1;
      4'd3: begin
        feed_minus = 1'b1;
        feed_divisor = 2'd1;
      end
      4'd4: feed_divisor = 2'd2;
      4'd5: begin
        feed_minus = 1'b1;
        feed_divisor = 2'd2;
      end
      4'd6: begin
        feed_double = 1'b1;
        feed_divisor = 2'd3;
      end
      4'd7: begin
        feed_double = 1'b1;
        feed_minus = 1'b1;
        feed_divisor = 2'd3;
      end
      default: feed_alone = 1'b1;
    endcase
  end

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic signed [11:0] own_dx;
    logic signed [11:0] own_dy;
    logic signed [11:0] other_dx;
    logic signed [11:0] other_dy;
    logic signed [11:0] sum_dx;
    logic signed [11:0] sum_dy;
    logic [1:0]         sum_divisor;
    logic signed [11:0] primary;
    logic signed [11:0] secondary;
    logic signed [8:0]  bin_primary;
    logic signed [8:0]  bin_secondary;
    logic               fits;
    logic [7:0]         primary_size;
    logic [7:0]         secondary_size;
    logic [9:0]         turned_bin;
    logic               turned_fits;
    logic [7:0]         turned_primary;
    logic [7:0]         turned_secondary;

    assign own_dx = feed_double ? 12'(centre_dx[b]) <<< 1 : 12'(centre_dx[b]);
    assign own_dy = feed_double ? 12'(centre_dy[b]) <<< 1 : 12'(centre_dy[b]);
    assign other_dx = feed_alone ? 12'sd0 : feed_minus ? -12'(centre_dx[1 - b]) : 12'(centre_dx[1 - b]);
    assign other_dy = feed_alone ? 12'sd0 : feed_minus ? -12'(centre_dy[1 - b]) : 12'(centre_dy[1 - b]);

    // add P and Q
    always_ff @(posedge clk) begin
      sum_dx <= own_dx + other_dx;
      sum_dy <= own_dy + other_dy;
      sum_divisor <= feed_divisor;
    end

    // divide with floor, offset by 510 to divide unsigned sums
    function automatic logic signed [11:0] floor_divide(input logic signed [11:0] value, input logic [1:0] divisor);
      logic [10:0] lifted;
      logic [21:0] scaled_three;
      logic [23:0] scaled_five;
      lifted = 11'(value + 12'sd510);
      scaled_three = 22'(lifted) * 22'd683;
      scaled_five = 24'(lifted) * 24'd1639;
      case (divisor)
        2'd0: floor_divide = value;
        2'd1: floor_divide = value >>> 1;
        2'd2: floor_divide = $signed({1'b0, scaled_three[21:11]}) - 12'sd170;
        default: floor_divide = $signed({1'b0, scaled_five[23:13]}) - 12'sd102;
      endcase
    endfunction

    // turn the candidate into the bank's half
    always_ff @(posedge clk) begin
      if (b == 0) begin
        primary <= floor_divide(sum_dx, sum_divisor);
        secondary <= floor_divide(sum_dy, sum_divisor);
      end else begin
        primary <= floor_divide(sum_dy, sum_divisor);
        secondary <= floor_divide(sum_dx, sum_divisor);
      end
    end

    assign bin_primary = primary[11] ? 9'(-primary >>> 3) : 9'(primary >>> 3);
    assign bin_secondary = primary[11] ? 9'(-secondary >>> 3) : 9'(secondary >>> 3);
    assign fits = (bin_primary >= 9'sd1) & (bin_primary <= 9'sd31) & (bin_secondary >= -9'sd16)
                & (bin_secondary <= 9'sd15) & (bin_secondary <= bin_primary) & (-bin_secondary <= bin_primary);
    assign primary_size = primary[11] ? 8'(-primary) : 8'(primary);
    assign secondary_size = secondary[11] ? 8'(-secondary) : 8'(secondary);

    // register the bin and the squared length
    always_ff @(posedge clk) begin
      turned_bin <= {5'(bin_secondary + 9'sd16), bin_primary[4:0]};
      turned_fits <= fits;
      turned_primary <= primary_size;
      turned_secondary <= secondary_size;
    end

    assign candidate_bin[b] = turned_bin;
    assign candidate_fits[b] = turned_fits;
    assign candidate_length[b] = 17'(turned_primary * turned_primary) + 17'(turned_secondary * turned_secondary);
  end

  // read both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (state == SCAN) | (boxing & (read_use[0] | read_use[1])) | ((state == NEIGHBOUR) & read_use[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      rd_addr0 <= scan_addr;
      rd_addr1 <= scan_addr;
    end else begin
      rd_addr0 <= read_addr[0];
      rd_addr1 <= read_addr[1];
    end
  end

  // follow each word to its arrival
  logic [1:0] data_valid;
  logic [8:0] data_addr0 [2];
  logic [8:0] data_addr1 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 2'd0;
    end else begin
      data_valid <= {data_valid[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    data_addr0[0] <= rd_addr0;
    data_addr0[1] <= data_addr0[0];
    data_addr1[0] <= rd_addr1;
    data_addr1[1] <= data_addr1[0];
  end

  // follow each box step to its arrival
  // A step carries both banks' candidates along, so that the boxes of consecutive candidates stream
  // through the reads without a gap. A step without a read still marks the first and last of its box.
  typedef struct packed {
    logic        active;
    logic        first;
    logic        last;
    logic        basis;
    logic        use0;
    logic        use1;
    logic        fits0;
    logic        fits1;
    logic [16:0] length0;
    logic [16:0] length1;
    logic [4:0]  centre_x0;
    logic [4:0]  centre_x1;
  } step_t;

  step_t step_issue;
  step_t step_track0;
  step_t step_track1;
  step_t step_track2;

  assign step_issue.active = boxing;
  assign step_issue.first = neighbour_step == 3'd0;
  assign step_issue.last = neighbour_step == 3'd5;
  assign step_issue.basis = state == BASIS;
  assign step_issue.use0 = read_use[0];
  assign step_issue.use1 = read_use[1];
  assign step_issue.fits0 = (state == PART) | candidate_fits[0];
  assign step_issue.fits1 = (state == PART) | candidate_fits[1];
  assign step_issue.length0 = candidate_length[0];
  assign step_issue.length1 = candidate_length[1];
  assign step_issue.centre_x0 = read_x[0];
  assign step_issue.centre_x1 = read_x[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_track0 <= '0;
      step_track1 <= '0;
      step_track2 <= '0;
    end else begin
      step_track0 <= step_issue;
      step_track1 <= step_track0;
      step_track2 <= step_track1;
    end
  end

  // snapshot the peaks that the candidates start from
  // The counts that judge a box are the scanned peaks' for the parts and the parts' peaks for both basis
  // rounds. Each round starts from the peaks that the round before left.
  logic        box_busy;
  logic        part_over;
  logic        round_over;
  logic [15:0] scan_count0;
  logic [15:0] scan_count1;

  always_ff @(posedge clk) begin
    if ((state == FOUND) | part_over | round_over) begin
      scan_bin0 <= peak_bin0;
      scan_bin1 <= peak_bin1;
    end
    if ((state == FOUND) | part_over) begin
      scan_count0 <= peak_count0;
      scan_count1 <= peak_count1;
    end
  end

  // keep the running peak, the first bin on a tie
  // Compare both halves with the running peak and with each other at once, so that the long wire from
  // the bank data register is followed by a single compare.
  logic scanning;
  logic odd0;
  logic odd1;
  logic take0;
  logic take1;

  assign scanning = data_valid[1] & ((state == SCAN) | (state == SCAN_WAIT));
  assign odd0 = rd_data0[31:16] > rd_data0[15:0];
  assign odd1 = rd_data1[31:16] > rd_data1[15:0];
  assign take0 = odd0 ? (rd_data0[31:16] > peak_count0) : (rd_data0[15:0] > peak_count0);
  assign take1 = odd1 ? (rd_data1[31:16] > peak_count1) : (rd_data1[15:0] > peak_count1);

  // weigh the neighbour words
  // A bank never holds more than 2,048 counts in a pass (512 dots, two votes a bank, at most 2 a vote),
  // so every count and the sums over nine bins fit 12 bits.
  logic [31:0]       word;
  logic signed [5:0] offset_lo;
  logic signed [5:0] offset_hi;
  logic              member_lo;
  logic              member_hi;
  logic [11:0]       count_lo;
  logic [11:0]       count_hi;

  assign word = bank ? rd_data1 : rd_data0;
  assign offset_lo = $signed({1'b0, data_addr0[1][3:0], 1'b0}) - $signed({1'b0, centre_x});
  assign offset_hi = $signed({1'b0, data_addr0[1][3:0], 1'b1}) - $signed({1'b0, centre_x});
  assign member_lo = data_valid[1] & (offset_lo >= -6'sd1) & (offset_lo <= 6'sd1);
  assign member_hi = data_valid[1] & (offset_hi >= -6'sd1) & (offset_hi <= 6'sd1);
  assign count_lo = member_lo ? word[11:0] : 12'd0;
  assign count_hi = member_hi ? word[27:16] : 12'd0;

  logic               term_valid;
  logic [12:0]        term_sum;
  logic signed [13:0] term_across;
  logic               term_up;
  logic               term_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= data_valid[1] & ((state == NEIGHBOUR) | (state == NEIGHBOUR_WAIT));
    end
  end

  // weight each half by its column offset of -1, 0 or +1
  always_ff @(posedge clk) begin
    term_sum <= {1'b0, count_lo} + {1'b0, count_hi};
    term_across <= (offset_lo[5] ? -$signed({2'b00, count_lo}) : (offset_lo == 6'sd1) ? $signed({2'b00, count_lo}) : 14'sd0)
                 + (offset_hi[5] ? -$signed({2'b00, count_hi}) : (offset_hi == 6'sd1) ? $signed({2'b00, count_hi}) : 14'sd0);
    term_up <= data_addr0[1][8:4] < centre_y;
    term_down <= data_addr0[1][8:4] > centre_y;
  end

  // sum each bank's candidate box and find its highest bin, the first on a tie
  step_t term_step;
  step_t box_step;
  logic  box_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_step <= '0;
      box_done <= 1'b0;
    end else begin
      term_step <= step_track2;
      box_done <= term_step.active & term_step.last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_step.active) begin
      box_step <= term_step;
    end
  end

  logic [11:0] box_sum [2];
  logic [11:0] box_best [2];
  logic [9:0]  box_bin [2];

  for (genvar b = 0; b < 2; b++) begin : g_box
    logic [31:0]       box_word;
    logic [8:0]        box_addr;
    logic [4:0]        box_x;
    logic              box_use;
    logic signed [5:0] box_offset_lo;
    logic signed [5:0] box_offset_hi;
    logic [11:0]       box_lo;
    logic [11:0]       box_hi;
    logic [12:0]       box_term_sum;
    logic [11:0]       box_term_best;
    logic [9:0]        box_term_bin;

    assign box_word = (b == 0) ? rd_data0 : rd_data1;
    assign box_addr = (b == 0) ? data_addr0[1] : data_addr1[1];
    assign box_x = (b == 0) ? step_track2.centre_x0 : step_track2.centre_x1;
    assign box_use = data_valid[1] & step_track2.active & ((b == 0) ? step_track2.use0 : step_track2.use1);
    assign box_offset_lo = $signed({1'b0, box_addr[3:0], 1'b0}) - $signed({1'b0, box_x});
    assign box_offset_hi = $signed({1'b0, box_addr[3:0], 1'b1}) - $signed({1'b0, box_x});
    assign box_lo = (box_use & (box_offset_lo >= -6'sd1) & (box_offset_lo <= 6'sd1)) ? box_word[11:0] : 12'd0;
    assign box_hi = (box_use & (box_offset_hi >= -6'sd1) & (box_offset_hi <= 6'sd1)) ? box_word[27:16] : 12'd0;

    // register the word's share
    always_ff @(posedge clk) begin
      box_term_sum <= {1'b0, box_lo} + {1'b0, box_hi};
      box_term_best <= (box_hi > box_lo) ? box_hi : box_lo;
      box_term_bin <= {box_addr, box_hi > box_lo};
    end

    always_ff @(posedge clk) begin
      if (term_step.active) begin
        if (term_step.first) begin
          box_sum[b] <= box_term_sum[11:0];
          box_best[b] <= box_term_best;
          box_bin[b] <= box_term_bin;
        end else begin
          box_sum[b] <= box_sum[b] + box_term_sum[11:0];
          if (box_term_best > box_best[b]) begin
            box_best[b] <= box_term_best;
            box_bin[b] <= box_term_bin;
          end
        end
      end
    end
  end

  // take a box with at least half the starting peak's count
  // A basis candidate must also be shorter than the round's peak and than any candidate already taken in
  // the round, by its squared length in 1/64 square pixel.
  logic [16:0] shortest0;
  logic [16:0] shortest1;
  logic        box_half0;
  logic        box_half1;
  logic        box_take0;
  logic        box_take1;

  assign box_half0 = {4'd0, box_sum[0], 1'b0} >= {1'b0, scan_count0};
  assign box_half1 = {4'd0, box_sum[1], 1'b0} >= {1'b0, scan_count1};
  assign box_take0 = box_done & box_step.fits0 & box_half0 & (~box_step.basis | (box_step.length0 < shortest0));
  assign box_take1 = box_done & box_step.fits1 & box_half1 & (~box_step.basis | (box_step.length1 < shortest1));
  assign box_busy = step_track0.active | step_track1.active | step_track2.active | term_step.active | box_done;
  assign part_over = (state == PART_WAIT) & ~box_busy;
  assign round_over = (state == BASIS_WAIT) & ~box_busy & ~basis_round;

  always_ff @(posedge clk) begin
    if ((state == BASIS_LOAD) & (load_step == 2'd3)) begin
      shortest0 <= candidate_length[0];
      shortest1 <= candidate_length[1];
    end else begin
      if (box_take0) begin
        shortest0 <= box_step.length0;
      end
      if (box_take1) begin
        shortest1 <= box_step.length1;
      end
    end
  end

  // gate the peak registers
  // These and the vectors below load rarely, so clock gates replace their hold multiplexers.
  logic peak0_clk;
  logic peak1_clk;

  dcr_clock_gate u_peak0_gate (
    .clk         (clk),
    .enable      (peak_start | (scanning & take0) | box_take0),
    .test_enable (scan_en),
    .gated_clk   (peak0_clk)
  );

  dcr_clock_gate u_peak1_gate (
    .clk         (clk),
    .enable      (peak_start | (scanning & take1) | box_take1),
    .test_enable (scan_en),
    .gated_clk   (peak1_clk)
  );

  always_ff @(posedge peak0_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bin0 <= 10'd0;
      peak_count0 <= 16'd0;
    end else if (peak_start) begin
      peak_bin0 <= 10'd0;
      peak_count0 <= 16'd0;
    end else if (box_take0) begin
      peak_bin0 <= box_bin[0];
      peak_count0 <= {4'd0, box_best[0]};
    end else begin
      peak_bin0 <= {data_addr0[1], odd0};
      peak_count0 <= odd0 ? rd_data0[31:16] : rd_data0[15:0];
    end
  end

  always_ff @(posedge peak1_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bin1 <= 10'd0;
      peak_count1 <= 16'd0;
    end else if (peak_start) begin
      peak_bin1 <= 10'd0;
      peak_count1 <= 16'd0;
    end else if (box_take1) begin
      peak_bin1 <= box_bin[1];
      peak_count1 <= {4'd0, box_best[1]};
    end else begin
      peak_bin1 <= {data_addr1[1], odd1};
      peak_count1 <= odd1 ? rd_data1[31:16] : rd_data1[15:0];
    end
  end

  // sum the bank in hand
  logic [11:0]        den;
  logic signed [12:0] sum_p;
  logic signed [12:0] sum_s;

  logic sums_clear;
  logic sums_clk;

  assign sums_clear = (state == FOUND) | ((state == DIVIDE_S) & divide_done);

  dcr_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_clear | term_valid),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (sums_clear) begin
      den <= 12'd0;
      sum_p <= 13'sd0;
      sum_s <= 13'sd0;
    end else begin
      den <= den + term_sum[11:0];
      sum_p <= sum_p + term_across[12:0];
      if (term_up) begin
        sum_s <= sum_s - $signed(term_sum);
      end else if (term_down) begin
        sum_s <= sum_s + $signed(term_sum);
      end
    end
  end

  // divide for the offset from the peak bin
  // The mean of the nine bins is the peak bin's value plus floor((2*K*sum + den) / (2*den)), where K is
  // the bin width in 1/64 pixel (64 in pass 1, 16 after). This needs no multiplier.
  logic signed [12:0] sum_pick;
  logic signed [19:0] numerator;
  logic signed [7:0]  quotient;

  assign sum_pick = (state == DIVIDE_S) ? sum_s : sum_p;
  assign numerator = (coarse ? (20'(sum_pick) <<< 7) : (20'(sum_pick) <<< 5)) + $signed({8'd0, den});
  assign divide_start = ((state == DIVIDE_P) | (state == DIVIDE_S)) & ~divide_wait;

  dcr_divider #(
    .NUM_WIDTH (20),
    .DEN_WIDTH (13),
    .QUO_WIDTH (8)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator ({den, 1'b0}),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // add the peak bin's value
  logic signed [10:0] origin;
  logic [4:0]         index;
  logic signed [15:0] value;
  logic signed [15:0] mean;

  assign index = (state == DIVIDE_S) ? centre_y : centre_x;

  always_comb begin
    case ({bank, state == DIVIDE_S})
      2'b00: origin = origin0_p;
      2'b01: origin = origin0_s;
      2'b10: origin = origin1_p;
      default: origin = origin1_s;
    endcase
  end

  always_comb begin
    if (!coarse) begin
      value = (16'(origin) + $signed({11'd0, index})) <<< 4;
    end else if (state == DIVIDE_S) begin
      value = $signed({{6{~index[4]}}, index[3:0], 6'd24});
    end else begin
      value = $signed({5'd0, index, 6'd24});
    end
  end

  assign mean = value + 16'(quotient);

  // step through the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      coarse <= 1'b1;
      bank <= 1'b0;
      scan_addr <= 9'd0;
      neighbour_step <= 3'd0;
      part_k <= 3'd2;
      basis_index <= 4'd0;
      basis_round <= 1'b0;
      load_step <= 2'd0;
      divide_wait <= 1'b0;
      peak_valid <= 1'b0;
      peak_done <= 1'b0;
      peak_fail <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      peak_valid <= 1'b0;
      peak_done <= 1'b0;
      peak_fail <= 1'b0;
      vec_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (peak_start) begin
            state <= SCAN;
            coarse <= dec_pass == 2'd1;
            bank <= 1'b0;
            scan_addr <= 9'd0;
          end
        end

        SCAN: begin
          scan_addr <= scan_addr + 9'd1;
          if (scan_addr == 9'd511) begin
            state <= SCAN_WAIT;
          end
        end

        SCAN_WAIT: begin
          if (scanning && (data_addr0[1] == 9'd511)) begin
            state <= FOUND;
            peak_valid <= ~coarse;
          end
        end

        // Pass 1 writes its peak registers once, after the candidates, or here when it fails.
        FOUND: begin
          neighbour_step <= 3'd0;
          part_k <= 3'd2;
          basis_index <= 4'd0;
          basis_round <= 1'b0;
          load_step <= 2'd0;
          if (peak_count0 == 16'd0 || peak_count1 == 16'd0) begin
            state <= IDLE;
            peak_valid <= coarse;
            peak_done <= 1'b1;
            peak_fail <= 1'b1;
          end else if (coarse) begin
            state <= PART;
          end else begin
            state <= NEIGHBOUR;
          end
        end

        PART: begin
          neighbour_step <= (neighbour_step == 3'd5) ? 3'd0 : neighbour_step + 3'd1;
          if (neighbour_step == 3'd5) begin
            part_k <= part_k + 3'd1;
            if (part_k == 3'd7) begin
              state <= PART_WAIT;
            end
          end
        end

        PART_WAIT: begin
          if (part_over) begin
            state <= BASIS_LOAD;
            load_step <= 2'd0;
          end
        end

        BASIS_LOAD: begin
          load_step <= load_step + 2'd1;
          if (load_step == 2'd3) begin
            state <= BASIS;
            neighbour_step <= 3'd0;
            basis_index <= 4'd0;
          end
        end

        BASIS: begin
          neighbour_step <= (neighbour_step == 3'd5) ? 3'd0 : neighbour_step + 3'd1;
          if (neighbour_step == 3'd5) begin
            basis_index <= basis_index + 4'd1;
            if (basis_index == (basis_round ? 4'd3 : 4'd7)) begin
              state <= BASIS_WAIT;
            end
          end
        end

        BASIS_WAIT: begin
          if (!box_busy) begin
            if (basis_round) begin
              state <= NEIGHBOUR;
              peak_valid <= 1'b1;
            end else begin
              state <= BASIS_LOAD;
              basis_round <= 1'b1;
              load_step <= 2'd0;
            end
          end
        end

        NEIGHBOUR: begin
          neighbour_step <= neighbour_step + 3'd1;
          if (neighbour_step == 3'd5) begin
            state <= NEIGHBOUR_WAIT;
          end
        end

        NEIGHBOUR_WAIT: begin
          if (!rd_en && data_valid == 2'd0 && !term_valid) begin
            state <= DIVIDE_P;
          end
        end

        DIVIDE_P: begin
          divide_wait <= 1'b1;
          if (divide_done) begin
            divide_wait <= 1'b0;
            state <= DIVIDE_S;
          end
        end

        DIVIDE_S: begin
          divide_wait <= 1'b1;
          if (divide_done) begin
            divide_wait <= 1'b0;
            neighbour_step <= 3'd0;
            if (bank) begin
              state <= FINISH;
            end else begin
              state <= NEIGHBOUR;
              bank <= 1'b1;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          vec_valid <= 1'b1;
          peak_done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // store vectors and next origins, bank 0 along x and bank 1 along y
  // Each origin is read only for its own component and before that component is replaced, so both are
  // written together. ((v + 8) >> 4) - 16 is formed as (v - 248) >> 4.
  logic signed [15:0] shifted;
  logic signed [10:0] next_origin;

  assign shifted = mean - 16'sd248;
  assign next_origin = 11'(shifted >>> 4);

  logic [3:0] component;

  assign component[0] = divide_done & ~bank & (state == DIVIDE_P);
  assign component[1] = divide_done & ~bank & (state == DIVIDE_S);
  assign component[2] = divide_done & bank & (state == DIVIDE_P);
  assign component[3] = divide_done & bank & (state == DIVIDE_S);

  logic signed [26:0] vector_reg [4];

  for (genvar k = 0; k < 4; k++) begin : g_vector
    logic               vector_clk;
    logic signed [26:0] held;

    dcr_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (dec_start | component[k]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 27'sd0;
      end else if (dec_start) begin
        held <= 27'sd0;
      end else begin
        held <= {mean, next_origin};
      end
    end

    assign vector_reg[k] = held;
  end

  assign {vec_ax, origin0_p} = vector_reg[0];
  assign {vec_ay, origin0_s} = vector_reg[1];
  assign {vec_by, origin1_p} = vector_reg[2];
  assign {vec_bx, origin1_s} = vector_reg[3];

endmodule

// Peak search and lattice vectors

module dcr_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               dec_start,
  input  logic               peak_start,
  input  logic [1:0]         dec_pass,

  output logic               rd_en,
  output logic [8:0]         rd_addr,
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
  // Each of the three rows needs the words of the columns left and right of the peak, both clamped to
  // 0..31. Rows outside the bank and a second word equal to the first are not read.
  logic [9:0]        centre;
  logic [4:0]        centre_x;
  logic [4:0]        centre_y;
  logic signed [6:0] row;
  logic [4:0]        left;
  logic [4:0]        right;
  logic [3:0]        column_word;
  logic              neighbour_use;

  assign centre = bank ? peak_bin1 : peak_bin0;
  assign centre_x = centre[4:0];
  assign centre_y = centre[9:5];
  assign row = $signed({2'b00, centre_y}) + $signed({5'd0, neighbour_step[2:1]}) - 7'sd1;
  assign left = (centre_x == 5'd0) ? 5'd0 : centre_x - 5'd1;
  assign right = (centre_x == 5'd31) ? 5'd31 : centre_x + 5'd1;
  assign column_word = neighbour_step[0] ? right[4:1] : left[4:1];
  assign neighbour_use = (row >= 7'sd0) & (row <= 7'sd31) & ~(neighbour_step[0] & (left[4:1] == right[4:1]));

  // address the part bins
  // In pass 1 a bank's peak gives way to the bin of its k-th part, for k from 2 to 7, so that a vote
  // range that admits multiples of the code's vectors still finds the vectors themselves.
  logic       part_bank;
  logic [2:0] part_k;
  logic [4:0] part_x;
  logic [4:0] part_y;
  logic [9:0] part_centre;

  logic [9:0] scan_bin0;
  logic [9:0] scan_bin1;

  assign part_centre = part_bank ? scan_bin1 : scan_bin0;

  // floor(x / k) and floor((y - 16) / k) + 16, from unsigned sums
  always_comb begin
    case (part_k)
      3'd2: begin
        part_x = part_centre[4:0] >> 1;
        part_y = 5'((6'(part_centre[9:5]) >> 1) + 6'd8);
      end
      3'd3: begin
        part_x = 5'(6'(part_centre[4:0]) / 6'd3);
        part_y = 5'((6'(part_centre[9:5]) + 6'd2) / 6'd3 + 6'd10);
      end
      3'd4: begin
        part_x = part_centre[4:0] >> 2;
        part_y = 5'((6'(part_centre[9:5]) >> 2) + 6'd12);
      end
      3'd5: begin
        part_x = 5'(6'(part_centre[4:0]) / 6'd5);
        part_y = 5'((6'(part_centre[9:5]) + 6'd4) / 6'd5 + 6'd12);
      end
      3'd6: begin
        part_x = 5'(6'(part_centre[4:0]) / 6'd6);
        part_y = 5'((6'(part_centre[9:5]) + 6'd2) / 6'd6 + 6'd13);
      end
      default: begin
        part_x = 5'(6'(part_centre[4:0]) / 6'd7);
        part_y = 5'((6'(part_centre[9:5]) + 6'd5) / 6'd7 + 6'd13);
      end
    endcase
  end

  // read both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (state == SCAN) | (state == PART) | ((state == NEIGHBOUR) & neighbour_use);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      rd_addr <= scan_addr;
    end else if (state == PART) begin
      rd_addr <= {part_y, part_x[4:1]};
    end else begin
      rd_addr <= {row[4:0], column_word};
    end
  end

  // follow each word to its arrival
  logic [1:0] data_valid;
  logic [8:0] data_addr [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 2'd0;
    end else begin
      data_valid <= {data_valid[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    data_addr[0] <= rd_addr;
    data_addr[1] <= data_addr[0];
  end

  // follow each part read
  logic [2:0] part_read;
  logic [2:0] part_arrive [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_read <= 3'd0;
      part_arrive[0] <= 3'd0;
      part_arrive[1] <= 3'd0;
    end else begin
      part_read <= (state == PART) ? {1'b1, part_bank, part_x[0]} : 3'd0;
      part_arrive[0] <= part_read;
      part_arrive[1] <= part_arrive[0];
    end
  end

  // take a part bin with at least half the scanned peak's count
  logic [15:0] scan_count0;
  logic [15:0] scan_count1;
  logic [15:0] part_count;
  logic        part_take0;
  logic        part_take1;

  assign part_count = part_arrive[1][1] ? (part_arrive[1][0] ? rd_data1[31:16] : rd_data1[15:0])
                                        : (part_arrive[1][0] ? rd_data0[31:16] : rd_data0[15:0]);
  assign part_take0 = part_arrive[1][2] & ~part_arrive[1][1] & ({part_count, 1'b0} >= {1'b0, scan_count0});
  assign part_take1 = part_arrive[1][2] & part_arrive[1][1] & ({part_count, 1'b0} >= {1'b0, scan_count1});

  always_ff @(posedge clk) begin
    if (state == FOUND) begin
      scan_bin0 <= peak_bin0;
      scan_bin1 <= peak_bin1;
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

  // gate the peak registers
  // These and the vectors below load rarely, so clock gates replace their hold multiplexers.
  logic peak0_clk;
  logic peak1_clk;

  dcr_clock_gate u_peak0_gate (
    .clk         (clk),
    .enable      (peak_start | (scanning & take0) | part_take0),
    .test_enable (scan_en),
    .gated_clk   (peak0_clk)
  );

  dcr_clock_gate u_peak1_gate (
    .clk         (clk),
    .enable      (peak_start | (scanning & take1) | part_take1),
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
    end else if (part_take0) begin
      peak_bin0 <= {data_addr[1], part_arrive[1][0]};
      peak_count0 <= part_count;
    end else begin
      peak_bin0 <= {data_addr[1], odd0};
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
    end else if (part_take1) begin
      peak_bin1 <= {data_addr[1], part_arrive[1][0]};
      peak_count1 <= part_count;
    end else begin
      peak_bin1 <= {data_addr[1], odd1};
      peak_count1 <= odd1 ? rd_data1[31:16] : rd_data1[15:0];
    end
  end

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
  assign offset_lo = $signed({1'b0, data_addr[1][3:0], 1'b0}) - $signed({1'b0, centre_x});
  assign offset_hi = $signed({1'b0, data_addr[1][3:0], 1'b1}) - $signed({1'b0, centre_x});
  assign member_lo = (offset_lo >= -6'sd1) & (offset_lo <= 6'sd1);
  assign member_hi = (offset_hi >= -6'sd1) & (offset_hi <= 6'sd1);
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
    term_up <= data_addr[1][8:4] < centre_y;
    term_down <= data_addr[1][8:4] > centre_y;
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
      part_bank <= 1'b0;
      part_k <= 3'd2;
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
          if (scanning && (data_addr[1] == 9'd511)) begin
            state <= FOUND;
            peak_valid <= 1'b1;
          end
        end

        FOUND: begin
          neighbour_step <= 3'd0;
          part_bank <= 1'b0;
          part_k <= 3'd2;
          if (peak_count0 == 16'd0 || peak_count1 == 16'd0) begin
            state <= IDLE;
            peak_done <= 1'b1;
            peak_fail <= 1'b1;
          end else if (coarse) begin
            state <= PART;
          end else begin
            state <= NEIGHBOUR;
          end
        end

        PART: begin
          part_k <= (part_k == 3'd7) ? 3'd2 : part_k + 3'd1;
          if (part_k == 3'd7) begin
            part_bank <= 1'b1;
            if (part_bank) begin
              state <= PART_WAIT;
            end
          end
        end

        PART_WAIT: begin
          if (part_read == 3'd0 && part_arrive[0] == 3'd0 && part_arrive[1] == 3'd0) begin
            state <= NEIGHBOUR;
            peak_valid <= 1'b1;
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

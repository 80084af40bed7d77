// Dot detector lane
module dcr_detect_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   cfg_contrast,
  input  logic [7:0]   cfg_strong,

  input  logic         win_valid,
  input  logic [479:0] win_pixels,
  input  logic         win_test,
  input  logic [9:0]   tag_x,
  input  logic [9:0]   tag_y,

  output logic         dot_found,
  output logic [31:0]  dot_record
);

  // 5x5 window around the centre, p[dy + 2][dx + 2]
  logic [7:0] p [5][5];

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        p[r][c] = win_pixels[96*r + 8*(LANE + 2 + c) +: 8];
      end
    end
  end

  // stage 1: ring and core sums, minimum test
  logic [11:0] ring_sum;
  logic [11:0] core_sum;
  logic        is_min;

  always_comb begin
    ring_sum = '0;
    core_sum = '0;
    is_min = 1'b1;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 5; c++) begin
        if (r == 0 || r == 4 || c == 0 || c == 4) begin
          ring_sum = ring_sum + 12'(p[r][c]);
        end else begin
          core_sum = core_sum + 12'(p[r][c]);
        end
        if (r < 2 || (r == 2 && c < 2)) begin
          is_min = is_min & (p[2][2] < p[r][c]);
        end else if (r > 2 || c > 2) begin
          is_min = is_min & (p[2][2] <= p[r][c]);
        end
      end
    end
  end

  logic [7:0]  s1_ring;
  logic [11:0] s1_core_sum;
  logic [7:0]  s1_core [3][3];
  logic        s1_test;

  always_ff @(posedge clk) begin
    s1_ring <= ring_sum[11:4];
    s1_core_sum <= core_sum;
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        s1_core[r][c] <= p[r + 1][c + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_test <= 1'b0;
    end else begin
      s1_test <= win_valid & win_test & is_min;
    end
  end

  // stage 2: core mean, darkness of the core pixels and its row and column sums
  logic [14:0] core_times7;
  logic [7:0]  dark [3][3];
  logic [9:0]  dark_left;
  logic [9:0]  dark_mid;
  logic [9:0]  dark_right;
  logic [9:0]  dark_top;
  logic [9:0]  dark_bottom;

  assign core_times7 = {s1_core_sum, 3'b000} - 15'(s1_core_sum);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        dark[r][c] = (s1_ring > s1_core[r][c]) ? s1_ring - s1_core[r][c] : 8'd0;
      end
    end
    dark_left = 10'(dark[0][0]) + 10'(dark[1][0]) + 10'(dark[2][0]);
    dark_mid = 10'(dark[0][1]) + 10'(dark[1][1]) + 10'(dark[2][1]);
    dark_right = 10'(dark[0][2]) + 10'(dark[1][2]) + 10'(dark[2][2]);
    dark_top = 10'(dark[0][0]) + 10'(dark[0][1]) + 10'(dark[0][2]);
    dark_bottom = 10'(dark[2][0]) + 10'(dark[2][1]) + 10'(dark[2][2]);
  end

  logic [7:0] s2_ring;
  logic [7:0] s2_core;
  logic [9:0] s2_left;
  logic [9:0] s2_mid;
  logic [9:0] s2_right;
  logic [9:0] s2_top;
  logic [9:0] s2_bottom;
  logic       s2_test;

  always_ff @(posedge clk) begin
    s2_ring <= s1_ring;
    s2_core <= core_times7[13:6];
    s2_left <= dark_left;
    s2_mid <= dark_mid;
    s2_right <= dark_right;
    s2_top <= dark_top;
    s2_bottom <= dark_bottom;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_test <= 1'b0;
    end else begin
      s2_test <= s1_test;
    end
  end

  // stage 3: contrast, thresholds, offset numerators and denominator
  logic signed [9:0]  contrast_d;
  logic               candidate;
  logic               is_strong;
  logic signed [10:0] num_x;
  logic signed [10:0] num_y;
  logic        [11:0] den;
  logic        [13:0] den3;

  assign contrast_d = $signed({2'b00, s2_ring}) - $signed({2'b00, s2_core});
  assign candidate = contrast_d >= $signed({2'b00, cfg_contrast});
  assign is_strong = contrast_d >= $signed({2'b00, cfg_strong});
  assign num_x = $signed({1'b0, s2_right}) - $signed({1'b0, s2_left});
  assign num_y = $signed({1'b0, s2_bottom}) - $signed({1'b0, s2_top});
  assign den = 12'(s2_left) + 12'(s2_mid) + 12'(s2_right);
  assign den3 = {2'b00, den} + {1'b0, den, 1'b0};

  logic [6:0]         s3_contrast;
  logic               s3_strong;
  logic signed [10:0] s3_num_x;
  logic signed [10:0] s3_num_y;
  logic        [11:0] s3_den;
  logic        [13:0] s3_den3;
  logic               s3_found;

  always_ff @(posedge clk) begin
    s3_contrast <= contrast_d[7:1];
    s3_strong <= is_strong;
    s3_num_x <= num_x;
    s3_num_y <= num_y;
    s3_den <= den;
    s3_den3 <= den3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_found <= 1'b0;
    end else begin
      s3_found <= s2_test & candidate;
    end
  end

  // stage 4: offsets in quarter pixels and the record
  logic signed [2:0]  offset_x;
  logic signed [2:0]  offset_y;
  logic        [11:0] pos_x;
  logic        [11:0] pos_y;

  function automatic logic signed [2:0] quarter_offset(
    input logic signed [10:0] num,
    input logic        [11:0] total,
    input logic        [13:0] total3
  );
    logic        [9:0]  magnitude;
    logic        [12:0] num8;
    logic signed [2:0]  size;

    magnitude = num[10] ? 10'(-num) : num[9:0];
    num8 = {magnitude, 3'b000};
    if (14'(num8) < 14'(total)) begin
      size = 3'sd0;
    end else if (14'(num8) < total3) begin
      size = 3'sd1;
    end else begin
      size = 3'sd2;
    end

    // A zero numerator counts as positive. That only shows where Den is 0 as well, and then gives +2.
    return num[10] ? -size : size;
  endfunction

  assign offset_x = quarter_offset(s3_num_x, s3_den, s3_den3);
  assign offset_y = quarter_offset(s3_num_y, s3_den, s3_den3);

  assign pos_x = {tag_x[9:2], 2'(LANE), 2'b00} + 12'(offset_x);
  assign pos_y = {tag_y, 2'b00} + 12'(offset_y);

  always_ff @(posedge clk) begin
    dot_record <= {pos_x, pos_y, s3_contrast, s3_strong};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_found <= 1'b0;
    end else begin
      dot_found <= s3_found;
    end
  end

endmodule

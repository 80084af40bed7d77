// Detector window
module dcr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rows_valid,
  input  logic [159:0] rows_data,
  input  logic         rows_sol,
  input  logic         rows_eol,
  input  logic         rows_eof,
  input  logic         rows_row_test,
  input  logic         rows_list,
  input  logic [7:0]   rows_col,
  input  logic [9:0]   rows_line,

  output logic         win_valid,
  output logic [479:0] win_pixels,
  output logic [3:0]   win_test,
  output logic [9:0]   win_x,
  output logic [9:0]   win_y,
  output logic         win_marker,
  output logic         win_list
);

  // Shift once more after a line's last beat so that it reaches the middle of the window.
  // A first beat of the next line that arrives in that cycle rides in on the same shift.
  logic flush;
  logic shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= rows_valid & rows_eol;
    end
  end

  assign shift = rows_valid | flush;

  // window rows, three beats wide
  logic win_clk;

  dcr_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge win_clk) begin
    for (int r = 0; r < 5; r++) begin
      win_pixels[96*r +: 64] <= win_pixels[96*r + 32 +: 64];
      win_pixels[96*r + 64 +: 32] <= rows_data[32*r +: 32];
    end
  end

  // previous beat, which is the one tested
  logic       prev_sol;
  logic       prev_eof;
  logic       prev_row_test;
  logic       prev_list;
  logic [7:0] prev_col;
  logic [9:0] prev_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_sol <= 1'b0;
      prev_eof <= 1'b0;
      prev_row_test <= 1'b0;
      prev_list <= 1'b0;
    end else if (rows_valid) begin
      prev_sol <= rows_sol;
      prev_eof <= rows_eof;
      prev_row_test <= rows_row_test;
      prev_list <= rows_list;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid) begin
      prev_col <= rows_col;
      prev_line <= rows_line;
    end
  end

  // Test the previous beat when the next beat of its line arrives, or on the flush.
  // The first beat tests centres 2 and 3, the last beat centres 0 and 1.
  logic       test_now;
  logic [3:0] test_mask;

  assign test_now = flush | (rows_valid & ~rows_sol);

  always_comb begin
    if (flush) begin
      test_mask = prev_sol ? 4'b0000 : 4'b0011;
    end else if (prev_sol) begin
      test_mask = 4'b1100;
    end else begin
      test_mask = 4'b1111;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_test <= 4'b0000;
      win_marker <= 1'b0;
      win_list <= 1'b0;
    end else begin
      win_valid <= test_now;
      win_test <= (test_now & prev_row_test) ? test_mask : 4'b0000;
      win_marker <= flush & prev_eof;
      win_list <= prev_list;
    end
  end

  // centre of pixel 0 of the tested beat
  always_ff @(posedge clk) begin
    if (test_now) begin
      win_x <= {prev_col, 2'b00};
      win_y <= prev_line - 10'd2;
    end
  end

endmodule

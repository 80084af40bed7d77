// Line-buffer copies harness
module linebuf_copies_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  input  logic        fifo_hold,
  input  logic [1:0]  list_busy,
  input  logic        list_hand_valid,
  input  logic        list_hand_num,
  output logic        pix_ready,
  output logic [159:0] rows_data
);

  logic        frame_open;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_sol;
  logic        beat_eol;
  logic        beat_eof;
  logic        beat_row_test;
  logic        beat_list;
  logic [7:0]  beat_col;
  logic [9:0]  beat_line;

  // pixel unit and line buffer, wired as in the top level
  dcr_pix_in u_pix_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_eol         (pix_eol),
    .pix_eof         (pix_eof),
    .pix_ready       (pix_ready),
    .fifo_hold       (fifo_hold),
    .list_busy       (list_busy),
    .list_hand_valid (list_hand_valid),
    .list_hand_num   (list_hand_num),
    .frame_open      (frame_open),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_sol        (beat_sol),
    .beat_eol        (beat_eol),
    .beat_eof        (beat_eof),
    .beat_row_test   (beat_row_test),
    .beat_list       (beat_list),
    .beat_col        (beat_col),
    .beat_line       (beat_line)
  );

  dcr_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_sol      (beat_sol),
    .beat_eol      (beat_eol),
    .beat_eof      (beat_eof),
    .beat_row_test (beat_row_test),
    .beat_list     (beat_list),
    .beat_col      (beat_col),
    .beat_line     (beat_line),
    .rows_valid    (),
    .rows_data     (rows_data),
    .rows_sol      (),
    .rows_eol      (),
    .rows_eof      (),
    .rows_row_test (),
    .rows_list     (),
    .rows_col      (),
    .rows_line     ()
  );

  // Start in reset. Every input is free from then on, rst_n included.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // track a reset in mid-line
  logic [7:0] last_col;
  logic       line_reset = 1'b0;

  always_ff @(posedge clk) begin
    last_col <= beat_col;
  end

  always_ff @(posedge clk) begin
    if (!first && !rst_n && last_col != 8'd0) begin
      line_reset <= 1'b1;
    end
  end

  // reach every case of the proof
  always_comb begin
    if (!first) begin
      reset_in_line: cover (!rst_n && last_col != 8'd0);
      frame_after_reset: cover (line_reset && beat_valid && beat_eol && beat_col != 8'd0);
      valid_gap: cover (rst_n && frame_open && beat_col != 8'd0 && !pix_valid);
      back_pressure: cover (rst_n && frame_open && beat_col != 8'd0 && pix_valid && !pix_ready);
      line_end: cover (beat_valid && beat_eol && !beat_eof && beat_col != 8'd0);
      slot_wrap: cover (beat_valid && beat_eol && !beat_eof && beat_line[1:0] == 2'd3);
      frame_end: cover (beat_valid && beat_eof && beat_line != 10'd0);
    end
  end

endmodule

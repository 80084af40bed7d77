// Pixel input
module dcr_pix_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,
  output logic        pix_ready,

  input  logic        fifo_hold,
  input  logic [1:0]  list_busy,
  input  logic        list_hand_valid,
  input  logic        list_hand_num,
  output logic        frame_open,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_sol,
  output logic        beat_eol,
  output logic        beat_eof,
  output logic        beat_row_test,
  output logic        beat_list,
  output logic [7:0]  beat_col,
  output logic [9:0]  beat_line
);

  // pin registers
  logic [31:0] data_q;
  logic        valid_q;
  logic        sof_q;
  logic        eol_q;
  logic        eof_q;
  logic        ready_q;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    data_q <= pix_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q <= 1'b0;
      eol_q <= 1'b0;
      eof_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= pix_valid;
      sof_q <= pix_sof;
      eol_q <= pix_eol;
      eof_q <= pix_eof;
      ready_seen <= ready_q;
    end
  end

  // accepted beat and its place in the frame
  logic accepted;
  logic in_frame;
  logic line_end;
  logic frame_start;
  logic frame_end;

  assign accepted = valid_q & ready_seen;
  assign in_frame = accepted & (frame_open | sof_q);
  assign line_end = in_frame & (eol_q | eof_q);
  assign frame_start = accepted & sof_q & ~frame_open;
  assign frame_end = in_frame & eof_q;

  // frame state and list of the frame
  logic frame_list;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_list <= 1'b0;
    end else if (in_frame) begin
      frame_open <= ~eof_q;
      frame_list <= frame_list ^ eof_q;
    end
  end

  // Counters return to zero at every frame end, so that a frame start needs no load.
  logic [7:0] col_q;
  logic [9:0] line_q;
  logic       line_start;
  logic       row_test_q;
  logic       tall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_q <= 8'd0;
      line_q <= 10'd0;
      line_start <= 1'b1;
      row_test_q <= 1'b0;
    end else if (frame_end) begin
      col_q <= 8'd0;
      line_q <= 10'd0;
      line_start <= 1'b1;
      row_test_q <= 1'b0;
    end else if (line_end) begin
      col_q <= 8'd0;
      line_q <= line_q + 10'd1;
      line_start <= 1'b1;
      if (line_q == 10'd3 && !tall_q) begin
        row_test_q <= 1'b1;
      end
      if (line_q == 10'd1023) begin
        row_test_q <= 1'b0;
      end
    end else if (in_frame) begin
      col_q <= col_q + 8'd1;
      line_start <= 1'b0;
    end
  end

  // Flag lines from 1,024 on, which are not tested, because the line count wraps to 0 there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tall_q <= 1'b0;
    end else if (frame_end) begin
      tall_q <= 1'b0;
    end else if (line_end && line_q == 10'd1023) begin
      tall_q <= 1'b1;
    end
  end

  // lists in fill, from frame start to hand-over
  logic [1:0] in_fill;
  logic       hand_q;
  logic       hand_num_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_q <= 1'b0;
      hand_num_q <= 1'b0;
    end else begin
      hand_q <= list_hand_valid;
      hand_num_q <= list_hand_num;
    end
  end

  // Clear a list's fill state one cycle after its hand-over, so that the list never looks free between the hand-over and the sequencer's busy flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_fill <= 2'b00;
    end else begin
      if (hand_q) begin
        in_fill[hand_num_q] <= 1'b0;
      end
      if (frame_start) begin
        in_fill[frame_list] <= 1'b1;
      end
    end
  end

  // ready after reset, two cycles at least
  logic [1:0] startup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 2'b00;
    end else begin
      startup <= {startup[0], 1'b1};
    end
  end

  // hold conditions of the ready register
  logic next_list_taken;
  logic eof_at_pins;
  logic ready_next;

  assign next_list_taken = ~frame_open & (in_fill[frame_list] | list_busy[frame_list]);

  // Drop ready straight after an eof beat at the pins, because the stage behind the pin registers sees the frame end one cycle too late.
  assign eof_at_pins = pix_valid & pix_eof & ready_q;

  assign ready_next = startup[1] & ~fifo_hold & ~frame_end & ~next_list_taken & ~eof_at_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign pix_ready = ready_q;

  // beat to the line buffer
  assign beat_valid = in_frame;
  assign beat_data = data_q;
  assign beat_sol = line_start;
  assign beat_eol = eol_q | eof_q;
  assign beat_eof = eof_q;
  assign beat_row_test = row_test_q;
  assign beat_list = frame_list;
  assign beat_col = col_q;
  assign beat_line = line_q;

endmodule

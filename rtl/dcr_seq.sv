// Decode sequencer

module dcr_seq
  import dcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  cfg_passes,
  input  logic [8:0]  cfg_vote_min,
  input  logic [8:0]  cfg_vote_max,
  input  logic [4:0]  cfg_code_size,

  input  logic        list_hand_valid,
  input  logic        list_hand_num,
  input  logic [9:0]  list_hand_count,
  output logic [1:0]  list_busy,

  output logic        dec_busy,
  output logic        dec_start,
  output logic        dec_list,
  output logic [9:0]  dec_count,
  output logic [1:0]  dec_pass,
  output logic [8:0]  dec_vote_min,
  output logic [8:0]  dec_vote_max,
  output logic [4:0]  dec_code_size,

  output logic        hist_clear_start,
  input  logic        hist_clear_done,
  output logic        vote_start,
  input  logic        vote_done,
  output logic        peak_start,
  input  logic        peak_done,
  input  logic        peak_fail,
  output logic        inv_start,
  input  logic        inv_done,
  input  logic        inv_fail,
  output logic        xform_start,
  input  logic        xform_done,
  output logic        samp_start,
  input  logic        samp_done,
  input  logic [2:0]  samp_status,
  output logic        res_start,
  output logic [2:0]  res_status,
  input  logic        res_done,

  output logic [15:0] dec_cycles,
  output logic        dec_cycles_valid
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    VOTE,
    PEAK,
    INVERT,
    XFORM,
    SAMPLE,
    RESULT
  } state_t;

  state_t state;

  logic       wait_valid;
  logic       wait_num;
  logic [9:0] wait_count;
  logic [1:0] dec_passes;
  logic       clear_seen;
  logic       inv_seen;
  logic       inv_failed;
  logic       last_pass;
  logic       take_list;
  logic [4:0] code_size_limited;

  assign last_pass = (dec_pass == dec_passes);
  assign take_list = (state == IDLE) && wait_valid;

  // limit the code size
  always_comb begin
    if (cfg_code_size < 5'd4) begin
      code_size_limited = 5'd4;
    end else if (cfg_code_size > 5'd16) begin
      code_size_limited = 5'd16;
    end else begin
      code_size_limited = cfg_code_size;
    end
  end

  // queue one handed list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_num <= 1'b0;
      wait_count <= 10'd0;
    end else if (list_hand_valid) begin
      wait_valid <= 1'b1;
      wait_num <= list_hand_num;
      wait_count <= list_hand_count;
    end else if (take_list) begin
      wait_valid <= 1'b0;
    end
  end

  // track list ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_busy <= 2'b00;
    end else begin
      if (res_done && (state == RESULT)) begin
        list_busy[dec_list] <= 1'b0;
      end
      if (list_hand_valid) begin
        list_busy[list_hand_num] <= 1'b1;
      end
    end
  end

  // latch the list and settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_list <= 1'b0;
      dec_count <= 10'd0;
      dec_passes <= 2'd1;
      dec_vote_min <= 9'd0;
      dec_vote_max <= 9'd0;
      dec_code_size <= 5'd4;
    end else if (take_list) begin
      dec_list <= wait_num;
      dec_count <= wait_count;
      dec_passes <= (cfg_passes == 2'd0) ? 2'd1 : cfg_passes;
      dec_vote_min <= cfg_vote_min;
      dec_vote_max <= cfg_vote_max;
      dec_code_size <= code_size_limited;
    end
  end

  // step through passes and phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dec_busy <= 1'b0;
      dec_start <= 1'b0;
      dec_pass <= 2'd0;
      hist_clear_start <= 1'b0;
      vote_start <= 1'b0;
      peak_start <= 1'b0;
      inv_start <= 1'b0;
      xform_start <= 1'b0;
      samp_start <= 1'b0;
      res_start <= 1'b0;
      res_status <= STATUS_DECODED;
      clear_seen <= 1'b0;
      inv_seen <= 1'b0;
      inv_failed <= 1'b0;
    end else begin
      dec_start <= 1'b0;
      hist_clear_start <= 1'b0;
      vote_start <= 1'b0;
      peak_start <= 1'b0;
      inv_start <= 1'b0;
      xform_start <= 1'b0;
      samp_start <= 1'b0;
      res_start <= 1'b0;

      case (state)
        IDLE: begin
          if (take_list) begin
            state <= CLEAR;
            dec_busy <= 1'b1;
            dec_start <= 1'b1;
            dec_pass <= 2'd1;
            hist_clear_start <= 1'b1;
          end
        end

        CLEAR: begin
          if (hist_clear_done) begin
            state <= VOTE;
            vote_start <= 1'b1;
          end
        end

        VOTE: begin
          if (vote_done) begin
            state <= PEAK;
            peak_start <= 1'b1;
          end
        end

        PEAK: begin
          if (peak_done) begin
            if (peak_fail) begin
              state <= RESULT;
              res_start <= 1'b1;
              res_status <= STATUS_NO_LATTICE;
            end else if (last_pass) begin
              state <= INVERT;
              hist_clear_start <= 1'b1;
              inv_start <= 1'b1;
              clear_seen <= 1'b0;
              inv_seen <= 1'b0;
              inv_failed <= 1'b0;
            end else begin
              state <= CLEAR;
              dec_pass <= dec_pass + 2'd1;
              hist_clear_start <= 1'b1;
            end
          end
        end

        // wait for both the site-map clear and the inverse
        INVERT: begin
          if (hist_clear_done) begin
            clear_seen <= 1'b1;
          end
          if (inv_done) begin
            inv_seen <= 1'b1;
            inv_failed <= inv_fail;
          end
          if ((clear_seen || hist_clear_done) && (inv_seen || inv_done)) begin
            if (inv_failed || (inv_done && inv_fail)) begin
              state <= RESULT;
              res_start <= 1'b1;
              res_status <= STATUS_NO_LATTICE;
            end else begin
              state <= XFORM;
              xform_start <= 1'b1;
            end
          end
        end

        XFORM: begin
          if (xform_done) begin
            state <= SAMPLE;
            samp_start <= 1'b1;
          end
        end

        SAMPLE: begin
          if (samp_done) begin
            state <= RESULT;
            res_start <= 1'b1;
            res_status <= samp_status;
          end
        end

        RESULT: begin
          if (res_done) begin
            state <= IDLE;
            dec_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          dec_busy <= 1'b0;
        end
      endcase
    end
  end

  // count decode cycles, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_cycles <= 16'd0;
    end else if (dec_start) begin
      dec_cycles <= 16'd1;
    end else if (dec_busy && (dec_cycles != 16'hffff)) begin
      dec_cycles <= dec_cycles + 16'd1;
    end
  end

  assign dec_cycles_valid = res_done && (state == RESULT);

endmodule

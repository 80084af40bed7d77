// Lattice inverse and transform

module dcr_lattice
  import dcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic signed [15:0] vec_ax,
  input  logic signed [15:0] vec_ay,
  input  logic signed [15:0] vec_bx,
  input  logic signed [15:0] vec_by,

  input  logic               inv_start,
  output logic               inv_done,
  output logic               inv_fail,

  input  logic               xform_start,
  output logic               xform_done,
  input  logic               dec_list,
  input  logic [9:0]         dec_count,

  output logic               dot_rd_en,
  output logic               dot_rd_list,
  output logic [8:0]         dot_rd_addr,
  input  logic [31:0]        dot_rd_data,

  output logic               set_valid,
  output logic [8:0]         set_addr,
  output logic [4:0]         set_bit,

  output logic signed [7:0]  box_imin,
  output logic signed [7:0]  box_jmin,
  output logic signed [7:0]  box_imax,
  output logic signed [7:0]  box_jmax
);

  // name the inverse steps
  typedef enum logic [2:0] {
    INV_IDLE,
    INV_LOAD,
    INV_MUL,
    INV_CHECK,
    INV_DIV,
    INV_END
  } inv_state_t;

  inv_state_t inv_state;

  logic [2:0] inv_op;
  logic [5:0] inv_step;
  logic       div_phase;
  logic       inv_negate;
  logic       inv_active;
  logic       m_store;

  // Keep products to 54 bits and recip to 38. A recip of 2**38 or more, or an
  // m product outside 38 signed bits, gives an m beyond 18 bits and fails
  // the inverse.
  logic [18:0] acc_low;
  logic [18:0] acc_high;
  logic [15:0] acc_top;
  logic [53:0] multiplicand;
  logic [15:0] multiplier;
  logic [37:0] recip;
  logic        recip_over;
  logic        m_over;
  logic        m_wide;
  logic [31:0] det;

  assign det = {acc_high[12:0], acc_low};

  logic        inv_clk;

  assign inv_active = (inv_state != INV_IDLE);

  dcr_clock_gate u_inv_gate (
    .clk          (clk),
    .enable       (inv_active),
    .test_enable  (scan_en),
    .gated_clk    (inv_clk)
  );

  // Add one shifted multiplicand a step, from a register. Each of the three
  // parts adds a cycle after the one below it, with its carry, so no carry
  // chain is longer than 19 bits. Three more steps after the sixteenth flush
  // them.
  logic        mul_subtract;
  logic [53:0] term;
  logic [53:0] term_held;
  logic        subtract_held;
  logic [18:0] high_pending;
  logic [15:0] top_next;
  logic [15:0] top_pending;
  logic        low_carry;
  logic        high_carry;
  logic [20:0] low_sum;
  logic [20:0] high_sum;
  logic [16:0] top_sum;

  assign mul_subtract = multiplier[0] && (inv_negate ^ (inv_step == 6'd15));
  assign term = (multiplier[0] ? multiplicand : 54'd0) ^ {54{mul_subtract}};
  assign low_sum = {1'b0, acc_low, subtract_held} + {1'b0, term_held[18:0], subtract_held};
  assign high_sum = {1'b0, acc_high, low_carry} + {1'b0, high_pending, low_carry};
  assign top_sum = {acc_top, high_carry} + {top_pending, high_carry};

  // An m fits 18 bits when bits 53:37 of its product agree.
  assign m_wide = !((&{acc_top, acc_high[18]}) || !(|{acc_top, acc_high[18]}));

  // Divide 2**44 by det, one quotient bit in two cycles. The remainder sits in
  // the multiplicand, and the lower half of the trial subtraction is held
  // between the cycles.
  logic [31:0] div_trial;
  logic [17:0] div_low;
  logic [17:0] div_high;
  logic [15:0] div_low_held;
  logic        div_low_ok;
  logic        det_positive;

  assign div_trial = {multiplicand[30:0], (inv_step == 6'd44)};
  assign div_low = {1'b0, div_trial[15:0], 1'b1} + {1'b0, ~det[15:0], 1'b1};
  assign div_high = {1'b0, div_trial[31:16], 1'b1} + {1'b0, ~det[31:16], div_low_ok};
  assign det_positive = !acc_high[13] && ({acc_high[13:0], acc_low} != 33'd0);

  // step the inverse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
      inv_op <= 3'd0;
      inv_step <= 6'd0;
      div_phase <= 1'b0;
      inv_done <= 1'b0;
      inv_fail <= 1'b0;
      m_store <= 1'b0;
      m_over <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      inv_fail <= 1'b0;
      m_store <= 1'b0;
      if (m_store && m_wide) begin
        m_over <= 1'b1;
      end

      case (inv_state)
        INV_IDLE: begin
          if (inv_start) begin
            inv_state <= INV_LOAD;
            inv_op <= 3'd0;
          end
        end

        INV_LOAD: begin
          inv_state <= INV_MUL;
          inv_step <= 6'd0;
        end

        INV_MUL: begin
          inv_step <= inv_step + 6'd1;
          if (inv_step == 6'd18) begin
            inv_op <= inv_op + 3'd1;
            if (inv_op == 3'd1) begin
              inv_state <= INV_CHECK;
            end else if (inv_op == 3'd5) begin
              inv_state <= INV_END;
              m_store <= 1'b1;
            end else begin
              inv_state <= INV_LOAD;
              m_store <= (inv_op != 3'd0);
            end
          end
        end

        INV_CHECK: begin
          m_over <= 1'b0;
          if (det_positive) begin
            inv_state <= INV_DIV;
            inv_step <= 6'd44;
            div_phase <= 1'b0;
          end else begin
            inv_state <= INV_IDLE;
            inv_done <= 1'b1;
            inv_fail <= 1'b1;
          end
        end

        INV_DIV: begin
          div_phase <= !div_phase;
          if (div_phase) begin
            inv_step <= inv_step - 6'd1;
            if (inv_step == 6'd0) begin
              inv_state <= INV_LOAD;
            end
          end
        end

        INV_END: begin
          inv_state <= INV_IDLE;
          inv_done <= 1'b1;
          inv_fail <= recip_over || m_over || m_wide;
        end

        default: begin
          inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  // Operations: 0 and 1 form det = ax*by - bx*ay, then 2 to 5 form
  // m00, m01, m10 and m11 from recip.
  always_ff @(posedge inv_clk) begin
    case (inv_state)
      INV_LOAD: begin
        term_held <= 54'd0;
        subtract_held <= 1'b0;
        high_pending <= 19'd0;
        top_next <= 16'd0;
        top_pending <= 16'd0;
        low_carry <= 1'b0;
        high_carry <= 1'b0;
        case (inv_op)
          3'd0: begin
            acc_low <= 19'd0;
            acc_high <= 19'd0;
            acc_top <= 16'd0;
            multiplicand <= 54'(vec_ax);
            multiplier <= vec_by;
            inv_negate <= 1'b0;
          end
          3'd1: begin
            multiplicand <= 54'(vec_ay);
            multiplier <= vec_bx;
            inv_negate <= 1'b1;
          end
          3'd2: begin
            acc_low <= 19'd0;
            acc_high <= 19'd0;
            acc_top <= 16'd0;
            multiplicand <= 54'(recip);
            multiplier <= vec_by;
            inv_negate <= 1'b0;
          end
          3'd3: begin
            acc_low <= 19'd0;
            acc_high <= 19'd0;
            acc_top <= 16'd0;
            multiplicand <= 54'(recip);
            multiplier <= vec_bx;
            inv_negate <= 1'b1;
          end
          3'd4: begin
            acc_low <= 19'd0;
            acc_high <= 19'd0;
            acc_top <= 16'd0;
            multiplicand <= 54'(recip);
            multiplier <= vec_ay;
            inv_negate <= 1'b1;
          end
          default: begin
            acc_low <= 19'd0;
            acc_high <= 19'd0;
            acc_top <= 16'd0;
            multiplicand <= 54'(recip);
            multiplier <= vec_ax;
            inv_negate <= 1'b0;
          end
        endcase
      end

      INV_MUL: begin
        acc_low <= low_sum[19:1];
        low_carry <= low_sum[20];
        acc_high <= high_sum[19:1];
        high_carry <= high_sum[20];
        acc_top <= top_sum[16:1];
        high_pending <= term_held[37:19];
        top_next <= term_held[53:38];
        top_pending <= top_next;
        term_held <= term;
        subtract_held <= mul_subtract;
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end

      INV_CHECK: begin
        multiplicand <= 54'd0;
        recip <= 38'd0;
        recip_over <= 1'b0;
      end

      INV_DIV: begin
        if (!div_phase) begin
          div_low_held <= div_low[16:1];
          div_low_ok <= div_low[17];
        end else begin
          recip <= {recip[36:0], div_high[17]};
          recip_over <= recip_over || recip[37];
          if (div_high[17]) begin
            multiplicand <= {23'd0, div_high[15:1], div_low_held};
          end else begin
            multiplicand <= {23'd0, div_trial[30:0]};
          end
        end
      end

      default: begin
      end
    endcase
  end

  // shift in each m
  logic signed [17:0] m00;
  logic signed [17:0] m01;
  logic signed [17:0] m10;
  logic signed [17:0] m11;
  logic               m_clk;

  dcr_clock_gate u_m_gate (
    .clk          (clk),
    .enable       (m_store),
    .test_enable  (scan_en),
    .gated_clk    (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m00 <= m01;
    m01 <= m10;
    m10 <= m11;
    m11 <= acc_high[18:1];
  end

  localparam logic [4:0] DRAIN_CYCLES = 5'd20;

  logic       xform_active;
  logic [4:0] drain;
  logic [1:0] read_valid;
  logic [1:0] read_first;
  logic       diff_valid;
  logic [1:0] mult_valid;
  logic       sum_valid;
  logic       last_read;

  assign last_read = ({1'b0, dot_rd_addr} == dec_count - 10'd1);
  assign dot_rd_list = dec_list;

  // issue the list reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_rd_en <= 1'b0;
      dot_rd_addr <= 9'd0;
    end else if (xform_start) begin
      dot_rd_en <= (dec_count != 10'd0);
      dot_rd_addr <= 9'd0;
    end else if (dot_rd_en) begin
      if (last_read) begin
        dot_rd_en <= 1'b0;
      end else begin
        dot_rd_addr <= dot_rd_addr + 9'd1;
      end
    end
  end

  // drain the pipeline and the bank's read-modify-write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_active <= 1'b0;
      drain <= 5'd0;
      xform_done <= 1'b0;
    end else begin
      xform_done <= 1'b0;
      if (xform_start) begin
        xform_active <= 1'b1;
        drain <= DRAIN_CYCLES;
      end else if (xform_active && !dot_rd_en) begin
        drain <= drain - 5'd1;
        if (drain == 5'd1) begin
          xform_active <= 1'b0;
          xform_done <= 1'b1;
        end
      end
    end
  end

  // track dots down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      read_first <= 2'b00;
      diff_valid <= 1'b0;
      mult_valid <= 2'b00;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], dot_rd_en};
      read_first <= {read_first[0], dot_rd_en && (dot_rd_addr == 9'd0)};
      diff_valid <= read_valid[1];
      mult_valid <= {mult_valid[0], diff_valid};
      sum_valid <= mult_valid[1];
    end
  end

  logic xform_clk;

  dcr_clock_gate u_xform_gate (
    .clk          (clk),
    .enable       (xform_active),
    .test_enable  (scan_en),
    .gated_clk    (xform_clk)
  );

  // take offsets from dot 0
  logic [11:0]        dot_x;
  logic [11:0]        dot_y;
  logic [11:0]        origin_x;
  logic [11:0]        origin_y;
  logic signed [12:0] dx;
  logic signed [12:0] dy;

  assign dot_x = dot_rd_data[X_MSB:X_LSB];
  assign dot_y = dot_rd_data[Y_MSB:Y_LSB];

  always_ff @(posedge xform_clk) begin
    if (read_first[1]) begin
      origin_x <= dot_x;
      origin_y <= dot_y;
      dx <= 13'sd0;
      dy <= 13'sd0;
    end else begin
      dx <= {1'b0, dot_x} - {1'b0, origin_x};
      dy <= {1'b0, dot_y} - {1'b0, origin_y};
    end
  end

  // map to site units
  logic signed [30:0] p00;
  logic signed [30:0] p01;
  logic signed [30:0] p10;
  logic signed [30:0] p11;

  dcr_mult #(.A_WIDTH(18), .B_WIDTH(13)) u_mult00 (
    .clk      (xform_clk),
    .a        (m00),
    .b        (dx),
    .product  (p00)
  );

  dcr_mult #(.A_WIDTH(18), .B_WIDTH(13)) u_mult01 (
    .clk      (xform_clk),
    .a        (m01),
    .b        (dy),
    .product  (p01)
  );

  dcr_mult #(.A_WIDTH(18), .B_WIDTH(13)) u_mult10 (
    .clk      (xform_clk),
    .a        (m10),
    .b        (dx),
    .product  (p10)
  );

  dcr_mult #(.A_WIDTH(18), .B_WIDTH(13)) u_mult11 (
    .clk      (xform_clk),
    .a        (m11),
    .b        (dy),
    .product  (p11)
  );

  // sum the product pairs
  logic [16:0] fi_low;
  logic [16:0] fj_low;
  logic [15:0] fi_high;
  logic [15:0] fj_high;
  logic [16:0] fi_high_carry;
  logic [16:0] fj_high_carry;
  logic [31:0] fi;
  logic [31:0] fj;

  assign fi_low = {1'b0, p00[15:0]} + {1'b0, p01[15:0]};
  assign fj_low = {1'b0, p10[15:0]} + {1'b0, p11[15:0]};
  assign fi_high = 16'(32'(p00) >> 16) + 16'(32'(p01) >> 16);
  assign fj_high = 16'(32'(p10) >> 16) + 16'(32'(p11) >> 16);
  assign fi_high_carry = {16'(32'(p00) >> 16), 1'b1} + {16'(32'(p01) >> 16), 1'b1};
  assign fj_high_carry = {16'(32'(p10) >> 16), 1'b1} + {16'(32'(p11) >> 16), 1'b1};

  always_ff @(posedge xform_clk) begin
    fi <= {fi_low[16] ? fi_high_carry[16:1] : fi_high, fi_low[15:0]};
    fj <= {fj_low[16] ? fj_high_carry[16:1] : fj_high, fj_low[15:0]};
  end

  // Round to the nearest site. Adding 2**19 flips bit 19 and carries into
  // bit 20 when bit 19 was set, so i is the top twelve bits plus bit 19, and
  // the remainder test reads bits 19:0 directly.
  logic [11:0] i_rounded;
  logic [11:0] j_rounded;
  logic        i_on;
  logic        j_on;
  logic        i_in;
  logic        j_in;

  assign i_rounded = fi[31:20] + 12'(fi[19]);
  assign j_rounded = fj[31:20] + 12'(fj[19]);
  assign i_on = (fi[19] == fi[18]) || (fi[19:0] == 20'h40000);
  assign j_on = (fj[19] == fj[18]) || (fj[19:0] == 20'h40000);
  assign i_in = (i_rounded[11:6] == {6{i_rounded[6]}});
  assign j_in = (j_rounded[11:6] == {6{j_rounded[6]}});

  logic               site_hit;
  logic signed [6:0]  site_i;
  logic signed [6:0]  site_j;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_hit <= 1'b0;
      site_i <= 7'sd0;
      site_j <= 7'sd0;
    end else begin
      site_hit <= sum_valid && i_on && j_on && i_in && j_in;
      site_i <= i_rounded[6:0];
      site_j <= j_rounded[6:0];
    end
  end

  // write the site bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_addr <= 9'd0;
      set_bit <= 5'd0;
    end else begin
      set_valid <= site_hit;
      set_addr <= {~site_j[6], site_j[5:0], ~site_i[6], site_i[5]};
      set_bit <= site_i[4:0];
    end
  end

  // widen the bounding box
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_imin <= 8'sd63;
      box_imax <= -8'sd64;
      box_jmin <= 8'sd63;
      box_jmax <= -8'sd64;
    end else if (xform_start) begin
      box_imin <= 8'sd63;
      box_imax <= -8'sd64;
      box_jmin <= 8'sd63;
      box_jmax <= -8'sd64;
    end else if (site_hit) begin
      if (8'(site_i) < box_imin) begin
        box_imin <= 8'(site_i);
      end
      if (8'(site_i) > box_imax) begin
        box_imax <= 8'(site_i);
      end
      if (8'(site_j) < box_jmin) begin
        box_jmin <= 8'(site_j);
      end
      if (8'(site_j) > box_jmax) begin
        box_jmax <= 8'(site_j);
      end
    end
  end

endmodule

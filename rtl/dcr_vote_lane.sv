// Vote lane

module dcr_vote_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               shift,
  input  logic               flush,
  input  logic signed [12:0] step_x,
  input  logic signed [12:0] step_y,
  input  logic signed [12:0] prev_dx,
  input  logic signed [12:0] prev_dy,
  input  logic               prev_strong,
  input  logic               prev_valid,
  output logic signed [12:0] own_dx,
  output logic signed [12:0] own_dy,
  output logic               own_strong,
  output logic               own_valid,

  input  logic               cur_strong,
  input  logic               cur_fresh,
  input  logic               coarse,
  input  logic [8:0]         vote_min,
  input  logic [8:0]         vote_max,
  input  logic [9:0]         vote_min_minus_one,
  input  logic signed [11:0] offset0_p,
  input  logic signed [11:0] offset0_s,
  input  logic signed [11:0] offset1_p,
  input  logic signed [11:0] offset1_s,

  input  logic               load,
  output logic               hit0,
  output logic               hit1,
  output logic [9:0]         bin,
  output logic [6:0]         next_key,
  output logic [6:0]         key,
  output logic               strong_pair
);

  // hold the predecessor
  // The lane holds the displacement from the current dot to its predecessor rather than the
  // predecessor's position. A new dot adds its step to the displacement handed down the chain, so the
  // compare below starts straight from a register.
  logic pred_clk;

  dcr_clock_gate u_pred_gate (
    .clk         (clk),
    .enable      (shift | flush),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  always_ff @(posedge pred_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= prev_valid & ~flush;
    end
  end

  // choose the bank of the next displacement
  // The bank is found a cycle ahead of the range test and registered with the displacement, so that the
  // range test and the key start from a registered bank.
  logic signed [12:0] next_dx;
  logic signed [12:0] next_dy;
  logic               next_bank;
  logic               own_bank;

  assign next_dx = prev_dx + step_x;
  assign next_dy = prev_dy + step_y;

  dcr_vote_bank u_bank (
    .dx   (next_dx),
    .dy   (next_dy),
    .bank (next_bank)
  );

  always_ff @(posedge pred_clk) begin
    own_dx <= next_dx;
    own_dy <= next_dy;
    own_bank <= next_bank;
    own_strong <= prev_strong;
  end

  // take magnitudes in ones' complement
  // A component outside -512 to 511 never passes the 9-bit range test, so only the low bits go on. Each
  // sign is added back later as a carry, which saves the increment of a true magnitude.
  logic       near;
  logic       sign_x;
  logic       sign_y;
  logic [8:0] magnitude_x;
  logic [8:0] magnitude_y;

  assign near = ((own_dx[12:9] == 4'b0000) | (own_dx[12:9] == 4'b1111))
              & ((own_dy[12:9] == 4'b0000) | (own_dy[12:9] == 4'b1111));
  assign sign_x = own_dx[12];
  assign sign_y = own_dy[12];
  assign magnitude_x = own_dx[8:0] ^ {9{sign_x}};
  assign magnitude_y = own_dy[8:0] ^ {9{sign_y}};

  // test the L1 range
  // The adder takes sign_x as its carry, and sign_y moves each limit by one.
  logic [9:0] partial;
  logic       below_max;
  logic       at_max;
  logic       above_min;
  logic       just_below_min;
  logic       in_range;

  assign partial = {1'b0, magnitude_x} + {1'b0, magnitude_y} + {9'd0, sign_x};
  assign below_max = partial < {1'b0, vote_max};
  assign at_max = partial == {1'b0, vote_max};
  assign above_min = partial >= {1'b0, vote_min};
  assign just_below_min = partial == vote_min_minus_one;
  assign in_range = near & (below_max | (at_max & ~sign_y)) & (above_min | (just_below_min & sign_y));

  // take the bank found with the displacement
  logic bank;

  assign bank = own_bank;

  // place the pair in its window
  // The offsets are the negated window origins, and 0 in pass 1.
  logic [8:0]         primary;
  logic signed [11:0] across;
  logic               carry;
  logic signed [11:0] offset_p;
  logic signed [11:0] offset_s;
  logic signed [11:0] window_p;
  logic signed [11:0] window_s;

  assign primary = bank ? magnitude_y : magnitude_x;
  assign across = bank ? (own_dx[11:0] ^ {12{sign_y}}) : (own_dy[11:0] ^ {12{sign_x}});
  assign carry = bank ? sign_y : sign_x;
  assign offset_p = bank ? offset1_p : offset0_p;
  assign offset_s = bank ? offset1_s : offset0_s;
  assign window_p = $signed({3'd0, primary}) + offset_p + 12'(carry);
  assign window_s = across + offset_s + 12'(carry);

  // test the window and form the bin
  logic       window_ok;
  logic [9:0] next_bin;

  always_comb begin
    if (coarse) begin
      window_ok = (window_p[11:7] == 5'd0) & (|window_p[6:0]) & ((window_s[11:6] == 6'd0) | (&window_s[11:6]));
      next_bin = {~window_s[6], window_s[5:2], window_p[6:2]};
    end else begin
      window_ok = (window_p[11:5] == 7'd0) & (window_s[11:5] == 7'd0);
      next_bin = {window_s[4:0], window_p[4:0]};
    end
  end

  // measure the pair
  // The key is (2 max(|dx|, |dy|) + min(|dx|, |dy|)) / 8, in pixels, within 1.0 to 1.12 times the
  // Euclidean length, so that a vector is told from its sum or difference with the vector at right
  // angles at every turn. A pair in range has |dx| + |dy| of at most 511, so the sum fits in 10 bits.
  logic [8:0]  shorter;
  logic        shorter_carry;
  logic [10:0] key_sum;

  assign shorter = bank ? magnitude_x : magnitude_y;
  assign shorter_carry = bank ? sign_x : sign_y;
  assign key_sum = {1'b0, primary, 1'b0} + {9'd0, carry, 1'b0} + {2'b00, shorter} + {10'd0, shorter_carry};
  assign next_key = key_sum[9:3];

  // register the result
  logic result_clk;
  logic qualified;

  dcr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  assign qualified = cur_fresh & own_valid & in_range & window_ok;

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit0 <= 1'b0;
      hit1 <= 1'b0;
    end else begin
      hit0 <= qualified & ~bank;
      hit1 <= qualified & bank;
    end
  end

  always_ff @(posedge result_clk) begin
    bin <= next_bin;
    key <= next_key;
    strong_pair <= cur_strong & own_strong;
  end

endmodule

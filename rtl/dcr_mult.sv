// Signed multiplier, two stages

module dcr_mult #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  // count rows per compressor level
  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int k = 0; k < level; k++) begin
      rows = 2 * (rows / 3) + (rows % 3);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Each partial product has its sign bit inverted instead of extended, which
  // leaves -2**(A_WIDTH + 2k) per row to add back as one constant.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [2*DIGITS:0]  b_padded;
  logic [A_WIDTH:0]   a_wide;
  logic [A_WIDTH:0]   a_shifted;
  logic [WIDTH-1:0]   negate_row;

  assign b_padded = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_wide = {a[A_WIDTH-1], a};
  assign a_shifted = {a, 1'b0};

  logic [ROWS-1:0][WIDTH-1:0] first_rows;

  // recode b in radix 4 and form the partial products
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic             negative;
    logic             single;
    logic             double;
    logic [A_WIDTH:0] bits;

    assign negative = b_padded[2*k+2];
    assign single = b_padded[2*k+1] ^ b_padded[2*k];
    assign double = (b_padded[2*k+2] & ~b_padded[2*k+1] & ~b_padded[2*k]) | (~b_padded[2*k+2] & b_padded[2*k+1] & b_padded[2*k]);
    assign bits = ((single ? a_wide : '0) | (double ? a_shifted : '0)) ^ {(A_WIDTH + 1){negative}};

    assign first_rows[k] = WIDTH'({{(WIDTH - A_WIDTH - 1){1'b0}}, ~bits[A_WIDTH], bits[A_WIDTH-1:0]} << (2 * k));
    assign negate_row[2*k] = negative;
    assign negate_row[2*k+1] = 1'b0;
  end

  for (genvar k = 2 * DIGITS; k < WIDTH; k++) begin : g_negate_pad
    assign negate_row[k] = 1'b0;
  end

  // The negate bits sit below every correction bit, so they share one row.
  assign first_rows[ROWS-1] = CORRECTION | negate_row;

  // compress to two rows
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int OUT_ROWS = rows_at(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][WIDTH-1:0] rows_in;
    logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = first_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign rows_out[2*g] = x ^ y ^ z;
      assign rows_out[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar k = 0; k < IN_ROWS % 3; k++) begin : g_pass
      assign rows_out[2*GROUPS+k] = rows_in[3*GROUPS+k];
    end
  end

  // register the carry-save pair
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[LEVELS-1].rows_out[0];
    carry_row <= g_level[LEVELS-1].rows_out[1];
  end

  // Add the pair with a carry-select split, which keeps the carry chain
  // short whatever adder structure synthesis picks.
  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_sum;
  logic [HIGH:0]   high_sum_carry;

  assign low_sum = {1'b0, sum_row[LOW-1:0]} + {1'b0, carry_row[LOW-1:0]};
  assign high_sum = sum_row[WIDTH-1:LOW] + carry_row[WIDTH-1:LOW];
  assign high_sum_carry = {sum_row[WIDTH-1:LOW], 1'b1} + {carry_row[WIDTH-1:LOW], 1'b1};

  always_ff @(posedge clk) begin
    product <= {low_sum[LOW] ? high_sum_carry[HIGH:1] : high_sum, low_sum[LOW-1:0]};
  end

endmodule

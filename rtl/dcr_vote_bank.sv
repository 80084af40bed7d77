// Pair bank

module dcr_vote_bank (
  input  logic signed [12:0] dx,
  input  logic signed [12:0] dy,
  output logic               bank
);

  // take magnitudes in ones' complement
  // Only the low bits matter, since a component outside -512 to 511 never passes the range test. Each
  // sign is added back as a carry.
  logic       sign_x;
  logic       sign_y;
  logic [8:0] magnitude_x;
  logic [8:0] magnitude_y;

  assign sign_x = dx[12];
  assign sign_y = dy[12];
  assign magnitude_x = dx[8:0] ^ {9{sign_x}};
  assign magnitude_y = dy[8:0] ^ {9{sign_y}};

  // choose the bank
  // With the carries, |dy| > |dx| becomes one of magnitude_y > magnitude_x, >= magnitude_x or
  // >= magnitude_x + 2. The equality with magnitude_x + 1 is found as a zero sum of magnitude_y and
  // ~magnitude_x, which needs no carry chain.
  logic       greater;
  logic       equal;
  logic [8:0] zero_sum;
  logic       one_more;

  assign greater = magnitude_y > magnitude_x;
  assign equal = magnitude_y == magnitude_x;
  assign zero_sum = (magnitude_y ^ ~magnitude_x) ^ {(magnitude_y[7:0] | ~magnitude_x[7:0]), 1'b0};
  assign one_more = greater & (zero_sum == 9'd0);

  always_comb begin
    case ({sign_y, sign_x})
      2'b10: bank = greater | equal;
      2'b01: bank = greater & ~one_more;
      default: bank = greater;
    endcase
  end

endmodule

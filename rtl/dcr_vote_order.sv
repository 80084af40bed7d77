// Key order of neighbouring lanes

module dcr_vote_order #(
  parameter int WIDTH = 32
) (
  input  logic [7*WIDTH-1:0]            keys,
  output logic [(1 << $clog2(WIDTH))/2-1:0] pairs,
  output logic [(1 << $clog2(WIDTH))-1:0]   quads
);

  localparam int LEAVES = 1 << $clog2(WIDTH);

  logic [6:0] key [LEAVES];

  for (genvar i = 0; i < LEAVES; i++) begin : g_key
    if (i < WIDTH) begin : g_lane
      assign key[i] = keys[7*i +: 7];
    end else begin : g_pad
      assign key[i] = '0;
    end
  end

  // compare the two lanes of each pair
  for (genvar i = 0; i < LEAVES / 2; i++) begin : g_pair
    assign pairs[i] = key[2*i+1] < key[2*i];
  end

  // compare either upper lane of a quad with either lower one
  // Bit 2u + l is set where lane 4j + 2 + u is shorter than lane 4j + l.
  for (genvar j = 0; j < LEAVES / 4; j++) begin : g_quad
    for (genvar u = 0; u < 2; u++) begin : g_upper
      for (genvar l = 0; l < 2; l++) begin : g_lower
        assign quads[4*j + 2*u + l] = key[4*j + 2 + u] < key[4*j + l];
      end
    end
  end

endmodule

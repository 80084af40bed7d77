// First hit and hit count

module dcr_vote_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] hits,
  output logic [WIDTH-1:0] first,
  output logic             any,
  output logic             two
);

  localparam int LEVELS = $clog2(WIDTH);

  // count hits up to each lane, saturating at two
  // A Sklansky prefix keeps this to one AND-OR a level, five levels for 32 lanes.
  logic [WIDTH-1:0] seen_one [LEVELS+1];
  logic [WIDTH-1:0] seen_two [LEVELS+1];

  assign seen_one[0] = hits;
  assign seen_two[0] = '0;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      localparam int SPAN = 1 << (level - 1);
      localparam int LOWER = ((i / SPAN) * SPAN) - 1;

      if ((i / SPAN) % 2 == 1) begin : g_join
        assign seen_one[level][i] = seen_one[level-1][i] | seen_one[level-1][LOWER];
        assign seen_two[level][i] = seen_two[level-1][i] | seen_two[level-1][LOWER]
                                  | (seen_one[level-1][i] & seen_one[level-1][LOWER]);
      end else begin : g_pass
        assign seen_one[level][i] = seen_one[level-1][i];
        assign seen_two[level][i] = seen_two[level-1][i];
      end
    end
  end

  // mark the nearest hit
  logic [WIDTH-1:0] earlier;

  assign earlier = {seen_one[LEVELS][WIDTH-2:0], 1'b0};
  assign first = hits & ~earlier;
  assign any = seen_one[LEVELS][WIDTH-1];
  assign two = seen_two[LEVELS][WIDTH-1];

endmodule

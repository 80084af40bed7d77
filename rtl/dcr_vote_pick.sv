// Shortest hit and hit count

module dcr_vote_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] hits,
  input  logic [7*WIDTH-1:0]  keys,
  input  logic [11*WIDTH-1:0] data,
  input  logic [(1 << $clog2(WIDTH))/2-1:0] pairs,
  input  logic [(1 << $clog2(WIDTH))-1:0]   quads,
  output logic [WIDTH-1:0] first,
  output logic [10:0]      picked,
  output logic             any,
  output logic             two
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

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

  assign any = seen_one[LEVELS][WIDTH-1];
  assign two = seen_two[LEVELS][WIDTH-1];

  // find the shortest hit
  // A tree of matches takes the upper entry only where its key is smaller, so on equal keys the lane
  // nearer in list order wins. Each node carries the winner's key, lane and data, so the pick leaves the
  // tree without a decode. The first two rounds take their key orders from registers, which compared
  // the lanes' keys a cycle earlier, and only the later rounds compare keys here.
  logic              node_valid [LEVELS+1][LEAVES];
  logic [6:0]        node_key   [LEVELS+1][LEAVES];
  logic [LEVELS-1:0] node_lane  [LEVELS+1][LEAVES];
  logic [10:0]       node_data  [LEVELS+1][LEAVES];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < WIDTH) begin : g_lane
      assign node_valid[0][i] = hits[i];
      assign node_key[0][i] = keys[7*i +: 7];
      assign node_data[0][i] = data[11*i +: 11];
    end else begin : g_pad
      assign node_valid[0][i] = 1'b0;
      assign node_key[0][i] = '0;
      assign node_data[0][i] = '0;
    end
    assign node_lane[0][i] = LEVELS'(i);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_round
    for (genvar i = 0; i < (LEAVES >> level); i++) begin : g_match
      logic upper;
      logic shorter;

      if (level == 1) begin : g_pair
        assign shorter = pairs[i];
      end else if (level == 2) begin : g_quad
        assign shorter = quads[4*i + 2*node_lane[level-1][2*i+1][0] + node_lane[level-1][2*i][0]];
      end else begin : g_compare
        assign shorter = node_key[level-1][2*i+1] < node_key[level-1][2*i];
      end

      assign upper = node_valid[level-1][2*i+1] & (~node_valid[level-1][2*i] | shorter);
      assign node_valid[level][i] = node_valid[level-1][2*i] | node_valid[level-1][2*i+1];
      assign node_key[level][i] = upper ? node_key[level-1][2*i+1] : node_key[level-1][2*i];
      assign node_lane[level][i] = upper ? node_lane[level-1][2*i+1] : node_lane[level-1][2*i];
      assign node_data[level][i] = upper ? node_data[level-1][2*i+1] : node_data[level-1][2*i];
    end

    for (genvar i = LEAVES >> level; i < LEAVES; i++) begin : g_unused
      assign node_valid[level][i] = 1'b0;
      assign node_key[level][i] = '0;
      assign node_lane[level][i] = '0;
      assign node_data[level][i] = '0;
    end
  end

  // mark the pick
  // The data is zero where no lane hits, as the votes' registers expect.
  for (genvar i = 0; i < WIDTH; i++) begin : g_first
    assign first[i] = node_valid[LEVELS][0] & (node_lane[LEVELS][0] == LEVELS'(i));
  end

  assign picked = node_valid[LEVELS][0] ? node_data[LEVELS][0] : 11'd0;

endmodule

// Vote array

module dcr_vote
  import dcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               vote_start,
  input  logic [1:0]         dec_pass,
  input  logic               dec_list,
  input  logic [9:0]         dec_count,
  input  logic [8:0]         dec_vote_min,
  input  logic [8:0]         dec_vote_max,
  input  logic signed [10:0] origin0_p,
  input  logic signed [10:0] origin0_s,
  input  logic signed [10:0] origin1_p,
  input  logic signed [10:0] origin1_s,

  output logic               dot_rd_en,
  output logic               dot_rd_list,
  output logic [8:0]         dot_rd_addr,
  input  logic [31:0]        dot_rd_data,

  output logic               vote0_valid,
  output logic [9:0]         vote0_bin,
  output logic               vote0_strong_pair,
  output logic               vote1_valid,
  output logic [9:0]         vote1_bin,
  output logic               vote1_strong_pair,
  output logic               vote_idle
);

  localparam int DEPTH = VOTE_DEPTH;
  localparam int QUEUE_DEPTH = 4;

  // take the pass settings
  // Local copies keep the lanes' inputs static and close. The lanes add the window origins, so the
  // origins are stored negated, and as 0 in pass 1.
  logic               coarse;
  logic [8:0]         vote_min;
  logic [8:0]         vote_max;
  logic [9:0]         vote_min_minus_one;
  logic signed [11:0] offset0_p;
  logic signed [11:0] offset0_s;
  logic signed [11:0] offset1_p;
  logic signed [11:0] offset1_s;
  logic               list;
  logic [9:0]         count;
  logic               settings_clk;

  dcr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (vote_start),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    coarse <= dec_pass == 2'd1;
    vote_min <= dec_vote_min;
    vote_max <= dec_vote_max;
    vote_min_minus_one <= {1'b0, dec_vote_min} - 10'd1;
    offset0_p <= (dec_pass == 2'd1) ? 12'sd0 : -12'(origin0_p);
    offset0_s <= (dec_pass == 2'd1) ? 12'sd0 : -12'(origin0_s);
    offset1_p <= (dec_pass == 2'd1) ? 12'sd0 : -12'(origin1_p);
    offset1_s <= (dec_pass == 2'd1) ? 12'sd0 : -12'(origin1_s);
    list <= dec_list;
    count <= dec_count;
  end

  // run the pass
  logic       active;
  logic [9:0] issued;
  logic [2:0] held;
  logic       issue;
  logic [1:0] arriving;
  logic [2:0] queue_count;
  logic       pop;
  logic       shift;
  logic       next_valid;
  logic       advance;
  logic       second;
  logic       cur_fresh;
  logic       stage_fresh;
  logic       drained;

  assign shift = advance & next_valid;
  assign pop = (queue_count != 3'd0) & (~next_valid | shift);
  assign drained = (issued == count) & (held == 3'd0) & ~next_valid & ~cur_fresh & ~stage_fresh & ~second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (vote_start) begin
      active <= 1'b1;
    end else if (drained) begin
      active <= 1'b0;
    end
  end

  // read the list in order
  // A dot that leaves the queue frees its place in the same cycle. Without that the credit loop is five
  // cycles long and four places would not keep up one dot a cycle.
  assign issue = active & (issued != count) & ((held < 3'(QUEUE_DEPTH)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 10'd0;
      dot_rd_en <= 1'b0;
      arriving <= 2'b00;
      held <= 3'd0;
    end else begin
      if (vote_start) begin
        issued <= 10'd0;
      end else if (issue) begin
        issued <= issued + 10'd1;
      end
      dot_rd_en <= issue;
      arriving <= {arriving[0], dot_rd_en};
      held <= held + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dot_rd_addr <= issued[8:0];
    end
  end

  assign dot_rd_list = list;

  // find the step from the previous dot
  logic [11:0]        last_x;
  logic [11:0]        last_y;
  logic [11:0]        new_x;
  logic [11:0]        new_y;
  logic signed [12:0] new_step_x;
  logic signed [12:0] new_step_y;
  logic               last_clk;

  assign new_x = dot_rd_data[X_MSB:X_LSB];
  assign new_y = dot_rd_data[Y_MSB:Y_LSB];
  assign new_step_x = $signed({1'b0, new_x}) - $signed({1'b0, last_x});
  assign new_step_y = $signed({1'b0, new_y}) - $signed({1'b0, last_y});

  dcr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (arriving[1]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_x <= new_x;
    last_y <= new_y;
  end

  // queue the steps
  logic [26:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (arriving[1]) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(arriving[1]) - 3'(pop);
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        entry_clk;
    logic [26:0] entry;

    dcr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arriving[1] & (queue_tail == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {new_step_x, new_step_y, dot_rd_data[STRONG_BIT]};
    end

    assign queue[k] = entry;
  end

  // hold the next dot
  // Its step is registered here so that the step reaches every lane's adder from one flop.
  logic signed [12:0] step_x;
  logic signed [12:0] step_y;
  logic               step_strong;
  logic               step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= pop | (next_valid & ~shift);
    end
  end

  dcr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    {step_x, step_y, step_strong} <= queue[queue_head];
  end

  // track the current dot
  // The current dot stays after its votes, marked stale, and enters the chain only when the next dot
  // takes its place. A gap in the queue therefore never shifts a hole into the chain.
  logic cur_strong;
  logic cur_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_fresh <= 1'b0;
      cur_present <= 1'b0;
      cur_strong <= 1'b0;
      stage_fresh <= 1'b0;
    end else if (vote_start) begin
      cur_fresh <= 1'b0;
      cur_present <= 1'b0;
      stage_fresh <= 1'b0;
    end else if (advance) begin
      cur_fresh <= shift;
      stage_fresh <= cur_fresh;
      if (shift) begin
        cur_present <= 1'b1;
        cur_strong <= step_strong;
      end
    end
  end

  // compare with the predecessors, lane 0 the nearest
  logic signed [12:0] chain_dx [DEPTH+1];
  logic signed [12:0] chain_dy [DEPTH+1];
  logic               chain_strong [DEPTH+1];
  logic               chain_valid [DEPTH+1];
  logic [DEPTH-1:0]   hit0;
  logic [DEPTH-1:0]   hit1;
  logic [9:0]         lane_bin [DEPTH];
  logic               lane_strong_pair [DEPTH];
  logic [7*DEPTH-1:0]  lane_keys;
  logic [7*DEPTH-1:0]  next_keys;
  logic [11*DEPTH-1:0] lane_data;

  assign chain_dx[0] = 13'sd0;
  assign chain_dy[0] = 13'sd0;
  assign chain_strong[0] = cur_strong;
  assign chain_valid[0] = cur_present;

  for (genvar k = 0; k < DEPTH; k++) begin : g_lane
    dcr_vote_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .shift        (shift),
      .flush        (vote_start),
      .step_x       (step_x),
      .step_y       (step_y),
      .prev_dx      (chain_dx[k]),
      .prev_dy      (chain_dy[k]),
      .prev_strong  (chain_strong[k]),
      .prev_valid   (chain_valid[k]),
      .own_dx       (chain_dx[k+1]),
      .own_dy       (chain_dy[k+1]),
      .own_strong   (chain_strong[k+1]),
      .own_valid    (chain_valid[k+1]),
      .cur_strong   (cur_strong),
      .cur_fresh    (cur_fresh),
      .coarse       (coarse),
      .vote_min     (vote_min),
      .vote_max     (vote_max),
      .vote_min_minus_one (vote_min_minus_one),
      .offset0_p    (offset0_p),
      .offset0_s    (offset0_s),
      .offset1_p    (offset1_p),
      .offset1_s    (offset1_s),
      .load         (advance),
      .hit0         (hit0[k]),
      .hit1         (hit1[k]),
      .bin          (lane_bin[k]),
      .next_key     (next_keys[7*k +: 7]),
      .key          (lane_keys[7*k +: 7]),
      .strong_pair  (lane_strong_pair[k])
    );

    assign lane_data[11*k +: 11] = {lane_strong_pair[k], lane_bin[k]};
  end

  // order the keys of neighbouring lanes
  // The orders are found with the hits and registered beside them, so that the first two rounds of each
  // pick need no compare.
  localparam int LEAVES = 1 << $clog2(DEPTH);

  logic [LEAVES/2-1:0] next_pairs;
  logic [LEAVES-1:0]   next_quads;
  logic [LEAVES/2-1:0] pairs;
  logic [LEAVES-1:0]   quads;
  logic                order_clk;

  dcr_vote_order #(.WIDTH(DEPTH)) u_order (
    .keys  (next_keys),
    .pairs (next_pairs),
    .quads (next_quads)
  );

  dcr_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    pairs <= next_pairs;
    quads <= next_quads;
  end

  // pick one hit a bank, shortest first
  // Of a dot's qualified pairs in a bank, the two with the smallest keys vote, the nearer in list order
  // first on equal keys. A dot with two or more hits in a bank holds the lanes for a second cycle with the
  // first pick masked off. Hits beyond the second are dropped.
  logic [DEPTH-1:0] mask0;
  logic [DEPTH-1:0] mask1;
  logic [DEPTH-1:0] first0;
  logic [DEPTH-1:0] first1;
  logic [10:0]      pick0;
  logic [10:0]      pick1;
  logic             any0;
  logic             any1;
  logic             two0;
  logic             two1;

  dcr_vote_pick #(.WIDTH(DEPTH)) u_pick0 (
    .hits   (hit0 & ~mask0),
    .keys   (lane_keys),
    .data   (lane_data),
    .pairs  (pairs),
    .quads  (quads),
    .first  (first0),
    .picked (pick0),
    .any    (any0),
    .two    (two0)
  );

  dcr_vote_pick #(.WIDTH(DEPTH)) u_pick1 (
    .hits   (hit1 & ~mask1),
    .keys   (lane_keys),
    .data   (lane_data),
    .pairs  (pairs),
    .quads  (quads),
    .first  (first1),
    .picked (pick1),
    .any    (any1),
    .two    (two1)
  );

  assign advance = second | ~(two0 | two1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      mask0 <= '0;
      mask1 <= '0;
    end else begin
      second <= ~advance;
      mask0 <= advance ? '0 : first0;
      mask1 <= advance ? '0 : first1;
    end
  end

  // register the votes beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote0_valid <= 1'b0;
      vote1_valid <= 1'b0;
    end else begin
      vote0_valid <= any0;
      vote1_valid <= any1;
    end
  end

  always_ff @(posedge clk) begin
    {vote0_strong_pair, vote0_bin} <= pick0;
    {vote1_strong_pair, vote1_bin} <= pick1;
  end

  assign vote_idle = ~active & ~vote0_valid & ~vote1_valid;

endmodule

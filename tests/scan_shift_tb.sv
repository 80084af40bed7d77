// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        pix_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  // Hold both resets inactive. In scan_mode the reset synchronizers pass
  // the ports straight through, so every flop sees them at once.
  dcr_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pix_data  (32'd0),
    .pix_valid (1'b0),
    .pix_sof   (1'b0),
    .pix_eol   (1'b0),
    .pix_eof   (1'b0),
    .pix_ready (pix_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (1'b0),
    .clk_reg   (clk_reg),
    .rst_reg_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (5'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks in phase
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) clk_reg = ~clk_reg;

  // next value of a 32-bit xorshift sequence
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int   length [CHAINS];
  int   found [CHAINS];
  int   wrong [CHAINS];
  int   checked [CHAINS];
  bit   stream [CHAINS][];
  int   longest;
  int   walk_at;
  int   random_at;
  int   flush_at;
  int   total;
  int   failed;
  logic [31:0] seed;

  initial begin
    // Read the chain lengths and the seed
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("FAIL  chain %0d: no +length%0d given", k, k);
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 32'd1;
    end

    // Build each chain's input: zeros to flush, one walking 1, two longest
    // chains of random bits, then zeros until the random bits are out
    walk_at = longest;
    random_at = 2 * longest;
    flush_at = 4 * longest;
    total = 5 * longest + 1;
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = new[total];
      found[k] = -1;
      wrong[k] = 0;
      checked[k] = 0;
      for (int n = 0; n < total; n++) begin
        seed = next_random(seed);
        if (n == walk_at) begin
          stream[k][n] = 1'b1;
        end else if (n >= random_at && n < flush_at) begin
          stream[k][n] = seed[16];
        end else begin
          stream[k][n] = 1'b0;
        end
      end
    end
    $display("scan_shift: %0d cycles of 40 ns, walking 1 at cycle %0d, random bits from %0d to %0d", total, walk_at, random_at, flush_at);

    // Shift. Before rising edge n, scan_out of a chain of length L must
    // show the bit that entered before edge n - L.
    for (int n = 0; n < total; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n > walk_at && found[k] < 0 && scan_out[k] === 1'b1) begin
          found[k] = n - walk_at;
        end
        if (n >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== stream[k][n - length[k]]) begin
            wrong[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream[k][n];
      end
      if (n == walk_at) begin
        $display("scan_shift: flushed with zeros, walking 1 goes in");
      end
      if (n == random_at) begin
        $display("scan_shift: random bits go in");
      end
      if (n == flush_at) begin
        $display("scan_shift: flushing the random bits out");
      end
    end

    // Judge each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (found[k] == length[k] && wrong[k] == 0) begin
        $display("PASS  chain %0d: length %0d found, %0d in the report, %0d of %0d bits wrong", k, found[k], length[k], wrong[k], checked[k]);
      end else begin
        failed++;
        if (found[k] < 0) begin
          $display("FAIL  chain %0d: walking 1 never came out, %0d in the report, %0d of %0d bits wrong", k, length[k], wrong[k], checked[k]);
        end else begin
          $display("FAIL  chain %0d: length %0d found, %0d in the report, %0d of %0d bits wrong", k, found[k], length[k], wrong[k], checked[k]);
        end
      end
    end
    $display("scan_shift %s: %0d of %0d chains shift correctly", failed == 0 ? "PASS" : "FAIL", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule

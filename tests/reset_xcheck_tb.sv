// Reset X-check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real REG_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;

  // Samples taken before this point in the reset are not checked, because
  // the asynchronous clear has to reach every control register first.
  localparam real SETTLE_NS = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] pix_data = 32'd0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        pix_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [4:0]  reg_addr = 5'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  dcr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .pix_eof   (pix_eof),
    .pix_ready (pix_ready),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_ready (res_ready),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks, clk_reg offset from clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.17;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // sample counters
  bit   checking = 1'b0;
  int   clk_samples = 0;
  int   reg_samples = 0;
  int   unknown_pix_ready = 0;
  int   unknown_res_valid = 0;
  int   unknown_res_last = 0;
  int   unknown_reg_ack = 0;
  int   unknown_res_data = 0;
  int   unknown_reg_rdata = 0;
  int   unknown_scan_out = 0;
  int   reg_rdata_samples = 0;
  real  first_pix_ready = -1.0;
  real  first_res_valid = -1.0;
  real  first_res_last = -1.0;
  real  first_reg_ack = -1.0;
  real  first_reg_rdata = -1.0;

  // Sample the clk outputs halfway through each cycle
  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(pix_ready)) begin
        unknown_pix_ready++;
        if (first_pix_ready < 0.0)
          first_pix_ready = $realtime;
      end
      if ($isunknown(res_valid)) begin
        unknown_res_valid++;
        if (first_res_valid < 0.0)
          first_res_valid = $realtime;
      end
      if ($isunknown(res_last)) begin
        unknown_res_last++;
        if (first_res_last < 0.0)
          first_res_last = $realtime;
      end
      if ($isunknown(res_data))
        unknown_res_data++;
      if ($isunknown(scan_out))
        unknown_scan_out++;
    end
  end

  // Sample the register port the same way on clk_reg
  always @(negedge clk_reg) begin
    if (checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        unknown_reg_ack++;
        if (first_reg_ack < 0.0)
          first_reg_ack = $realtime;
      end
      if (reg_ack === 1'b1) begin
        reg_rdata_samples++;
        if ($isunknown(reg_rdata)) begin
          unknown_reg_rdata++;
          if (first_reg_rdata < 0.0)
            first_reg_rdata = $realtime;
        end
      end
    end
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [4:0] address, output logic [31:0] value, output bit answered);
    int wait_cycles;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 64) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    answered = (reg_ack === 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 64) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
  endtask

  // Report one control output, which fails on any unknown sample
  task automatic report_control(input string name, input int unknown, input int samples, input real first);
    if (samples == 0)
      $display("FAIL  %s: never sampled", name);
    else if (unknown == 0)
      $display("PASS  %s: known in %0d of %0d samples", name, samples, samples);
    else
      $display("FAIL  %s: unknown in %0d of %0d samples, first at %0.2f ns", name, unknown, samples, first);
  endtask

  // Report one data output, for information only
  task automatic report_data(input string name, input int unknown, input int samples);
    $display("INFO  %s: unknown in %0d of %0d samples", name, unknown, samples);
  endtask

  int after_cycles = 200;
  int release_samples;
  logic [31:0] read_value;
  bit read_answered;
  bit failed;

  initial begin
    if ($value$plusargs("cycles=%d", after_cycles))
      $display("reset_xcheck: %0d clk cycles checked after release", after_cycles);

    // Run the clocks for a while with every register unknown
    $display("reset_xcheck: clocks running, registers and SRAMs unknown, scan_en and scan_mode at 0");
    repeat (4) @(posedge clk);
    #1.3;

    // Hold both resets for their minimum length
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("reset_xcheck: rst_n and rst_reg_n low at %0.2f ns for %0.0f ns", $realtime, RESET_NS);
    #(SETTLE_NS);
    checking = 1'b1;
    #(RESET_NS - SETTLE_NS);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    release_samples = clk_samples;
    $display("reset_xcheck: both resets released at %0.2f ns", $realtime);

    // Stay idle, then offer stray beats outside a frame
    repeat (40) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    $display("reset_xcheck: offering 6 beats without pix_sof at %0.2f ns", $realtime);
    pix_valid = 1'b1;
    for (int beat = 0; beat < 6; beat++) begin
      pix_data = 32'h4020_1008 + beat;
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
    end
    pix_valid = 1'b0;

    // Read ID and STATUS through the register port
    $display("reset_xcheck: reading ID and STATUS at %0.2f ns", $realtime);
    read_register(5'h00, read_value, read_answered);
    $display("reset_xcheck: ID read %0s, value %h", read_answered ? "answered" : "not answered", read_value);
    read_register(5'h05, read_value, read_answered);
    $display("reset_xcheck: STATUS read %0s, value %h", read_answered ? "answered" : "not answered", read_value);

    // Wait out the rest of the window
    while (clk_samples - release_samples < after_cycles)
      @(posedge clk);
    checking = 1'b0;
    $display("reset_xcheck: %0d clk and %0d clk_reg samples from %0.0f ns into the reset, %0d clk cycles after the release",
             clk_samples, reg_samples, SETTLE_NS, clk_samples - release_samples);

    report_control("pix_ready", unknown_pix_ready, clk_samples, first_pix_ready);
    report_control("res_valid", unknown_res_valid, clk_samples, first_res_valid);
    report_control("res_last", unknown_res_last, clk_samples, first_res_last);
    report_control("reg_ack", unknown_reg_ack, reg_samples, first_reg_ack);
    report_data("res_data", unknown_res_data, clk_samples);
    report_data("scan_out", unknown_scan_out, clk_samples);
    report_control("reg_rdata", unknown_reg_rdata, reg_rdata_samples, first_reg_rdata);

    failed = unknown_pix_ready != 0 || unknown_res_valid != 0 || unknown_res_last != 0 || unknown_reg_ack != 0
             || unknown_reg_rdata != 0 || reg_rdata_samples == 0;
    $display("reset_xcheck bench %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule

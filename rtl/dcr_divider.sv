// Sequential floor divider

module dcr_divider #(
  parameter int NUM_WIDTH = 20,
  parameter int DEN_WIDTH = 13,
  parameter int QUO_WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic signed [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0]        denominator,
  output logic                        done,
  output logic signed [QUO_WIDTH-1:0] quotient
);

  localparam int STEPS = QUO_WIDTH - 1;
  localparam int SHIFT_WIDTH = DEN_WIDTH + STEPS - 1;
  localparam int REM_WIDTH = (NUM_WIDTH > SHIFT_WIDTH) ? NUM_WIDTH : SHIFT_WIDTH;

  logic                   running;
  logic                   finish;
  logic [3:0]             step;
  logic                   negative;
  logic [REM_WIDTH-1:0]   remainder;
  logic [SHIFT_WIDTH-1:0] divisor;
  logic [STEPS-1:0]       magnitude;

  // try the shifted divisor
  logic [REM_WIDTH:0] trial;

  assign trial = {1'b0, remainder} - {1'b0, REM_WIDTH'(divisor)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finish <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      finish <= running & (step == 4'd1);
      if (start) begin
        running <= 1'b1;
        step <= 4'(STEPS);
      end else if (running) begin
        running <= step != 4'd1;
        step <= step - 4'd1;
      end
    end
  end

  // divide the magnitude, one quotient bit a cycle
  logic step_clk;

  dcr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start | running),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      negative <= numerator[NUM_WIDTH-1];
      remainder <= REM_WIDTH'(numerator[NUM_WIDTH-1] ? -numerator : numerator);
      divisor <= SHIFT_WIDTH'(denominator) << (STEPS - 1);
      magnitude <= '0;
    end else begin
      if (!trial[REM_WIDTH]) begin
        remainder <= trial[REM_WIDTH-1:0];
      end
      magnitude <= {magnitude[STEPS-2:0], ~trial[REM_WIDTH]};
      divisor <= divisor >> 1;
    end
  end

  // restore the sign
  // A negative numerator rounds towards minus infinity, so a nonzero remainder adds one to the magnitude.
  always_ff @(posedge clk) begin
    if (finish) begin
      if (negative) begin
        quotient <= -$signed({1'b0, magnitude}) - QUO_WIDTH'(remainder != '0);
      end else begin
        quotient <= $signed({1'b0, magnitude});
      end
    end
  end

endmodule

// Register port front end

module dcr_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [4:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_we,
  output logic [4:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] hold_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // register the port at the pins
  logic        req_pin;
  logic        we_pin;
  logic [4:0]  addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // synchronize acknowledge and clk reset
  logic ack_seen;
  logic clk_ready;

  dcr_sync #(.WIDTH(1)) u_ack_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .data_in   (ack_level),
    .data_out  (ack_seen)
  );

  dcr_sync #(.WIDTH(1)) u_clk_rst_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .data_in   (clk_rst_n),
    .data_out  (clk_ready)
  );

  // Load the holding registers only when an access starts. They have no
  // reset, so a port reset never changes what the clk side may be sampling.
  always_ff @(posedge clk_reg) begin
    if ((state == IDLE) && req_pin && clk_ready && !ack_seen) begin
      hold_we <= we_pin;
      hold_addr <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  // run the handshake
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      state <= IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_pin && clk_ready && !ack_seen) begin
            state <= REQUEST;
            req_level <= 1'b1;
          end
        end

        // A clk domain reset clears its acknowledge, so the access simply
        // waits here until the register file serves it again.
        REQUEST: begin
          if (ack_seen && clk_ready) begin
            state <= ACKNOWLEDGE;
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_rdata;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_pin && !ack_seen) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          req_level <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

endmodule

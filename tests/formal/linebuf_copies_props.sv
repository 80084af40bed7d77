// Line-buffer channel copies
module linebuf_copies_props (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            beat_valid,
  input  logic            beat_eol,
  input  logic [7:0]      beat_col,
  input  logic [9:0]      beat_line,
  input  logic [1:0][7:0] ch_col_q,
  input  logic [1:0][1:0] ch_slot_q,
  input  logic [1:0][7:0] next_col,
  input  logic [1:0][1:0] write_slot,
  input  logic [1:0][7:0] ch_rd_addr_q,
  input  logic [1:0][7:0] ch_wr_addr_q,
  input  logic [3:0]      ch_wr_en_q
);

  // macro inputs from the pixel unit's counters
  logic [7:0] read_addr;
  logic [3:0] write_en;

  assign read_addr = beat_eol ? 8'd0 : beat_col + 8'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_en[i] = beat_valid & (beat_line[1:0] == 2'(i));
    end
  end

  // same, one cycle later at the macro pins
  logic [7:0] read_addr_q;
  logic [7:0] write_addr_q;
  logic [3:0] write_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 4'd0;
    end else begin
      write_en_q <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= read_addr;
    write_addr_q <= beat_col;
  end

  // Skip the address checks in the first cycle, because the address
  // registers have no reset and start unknown.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // each channel against the pixel unit
  for (genvar c = 0; c < 2; c++) begin : g_channel
    always_comb begin
      column: assert (ch_col_q[c] == beat_col);
      slot: assert (ch_slot_q[c] == beat_line[1:0]);
      next_column: assert (next_col[c] == read_addr);
      strobes: assert (write_slot[c] == write_en[2*c +: 2]);
      write_enables: assert (ch_wr_en_q[2*c +: 2] == write_en_q[2*c +: 2]);
      if (started) begin
        read_address: assert (ch_rd_addr_q[c] == read_addr_q);
        write_address: assert (ch_wr_addr_q[c] == write_addr_q);
      end
    end
  end

  // channel against channel
  always_comb begin
    equal_column: assert (ch_col_q[0] == ch_col_q[1]);
    equal_slot: assert (ch_slot_q[0] == ch_slot_q[1]);
    if (started) begin
      equal_read_address: assert (ch_rd_addr_q[0] == ch_rd_addr_q[1]);
      equal_write_address: assert (ch_wr_addr_q[0] == ch_wr_addr_q[1]);
    end
  end

endmodule

bind dcr_linebuf linebuf_copies_props u_copies (
  .clk          (clk),
  .rst_n        (rst_n),
  .beat_valid   (beat_valid),
  .beat_eol     (beat_eol),
  .beat_col     (beat_col),
  .beat_line    (beat_line),
  .ch_col_q     (ch_col_q),
  .ch_slot_q    (ch_slot_q),
  .next_col     ({g_channel[1].next_col, g_channel[0].next_col}),
  .write_slot   ({g_channel[1].write_slot, g_channel[0].write_slot}),
  .ch_rd_addr_q (ch_rd_addr_q),
  .ch_wr_addr_q (ch_wr_addr_q),
  .ch_wr_en_q   (ch_wr_en_q)
);

// Line buffer
module dcr_linebuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [31:0]  beat_data,
  input  logic         beat_sol,
  input  logic         beat_eol,
  input  logic         beat_eof,
  input  logic         beat_row_test,
  input  logic         beat_list,
  input  logic [7:0]   beat_col,
  input  logic [9:0]   beat_line,

  output logic         rows_valid,
  output logic [159:0] rows_data,
  output logic         rows_sol,
  output logic         rows_eol,
  output logic         rows_eof,
  output logic         rows_row_test,
  output logic         rows_list,
  output logic [7:0]   rows_col,
  output logic [9:0]   rows_line
);

  // Read the next column while this one is written, so that the ports never meet on one address.
  // The old line in the written macro is read one beat before it is overwritten.
  logic [7:0] read_addr;
  logic [3:0] write_en;

  assign read_addr = beat_eol ? 8'd0 : beat_col + 8'd1;

  // write strobe of the ring slot
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_en[i] = beat_valid & (beat_line[1:0] == 2'(i));
    end
  end

  // line macros
  logic [3:0][31:0] sram_out;

  dcr_sram_line line0 (
    .clk     (clk),
    .rd_en   (beat_valid),
    .rd_addr (read_addr),
    .rd_data (sram_out[0]),
    .wr_en   (write_en[0]),
    .wr_addr (beat_col),
    .wr_data (beat_data)
  );

  dcr_sram_line line1 (
    .clk     (clk),
    .rd_en   (beat_valid),
    .rd_addr (read_addr),
    .rd_data (sram_out[1]),
    .wr_en   (write_en[1]),
    .wr_addr (beat_col),
    .wr_data (beat_data)
  );

  dcr_sram_line line2 (
    .clk     (clk),
    .rd_en   (beat_valid),
    .rd_addr (read_addr),
    .rd_data (sram_out[2]),
    .wr_en   (write_en[2]),
    .wr_addr (beat_col),
    .wr_data (beat_data)
  );

  dcr_sram_line line3 (
    .clk     (clk),
    .rd_en   (beat_valid),
    .rd_addr (read_addr),
    .rd_data (sram_out[3]),
    .wr_en   (write_en[3]),
    .wr_addr (beat_col),
    .wr_data (beat_data)
  );

  // Load the output registers on accepted beats only. A gap in the stream then never pairs old rows with a new column.
  logic [3:0]  out_clk;
  logic [3:0][31:0] out_q;

  for (genvar i = 0; i < 4; i++) begin : g_out
    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (out_clk[i])
    );

    always_ff @(posedge out_clk[i]) begin
      out_q[i] <= sram_out[i];
    end
  end

  // current line and beat flags
  logic        beat_clk;
  logic [31:0] current_q;

  dcr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    current_q <= beat_data;
    rows_col <= beat_col;
    rows_line <= beat_line;
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_sol <= 1'b0;
      rows_eol <= 1'b0;
      rows_eof <= 1'b0;
      rows_row_test <= 1'b0;
      rows_list <= 1'b0;
    end else begin
      rows_sol <= beat_sol;
      rows_eol <= beat_eol;
      rows_eof <= beat_eof;
      rows_row_test <= beat_row_test;
      rows_list <= beat_list;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= beat_valid;
    end
  end

  // Rotate the ring to rows top to bottom. Line L sits in macro L mod 4, so row r comes from macro (L + r) mod 4.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rows_data[32*r +: 32] = out_q[2'(rows_line[1:0] + 2'(r))];
    end
    rows_data[128 +: 32] = current_q;
  end

endmodule

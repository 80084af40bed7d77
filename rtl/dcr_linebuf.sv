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

  // Input stage. The pixel unit's pin registers sit at the west-edge pins and
  // the line macros stand in two channels about 700 um long: channel 0 holds
  // line0 and line1, channel 1 line2 and line3. The beat is loaded into one
  // register set per channel, placed along that channel's pin row, so that
  // every macro input pin is driven straight from a register of its own
  // channel. The current-row registers take their own copy of the beat.
  // The stage adds one cycle to the line buffer; the macros, the output
  // registers and the current row all see the beat in the same later cycle.

  // channel registers, kept apart from their equal copies
  (* keep *) logic [1:0]       ch_valid_q;
  (* keep *) logic [1:0]       ch_rd_en_q;
  (* keep *) logic [1:0][7:0]  ch_rd_addr_q;
  (* keep *) logic [1:0][7:0]  ch_wr_addr_q;
  (* keep *) logic [1:0][31:0] ch_wr_data_q;
  (* keep *) logic [3:0]       ch_wr_en_q;
  (* keep *) logic [1:0][7:0]  ch_col_q;
  (* keep *) logic [1:0][1:0]  ch_slot_q;

  // Give each channel its own column and ring-slot counters, copies of the
  // pixel unit's column and of its line count modulo 4. Only the beat, its
  // valid and its markers then reach both channels. Shared counters or a
  // shared read address would need nets between the channels, which route
  // round the stack.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [7:0] next_col;
    logic [1:0] write_slot;

    // Read the next column while this one is written, so that the ports never meet on one address.
    // The old line in the written macro is read one beat before it is overwritten.
    assign next_col = beat_eol ? 8'd0 : ch_col_q[c] + 8'd1;

    // step the counters on accepted beats
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_col_q[c] <= 8'd0;
        ch_slot_q[c] <= 2'd0;
      end else if (beat_valid) begin
        ch_col_q[c] <= next_col;
        if (beat_eof) begin
          ch_slot_q[c] <= 2'd0;
        end else if (beat_eol) begin
          ch_slot_q[c] <= ch_slot_q[c] + 2'd1;
        end
      end
    end

    // write strobes of the channel's two ring slots
    assign write_slot[0] = beat_valid & (ch_slot_q[c] == 2'(2 * c));
    assign write_slot[1] = beat_valid & (ch_slot_q[c] == 2'(2 * c + 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ch_valid_q[c] <= 1'b0;
        ch_rd_en_q[c] <= 1'b0;
        ch_wr_en_q[2*c +: 2] <= 2'b00;
      end else begin
        ch_valid_q[c] <= beat_valid;
        ch_rd_en_q[c] <= beat_valid;
        ch_wr_en_q[2*c +: 2] <= write_slot;
      end
    end

    always_ff @(posedge clk) begin
      ch_rd_addr_q[c] <= next_col;
      ch_wr_addr_q[c] <= ch_col_q[c];
      ch_wr_data_q[c] <= beat_data;
    end
  end

  // current-row copy of the beat
  (* keep *) logic        cur_valid_q;
  (* keep *) logic [31:0] cur_data_q;
  (* keep *) logic        cur_sol_q;
  (* keep *) logic        cur_eol_q;
  (* keep *) logic        cur_eof_q;
  (* keep *) logic        cur_row_test_q;
  (* keep *) logic        cur_list_q;
  (* keep *) logic [7:0]  cur_col_q;
  (* keep *) logic [9:0]  cur_line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
    end else begin
      cur_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    cur_data_q <= beat_data;
    cur_sol_q <= beat_sol;
    cur_eol_q <= beat_eol;
    cur_eof_q <= beat_eof;
    cur_row_test_q <= beat_row_test;
    cur_list_q <= beat_list;
    cur_col_q <= beat_col;
    cur_line_q <= beat_line;
  end

  // line macros, each driven by its channel's registers
  logic [3:0][31:0] sram_out;

  dcr_sram_line line0 (
    .clk     (clk),
    .rd_en   (ch_rd_en_q[0]),
    .rd_addr (ch_rd_addr_q[0]),
    .rd_data (sram_out[0]),
    .wr_en   (ch_wr_en_q[0]),
    .wr_addr (ch_wr_addr_q[0]),
    .wr_data (ch_wr_data_q[0])
  );

  dcr_sram_line line1 (
    .clk     (clk),
    .rd_en   (ch_rd_en_q[0]),
    .rd_addr (ch_rd_addr_q[0]),
    .rd_data (sram_out[1]),
    .wr_en   (ch_wr_en_q[1]),
    .wr_addr (ch_wr_addr_q[0]),
    .wr_data (ch_wr_data_q[0])
  );

  dcr_sram_line line2 (
    .clk     (clk),
    .rd_en   (ch_rd_en_q[1]),
    .rd_addr (ch_rd_addr_q[1]),
    .rd_data (sram_out[2]),
    .wr_en   (ch_wr_en_q[2]),
    .wr_addr (ch_wr_addr_q[1]),
    .wr_data (ch_wr_data_q[1])
  );

  dcr_sram_line line3 (
    .clk     (clk),
    .rd_en   (ch_rd_en_q[1]),
    .rd_addr (ch_rd_addr_q[1]),
    .rd_data (sram_out[3]),
    .wr_en   (ch_wr_en_q[3]),
    .wr_addr (ch_wr_addr_q[1]),
    .wr_data (ch_wr_data_q[1])
  );

  // Load the output registers on accepted beats only, one stage after the beat. A gap in the stream then never pairs old rows with a new column.
  logic [3:0]  out_clk;
  logic [3:0][31:0] out_q;

  for (genvar i = 0; i < 4; i++) begin : g_out
    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (ch_valid_q[i / 2]),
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
    .enable      (cur_valid_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    current_q <= cur_data_q;
    rows_col <= cur_col_q;
    rows_line <= cur_line_q;
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_sol <= 1'b0;
      rows_eol <= 1'b0;
      rows_eof <= 1'b0;
      rows_row_test <= 1'b0;
      rows_list <= 1'b0;
    end else begin
      rows_sol <= cur_sol_q;
      rows_eol <= cur_eol_q;
      rows_eof <= cur_eof_q;
      rows_row_test <= cur_row_test_q;
      rows_list <= cur_list_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= cur_valid_q;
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

// Site sampler and orientation

module dcr_sampler
  import dcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               samp_start,
  output logic               samp_done,
  output logic [2:0]         samp_status,
  input  logic [4:0]         dec_code_size,

  input  logic signed [7:0]  box_imin,
  input  logic signed [7:0]  box_jmin,
  input  logic signed [7:0]  box_imax,
  input  logic signed [7:0]  box_jmax,

  output logic               rd_en,
  output logic [8:0]         rd_addr,
  input  logic [31:0]        rd_data,

  output logic [255:0]       code_bits,
  output logic [2:0]         code_orientation
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    MATCH,
    DECIDE,
    ASSEMBLE,
    FINISH
  } state_t;

  state_t state;

  logic [4:0]  size;
  logic [3:0]  last_index;
  logic [15:0] size_mask;
  logic [8:0]  size_square;

  assign last_index = 4'(size - 5'd1);

  // check the box against N
  logic signed [7:0] box_width;
  logic signed [7:0] box_height;
  logic              box_fits;

  assign box_width = box_imax - box_imin;
  assign box_height = box_jmax - box_jmin;
  assign box_fits = (box_width == 8'(dec_code_size - 5'd1)) && (box_height == 8'(dec_code_size - 5'd1));

  // locate the box corner
  logic [6:0] first_row;
  logic [6:0] first_column;
  logic [6:0] read_row;
  logic [3:0] read_count;
  logic       read_second;

  // walk the code bits
  logic       swap;
  logic       flip_rows;
  logic       flip_columns;
  logic [3:0] code_row;
  logic [3:0] code_column;
  logic [3:0] along_row;
  logic [3:0] along_column;
  logic [3:0] grid_row;
  logic [3:0] grid_column;
  logic [6:0] site_row;
  logic [6:0] site_column;
  logic [8:0] bit_index;
  logic       bit_wanted;

  assign swap = code_orientation[2];
  assign flip_rows = code_orientation[1];
  assign flip_columns = code_orientation[0];
  assign along_row = flip_rows ? last_index - code_row : code_row;
  assign along_column = flip_columns ? last_index - code_column : code_column;
  assign grid_row = swap ? along_column : along_row;
  assign grid_column = swap ? along_row : along_column;
  assign site_row = first_row + 7'(grid_row);
  assign site_column = first_column + 7'(grid_column);
  assign bit_wanted = (state == ASSEMBLE) && (bit_index < size_square);

  // Read two words a row for the parities, then one word for every code bit,
  // so the grid itself is never held here.
  logic       rd_second;
  logic       rd_assemble;
  logic       rd_wanted;
  logic [4:0] rd_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      rd_second <= 1'b0;
      rd_assemble <= 1'b0;
      rd_wanted <= 1'b0;
      rd_bit <= 5'd0;
    end else begin
      rd_en <= (state == READ) || bit_wanted;
      rd_second <= read_second;
      rd_assemble <= (state == ASSEMBLE);
      rd_wanted <= bit_wanted;
      rd_bit <= site_column[4:0];
      if (state == READ) begin
        rd_addr <= {read_row, first_column[6:5] + {1'b0, read_second}};
      end else begin
        rd_addr <= {site_row, site_column[6:5]};
      end
    end
  end

  // follow each read to its data
  logic [1:0] tag_row;
  logic [1:0] tag_second;
  logic [1:0] tag_assemble;
  logic [1:0] tag_wanted;
  logic [4:0] tag_bit [2];
  logic       row_ready;
  logic       bit_ready;
  logic       bit_present;
  logic [4:0] bit_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_row <= 2'b00;
      tag_second <= 2'b00;
      tag_assemble <= 2'b00;
      tag_wanted <= 2'b00;
      tag_bit[0] <= 5'd0;
      tag_bit[1] <= 5'd0;
      row_ready <= 1'b0;
      bit_ready <= 1'b0;
      bit_present <= 1'b0;
      bit_select <= 5'd0;
    end else begin
      tag_row <= {tag_row[0], rd_en && !rd_assemble};
      tag_second <= {tag_second[0], rd_second};
      tag_assemble <= {tag_assemble[0], rd_assemble};
      tag_wanted <= {tag_wanted[0], rd_wanted};
      tag_bit[0] <= rd_bit;
      tag_bit[1] <= tag_bit[0];
      row_ready <= tag_row[1] && tag_second[1];
      bit_ready <= tag_assemble[1];
      bit_present <= tag_wanted[1];
      bit_select <= tag_bit[1];
    end
  end

  // capture the returning words
  logic [31:0] word_low;
  logic [31:0] word_high;

  always_ff @(posedge clk) begin
    if ((tag_row[1] && !tag_second[1]) || tag_wanted[1]) begin
      word_low <= rd_data;
    end
    if (tag_row[1] && tag_second[1]) begin
      word_high <= rd_data;
    end
  end

  // cut the row out of the pair
  logic [15:0] pair;
  logic [15:0] row_zeros;

  assign pair = 16'({word_high, word_low} >> first_column[4:0]);
  assign row_zeros = ~pair & size_mask;

  // accumulate the parities
  logic [3:0]  row_index;
  logic [15:0] row_parity;
  logic [15:0] column_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= 4'd0;
      row_parity <= 16'd0;
      column_parity <= 16'd0;
    end else if (samp_start) begin
      row_index <= 4'd0;
      row_parity <= 16'd0;
      column_parity <= 16'd0;
    end else if (row_ready) begin
      row_index <= row_index + 4'd1;
      row_parity[row_index] <= ^row_zeros;
      column_parity <= column_parity ^ row_zeros;
    end
  end

  // match the eight layouts
  logic [15:0] unit_first;
  logic [15:0] unit_second;
  logic [15:0] unit_last;
  logic [15:0] unit_before_last;
  logic [7:0]  layout_match;
  logic [3:0]  match_count;
  logic [2:0]  match_orientation;

  assign unit_first = 16'd1;
  assign unit_second = 16'd2;
  assign unit_last = 16'd1 << last_index;
  assign unit_before_last = 16'd1 << (last_index - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layout_match <= 8'd0;
    end else if (state == MATCH) begin
      layout_match[0] <= (row_parity == unit_first) && (column_parity == unit_second);
      layout_match[1] <= (row_parity == unit_first) && (column_parity == unit_before_last);
      layout_match[2] <= (row_parity == unit_last) && (column_parity == unit_second);
      layout_match[3] <= (row_parity == unit_last) && (column_parity == unit_before_last);
      layout_match[4] <= (column_parity == unit_first) && (row_parity == unit_second);
      layout_match[5] <= (column_parity == unit_first) && (row_parity == unit_before_last);
      layout_match[6] <= (column_parity == unit_last) && (row_parity == unit_second);
      layout_match[7] <= (column_parity == unit_last) && (row_parity == unit_before_last);
    end
  end

  always_comb begin
    match_count = 4'd0;
    match_orientation = 3'd0;
    for (int o = 0; o < 8; o++) begin
      if (layout_match[o]) begin
        match_count = match_count + 4'd1;
        match_orientation = 3'(o);
      end
    end
  end

  // Shift all 256 positions so that bit k lands at k and the tail reads 0.
  always_ff @(posedge clk) begin
    if (bit_ready) begin
      code_bits <= {bit_present && word_low[bit_select], code_bits[255:1]};
    end
  end

  // step the sampler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      samp_done <= 1'b0;
      samp_status <= STATUS_DECODED;
      code_orientation <= 3'd0;
      size <= 5'd4;
      size_mask <= 16'hffff;
      size_square <= 9'd0;
      first_row <= 7'd0;
      first_column <= 7'd0;
      read_row <= 7'd0;
      read_count <= 4'd0;
      read_second <= 1'b0;
      code_row <= 4'd0;
      code_column <= 4'd0;
      bit_index <= 9'd0;
    end else begin
      samp_done <= 1'b0;

      case (state)
        IDLE: begin
          if (samp_start) begin
            size <= dec_code_size;
            size_mask <= 16'((17'd1 << dec_code_size) - 17'd1);
            size_square <= 9'(dec_code_size * dec_code_size);
            first_row <= {~box_jmin[6], box_jmin[5:0]};
            first_column <= {~box_imin[6], box_imin[5:0]};
            read_row <= {~box_jmin[6], box_jmin[5:0]};
            read_count <= 4'd0;
            read_second <= 1'b0;
            if (box_fits) begin
              state <= READ;
            end else begin
              samp_done <= 1'b1;
              samp_status <= STATUS_SIZE;
            end
          end
        end

        READ: begin
          read_second <= !read_second;
          if (read_second) begin
            read_row <= read_row + 7'd1;
            read_count <= read_count + 4'd1;
            if (read_count == last_index) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (row_ready && (row_index == last_index)) begin
            state <= MATCH;
          end
        end

        MATCH: begin
          state <= DECIDE;
        end

        DECIDE: begin
          code_orientation <= match_orientation;
          code_row <= 4'd0;
          code_column <= 4'd0;
          bit_index <= 9'd0;
          if (match_count == 4'd1) begin
            state <= ASSEMBLE;
          end else begin
            state <= IDLE;
            samp_done <= 1'b1;
            samp_status <= STATUS_ORIENTATION;
          end
        end

        ASSEMBLE: begin
          bit_index <= bit_index + 9'd1;
          if (code_column == last_index) begin
            code_column <= 4'd0;
            code_row <= code_row + 4'd1;
          end else begin
            code_column <= code_column + 4'd1;
          end
          if (bit_index == 9'd255) begin
            state <= FINISH;
            bit_index <= 9'd0;
          end
        end

        // wait for the last bit to arrive
        FINISH: begin
          bit_index <= bit_index + 9'd1;
          if (bit_index == 9'd3) begin
            state <= IDLE;
            samp_done <= 1'b1;
            samp_status <= STATUS_DECODED;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// Result stream

module dcr_result
  import dcr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_start,
  input  logic [2:0]   res_status,
  input  logic [4:0]   dec_code_size,
  input  logic [9:0]   dec_count,
  input  logic         dec_list_full,
  input  logic [9:0]   dec_sequence,
  input  logic [255:0] code_bits,
  input  logic [2:0]   code_orientation,

  output logic [31:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic         res_done,

  output logic [31:0]  header_word
);

  logic       sending;
  logic [3:0] word_index;
  logic [3:0] word_total;
  logic [9:0] size_square;
  logic       decoded;

  assign size_square = 10'(dec_code_size * dec_code_size);
  assign decoded = (res_status == STATUS_DECODED);

  // build the header and the word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= 32'd0;
      word_total <= 4'd0;
    end else if (res_start) begin
      header_word <= {res_status, decoded ? code_orientation : 3'd0, dec_code_size, dec_count, dec_list_full, dec_sequence};
      word_total <= decoded ? 4'((size_square + 10'd31) >> 5) : 4'd0;
    end
  end

  // pick the next word
  logic        source_valid;
  logic        source_ready;
  logic        source_fire;
  logic [31:0] source_data;
  logic        source_last;
  logic [2:0]  code_word;

  assign code_word = 3'(word_index - 4'd1);
  assign source_valid = sending;
  assign source_fire = source_valid && source_ready;
  assign source_data = (word_index == 4'd0) ? header_word : code_bits[32*code_word +: 32];
  assign source_last = (word_index == word_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word_index <= 4'd0;
    end else if (res_start) begin
      sending <= 1'b1;
      word_index <= 4'd0;
    end else if (source_fire) begin
      word_index <= word_index + 4'd1;
      if (source_last) begin
        sending <= 1'b0;
      end
    end
  end

  // Output registers and a skid entry. The source sees only the skid's own
  // flag, so res_ready reaches nothing but these registers.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_free;

  assign source_ready = !skid_valid;
  assign output_free = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        res_valid <= 1'b1;
        res_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        res_valid <= source_fire;
        res_last <= source_last;
      end
    end else if (source_fire) begin
      skid_valid <= 1'b1;
      skid_last <= source_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 32'd0;
    end else if (output_free) begin
      res_data <= skid_valid ? skid_data : source_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && source_fire) begin
      skid_data <= source_data;
    end
  end

  // signal the accepted last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_done <= 1'b0;
    end else begin
      res_done <= res_valid && res_ready && res_last;
    end
  end

endmodule

// Histogram SRAM proof model

// A read returns value, which the miter drives through a hierarchical
// assignment.
module dcr_sram_hist (
  input  logic        clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] value;

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_data <= value;
    end
  end

endmodule

// Cumberland-DCR package

package dcr_pkg;

  // sizing
  parameter int VOTE_DEPTH = 24;
  parameter int LINE_BEATS = 256;
  parameter int LIST_DOTS = 512;
  parameter int FIFO_DEPTH = 32;
  parameter int MAX_CODE = 16;

  // dot record fields
  parameter int X_MSB = 31;
  parameter int X_LSB = 20;
  parameter int Y_MSB = 19;
  parameter int Y_LSB = 8;
  parameter int CONTRAST_MSB = 7;
  parameter int CONTRAST_LSB = 1;
  parameter int STRONG_BIT = 0;

  // register word addresses
  parameter logic [4:0] ADDR_ID = 5'h00;
  parameter logic [4:0] ADDR_CONTROL = 5'h01;
  parameter logic [4:0] ADDR_DETECT = 5'h02;
  parameter logic [4:0] ADDR_VOTE_RANGE = 5'h03;
  parameter logic [4:0] ADDR_CODE_SIZE = 5'h04;
  parameter logic [4:0] ADDR_STATUS = 5'h05;
  parameter logic [4:0] ADDR_LIST = 5'h06;
  parameter logic [4:0] ADDR_FRAMES = 5'h07;
  parameter logic [4:0] ADDR_PEAK_BIN1 = 5'h08;
  parameter logic [4:0] ADDR_PEAK_COUNT1 = 5'h09;
  parameter logic [4:0] ADDR_PEAK_BIN2 = 5'h0a;
  parameter logic [4:0] ADDR_PEAK_COUNT2 = 5'h0b;
  parameter logic [4:0] ADDR_PEAK_BIN3 = 5'h0c;
  parameter logic [4:0] ADDR_PEAK_COUNT3 = 5'h0d;
  parameter logic [4:0] ADDR_VECTOR_A = 5'h0e;
  parameter logic [4:0] ADDR_VECTOR_B = 5'h0f;
  parameter logic [4:0] ADDR_STRONG_VOTES = 5'h10;
  parameter logic [4:0] ADDR_DECODE_CYCLES = 5'h11;
  parameter logic [4:0] ADDR_LAST_HEADER = 5'h12;

  parameter logic [31:0] ID_VALUE = 32'h4443_5201;

  // register reset values
  parameter logic [1:0] PASSES_RESET = 2'd3;
  parameter logic [7:0] CONTRAST_RESET = 8'd20;
  parameter logic [7:0] STRONG_RESET = 8'd60;
  parameter logic [8:0] VOTE_MIN_RESET = 9'd24;
  parameter logic [8:0] VOTE_MAX_RESET = 9'd72;
  parameter logic [4:0] CODE_SIZE_RESET = 5'd16;

  // result header status codes
  parameter logic [2:0] STATUS_DECODED = 3'd0;
  parameter logic [2:0] STATUS_NO_LATTICE = 3'd1;
  parameter logic [2:0] STATUS_SIZE = 3'd2;
  parameter logic [2:0] STATUS_ORIENTATION = 3'd3;

endpackage

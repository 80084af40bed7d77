// Mutant 24 miter

module mutant24_miter #(
  parameter int RESET_CYCLES = 23
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rows_valid,
  input  logic [159:0] rows_data,
  input  logic         rows_sol,
  input  logic         rows_eol,
  input  logic         rows_eof,
  input  logic         rows_row_test,
  input  logic         rows_list,
  input  logic [7:0]   rows_col,
  input  logic [9:0]   rows_line
);

  // reset synchronizer and window as in dcr_top, in functional mode
  logic         rst_sync_n;
  logic         win_valid;
  logic [479:0] win_pixels;
  logic [3:0]   win_test;
  logic [9:0]   win_x;
  logic [9:0]   win_y;
  logic         win_marker;
  logic         win_list;

  dcr_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (1'b0),
    .rst_out_n  (rst_sync_n)
  );

  dcr_window u_window (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (1'b0),
    .rows_valid     (rows_valid),
    .rows_data      (rows_data),
    .rows_sol       (rows_sol),
    .rows_eol       (rows_eol),
    .rows_eof       (rows_eof),
    .rows_row_test  (rows_row_test),
    .rows_list      (rows_list),
    .rows_col       (rows_col),
    .rows_line      (rows_line),
    .win_valid      (win_valid),
    .win_pixels     (win_pixels),
    .win_test       (win_test),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_marker     (win_marker),
    .win_list       (win_list)
  );

  // original and mutant tags on the same window
  logic       original_valid;
  logic       original_marker;
  logic       original_list;
  logic [9:0] original_x;
  logic [9:0] original_y;
  logic       mutant_valid;
  logic       mutant_marker;
  logic       mutant_list;
  logic [9:0] mutant_x;
  logic [9:0] mutant_y;

  dcr_lane_tag u_original (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .win_valid   (win_valid),
    .win_marker  (win_marker),
    .win_list    (win_list),
    .win_x       (win_x),
    .win_y       (win_y),
    .tag_valid   (original_valid),
    .tag_marker  (original_marker),
    .tag_list    (original_list),
    .tag_x       (original_x),
    .tag_y       (original_y)
  );

  dcr_lane_tag_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .win_valid   (win_valid),
    .win_marker  (win_marker),
    .win_list    (win_list),
    .win_x       (win_x),
    .win_y       (win_y),
    .tag_valid   (mutant_valid),
    .tag_marker  (mutant_marker),
    .tag_list    (mutant_list),
    .tag_x       (mutant_x),
    .tag_y       (mutant_y)
  );

  // count the cycles of each reset
  logic       started = 1'b0;
  logic [5:0] reset_cycles = 6'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      reset_cycles <= 6'd0;
    end else if (reset_cycles != 6'd63) begin
      reset_cycles <= reset_cycles + 6'd1;
    end
  end

  // Start in reset, both sides alike, and release rst_n only after the
  // minimum length. A power-up reset counts like any other.
  always @* begin
    if (!started) begin
      assume (!rst_n);
      `include "power_up.svh"
    end
    if (started && rst_n && reset_cycles != 6'd0) begin
      assume (reset_cycles >= RESET_CYCLES);
    end
  end

  // Compare the tags as dcr_dotlist reads them, which takes the marker only
  // with tag_valid, and the marker itself out of reset.
  always @* begin
    if (started) begin
      assert ({original_valid, original_list} == {mutant_valid, mutant_list});
      assert ({original_x, original_y} == {mutant_x, mutant_y});
      assert ((original_valid && original_marker) == (mutant_valid && mutant_marker));
      if (rst_sync_n) begin
        assert (original_marker == mutant_marker);
      end
    end
  end

endmodule

// Detector lane tags
module dcr_lane_tag (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       win_valid,
  input  logic       win_marker,
  input  logic       win_list,
  input  logic [9:0] win_x,
  input  logic [9:0] win_y,

  output logic       tag_valid,
  output logic       tag_marker,
  output logic       tag_list,
  output logic [9:0] tag_x,
  output logic [9:0] tag_y
);

  // The lanes register their record after four stages. Position is needed one stage earlier, where the record is built.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] marker_pipe;
  logic [DEPTH-1:0] list_pipe;
  logic [9:0]       x_pipe [DEPTH-1];
  logic [9:0]       y_pipe [DEPTH-1];

  // delay valid, marker and list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      marker_pipe <= '0;
      list_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], win_valid};
      marker_pipe <= {marker_pipe[DEPTH-2:0], win_marker};
      list_pipe <= {list_pipe[DEPTH-2:0], win_list};
    end
  end

  // delay position
  always_ff @(posedge clk) begin
    x_pipe[0] <= win_x;
    y_pipe[0] <= win_y;
    for (int i = 1; i < DEPTH - 1; i++) begin
      x_pipe[i] <= x_pipe[i - 1];
      y_pipe[i] <= y_pipe[i - 1];
    end
  end

  assign tag_valid = valid_pipe[DEPTH-1];
  assign tag_marker = marker_pipe[DEPTH-1];
  assign tag_list = list_pipe[DEPTH-1];
  assign tag_x = x_pipe[DEPTH-2];
  assign tag_y = y_pipe[DEPTH-2];

endmodule

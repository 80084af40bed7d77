// Histogram increment

(* keep_hierarchy *)
module dcr_hist_incr (
  input  logic [15:0] count,
  input  logic [1:0]  operand,
  output logic [15:0] sum
);

  assign sum = count + {14'd0, operand};

endmodule

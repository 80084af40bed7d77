// Dot list
module dcr_dotlist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lane_valid,
  input  logic [3:0]  lane_dot,
  input  logic [31:0] lane_record [4],
  input  logic        lane_marker,
  input  logic        lane_list,

  output logic        fifo_hold,
  output logic        list_hand_valid,
  output logic        list_hand_num,
  output logic [9:0]  list_hand_count,
  output logic        list_hand_full,
  output logic        list_drop,

  input  logic        rd_en,
  input  logic        rd_list,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  localparam int DEPTH = 32;
  localparam int HOLD_LEVEL = 16;

  // FIFO entry: marker, list number, record
  typedef struct packed {
    logic        marker;
    logic        list;
    logic [31:0] record;
  } entry_t;

  // Compact the dots of a beat in lane order, then the marker.
  // The minimum test leaves at most two dots a beat (lanes 0 and 3), and the marker only comes with a last beat, which tests lanes 0 and 1 alone.
  logic   any_dot;
  logic   two_dots;
  logic   marker;
  logic   push_first;
  logic   push_second;
  entry_t first;
  entry_t second;

  assign any_dot = |lane_dot;
  assign two_dots = lane_dot[0] & lane_dot[3];
  assign marker = lane_valid & lane_marker;
  assign push_first = any_dot | marker;
  assign push_second = two_dots | (any_dot & marker);

  always_comb begin
    first.marker = ~any_dot;
    first.list = lane_list;
    if (lane_dot[0]) begin
      first.record = lane_record[0];
    end else if (lane_dot[1]) begin
      first.record = lane_record[1];
    end else if (lane_dot[2]) begin
      first.record = lane_record[2];
    end else begin
      first.record = lane_record[3];
    end

    second.marker = ~two_dots;
    second.list = lane_list;
    second.record = lane_record[3];
  end

  // FIFO storage and pointers
  entry_t     fifo [DEPTH];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [5:0] count;
  logic [4:0] second_ptr;
  logic       pop;
  entry_t     head;
  logic [5:0] count_next;

  assign second_ptr = write_ptr + 5'd1;

  // The two pushes of a cycle land in neighbouring entries, one even and one odd, so each half of the FIFO sees one write data.
  entry_t even_data;
  entry_t odd_data;

  assign even_data = write_ptr[0] ? second : first;
  assign odd_data = write_ptr[0] ? first : second;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((push_first && write_ptr == 5'(i)) || (push_second && second_ptr == 5'(i))) begin
        fifo[i] <= (i % 2 == 1) ? odd_data : even_data;
      end
    end
  end

  assign pop = count != 6'd0;
  assign head = fifo[read_ptr];
  assign count_next = count + 6'(push_first) + 6'(push_second) - 6'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 6'd0;
      fifo_hold <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 5'(push_first) + 5'(push_second);
      read_ptr <= read_ptr + 5'(pop);
      count <= count_next;
      fifo_hold <= count_next >= 6'(HOLD_LEVEL);
    end
  end

  // dot count and list-full flag of the frame at the FIFO head
  logic [9:0] dot_count;
  logic       list_full;
  logic       pop_dot;
  logic       pop_marker;
  logic       room;

  assign pop_dot = pop & ~head.marker;
  assign pop_marker = pop & head.marker;
  assign room = ~dot_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_count <= 10'd0;
      list_full <= 1'b0;
    end else if (pop_marker) begin
      dot_count <= 10'd0;
      list_full <= 1'b0;
    end else if (pop_dot && room) begin
      dot_count <= dot_count + 10'd1;
    end else if (pop_dot) begin
      list_full <= 1'b1;
    end
  end

  // list write stage
  logic        write_en;
  logic        write_list;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= pop_dot & room;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_dot) begin
      write_list <= head.list;
      write_addr <= dot_count[8:0];
      write_data <= head.record;
    end
  end

  // hand-over and drop pulses
  (* keep *) logic drop_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_hand_valid <= 1'b0;
      list_hand_num <= 1'b0;
      list_hand_count <= 10'd0;
      list_hand_full <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      list_hand_valid <= pop_marker;
      drop_pulse <= pop_dot & ~room;
      if (pop_marker) begin
        list_hand_num <= head.list;
        list_hand_count <= dot_count;
        list_hand_full <= list_full;
      end
    end
  end

  assign list_drop = drop_pulse;

  // List macros. The decoder only reads a list that is not being written, so the write takes the port if both ever meet.
  logic [1:0]  macro_en;
  logic [1:0]  macro_write;
  logic [1:0][8:0]  macro_addr;
  logic [1:0][31:0] macro_out;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      macro_write[k] = write_en & (write_list == 1'(k));
      macro_en[k] = macro_write[k] | (rd_en & (rd_list == 1'(k)));
      macro_addr[k] = macro_write[k] ? write_addr : rd_addr;
    end
  end

  dcr_sram_dots dots0 (
    .clk     (clk),
    .enable  (macro_en[0]),
    .write   (macro_write[0]),
    .addr    (macro_addr[0]),
    .wr_data (write_data),
    .rd_data (macro_out[0])
  );

  dcr_sram_dots dots1 (
    .clk     (clk),
    .enable  (macro_en[1]),
    .write   (macro_write[1]),
    .addr    (macro_addr[1]),
    .wr_data (write_data),
    .rd_data (macro_out[1])
  );

  // Register each macro output at its pins every cycle, then pick the list read two cycles before.
  logic [1:0][31:0] out_q;
  logic [1:0]  read_list_pipe;

  always_ff @(posedge clk) begin
    out_q[0] <= macro_out[0];
    out_q[1] <= macro_out[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_list_pipe <= 2'b00;
    end else begin
      read_list_pipe <= {read_list_pipe[0], rd_list};
    end
  end

  assign rd_data = read_list_pipe[1] ? out_q[1] : out_q[0];

endmodule

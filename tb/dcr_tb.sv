// Cumberland-DCR top-level testbench

`timescale 1ns/1ps

module dcr_tb;

  // register map
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CONTROL = 5'h01;
  localparam logic [4:0] ADDR_DETECT = 5'h02;
  localparam logic [4:0] ADDR_VOTE_RANGE = 5'h03;
  localparam logic [4:0] ADDR_CODE_SIZE = 5'h04;
  localparam logic [4:0] ADDR_STATUS = 5'h05;
  localparam logic [4:0] ADDR_LIST = 5'h06;
  localparam logic [4:0] ADDR_FRAMES = 5'h07;
  localparam logic [4:0] ADDR_PEAK_BIN1 = 5'h08;
  localparam logic [4:0] ADDR_DECODE_CYCLES = 5'h11;
  localparam logic [4:0] ADDR_LAST_HEADER = 5'h12;

  localparam logic [31:0] ID_VALUE = 32'h4443_5201;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] DETECT_RESET = 32'h0000_3c14;
  localparam logic [31:0] VOTE_RANGE_RESET = 32'h0048_0018;
  localparam logic [31:0] CODE_SIZE_RESET = 32'h0000_0010;

  // limits of the bench
  localparam int PIXEL_WORDS = 1 << 19;
  localparam int MAX_FRAMES = 64;
  localparam int EXPECT_WORDS = 20;
  localparam real RESET_NS = 200.0;
  localparam int DECODE_LIMIT = 8000;
  localparam int DRAIN_LIMIT = 100;
  localparam int SCHEDULE_SLACK = 150;
  localparam int COUNT_LIMIT = 65535;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] pix_data = 32'd0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        pix_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [4:0]  reg_addr = 5'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  dcr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_eof    (pix_eof),
    .pix_ready  (pix_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 8.51;
  real   reg_period = 20.0;
  real   reg_phase = 3.0;
  real   watchdog_ns = 20.0e6;

  bit    verbose = 1'b0;

  int errors = 0;
  int checks = 0;

  // bench random numbers
  // A private generator keeps the stimulus the same when the simulator reseeds $urandom.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  // error reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void check_word(string label, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", label, got, expected));
    end
  endfunction

  // read options and start the clocks
  initial begin : clock_main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 32'h1;

    // Keep clk_reg off any simple ratio of clk, and move its phase with the seed.
    reg_phase = 1.37 + 0.7313 * (seed % 23);
    $display("dcr_tb: test %s, seed %0d, clk %0.3f ns, clk_reg %0.1f ns, phase %0.4f ns",
             test_name, seed, clk_period, reg_period, reg_phase);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // assert both resets before the first edge
  // They start high so that the fall is an event that reaches every asynchronous reset.
  initial begin : reset_start
    #0.5;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin : clock_register
    #(reg_phase + 0.01);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // stop a hung run
  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("ERROR watchdog: no verdict after %0.0f ns", watchdog_ns);
    $display("BENCH FAIL: watchdog time-out in test %s", test_name);
    $finish;
  end

  // edges for the drivers
  // Inputs change a quarter period after an edge, because Verilator lets a timed
  // process's nonblocking writes reach the design at the same edge.
  task automatic tick();
    @(posedge clk);
    #(clk_period * 0.25);
  endtask

  task automatic tick_reg();
    @(posedge clk_reg);
    #(reg_period * 0.25);
  endtask

  // cycle counts
  longint cycle = 0;
  int     reset_cycles = 0;
  int     since_release = 100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // result stream driver
  int res_percent = 100;
  bit res_hold = 1'b0;
  bit res_manual = 1'b0;

  always begin
    tick();
    if (res_manual) begin
    end else if (res_hold) begin
      res_ready = 1'b0;
    end else if (res_percent >= 100) begin
      res_ready = 1'b1;
    end else begin
      res_ready = (random_below(100) < res_percent);
    end
  end

  // result collector
  logic [31:0] got_word [$];
  bit          got_last [$];
  int          records_ready = 0;
  int          records_since_reset = 0;
  int          words_in_record = 0;
  int          words_accepted = 0;
  longint      record_cycle [$];
  int          records_cut = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (words_in_record > 0) begin
        records_cut++;
        $display("dcr_tb: record cut by reset after %0d words", words_in_record);
      end
      got_word.delete();
      got_last.delete();
      record_cycle.delete();
      records_ready = 0;
      records_since_reset = 0;
      words_in_record = 0;
    end else if (res_valid && res_ready) begin
      got_word.push_back(res_data);
      got_last.push_back(res_last);
      words_accepted++;
      words_in_record++;
      if (res_last) begin
        records_ready++;
        records_since_reset++;
        words_in_record = 0;
        record_cycle.push_back(cycle);
      end
    end
  end

  // pixel monitor
  bit     frame_open = 1'b0;
  int     frames_ended = 0;
  int     beats_accepted = 0;
  longint eof_cycle [$];
  bit     eof_idle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_open = 1'b0;
      frames_ended = 0;
      eof_cycle.delete();
      eof_idle.delete();
    end else if (pix_valid && pix_ready) begin
      beats_accepted++;
      if (!frame_open && pix_sof) begin
        frame_open = 1'b1;
      end
      if (frame_open && pix_eof) begin
        frame_open = 1'b0;
        eof_cycle.push_back(cycle);
        eof_idle.push_back(records_since_reset == frames_ended);
        frames_ended++;
      end
    end
  end

  // stall counts
  int result_stalls = 0;
  int pixel_stalls = 0;
  int pixel_gaps = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid && !res_ready) result_stalls++;
    if (rst_n && pix_valid && !pix_ready) pixel_stalls++;
    if (rst_n && frame_open && !pix_valid) pixel_gaps++;
  end

  // protocol checks on clk
  // From a random start, a synchronized reset that is already low has no falling edge, so
  // the design clears at the first clk edge. The first edge of the first reset is not judged.
  bit main_reset_acted = 1'b0;
  bit register_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      since_release = 0;
      if (main_reset_acted && pix_ready !== 1'b0) fail("pix_ready high during rst_n");
      if (main_reset_acted && res_valid !== 1'b0) fail("res_valid high during rst_n");
      main_reset_acted = 1'b1;
    end else begin
      if (since_release < 2 && pix_ready !== 1'b0) begin
        fail($sformatf("pix_ready high %0d cycles after rst_n release", since_release + 1));
      end
      if (since_release < 100) since_release++;
    end
    if (register_reset_acted && !rst_reg_n && reg_ack !== 1'b0) fail("reg_ack high during rst_reg_n (clk sample)");
  end

  // result stream rules
  property result_held;
    @(posedge clk) disable iff (!rst_n)
      (res_valid && !res_ready) |=> (res_valid && $stable(res_data) && $stable(res_last));
  endproperty

  assert property (result_held)
    else fail("res_valid, res_data or res_last changed while stalled");

  // register port rules
  property read_data_held;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      (reg_ack && $past(reg_ack)) |-> $stable(reg_rdata);
  endproperty

  property ack_after_request;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      $rose(reg_ack) |-> reg_req;
  endproperty

  // Only rst_reg_n may drop an acknowledge early. Under rst_n it must stay high until reg_req falls.
  property ack_until_release;
    @(posedge clk_reg) disable iff (!rst_reg_n)
      (reg_ack && reg_req) |=> reg_ack;
  endproperty

  assert property (read_data_held)
    else fail("reg_rdata changed while reg_ack was high");

  assert property (ack_after_request)
    else fail("reg_ack rose without reg_req");

  assert property (ack_until_release)
    else fail("reg_ack fell while reg_req was high");

  // watch the register port through resets
  // The clk_reg side learns of rst_n through a two-flop level synchronizer, so an
  // acknowledge already in flight may still arrive in the first few cycles of rst_n.
  int main_reset_reg_cycles = 0;
  logic ack_before = 1'b0;

  always @(posedge clk_reg) begin
    if (register_reset_acted && !rst_reg_n && reg_ack !== 1'b0) fail("reg_ack high during rst_reg_n");
    if (!rst_reg_n) register_reset_acted = 1'b1;
    if (!rst_n) begin
      if (main_reset_reg_cycles < 1000) main_reset_reg_cycles++;
    end else begin
      main_reset_reg_cycles = 0;
    end
    if (rst_reg_n && reg_ack && !ack_before && main_reset_reg_cycles > 6) begin
      fail("reg_ack rose while rst_n was asserted");
    end
    ack_before = reg_ack;
  end

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // case files
  logic [31:0] config_mem [0:7];
  logic [35:0] pixel_mem [0:PIXEL_WORDS-1];
  logic [31:0] expect_mem [0:MAX_FRAMES*EXPECT_WORDS-1];
  logic [31:0] schedule_mem [0:MAX_FRAMES-1];
  int    case_frames = 0;
  int    case_beats = 0;
  bit    case_streamed = 1'b0;
  int    frame_first [0:MAX_FRAMES-1];
  int    frame_last [0:MAX_FRAMES-1];

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    int beat;
    int frame;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b0;

    // read the case files
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "pixels.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "schedule.hex"})) begin
      fail($sformatf("case %s: files missing in %s", name, folder));
      return;
    end
    for (int i = 0; i < 8; i++) config_mem[i] = 32'd0;
    $readmemh({folder, "config.hex"}, config_mem);
    case_frames = int'(config_mem[4]);
    case_beats = int'(config_mem[5]);
    case_streamed = config_mem[6][0];
    if (case_frames < 1 || case_frames > MAX_FRAMES || case_beats < 1 || case_beats > PIXEL_WORDS) begin
      fail($sformatf("case %s: %0d frames of %0d beats is beyond the bench", name, case_frames, case_beats));
      return;
    end
    for (int i = 0; i < case_beats; i++) pixel_mem[i] = 36'd0;
    $readmemh({folder, "pixels.hex"}, pixel_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "schedule.hex"}, schedule_mem);

    // split the beats at each end of frame
    frame = 0;
    frame_first[0] = 0;
    for (beat = 0; beat < case_beats && frame < case_frames; beat++) begin
      if (pixel_mem[beat][34]) begin
        frame_last[frame] = beat;
        frame++;
        if (frame < case_frames) frame_first[frame] = beat + 1;
      end
    end
    if (frame != case_frames) begin
      fail($sformatf("case %s: %0d frame ends in pixels.hex, config says %0d", name, frame, case_frames));
      return;
    end
    $display("case %s: %0d frames, %0d beats, %s, CONTROL 0x%0h DETECT 0x%0h VOTE_RANGE 0x%0h CODE_SIZE 0x%0h",
             name, case_frames, case_beats, case_streamed ? string'("streamed") : string'("one at a time"),
             config_mem[0], config_mem[1], config_mem[2], config_mem[3]);
    ok = 1'b1;
  endtask

  // register access
  // The host keeps reg_req high for 1 to request_hold_limit cycles after it sees reg_ack,
  // so that a port that starts again under a held request also shows in the results.
  localparam int REQUEST_HOLD_LIMIT = 6;
  realtime last_ack_time = 0.0;
  int request_hold_limit = REQUEST_HOLD_LIMIT;

  task automatic reg_access(input logic write, input logic [4:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked);
    int waited;
    int hold;
    acked = 1'b0;
    rdata = 32'd0;

    // raise the request
    tick_reg();
    while (!rst_reg_n) tick_reg();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;

    // wait for the acknowledge, and give up on rst_reg_n as the host would
    waited = 0;
    while (!acked) begin
      tick_reg();
      if (!rst_reg_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        last_ack_time = $realtime;
        hold = 1 + random_below(request_hold_limit);
        repeat (hold) begin
          tick_reg();
          if (!rst_reg_n) begin
            reg_req = 1'b0;
            return;
          end
        end
      end else begin
        waited++;
        if (waited > 4000) begin
          fail($sformatf("no reg_ack for %s of 0x%02h", access_name(write), addr));
          reg_req = 1'b0;
          return;
        end
      end
    end

    // lower the request and wait for the acknowledge to fall
    reg_req = 1'b0;
    reg_we = random_next() % 2;
    reg_addr = random_next() % 32;
    reg_wdata = random_next();
    waited = 0;
    do begin
      tick_reg();
      if (!rst_reg_n) break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stuck high after access of 0x%02h", addr));
        break;
      end
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [4:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
    if (!acked) fail($sformatf("write of 0x%02h not acknowledged", addr));
  endtask

  task automatic reg_read(input logic [4:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'd0, data, acked);
    if (!acked) fail($sformatf("read of 0x%02h not acknowledged", addr));
  endtask

  task automatic reg_expect(input string label, input logic [4:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    check_word($sformatf("%s, register 0x%02h", label, addr), data, expected);
  endtask

  // resets
  bit pixel_stop = 1'b0;
  realtime main_rise_time = 0.0;

  task automatic pulse_main_reset(input real length);
    rst_n = 1'b0;
    pixel_stop = 1'b1;

    // offer a frame start and take results while in reset
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    pix_data = random_next();
    #(length);
    rst_n = 1'b1;
    main_rise_time = $realtime;
    pixel_stop = 1'b0;
    drive_idle();
  endtask

  task automatic pulse_register_reset(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  task automatic reset_both();
    tick();
    #(clk_period * 0.3);
    fork
      pulse_main_reset(RESET_NS);
      pulse_register_reset(RESET_NS);
    join
  endtask

  // pixel driver
  int gap_percent = 0;
  bit gap_sweep = 1'b0;
  int gap_line = 0;
  int gap_position = 0;

  task automatic drive_idle();
    pix_valid = 1'b0;
    pix_data = random_next();
    pix_sof = random_next() % 2;
    pix_eol = random_next() % 2;
    pix_eof = random_next() % 2;
  endtask

  // Called just after a clk edge; returns just after the edge that took the beat.
  task automatic send_beat(input logic [35:0] beat, output bit stopped);
    int waited;
    bit taken;
    stopped = 1'b0;
    pix_valid = 1'b1;
    pix_data = beat[31:0];
    pix_sof = beat[32];
    pix_eol = beat[33];
    pix_eof = beat[34];
    waited = 0;
    do begin
      taken = pix_ready && rst_n;
      tick();
      if (pixel_stop) begin
        stopped = 1'b1;
        return;
      end
      waited++;
      if (waited > 200000) begin
        fail("pix_ready stayed low for 200,000 cycles");
        stopped = 1'b1;
        return;
      end
    end while (!taken);
  endtask

  task automatic send_gap(input int length, output bit stopped);
    stopped = 1'b0;
    repeat (length) begin
      drive_idle();
      tick();
      if (pixel_stop) begin
        stopped = 1'b1;
        return;
      end
    end
  endtask

  // Sends beats first to last, with gaps as gap_percent and gap_sweep ask.
  task automatic send_beats(input int first, input int last, output bit stopped);
    int position;
    stopped = 1'b0;
    position = 0;
    tick();
    for (int i = first; i <= last; i++) begin
      // put a gap before this beat
      if (gap_sweep && position == gap_position) begin
        send_gap(1 + gap_line % 3, stopped);
        if (stopped) return;
      end
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        send_gap(1 + random_below(3), stopped);
        if (stopped) return;
      end
      send_beat(pixel_mem[i], stopped);
      if (stopped) return;
      position++;
      if (pixel_mem[i][33] || pixel_mem[i][34]) begin
        gap_line++;
        gap_position = (gap_position + 1) % (position > 0 ? position : 1);
        position = 0;
      end
    end
    drive_idle();
  endtask

  // Sends beats that no frame owns, none of them with pix_sof.
  task automatic send_junk(input int count, output bit stopped);
    logic [35:0] beat;
    stopped = 1'b0;
    tick();
    for (int i = 0; i < count; i++) begin
      beat = {4'd0, random_next()};
      beat[34:33] = 2'(random_next() % 4);
      send_beat(beat, stopped);
      if (stopped) return;
    end
    drive_idle();
  endtask

  // blank frames of the bench's own
  // A constant image has no strict local minimum, so it never yields a dot.
  int blank_pause = 0;

  task automatic send_blank(input int width, input int lines, output bit stopped);
    logic [35:0] beat;
    stopped = 1'b0;
    tick();
    for (int line = 0; line < lines; line++) begin
      if (line == 2 && blank_pause > 0) begin
        send_gap(blank_pause, stopped);
        if (stopped) return;
      end
      for (int column = 0; column < width; column++) begin
        beat = {1'b0, 1'b0, 1'b0, 32'h4040_4040};
        beat[32] = (line == 0 && column == 0);
        beat[33] = (column == width - 1);
        beat[34] = (line == lines - 1 && column == width - 1);
        send_beat(beat, stopped);
        if (stopped) return;
      end
    end
    drive_idle();
  endtask

  function automatic logic [31:0] header(int status, int orientation, int size, int count, int full, int sequence_number);
    return {3'(status), 3'(orientation), 5'(size), 10'(count), 1'(full), 10'(sequence_number)};
  endfunction

  function automatic int size_in_use(logic [31:0] code_size);
    if (code_size[4:0] < 4) return 4;
    if (code_size[4:0] > 16) return 16;
    return int'(code_size[4:0]);
  endfunction

  // records
  task automatic take_record(input string label, input int timeout, output logic [31:0] words [9],
                             output int count, output bit ok);
    int waited;
    bit last;
    ok = 1'b0;
    count = 0;
    for (int i = 0; i < 9; i++) words[i] = 32'd0;
    waited = 0;
    while (records_ready == 0) begin
      tick();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: no record within %0d cycles", label, timeout));
        return;
      end
    end
    last = 1'b0;
    while (!last) begin
      last = got_last.pop_front();
      if (count < 9) words[count] = got_word.pop_front();
      else void'(got_word.pop_front());
      count++;
    end
    records_ready--;
    ok = 1'b1;
  endtask

  task automatic expect_record(input string label, input logic [31:0] expected [9], input int expected_count,
                               output bit ok);
    logic [31:0] words [9];
    int count;
    take_record(label, 400000, words, count, ok);
    if (!ok) return;
    checks++;
    if (count != expected_count) begin
      fail($sformatf("%s: record of %0d words, expected %0d (header 0x%08h, expected 0x%08h)",
                     label, count, expected_count, words[0], expected[0]));
      ok = 1'b0;
      return;
    end
    for (int i = 0; i < count && i < 9; i++) begin
      if (words[i] !== expected[i]) begin
        fail($sformatf("%s: word %0d is 0x%08h, expected 0x%08h", label, i, words[i], expected[i]));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_case_record(input string label, input int frame, input int sequence_number, output bit ok);
    logic [31:0] expected [9];
    int base;
    base = frame * EXPECT_WORDS;
    for (int i = 0; i < 9; i++) expected[i] = expect_mem[base + 1 + i];
    expected[0][9:0] = 10'(sequence_number);
    expect_record(label, expected, int'(expect_mem[base]), ok);
  endtask

  task automatic expect_blank_record(input string label, input int size, input int sequence_number, output bit ok);
    logic [31:0] expected [9];
    for (int i = 0; i < 9; i++) expected[i] = 32'd0;
    expected[0] = header(1, 0, size, 0, 0, sequence_number);
    expect_record(label, expected, 1, ok);
  endtask

  // status registers after a record
  task automatic expect_case_registers(input string label, input int frame);
    int base;
    base = frame * EXPECT_WORDS;
    reg_expect({label, " LIST"}, ADDR_LIST, expect_mem[base + 10]);
    for (int i = 0; i < 9; i++) begin
      reg_expect($sformatf("%s status word %0d", label, i + 1), 5'(int'(ADDR_PEAK_BIN1) + i), expect_mem[base + 11 + i]);
    end
  endtask

  task automatic expect_idle_status(input string label, input int records, input logic [31:0] last_header);
    reg_expect({label, " STATUS"}, ADDR_STATUS, 32'd0);
    reg_expect({label, " FRAMES"}, ADDR_FRAMES, 32'(records));
    reg_expect({label, " LAST_HEADER"}, ADDR_LAST_HEADER, last_header);
  endtask

  task automatic write_case_config();
    reg_write(ADDR_CONTROL, config_mem[0]);
    reg_write(ADDR_DETECT, config_mem[1]);
    reg_write(ADDR_VOTE_RANGE, config_mem[2]);
    reg_write(ADDR_CODE_SIZE, config_mem[3]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // decode time of each frame that ended with the decoder idle
  int decode_max = 0;
  int decode_frames = 0;

  task automatic note_decode_cycles(input string label, input int frame);
    longint cycles;
    if (frame >= eof_cycle.size() || frame >= record_cycle.size()) return;
    if (!eof_idle[frame]) return;
    cycles = record_cycle[frame] - eof_cycle[frame];
    decode_frames++;
    if (int'(cycles) > decode_max) decode_max = int'(cycles);
    if (cycles >= DECODE_LIMIT) fail($sformatf("%s: decode took %0d cycles", label, cycles));
  endtask

  // The register counts from the decode start, which trails the end of frame by the drain of the detector and FIFO.
  task automatic check_decode_register(input string label, input int frame, input logic [31:0] value);
    longint measured;
    checks++;
    if (value == 0 || value >= DECODE_LIMIT) fail($sformatf("%s: DECODE_CYCLES is %0d", label, value));
    if (frame >= eof_cycle.size() || frame >= record_cycle.size() || !eof_idle[frame]) return;
    measured = record_cycle[frame] - eof_cycle[frame];
    if (value > measured || value + DRAIN_LIMIT < measured) begin
      fail($sformatf("%s: DECODE_CYCLES is %0d, against %0d cycles from the end of frame", label, value, measured));
    end
  endtask

  // judge DECODE_CYCLES after a decode too long to count
  task automatic check_long_decode(input string label, input int frame, input logic [31:0] value);
    longint measured;
    bit full;
    bit wrapped;
    checks++;
    if (frame >= eof_cycle.size() || frame >= record_cycle.size() || !eof_idle[frame]) begin
      fail($sformatf("%s: decode not timed", label));
      return;
    end
    measured = record_cycle[frame] - eof_cycle[frame];
    full = (longint'(value) <= measured) && (longint'(value) + DRAIN_LIMIT >= measured);
    wrapped = (value <= COUNT_LIMIT) && (16'(measured - longint'(value)) <= DRAIN_LIMIT);
    if (measured <= COUNT_LIMIT) fail($sformatf("%s: decode of %0d cycles is too short for the test", label, measured));
    if (value != COUNT_LIMIT && !full && !wrapped) begin
      fail($sformatf("%s: DECODE_CYCLES is %0d after %0d cycles from the end of frame", label, value, measured));
    end
  endtask

  // compare with the schedule of the case file
  // The schedule counts one vote cycle a dot, plus one for each dot with two qualified pairs in a bank.
  // Every other step is given only roughly, so a decode may miss it by SCHEDULE_SLACK either way.
  task automatic check_schedule(input string label, input int frame, input logic [31:0] value, input int stalls);
    int expected;
    checks++;
    expected = int'(schedule_mem[frame]) + stalls;
    if (int'(value) > expected + SCHEDULE_SLACK || int'(value) + SCHEDULE_SLACK < expected) begin
      fail($sformatf("%s: DECODE_CYCLES is %0d, the schedule and %0d cycles of back-pressure give %0d",
                     label, value, stalls, expected));
    end
  endtask

  // Without back-pressure a streamed frame's decode must also keep to the schedule, plus its drain.
  task automatic check_streamed_schedule(input string label, input int frame);
    longint measured;
    if (frame >= eof_cycle.size() || frame >= record_cycle.size() || !eof_idle[frame]) return;
    checks++;
    measured = record_cycle[frame] - eof_cycle[frame];
    if (measured > longint'(schedule_mem[frame]) + DRAIN_LIMIT + SCHEDULE_SLACK) begin
      fail($sformatf("%s: decode took %0d cycles, the schedule gives %0d and the drain", label, measured,
                     schedule_mem[frame]));
    end
  endtask

  // write settings while the decoder works, which must act from the next decode only
  task automatic disturb_decode(input string label, input int records, output bit disturbed);
    logic [31:0] status;
    int polls;
    disturbed = 1'b0;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && records_since_reset < records && polls < 200);
    if (!status[0] || records_since_reset >= records) begin
      $display("%s: decode not seen busy, settings left alone", label);
      return;
    end
    reg_write(ADDR_CODE_SIZE, config_mem[3][4:0] == 5'd10 ? 32'd12 : 32'd10);
    reg_write(ADDR_CONTROL, config_mem[0][1:0] == 2'd1 ? 32'd3 : 32'd1);
    reg_write(ADDR_VOTE_RANGE, 32'h0010_0004);
    reg_read(ADDR_STATUS, status);
    if (!status[0] && records_since_reset < records) fail({label, ": decode went idle without a record"});
    disturbed = 1'b1;
  endtask

  // Polls registers that change as a record ends; every value must be the old or the new one.
  bit poll_stop = 1'b0;

  task automatic poll_untorn(input string label, input logic [31:0] frames_before, input logic [31:0] header_before,
                             input logic [31:0] header_after);
    logic [31:0] value;
    int reads;
    reads = 0;
    while (!poll_stop) begin
      reg_read(ADDR_FRAMES, value);
      if (value !== frames_before && value !== frames_before + 1) begin
        fail($sformatf("%s: FRAMES read 0x%08h between %0d and %0d", label, value, frames_before, frames_before + 1));
      end
      reg_read(ADDR_LAST_HEADER, value);
      if (value !== header_before && value !== header_after) begin
        fail($sformatf("%s: LAST_HEADER read 0x%08h, neither 0x%08h nor 0x%08h", label, value, header_before, header_after));
      end
      reads += 2;
    end
  endtask

  // Sets pix_sof on the fourth beat of an open frame, where it must be ignored.
  function automatic void add_stray_sof(input int frame);
    int start;
    start = frame_first[frame];
    while (start < frame_last[frame] && !pixel_mem[start][32]) start++;
    if (start + 3 < frame_last[frame]) pixel_mem[start + 3][32] = 1'b1;
  endfunction

  // Runs one case from reset, with the stalls that gap_percent, gap_sweep and res_percent set.
  task automatic run_case(input string name, input bit disturb, input bit blank_after, output bit ok);
    bit stopped;
    bit record_ok;
    bit disturbed;
    logic [31:0] value;
    logic [31:0] previous_header;
    string label;
    int pixel_stalls_before;
    int result_stalls_before;
    int frame_stalls_before;

    load_case(name, ok);
    if (!ok) return;
    pixel_stalls_before = pixel_stalls;
    result_stalls_before = result_stalls;

    // reset and set up
    reset_both();
    write_case_config();
    if (config_mem[3] >= 4 && config_mem[3] <= 16) begin
      reg_expect($sformatf("case %s CODE_SIZE", name), ADDR_CODE_SIZE, config_mem[3]);
    end
    gap_line = 0;
    gap_position = 0;
    previous_header = 32'd0;

    if (case_streamed) begin
      // stream every frame back to back
      fork
        begin
          for (int frame = 0; frame < case_frames; frame++) begin
            send_junk(random_below(3), stopped);
            send_beats(frame_first[frame], frame_last[frame], stopped);
          end
        end
        begin
          for (int frame = 0; frame < case_frames; frame++) begin
            label = $sformatf("case %s frame %0d", name, frame);
            expect_case_record(label, frame, frame, record_ok);
            if (record_ok) $display("%s: ok", label);
            else ok = 1'b0;
          end
        end
      join
      for (int frame = 0; frame < case_frames; frame++) begin
        note_decode_cycles($sformatf("case %s frame %0d", name, frame), frame);
        if (res_percent >= 100) check_streamed_schedule($sformatf("case %s frame %0d", name, frame), frame);
      end
      label = $sformatf("case %s frame %0d", name, case_frames - 1);
      expect_case_registers(label, case_frames - 1);
      value = expect_mem[(case_frames - 1) * EXPECT_WORDS + 1];
      value[9:0] = 10'(case_frames - 1);
      expect_idle_status(label, case_frames, value);
    end else begin
      for (int frame = 0; frame < case_frames; frame++) begin
        label = $sformatf("case %s frame %0d", name, frame);
        value = expect_mem[frame * EXPECT_WORDS + 1];
        value[9:0] = 10'(frame);

        // send the frame, with stray beats ahead and a stray pix_sof inside
        frame_stalls_before = result_stalls;
        send_junk(random_below(4), stopped);
        if (frame % 3 == 1) add_stray_sof(frame);
        send_beats(frame_first[frame], frame_last[frame], stopped);

        // check the record while the port is busy
        poll_stop = 1'b0;
        disturbed = 1'b0;
        fork
          begin
            expect_case_record(label, frame, frame, record_ok);
            poll_stop = 1'b1;
          end
          begin
            if (disturb && frame % 2 == 1) disturb_decode(label, frame + 1, disturbed);
            else poll_untorn(label, 32'(frame), previous_header, value);
          end
        join
        previous_header = value;
        if (!record_ok) ok = 1'b0;
        note_decode_cycles(label, frame);

        // compare the status registers
        expect_case_registers(label, frame);
        expect_idle_status(label, frame + 1, value);
        reg_read(ADDR_DECODE_CYCLES, value);
        check_decode_register(label, frame, value);
        check_schedule(label, frame, value, result_stalls - frame_stalls_before);
        if (disturbed) write_case_config();
        if (record_ok) begin
          $display("%s: ok, header 0x%08h, DECODE_CYCLES %0d", label, previous_header, value);
        end else begin
          $display("%s: MISMATCH", label);
        end
        if (disturbed) $display("%s: settings changed during the decode", label);
      end
    end

    // clear the pass registers with an empty decode
    if (blank_after) begin
      label = $sformatf("case %s blank frame", name);
      send_blank(2, 5, stopped);
      expect_blank_record(label, size_in_use(config_mem[3]), case_frames, record_ok);
      reg_expect({label, " LIST"}, ADDR_LIST, {7'd0, 1'(case_frames % 2), 24'd0});
      for (int i = 0; i < 9; i++) reg_expect($sformatf("%s status word %0d", label, i + 1), 5'(int'(ADDR_PEAK_BIN1) + i), 32'd0);
      if (record_ok) $display("%s: ok, pass registers cleared", label);
    end
    $display("case %s: done, %0d cycles of pix_ready low under pix_valid, %0d of result back-pressure",
             name, pixel_stalls - pixel_stalls_before, result_stalls - result_stalls_before);
  endtask

  // peak registers through a decode
  // A blank frame ahead of each polled frame leaves every pass register at 0, so that from the end of
  // frame to the record a read may return only 0 or the value that the register holds after the record.
  int peak_decodes = 0;
  int peak_reads = 0;
  int peak_nonzero = 0;
  int peak_stale = 0;

  function automatic string peak_name(input int index);
    if (index % 2) return $sformatf("PEAK_COUNT%0d", index / 2 + 1);
    return $sformatf("PEAK_BIN%0d", index / 2 + 1);
  endfunction

  task automatic poll_peak_case(input string name, input int rounds);
    bit ok;
    bit stopped;
    bit record_ok;
    int sequence_number;
    int frames_before;
    int pass;
    int half;
    int stale;
    int nonzero;
    int first;
    bit seen [2];
    logic [31:0] value;
    logic [31:0] final_value [6];
    logic [31:0] read_value [$];
    int          read_index [$];
    realtime     read_time [$];
    string label;

    load_case(name, ok);
    if (!ok) return;
    reset_both();
    write_case_config();
    sequence_number = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int frame = 0; frame < case_frames; frame++) begin
        label = $sformatf("peak poll %s frame %0d round %0d", name, frame, round);

        // clear the pass registers
        send_blank(2, 5, stopped);
        expect_blank_record({label, " blank frame"}, size_in_use(config_mem[3]), sequence_number, record_ok);
        sequence_number++;

        // read the registers of one pass back to back until both have shown a value, then the next pass
        read_value.delete();
        read_index.delete();
        read_time.delete();
        poll_stop = 1'b0;
        frames_before = frames_ended;
        fork
          send_beats(frame_first[frame], frame_last[frame], stopped);
          begin
            expect_case_record(label, frame, sequence_number, record_ok);
            poll_stop = 1'b1;
          end
          begin
            // wait for the end of frame, and start a clk_reg cycle later with each decode
            // Poll with a one-cycle hold of reg_req, the read rate at which the stale-peak figures were measured.
            while (frames_ended == frames_before) tick_reg();
            repeat ((round * case_frames + frame) % 12) tick_reg();
            request_hold_limit = 1;
            pass = 0;
            half = 0;
            seen = '{1'b0, 1'b0};
            while (!poll_stop) begin
              reg_read(5'(int'(ADDR_PEAK_BIN1) + 2 * pass + half), value);
              read_value.push_back(value);
              read_index.push_back(2 * pass + half);
              read_time.push_back($realtime);
              if (value !== 32'd0) seen[half] = 1'b1;
              half = 1 - half;
              if (seen[0] && seen[1] && pass < 2) begin
                pass++;
                half = 0;
                seen = '{1'b0, 1'b0};
              end
            end
          end
        join
        request_hold_limit = REQUEST_HOLD_LIMIT;
        sequence_number++;

        // judge every read by the values after the record
        for (int i = 0; i < 6; i++) begin
          reg_read(5'(int'(ADDR_PEAK_BIN1) + i), final_value[i]);
          check_word({label, " ", peak_name(i)}, final_value[i], expect_mem[frame * EXPECT_WORDS + 11 + i]);
        end
        stale = 0;
        nonzero = 0;
        first = -1;
        foreach (read_value[k]) begin
          checks++;
          if (read_value[k] === 32'd0) continue;
          nonzero++;
          if (read_value[k] !== final_value[read_index[k]]) begin
            stale++;
            if (first < 0) first = k;
          end
        end
        peak_decodes++;
        peak_reads += read_value.size();
        peak_nonzero += nonzero;
        peak_stale += stale;
        if (stale > 0) begin
          fail($sformatf("%s: %0d of %0d reads neither 0 nor the final value, first %s 0x%08h at %0.1f ns, final 0x%08h",
                         label, stale, read_value.size(), peak_name(read_index[first]), read_value[first],
                         read_time[first], final_value[read_index[first]]));
        end else if (record_ok) begin
          $display("%s: ok, %0d reads, %0d nonzero", label, read_value.size(), nonzero);
        end
      end
    end
  endtask

  // workload run
  // The case slowest then times a full list in which every dot but the first two takes a second vote cycle.
  task automatic test_workload();
    bit ok;
    res_percent = 100;
    gap_percent = 0;
    run_case("workload", 1'b0, 1'b0, ok);
    run_case("slowest", 1'b0, 1'b0, ok);
    if (decode_frames == 0) begin
      fail("workload: no frame ended with the decoder idle, so decode_cycles was not measured");
    end else begin
      $display("workload: %0d frames timed, largest decode %0d cycles", decode_frames, decode_max);
      $display("FIGURE decode_cycles %0d", decode_max);
    end
  endtask

  // several code cases, then the peak registers polled through decodes
  task automatic test_codes();
    string names [13];
    bit ok;
    names = '{"codes_n16", "codes_n10", "codes_n12", "codes_n4", "codes_n7", "quarter", "rowvote", "double10",
              "double7", "turned", "angled", "angled10", "longrange"};
    res_percent = 80;
    gap_percent = 3;
    foreach (names[i]) begin
      run_case(names[i], 1'b1, i == 0, ok);
    end
    poll_peak_case("double7", 6);
    poll_peak_case("diagonal", 4);
    poll_peak_case("difference", 4);
    $display("peak poll: %0d decodes, %0d reads, %0d nonzero, %0d neither 0 nor the final value",
             peak_decodes, peak_reads, peak_nonzero, peak_stale);
  endtask

  // frame shapes and framing rules
  task automatic test_frames();
    string names [19];
    bit ok;
    names = '{"framing", "wide", "tall", "limits", "far", "wrap", "wrap_edge", "parts", "part_late", "part_early", "diagonal",
              "difference", "thirds", "steep", "sheared", "deep_bank", "deep_pick", "flat_det", "empty"};
    res_percent = 90;
    gap_percent = 5;
    foreach (names[i]) begin
      run_case(names[i], i == 0, names[i] == "empty", ok);
    end
  endtask

  // gaps at every beat position of a line, and result back-pressure
  task automatic test_stalls();
    bit ok;
    res_percent = 45;
    gap_percent = 8;
    gap_sweep = 1'b1;
    run_case("codes_n16", 1'b0, 1'b0, ok);
  endtask

  // dense rows and full lists under pixel gaps
  task automatic test_dense();
    bit ok;
    res_percent = 100;
    gap_percent = 0;
    run_case("dense", 1'b0, 1'b0, ok);
    res_percent = 60;
    gap_percent = 25;
    run_case("dense", 1'b0, 1'b0, ok);
    run_case("full", 1'b0, 1'b0, ok);
  endtask

  // half-word votes, votes from the deepest lane, then consecutive frames
  task automatic test_hist();
    bit ok;
    res_percent = 90;
    gap_percent = 2;
    run_case("hist", 1'b0, 1'b1, ok);
    run_case("deep", 1'b0, 1'b0, ok);
    run_case("codes_n10", 1'b0, 1'b1, ok);
  endtask

  // smallest frames straight after reset
  task automatic test_smallest();
    bit ok;
    bit stopped;
    res_percent = 100;
    gap_percent = 0;

    // offer a blank frame in the first cycle after reset
    reset_both();
    send_blank(2, 5, stopped);
    expect_blank_record("blank frame after reset", 16, 0, ok);
    if (ok) $display("blank frame after reset: ok");

    // run the case frames
    run_case("smallest", 1'b0, 1'b0, ok);
  endtask

  // register map and the cases where requests meet
  task automatic test_registers();
    logic [31:0] reset_values [32];
    logic [31:0] masks [5];
    logic [31:0] value;
    logic [31:0] patterns [4];
    bit stopped;
    bit ok;
    int accepted;
    res_percent = 100;
    gap_percent = 0;

    // check every address after reset
    reset_both();
    for (int i = 0; i < 32; i++) reset_values[i] = 32'd0;
    reset_values[ADDR_ID] = ID_VALUE;
    reset_values[ADDR_CONTROL] = CONTROL_RESET;
    reset_values[ADDR_DETECT] = DETECT_RESET;
    reset_values[ADDR_VOTE_RANGE] = VOTE_RANGE_RESET;
    reset_values[ADDR_CODE_SIZE] = CODE_SIZE_RESET;
    for (int i = 0; i < 32; i++) reg_expect("reset value", 5'(i), reset_values[i]);
    $display("registers: reset values read at all 32 addresses");

    // write and read back the settings
    masks = '{32'h0, 32'h0000_0003, 32'h0000_ffff, 32'h01ff_01ff, 32'h0000_001f};
    patterns = '{32'hffff_ffff, 32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0000};
    for (int address = 1; address <= 3; address++) begin
      foreach (patterns[p]) begin
        reg_write(5'(address), patterns[p]);
        reg_expect("setting read back", 5'(address), patterns[p] & masks[address]);
      end
      reg_write(5'(address), reset_values[address]);
    end
    for (int size = 4; size <= 16; size += 3) begin
      reg_write(ADDR_CODE_SIZE, 32'hffff_ffe0 | 32'(size));
      reg_expect("code size read back", ADDR_CODE_SIZE, 32'(size));
    end
    reg_write(ADDR_CODE_SIZE, CODE_SIZE_RESET);
    for (int i = 0; i < 32; i++) reg_expect("settings restored", 5'(i), reset_values[i]);
    $display("registers: settings written and read back");

    // write read-only and unused addresses
    for (int i = 0; i < 32; i++) begin
      if (i >= 1 && i <= 4) continue;
      reg_write(5'(i), 32'hffff_ffff);
      reg_write(5'(i), 32'h5a5a_a5a5);
    end
    for (int i = 0; i < 32; i++) reg_expect("after writes to read-only and unused addresses", 5'(i), reset_values[i]);
    $display("registers: read-only and unused addresses ignore writes");

    // check the code size limits in the header
    reg_write(ADDR_CODE_SIZE, 32'd2);
    send_blank(2, 5, stopped);
    expect_blank_record("code size 2", 4, 0, ok);
    reg_write(ADDR_CODE_SIZE, 32'd31);
    send_blank(3, 6, stopped);
    expect_blank_record("code size 31", 16, 1, ok);
    reg_write(ADDR_CODE_SIZE, 32'd7);
    send_blank(2, 7, stopped);
    expect_blank_record("code size 7", 7, 2, ok);
    reg_expect("LIST after three frames", ADDR_LIST, 32'h0000_0000);
    expect_idle_status("after three frames", 3, header(1, 0, 7, 0, 0, 2));
    $display("registers: code size limited to 4 to 16 in the header");

    // send stray beats around two frames
    reset_both();
    send_junk(5, stopped);
    send_blank(2, 5, stopped);
    send_junk(7, stopped);
    send_blank(4, 5, stopped);
    expect_blank_record("after stray beats", 16, 0, ok);
    expect_blank_record("after stray beats", 16, 1, ok);
    expect_idle_status("after stray beats", 2, header(1, 0, 16, 0, 0, 1));
    $display("registers: stray beats outside frames discarded");

    // hold the result stream, fill both lists, and watch the third frame wait
    reset_both();
    res_hold = 1'b1;
    send_blank(2, 5, stopped);
    send_blank(2, 6, stopped);
    if (eof_cycle.size() == 2 && eof_cycle[1] - eof_cycle[0] > 200) begin
      fail($sformatf("second frame took %0d cycles while the first was decoded", eof_cycle[1] - eof_cycle[0]));
    end
    wait_cycles(100);
    reg_expect("STATUS with both lists in use", ADDR_STATUS, 32'h0000_0003);
    accepted = beats_accepted;
    fork
      begin
        send_blank(2, 5, stopped);
      end
      begin
        wait_cycles(3000);
        if (beats_accepted != accepted) fail("a beat was taken while the decoder held the list");
        reg_expect("STATUS with both lists in use", ADDR_STATUS, 32'h0000_0003);
        reg_expect("LIST while held", ADDR_LIST, 32'h0100_0000);
        res_hold = 1'b0;
        do tick(); while (beats_accepted == accepted);
        if (records_since_reset < 1) fail("the third frame started before the first record was sent");
      end
    join
    expect_blank_record("held record", 16, 0, ok);
    expect_blank_record("second record", 16, 1, ok);
    expect_blank_record("third record", 16, 2, ok);
    reg_expect("LIST after the third frame", ADDR_LIST, 32'h0000_0000);
    $display("registers: third frame waited for the decoder");

    // read frame open from STATUS
    accepted = beats_accepted;
    blank_pause = 400;
    fork
      send_blank(2, 8, stopped);
      begin
        do tick(); while (beats_accepted < accepted + 4);
        reg_read(ADDR_STATUS, value);
        if (value !== 32'h0000_0008) fail($sformatf("STATUS 0x%08h mid-frame, expected frame open alone", value));
      end
    join
    blank_pause = 0;
    expect_blank_record("fourth record", 16, 3, ok);
    $display("registers: frame open seen in STATUS");

    // change settings during a decode
    res_hold = 1'b1;
    reg_write(ADDR_CODE_SIZE, 32'd9);
    send_blank(2, 5, stopped);
    do reg_read(ADDR_STATUS, value); while (!value[0]);
    reg_write(ADDR_CODE_SIZE, 32'd13);
    res_hold = 1'b0;
    expect_blank_record("code size written during decode", 9, 4, ok);
    send_blank(2, 5, stopped);
    expect_blank_record("code size of the next decode", 13, 5, ok);
    expect_idle_status("end of register run", 6, header(1, 0, 13, 0, 0, 5));
    $display("registers: a setting written during a decode acts from the next one");

    // hold a record until the decode outlasts DECODE_CYCLES
    // The field width is not given, so a full count, a count modulo 65,536 and 65,535 are all taken.
    res_hold = 1'b1;
    send_blank(2, 5, stopped);
    $display("registers: holding the result stream for %0d cycles", COUNT_LIMIT + 4000);
    wait_cycles(COUNT_LIMIT + 4000);
    res_hold = 1'b0;
    expect_blank_record("record held past the counter range", 13, 6, ok);
    reg_read(ADDR_DECODE_CYCLES, value);
    check_long_decode("record held past the counter range", 6, value);
    expect_idle_status("after the long decode", 7, header(1, 0, 13, 0, 0, 6));
    $display("registers: DECODE_CYCLES 0x%08h after a decode longer than %0d cycles", value, COUNT_LIMIT);
  endtask

  // reset sweep results
  // A sweep reports its first miss and the offsets that missed, once, to keep the log short.
  int    sweep_misses = 0;
  string sweep_first = "";
  string sweep_offsets = "";

  function automatic void sweep_check(input int k, input string label, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got === expected) return;
    if (verbose) $display("dcr_tb: miss, %s: got 0x%08h, expected 0x%08h", label, got, expected);
    if (sweep_misses == 0) sweep_first = $sformatf("%s: got 0x%08h, expected 0x%08h", label, got, expected);
    sweep_misses++;
    sweep_offsets = {sweep_offsets, $sformatf(" %0d", k)};
  endfunction

  function automatic void sweep_miss(input int k, input string message);
    checks++;
    if (verbose) $display("dcr_tb: miss, %s", message);
    if (sweep_misses == 0) sweep_first = message;
    sweep_misses++;
    sweep_offsets = {sweep_offsets, $sformatf(" %0d", k)};
  endfunction

  function automatic void sweep_start();
    sweep_misses = 0;
    sweep_first = "";
    sweep_offsets = "";
  endfunction

  function automatic void sweep_end(input string name);
    if (sweep_misses == 0) begin
      $display("resets: %s: ok", name);
    end else begin
      fail($sformatf("%s: %0d misses, at offsets%s; first: %s", name, sweep_misses, sweep_offsets, sweep_first));
    end
  endfunction

  task automatic sweep_register_reset(input bit write);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] got;
    bit acked;
    realtime reset_time;
    realtime ack_time;
    sweep_start();
    for (int k = 0; k <= 16; k++) begin
      old_value = 32'h0000_a55a ^ 32'(k);
      new_value = ~old_value & 32'h0000_ffff;
      reg_write(ADDR_DETECT, old_value);
      reset_time = 0.0;
      fork
        begin
          reg_access(write, ADDR_DETECT, write ? new_value : 32'd0, got, acked);
        end
        begin
          tick_reg();
          repeat (k) tick_reg();
          #(reg_period * (0.2 + 0.05 * (k % 10)));
          reset_time = $realtime;
          pulse_register_reset(RESET_NS);
        end
      join
      ack_time = last_ack_time;

      // check the register from the first cycle after the reset
      reg_read(ADDR_DETECT, value);
      if (write) begin
        if (acked && ack_time < reset_time) begin
          sweep_check(k, $sformatf("rst_reg_n %0d cycles into a write, acknowledged first", k), value, new_value);
        end else if (value !== old_value && value !== new_value) begin
          sweep_miss(k, $sformatf("rst_reg_n %0d cycles into a write: DETECT torn, 0x%08h", k, value));
        end
      end else begin
        if (acked) sweep_check(k, $sformatf("rst_reg_n %0d cycles into a read, data", k), got, old_value);
        sweep_check(k, $sformatf("rst_reg_n %0d cycles into a read, DETECT", k), value, old_value);
      end
      reg_read(ADDR_CONTROL, value);
      sweep_check(k, "rst_reg_n sweep, CONTROL", value, 32'd2);
      reg_read(ADDR_CODE_SIZE, value);
      sweep_check(k, "rst_reg_n sweep, CODE_SIZE", value, 32'd11);
    end
    sweep_end($sformatf("rst_reg_n swept over a register %s", access_name(write)));
  endtask

  task automatic sweep_main_reset(input bit write);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] got;
    bit acked;
    realtime request_time;
    realtime ack_time;
    sweep_start();
    for (int k = -11; k <= 40; k++) begin
      old_value = 32'h0000_a55a ^ 32'(k & 255);
      new_value = 32'h0000_5aa5 ^ 32'((k & 255) << 8);
      reg_write(ADDR_DETECT, old_value);
      main_rise_time = 0.0;
      request_time = 0.0;
      fork
        begin
          if (k < 0) begin
            @(negedge rst_n);
            repeat (-k) tick_reg();
          end
          reg_access(write, ADDR_DETECT, write ? new_value : 32'd0, got, acked);
        end
        begin
          if (k >= 0) begin
            @(posedge reg_req);
            request_time = $realtime;
            tick();
            repeat (k) tick();
          end else begin
            tick();
          end
          #(clk_period * (0.15 + 0.07 * ((k + 11) % 10)));
          pulse_main_reset(RESET_NS);
          drive_idle();
        end
      join
      ack_time = last_ack_time;
      if (!acked) begin
        sweep_miss(k, $sformatf("rst_n %0d cycles into a %s: access never acknowledged", k, access_name(write)));
        continue;
      end
      if (k == 40 && write) begin
        $display("resets: a write takes %0.1f cycles of clk_reg from request to acknowledge", (ack_time - request_time) / reg_period);
      end

      // check the outcome against when the acknowledge came
      if (write) begin
        reg_read(ADDR_DETECT, value);
        if (ack_time > main_rise_time) begin
          sweep_check(k, $sformatf("rst_n %0d cycles into a write, acknowledged after the reset, DETECT", k), value, new_value);
        end else begin
          sweep_check(k, $sformatf("rst_n %0d cycles into a write, acknowledged before the reset, DETECT", k), value, DETECT_RESET);
        end
      end else begin
        if (ack_time > main_rise_time) begin
          sweep_check(k, $sformatf("rst_n %0d cycles into a read, acknowledged after the reset, data", k), got, DETECT_RESET);
        end else begin
          sweep_check(k, $sformatf("rst_n %0d cycles into a read, acknowledged before the reset, data", k), got, old_value);
        end
        reg_read(ADDR_DETECT, value);
        sweep_check(k, $sformatf("rst_n %0d cycles into a read, DETECT", k), value, DETECT_RESET);
      end
      reg_read(ADDR_CONTROL, value);
      sweep_check(k, "rst_n sweep, CONTROL", value, CONTROL_RESET);
      reg_read(ADDR_CODE_SIZE, value);
      sweep_check(k, "rst_n sweep, CODE_SIZE", value, CODE_SIZE_RESET);
    end
    sweep_end($sformatf("rst_n swept over a register %s", access_name(write)));
  endtask

  task automatic expect_reset_values(input string label);
    reg_expect({label, " CONTROL"}, ADDR_CONTROL, CONTROL_RESET);
    reg_expect({label, " DETECT"}, ADDR_DETECT, DETECT_RESET);
    reg_expect({label, " VOTE_RANGE"}, ADDR_VOTE_RANGE, VOTE_RANGE_RESET);
    reg_expect({label, " CODE_SIZE"}, ADDR_CODE_SIZE, CODE_SIZE_RESET);
    reg_expect({label, " STATUS"}, ADDR_STATUS, 32'd0);
    reg_expect({label, " LIST"}, ADDR_LIST, 32'd0);
    reg_expect({label, " FRAMES"}, ADDR_FRAMES, 32'd0);
    reg_expect({label, " LAST_HEADER"}, ADDR_LAST_HEADER, 32'd0);
  endtask

  // Sends frame 0 of the loaded case from the first cycle after reset and checks its record.
  task automatic rerun_frame(input string label);
    bit stopped;
    bit ok;
    write_case_config();
    send_beats(frame_first[0], frame_last[0], stopped);
    expect_case_record(label, 0, 0, ok);
    if (ok) $display("%s: ok", label);
  endtask

  task automatic test_resets();
    int drain_offsets [5];
    bit ok;
    bit stopped;
    int half;
    int base;
    logic [31:0] value;
    int cut;
    res_percent = 100;
    gap_percent = 0;

    load_case("codes_n10", ok);
    if (!ok) return;
    half = (frame_last[0] - frame_first[0] + 1) / 2;
    drain_offsets = '{0, 3, 9, 20, 44};

    // assert rst_n in the middle of a frame
    reset_both();
    write_case_config();
    base = beats_accepted;
    fork
      send_beats(frame_first[0], frame_last[0], stopped);
      begin
        do tick(); while (beats_accepted < base + half);
        #(clk_period * 0.4);
        pulse_main_reset(RESET_NS);
      end
    join
    if (!stopped) fail("frame ended before the mid-frame reset");
    expect_reset_values("after rst_n mid-frame");
    rerun_frame("resets: frame after rst_n mid-frame");

    // assert rst_n while the decoder works
    reset_both();
    write_case_config();
    send_beats(frame_first[0], frame_last[0], stopped);
    do reg_read(ADDR_STATUS, value); while (!value[0] && records_since_reset == 0);
    if (!value[0]) fail("decode not seen busy before the reset");
    #(clk_period * 0.7);
    pulse_main_reset(RESET_NS);
    rerun_frame("resets: frame after rst_n during a decode");

    // assert rst_n while the end of frame drains through the detector
    foreach (drain_offsets[i]) begin
      base = frames_ended;
      fork
        send_beats(frame_first[0], frame_last[0], stopped);
        begin
          do tick(); while (frames_ended == base);
          wait_cycles(drain_offsets[i]);
          #(clk_period * 0.3);
          pulse_main_reset(RESET_NS);
        end
      join
      rerun_frame($sformatf("resets: frame after rst_n %0d cycles after the end of frame", drain_offsets[i]));
    end

    // cut a record with rst_n after its header was taken
    res_manual = 1'b1;
    res_ready = 1'b0;
    send_beats(frame_first[0], frame_last[0], stopped);
    do tick(); while (!res_valid);
    res_ready = 1'b1;
    tick();
    res_ready = 1'b0;
    wait_cycles(6);
    cut = records_cut;
    #(clk_period * 0.25);
    pulse_main_reset(RESET_NS);
    res_manual = 1'b0;
    if (int'(expect_mem[0]) > 1 && records_cut == cut) fail("record was not cut by rst_n");
    rerun_frame("resets: frame after rst_n during a record");

    // assert rst_reg_n in the middle of a frame and during the decode
    write_case_config();
    base = beats_accepted;
    fork
      begin
        send_beats(frame_first[0], frame_last[0], stopped);
        expect_case_record("resets: frame across rst_reg_n", 0, 1, ok);
        if (ok) $display("resets: frame across rst_reg_n: ok");
      end
      begin
        do tick(); while (beats_accepted < base + half);
        #(reg_period * 0.3);
        pulse_register_reset(RESET_NS);
        do tick(); while (frames_ended < 2);
        wait_cycles(300);
        #(reg_period * 0.6);
        pulse_register_reset(RESET_NS);
      end
    join
    reg_expect("settings kept through rst_reg_n, CONTROL", ADDR_CONTROL, config_mem[0]);
    reg_expect("settings kept through rst_reg_n, DETECT", ADDR_DETECT, config_mem[1]);
    reg_expect("settings kept through rst_reg_n, VOTE_RANGE", ADDR_VOTE_RANGE, config_mem[2]);
    reg_expect("settings kept through rst_reg_n, CODE_SIZE", ADDR_CODE_SIZE, config_mem[3]);
    reg_expect("FRAMES kept through rst_reg_n", ADDR_FRAMES, 32'd2);

    // sweep rst_reg_n over a write and a read
    // The sweeps step the reset over the cycles of an access with a one-cycle hold of reg_req.
    request_hold_limit = 1;
    reg_write(ADDR_CONTROL, 32'd2);
    reg_write(ADDR_CODE_SIZE, 32'd11);
    sweep_register_reset(1'b1);
    sweep_register_reset(1'b0);

    // sweep rst_n over a write and a read
    sweep_main_reset(1'b1);
    sweep_main_reset(1'b0);
    request_hold_limit = REQUEST_HOLD_LIMIT;

    // reset both domains from random states
    for (int trial = 0; trial < 3; trial++) begin
      int delay;
      real offset;
      bit resetting;
      bit acked;
      delay = 200 + random_below(6000);
      offset = (random_below(1000) / 1000.0) * 300.0 - 150.0;
      resetting = 1'b0;
      write_case_config();
      res_percent = 30 + random_below(60);
      fork
        begin
          send_beats(frame_first[0], frame_last[0], stopped);
          if (!stopped) send_beats(frame_first[0], frame_last[0], stopped);
        end
        begin
          while (!resetting) begin
            reg_access(random_next() % 2, 5'(random_below(32)), random_next(), value, acked);
          end
        end
        begin
          wait_cycles(delay);
          #(clk_period * 0.37);
          resetting = 1'b1;
          fork
            begin
              if (offset < 0.0) #(-offset);
              pulse_main_reset(RESET_NS);
            end
            begin
              if (offset > 0.0) #(offset);
              pulse_register_reset(RESET_NS);
            end
          join
        end
      join
      res_percent = 100;
      expect_reset_values($sformatf("both resets, trial %0d", trial));
      rerun_frame($sformatf("resets: frame after both resets, trial %0d (%0d cycles in, %0.1f ns apart)", trial, delay, offset));
    end
  endtask

  // verdict
  task automatic finish_run();
    wait_cycles(20);
    $display("dcr_tb: %0d checks, %0d words and %0d beats taken, %0d cycles with rst_n low",
             checks, words_accepted, beats_accepted, reset_cycles);
    $display("dcr_tb: %0d cycles of result back-pressure, %0d of pix_ready low under pix_valid, %0d idle in a frame",
             result_stalls, pixel_stalls, pixel_gaps);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // one process per test
  // Each test sits in its own process, so that Verilator compiles them as separate functions.
  initial begin : run_workload
    #1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_codes
    #1;
    if (test_name == "codes") begin
      test_codes();
      finish_run();
    end
  end

  initial begin : run_frames
    #1;
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin : run_registers
    #1;
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_resets
    #1;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_stalls
    #1;
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin : run_dense
    #1;
    if (test_name == "dense") begin
      test_dense();
      finish_run();
    end
  end

  initial begin : run_hist
    #1;
    if (test_name == "hist") begin
      test_hist();
      finish_run();
    end
  end

  initial begin : run_smallest
    #1;
    if (test_name == "smallest") begin
      test_smallest();
      finish_run();
    end
  end

  initial begin : run_unknown
    #1;
    case (test_name)
      "workload", "codes", "frames", "registers", "resets", "stalls", "dense", "hist", "smallest": ;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

endmodule

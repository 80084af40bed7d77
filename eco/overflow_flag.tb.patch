--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -511,6 +511,82 @@
     check_word($sformatf("%s, register 0x%02h", label, addr), data, expected);
   endtask
 
+  // overflow flag of revision B
+  // A dropped dot sets STATUS bit 2 and the read that returns it clears it. While a frame with a
+  // full list is in flight its drops can fall either side of a read, and a read that may have
+  // taken part of them leaves the flag unknown until the next read.
+  bit overflow_flag_built = 1'b1;
+  bit flag_set = 1'b0;
+  bit flag_unknown = 1'b0;
+  bit flag_seen_open = 1'b0;
+  int full_frames_open = 0;
+
+  initial begin : revision_overflow_flag
+    string revision;
+    if ($value$plusargs("revision=%s", revision)) overflow_flag_built = (revision != "A");
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      flag_set = 1'b0;
+      flag_unknown = 1'b0;
+      flag_seen_open = 1'b0;
+      full_frames_open = 0;
+    end
+  end
+
+  function automatic bit flag_either();
+    return overflow_flag_built && (flag_unknown || (full_frames_open > 0 && !flag_set));
+  endfunction
+
+  // Takes bit 2 of a served read of STATUS into account, after it has been judged.
+  function automatic void flag_read(input logic [31:0] value);
+    if (full_frames_open > 0 && value[2]) flag_seen_open = 1'b1;
+    flag_set = 1'b0;
+    flag_unknown = 1'b0;
+  endfunction
+
+  function automatic void check_flag(input string label, input logic [31:0] value);
+    checks++;
+    if (!flag_either() && value[2] !== (overflow_flag_built && flag_set)) begin
+      fail($sformatf("%s: STATUS 0x%08h, overflow flag expected %0d", label, value, overflow_flag_built && flag_set));
+    end
+    flag_read(value);
+  endfunction
+
+  // Reads STATUS and compares it whole, with bit 2 as the flag stands.
+  task automatic expect_status(input string label, input logic [31:0] others);
+    logic [31:0] value;
+    logic [31:0] expected;
+    reg_read(ADDR_STATUS, value);
+    expected = others;
+    expected[2] = flag_either() ? value[2] : (overflow_flag_built && flag_set);
+    check_word({label, " STATUS"}, value, expected);
+    if (overflow_flag_built && (flag_set || flag_either())) begin
+      $display("%s: STATUS 0x%08h, overflow flag %s", label, value, flag_set ? string'("expected") : string'("free"));
+    end
+    flag_read(value);
+  endtask
+
+  // A frame of the case with a full list drops dots until its record.
+  task automatic flag_frame_start(input int frame);
+    if (!expect_mem[frame * EXPECT_WORDS + 10][16]) return;
+    if (full_frames_open == 0) flag_seen_open = 1'b0;
+    full_frames_open++;
+  endtask
+
+  task automatic flag_frame_end(input int frame);
+    if (!expect_mem[frame * EXPECT_WORDS + 10][16]) return;
+    full_frames_open--;
+    if (!overflow_flag_built) return;
+    if (!flag_seen_open) begin
+      flag_set = 1'b1;
+      flag_unknown = 1'b0;
+    end else if (!flag_set) begin
+      flag_unknown = 1'b1;
+    end
+  endtask
+
   // resets
   bit pixel_stop = 1'b0;
   realtime main_rise_time = 0.0;
@@ -754,7 +830,7 @@
   endtask
 
   task automatic expect_idle_status(input string label, input int records, input logic [31:0] last_header);
-    reg_expect({label, " STATUS"}, ADDR_STATUS, 32'd0);
+    expect_status(label, 32'd0);
     reg_expect({label, " FRAMES"}, ADDR_FRAMES, 32'(records));
     reg_expect({label, " LAST_HEADER"}, ADDR_LAST_HEADER, last_header);
   endtask
@@ -848,6 +924,7 @@
     polls = 0;
     do begin
       reg_read(ADDR_STATUS, status);
+      check_flag(label, status);
       polls++;
     end while (!status[0] && records_since_reset < records && polls < 200);
     if (!status[0] || records_since_reset >= records) begin
@@ -858,6 +935,7 @@
     reg_write(ADDR_CONTROL, config_mem[0][1:0] == 2'd1 ? 32'd3 : 32'd1);
     reg_write(ADDR_VOTE_RANGE, 32'h0010_0004);
     reg_read(ADDR_STATUS, status);
+    check_flag(label, status);
     if (!status[0] && records_since_reset < records) fail({label, ": decode went idle without a record"});
     disturbed = 1'b1;
   endtask
@@ -923,6 +1001,7 @@
       fork
         begin
           for (int frame = 0; frame < case_frames; frame++) begin
+            flag_frame_start(frame);
             send_junk(random_below(3), stopped);
             send_beats(frame_first[frame], frame_last[frame], stopped);
           end
@@ -931,6 +1010,7 @@
           for (int frame = 0; frame < case_frames; frame++) begin
             label = $sformatf("case %s frame %0d", name, frame);
             expect_case_record(label, frame, frame, record_ok);
+            flag_frame_end(frame);
             if (record_ok) $display("%s: ok", label);
             else ok = 1'b0;
           end
@@ -953,6 +1033,7 @@
 
         // send the frame, with stray beats ahead and a stray pix_sof inside
         frame_stalls_before = result_stalls;
+        flag_frame_start(frame);
         send_junk(random_below(4), stopped);
         if (frame % 3 == 1) add_stray_sof(frame);
         send_beats(frame_first[frame], frame_last[frame], stopped);
@@ -963,6 +1044,7 @@
         fork
           begin
             expect_case_record(label, frame, frame, record_ok);
+            flag_frame_end(frame);
             poll_stop = 1'b1;
           end
           begin
@@ -1214,7 +1296,10 @@
     res_hold = 1'b1;
     reg_write(ADDR_CODE_SIZE, 32'd9);
     send_blank(2, 5, stopped);
-    do reg_read(ADDR_STATUS, value); while (!value[0]);
+    do begin
+      reg_read(ADDR_STATUS, value);
+      check_flag("STATUS polled during a decode", value);
+    end while (!value[0]);
     reg_write(ADDR_CODE_SIZE, 32'd13);
     res_hold = 1'b0;
     expect_blank_record("code size written during decode", 9, 4, ok);
@@ -1450,7 +1535,10 @@
     reset_both();
     write_case_config();
     send_beats(frame_first[0], frame_last[0], stopped);
-    do reg_read(ADDR_STATUS, value); while (!value[0] && records_since_reset == 0);
+    do begin
+      reg_read(ADDR_STATUS, value);
+      check_flag("resets: STATUS polled during a decode", value);
+    end while (!value[0] && records_since_reset == 0);
     if (!value[0]) fail("decode not seen busy before the reset");
     #(clk_period * 0.7);
     pulse_main_reset(RESET_NS);
@@ -1565,6 +1653,469 @@
     end
   endtask
 
+  // frames of drawn dots for the overflow flag
+  // Each dot is a 3 x 3 patch on a background of 200, with 40 in the middle, 120 beside it and
+  // 160 at the corners, so D is 74 and the dot is found at the reset thresholds. The first 512
+  // dots stand on a 4-pixel grid, 63 to a row. Every later dot stands alone at x = 7, 5 lines
+  // below the one before, so the bench knows the line whose beats test it.
+  localparam int DOT_BEATS = 64;
+  localparam int DOT_ROW = 63;
+  localparam int LIST_DOTS = 512;
+  localparam int FIRST_DROP_LINE = 40;
+  localparam int DROP_PITCH = 5;
+  localparam int DROP_SETTLE = 100;
+  localparam logic [31:0] FRAME_OPEN = 32'h0000_0008;
+
+  // No two dots of the grid lie 200 quarter pixels apart, so no vote counts and every record
+  // is a header of status no lattice.
+  localparam logic [31:0] NO_VOTES = 32'h00c8_00c8;
+
+  int dot_drops = 0;
+  int dot_lines = 0;
+
+  function automatic logic [7:0] patch_value(input int dx, input int dy);
+    if (dx == 0 && dy == 0) return 8'd40;
+    if (dx == 0 || dy == 0) return 8'd120;
+    return 8'd160;
+  endfunction
+
+  function automatic logic [7:0] dot_pixel(input int x, input int y);
+    int column;
+    int row;
+    int lone;
+    column = (x - 2) / 4;
+    row = (y - 2) / 4;
+    if (x >= 2 && y >= 2 && (x - 2) % 4 <= 2 && (y - 2) % 4 <= 2 && column < DOT_ROW
+        && row * DOT_ROW + column < LIST_DOTS) begin
+      return patch_value((x - 2) % 4 - 1, (y - 2) % 4 - 1);
+    end
+    lone = (y - FIRST_DROP_LINE + 1) / DROP_PITCH;
+    if (y >= FIRST_DROP_LINE - 1 && lone < dot_drops && (y - FIRST_DROP_LINE + 1) % DROP_PITCH <= 2
+        && x >= 6 && x <= 8) begin
+      return patch_value(x - 7, (y - FIRST_DROP_LINE + 1) % DROP_PITCH - 1);
+    end
+    return 8'd200;
+  endfunction
+
+  task automatic draw_dot_frame(input int drops);
+    logic [35:0] beat;
+    dot_drops = drops;
+    dot_lines = FIRST_DROP_LINE + DROP_PITCH * (drops - 1) + 3;
+    for (int line = 0; line < dot_lines; line++) begin
+      for (int column = 0; column < DOT_BEATS; column++) begin
+        beat = 36'd0;
+        for (int p = 0; p < 4; p++) beat[8 * p +: 8] = dot_pixel(4 * column + p, line);
+        beat[32] = (line == 0 && column == 0);
+        beat[33] = (column == DOT_BEATS - 1);
+        beat[34] = (line == dot_lines - 1 && column == DOT_BEATS - 1);
+        pixel_mem[line * DOT_BEATS + column] = beat;
+      end
+    end
+    $display("dot frame: %0d lines of %0d beats, 512 dots and %0d more", dot_lines, DOT_BEATS, drops);
+  endtask
+
+  // first line of the beats that test lone dot k, and the last line sent with them
+  function automatic int drop_line(input int k);
+    return FIRST_DROP_LINE + DROP_PITCH * k + 2;
+  endfunction
+
+  function automatic int burst_end(input int k);
+    if (k >= dot_drops - 1) return dot_lines - 1;
+    return drop_line(k + 1) - 1;
+  endfunction
+
+  task automatic send_lines(input int first, input int last, output bit stopped);
+    send_beats(first * DOT_BEATS, (last + 1) * DOT_BEATS - 1, stopped);
+  endtask
+
+  // Reads STATUS where the outcome is fixed, with flag as bit 2 of revision B.
+  task automatic expect_flag(input string label, input logic [31:0] others, input bit flag);
+    logic [31:0] value;
+    logic [31:0] expected;
+    reg_read(ADDR_STATUS, value);
+    expected = others;
+    expected[2] = overflow_flag_built && flag;
+    check_word(label, value, expected);
+    flag_read(value);
+  endtask
+
+  task automatic expect_dot_record(input string label, input int sequence_number);
+    logic [31:0] expected [9];
+    bit ok;
+    for (int i = 0; i < 9; i++) expected[i] = 32'd0;
+    expected[0] = header(1, 0, 16, LIST_DOTS, 1, sequence_number);
+    expect_record(label, expected, 1, ok);
+    reg_expect({label, " LIST"}, ADDR_LIST, {7'd0, 1'(sequence_number % 2), 7'd0, 1'b1, 6'd0, 10'(LIST_DOTS)});
+  endtask
+
+  // the flag set by a dropped dot, read, cleared and read again
+  task automatic test_overflow_clear();
+    logic [31:0] value;
+    bit stopped;
+    bit ok;
+    res_percent = 100;
+    gap_percent = 0;
+
+    // fill the list
+    reset_both();
+    reg_write(ADDR_VOTE_RANGE, NO_VOTES);
+    draw_dot_frame(4);
+    expect_flag("overflow_clear: after reset", 32'd0, 1'b0);
+    send_lines(0, drop_line(0) - 1, stopped);
+    wait_cycles(DROP_SETTLE);
+    expect_flag("overflow_clear: 512 dots, none dropped", FRAME_OPEN, 1'b0);
+
+    // drop the 513th dot
+    send_lines(drop_line(0), burst_end(0), stopped);
+    wait_cycles(DROP_SETTLE);
+    expect_flag("overflow_clear: first read after the 513th dot", FRAME_OPEN, 1'b1);
+    expect_flag("overflow_clear: second read", FRAME_OPEN, 1'b0);
+    $display("overflow_clear: set by the 513th dot, read and cleared");
+
+    // read other addresses and write STATUS while the flag is set
+    send_lines(drop_line(1), burst_end(1), stopped);
+    wait_cycles(DROP_SETTLE);
+    reg_expect("overflow_clear: LIST", ADDR_LIST, 32'd0);
+    reg_expect("overflow_clear: FRAMES", ADDR_FRAMES, 32'd0);
+    reg_write(ADDR_STATUS, 32'hffff_ffff);
+    reg_write(ADDR_STATUS, 32'd0);
+
+    // drop another dot while it is set
+    send_lines(drop_line(2), burst_end(2), stopped);
+    wait_cycles(DROP_SETTLE);
+    expect_flag("overflow_clear: after other reads, writes to STATUS and a second drop", FRAME_OPEN, 1'b1);
+    expect_flag("overflow_clear: read again", FRAME_OPEN, 1'b0);
+    $display("overflow_clear: kept through other reads, writes to STATUS and a further drop");
+
+    // keep it through the record and a blank frame
+    send_lines(drop_line(3), burst_end(3), stopped);
+    expect_dot_record("overflow_clear: record of the full list", 0);
+    send_blank(2, 5, stopped);
+    expect_blank_record("overflow_clear: blank frame", 16, 1, ok);
+    expect_flag("overflow_clear: after two records", 32'd0, 1'b1);
+    expect_flag("overflow_clear: read again", 32'd0, 1'b0);
+    $display("overflow_clear: kept through a record and a frame");
+
+    // keep it through rst_reg_n
+    draw_dot_frame(3);
+    send_lines(0, drop_line(0) - 1, stopped);
+    wait_cycles(DROP_SETTLE);
+    expect_flag("overflow_clear: second list of 512 dots", FRAME_OPEN, 1'b0);
+    send_lines(drop_line(0), burst_end(0), stopped);
+    wait_cycles(DROP_SETTLE);
+    pulse_register_reset(RESET_NS);
+    expect_flag("overflow_clear: first access after rst_reg_n", FRAME_OPEN, 1'b1);
+    expect_flag("overflow_clear: read again", FRAME_OPEN, 1'b0);
+
+    // drop a dot during rst_reg_n, held past the minimum until the beats are in
+    rst_reg_n = 1'b0;
+    send_lines(drop_line(1), burst_end(1), stopped);
+    wait_cycles(DROP_SETTLE);
+    rst_reg_n = 1'b1;
+    expect_flag("overflow_clear: first access after a drop during rst_reg_n", FRAME_OPEN, 1'b1);
+    expect_flag("overflow_clear: read again", FRAME_OPEN, 1'b0);
+    $display("overflow_clear: kept through rst_reg_n, and set by a drop during it");
+
+    // end the frame with one more drop
+    send_lines(drop_line(2), burst_end(2), stopped);
+    expect_dot_record("overflow_clear: record of the second full list", 2);
+    expect_flag("overflow_clear: after the record", 32'd0, 1'b1);
+    expect_flag("overflow_clear: read again", 32'd0, 1'b0);
+    reg_read(ADDR_FRAMES, value);
+    check_word("overflow_clear: FRAMES", value, 32'd3);
+  endtask
+
+  // a read of STATUS served in the cycle of a drop
+  // The request is raised on a clk_reg edge whose following edge lies a set time before a clk
+  // edge, so the read is served a fixed number of clk cycles after that clk edge. The beats that
+  // test a lone dot are started an offset of whole cycles from the same clk edge, and the offset
+  // is swept across the drop. Each phase window is 0.7 ns wide and away from the points where a
+  // clk_reg edge meets a clk edge within the first six cycles of clk_reg.
+  localparam int RACE_LEAD = 140;
+  localparam int RACE_NONE = 1000;
+  localparam int RACE_DROPS = 68;
+
+  realtime clk_edge_time = 0.0;
+  realtime reg_edge_time = 0.0;
+
+  always @(posedge clk) clk_edge_time = $realtime;
+  always @(posedge clk_reg) reg_edge_time = $realtime;
+
+  function automatic real race_phase(input int window);
+    if (window == 0) return 1.9;
+    if (window == 1) return 4.7;
+    return 7.45;
+  endfunction
+
+  // time from t to the next clk edge
+  function automatic real to_clk_edge(input real t);
+    real since;
+    since = t - clk_edge_time;
+    since = since - clk_period * $floor(since / clk_period);
+    return clk_period - since;
+  endfunction
+
+  task automatic race_drop(input string label, input int k, input int offset, input real phase,
+                           output bit first, output bit second);
+    logic [31:0] value;
+    bit acked;
+    bit stopped;
+    real raise;
+    real start;
+    int stalls;
+
+    // pick the clk_reg edge, then the clk edge of the first beat
+    tick();
+    raise = reg_edge_time;
+    while (raise < $realtime + RACE_LEAD * clk_period || to_clk_edge(raise + reg_period) < phase - 0.35
+           || to_clk_edge(raise + reg_period) > phase + 0.35) begin
+      raise += reg_period;
+    end
+    start = raise + reg_period + to_clk_edge(raise + reg_period) + offset * clk_period;
+    stalls = pixel_stalls;
+
+    // raise the read and start the beats
+    fork
+      begin
+        #(raise - 1.0 - $realtime);
+        reg_access(1'b0, ADDR_STATUS, 32'd0, value, acked);
+        if (!acked) fail({label, ": read not acknowledged"});
+        check_word({label, ": STATUS apart from bit 2"}, value & ~32'h4, FRAME_OPEN);
+        first = value[2];
+      end
+      begin
+        #(start - 1.5 * clk_period - $realtime);
+        send_lines(drop_line(k), burst_end(k), stopped);
+      end
+    join
+    if (pixel_stalls != stalls) fail({label, ": the beats were held up"});
+
+    // read the flag again once the drop is in
+    wait_cycles(DROP_SETTLE);
+    reg_read(ADDR_STATUS, value);
+    check_word({label, ": next STATUS apart from bit 2"}, value & ~32'h4, FRAME_OPEN);
+    second = value[2];
+  endtask
+
+  // Sweeps the offset over a window and returns the first offset whose read was served no
+  // later than the drop, or RACE_NONE.
+  task automatic race_sweep(input string name, input real phase, input int low, input int high, input int step,
+                            inout int drop, output int change);
+    bit first;
+    bit second;
+    string reads;
+    change = RACE_NONE;
+    reads = "";
+    for (int offset = low; offset <= high; offset += step) begin
+      race_drop($sformatf("%s, offset %0d", name, offset), drop, offset, phase, first, second);
+      drop++;
+      reads = {reads, $sformatf(" %0d:%0d%0d", offset, first, second)};
+      checks++;
+      if (!overflow_flag_built) begin
+        if (first || second) fail($sformatf("%s, offset %0d: flag read %0d then %0d in revision A", name, offset, first, second));
+      end else if (first == second) begin
+        fail($sformatf("%s, offset %0d: flag read %0d then %0d, so a drop was %s", name, offset, first, second,
+                       first ? string'("returned twice") : string'("lost")));
+      end else if (first && change != RACE_NONE) begin
+        fail($sformatf("%s, offset %0d: the read came after a drop that an earlier offset missed", name, offset));
+      end else if (!first && change == RACE_NONE) begin
+        change = offset;
+      end
+    end
+    $display("%s: offset:reads%s", name, reads);
+    if (overflow_flag_built && (change == RACE_NONE || change == low)) begin
+      fail($sformatf("%s: offsets %0d to %0d do not span the drop", name, low, high));
+      change = RACE_NONE;
+    end
+  endtask
+
+  task automatic test_overflow_race();
+    bit stopped;
+    int drop;
+    int coarse;
+    int change;
+    res_percent = 100;
+    gap_percent = 0;
+
+    // fill the list
+    reset_both();
+    reg_write(ADDR_VOTE_RANGE, NO_VOTES);
+    draw_dot_frame(RACE_DROPS);
+    send_lines(0, drop_line(0) - 1, stopped);
+    wait_cycles(DROP_SETTLE);
+    expect_flag("overflow_race: 512 dots, none dropped", FRAME_OPEN, 1'b0);
+    drop = 0;
+
+    // find the drop in steps of four cycles
+    race_sweep("overflow_race: coarse", race_phase(0), -96, 24, 4, drop, coarse);
+
+    // then step one cycle at a time in three phase windows
+    if (coarse != RACE_NONE) begin
+      for (int window = 0; window < 3; window++) begin
+        race_sweep($sformatf("overflow_race: phase %0.2f ns", race_phase(window)), race_phase(window),
+                   coarse - 7, coarse + 4, 1, drop, change);
+        if (change != RACE_NONE) begin
+          $display("overflow_race: phase %0.2f ns, read and drop meet at offset %0d, which read 0 and then 1",
+                   race_phase(window), change);
+        end
+      end
+    end else if (!overflow_flag_built) begin
+      $display("overflow_race: revision A, every read returned 0");
+    end
+
+    // end the frame with the last drop
+    while (drop < RACE_DROPS - 1) begin
+      send_lines(drop_line(drop), burst_end(drop), stopped);
+      drop++;
+    end
+    send_lines(drop_line(drop), burst_end(drop), stopped);
+    expect_dot_record("overflow_race: record of the full list", 0);
+    expect_flag("overflow_race: after the record", 32'd0, 1'b1);
+    expect_flag("overflow_race: read again", 32'd0, 1'b0);
+  endtask
+
+  // each reset during a read of STATUS with the flag set, and the first access after it
+  task automatic test_overflow_resets();
+    logic [31:0] got;
+    logic [31:0] value;
+    bit acked;
+    bit stopped;
+    bit served_seen;
+    int served;
+    realtime reset_time;
+    realtime ack_time;
+    int waited;
+    logic [31:0] flag_word;
+    res_percent = 100;
+    gap_percent = 0;
+    flag_word = FRAME_OPEN | (32'(overflow_flag_built) << 2);
+
+    // rst_n from 4 clk_reg cycles before the request to 29 clk cycles after it
+    reset_both();
+    draw_dot_frame(2);
+    sweep_start();
+    for (int k = -4; k <= 29; k += 3) begin
+      send_lines(0, burst_end(0), stopped);
+      wait_cycles(DROP_SETTLE);
+      main_rise_time = 0.0;
+      fork
+        begin
+          if (k < 0) begin
+            @(negedge rst_n);
+            repeat (-k) tick_reg();
+          end
+          reg_access(1'b0, ADDR_STATUS, 32'd0, got, acked);
+        end
+        begin
+          if (k >= 0) begin
+            @(posedge reg_req);
+            tick();
+            repeat (k) tick();
+          end else begin
+            tick();
+          end
+          #(clk_period * (0.15 + 0.07 * ((k + 4) % 10)));
+          pulse_main_reset(RESET_NS);
+          drive_idle();
+        end
+      join
+      ack_time = last_ack_time;
+      if (!acked) begin
+        sweep_miss(k, $sformatf("rst_n %0d cycles into a read of STATUS: never acknowledged", k));
+        continue;
+      end
+      if (ack_time < main_rise_time) begin
+        sweep_check(k, $sformatf("rst_n %0d cycles into a read of STATUS, acknowledged first", k), got, flag_word);
+      end else begin
+        sweep_check(k, $sformatf("rst_n %0d cycles into a read of STATUS, acknowledged after the reset", k), got, 32'd0);
+      end
+      reg_read(ADDR_STATUS, value);
+      sweep_check(k, $sformatf("rst_n %0d cycles into a read of STATUS, next read", k), value, 32'd0);
+    end
+    sweep_end("rst_n swept over a read of STATUS with the flag set");
+
+    // rst_reg_n from 0 to 16 clk_reg cycles into the read
+    reset_both();
+    reg_write(ADDR_VOTE_RANGE, NO_VOTES);
+    draw_dot_frame(19);
+    send_lines(0, drop_line(0) - 1, stopped);
+    wait_cycles(DROP_SETTLE);
+    sweep_start();
+    served_seen = 1'b0;
+    served = 0;
+    for (int k = 0; k <= 16; k++) begin
+      send_lines(drop_line(k), burst_end(k), stopped);
+      wait_cycles(DROP_SETTLE);
+      reset_time = 0.0;
+      fork
+        begin
+          reg_access(1'b0, ADDR_STATUS, 32'd0, got, acked);
+        end
+        begin
+          tick_reg();
+          repeat (k) tick_reg();
+          #(reg_period * 0.4);
+          reset_time = $realtime;
+          pulse_register_reset(RESET_NS);
+        end
+      join
+      ack_time = last_ack_time;
+      reg_read(ADDR_STATUS, value);
+      if (acked && ack_time < reset_time) begin
+        sweep_check(k, $sformatf("rst_reg_n %0d cycles into a read of STATUS, acknowledged first", k), got, flag_word);
+        sweep_check(k, $sformatf("rst_reg_n %0d cycles into a read of STATUS, acknowledged first, next read", k),
+                    value, FRAME_OPEN);
+      end else if (value === flag_word) begin
+        if (served_seen) begin
+          sweep_miss(k, $sformatf("rst_reg_n %0d cycles into a read of STATUS: flag kept, though an earlier cut had cleared it", k));
+        end
+      end else if (value === FRAME_OPEN && overflow_flag_built) begin
+        if (k == 0) sweep_miss(k, "rst_reg_n before the request was taken: flag cleared");
+        served_seen = 1'b1;
+        served++;
+      end else begin
+        sweep_miss(k, $sformatf("rst_reg_n %0d cycles into a read of STATUS: next read 0x%08h", k, value));
+      end
+    end
+    if (overflow_flag_built && !served_seen) sweep_miss(16, "no read cut by rst_reg_n had been served");
+    sweep_end("rst_reg_n swept over a read of STATUS with the flag set");
+    $display("overflow_resets: %0d reads cut by rst_reg_n had already cleared the flag", served);
+
+    // hold a read of STATUS through rst_reg_n
+    send_lines(drop_line(17), burst_end(17), stopped);
+    wait_cycles(DROP_SETTLE);
+    tick_reg();
+    reg_req = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = ADDR_STATUS;
+    rst_reg_n = 1'b0;
+    #(RESET_NS);
+    rst_reg_n = 1'b1;
+    waited = 0;
+    do begin
+      tick_reg();
+      waited++;
+    end while (!reg_ack && waited < 4000);
+    value = reg_rdata;
+    if (!reg_ack) fail("overflow_resets: read held through rst_reg_n never acknowledged");
+    tick_reg();
+    reg_req = 1'b0;
+    waited = 0;
+    while (reg_ack && waited < 4000) begin
+      tick_reg();
+      waited++;
+    end
+    check_word("overflow_resets: read held through rst_reg_n", value, flag_word);
+    expect_flag("overflow_resets: read after it", FRAME_OPEN, 1'b0);
+    $display("overflow_resets: read held through rst_reg_n returned 0x%08h", value);
+
+    // end the frame with the last drop
+    send_lines(drop_line(18), burst_end(18), stopped);
+    expect_dot_record("overflow_resets: record of the full list", 0);
+    expect_flag("overflow_resets: after the record", 32'd0, 1'b1);
+    expect_flag("overflow_resets: read again", 32'd0, 1'b0);
+  endtask
+
   // verdict
   task automatic finish_run();
     wait_cycles(20);
@@ -1622,6 +2173,23 @@
     end
   end
 
+  initial begin : run_overflow
+    #1;
+    if (test_name == "overflow" || test_name == "overflow_clear") begin
+      test_overflow_clear();
+    end
+    if (test_name == "overflow" || test_name == "overflow_race") begin
+      test_overflow_race();
+    end
+    if (test_name == "overflow" || test_name == "overflow_resets") begin
+      test_overflow_resets();
+    end
+    if (test_name == "overflow" || test_name == "overflow_clear" || test_name == "overflow_race"
+        || test_name == "overflow_resets") begin
+      finish_run();
+    end
+  end
+
   initial begin : run_stalls
     #1;
     if (test_name == "stalls") begin
@@ -1659,2 +2227,3 @@
     case (test_name)
+      "overflow", "overflow_clear", "overflow_race", "overflow_resets": ;
       "workload", "codes", "frames", "registers", "resets", "stalls", "dense", "hist", "smallest": ;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,10 @@
 ``frames``                      ``framing``, ``wide``, ``tall``, ``limits``, ``far``, ``wrap``, ``wrap_edge``, ``parts``, ``part_late``, ``part_early``, ``diagonal``, ``difference``, ``thirds``, ``steep``,          frame shapes, framing rules, ``CONTROL`` 0 and ``CODE_SIZE`` 31, a lattice dot 522 px from dot 0, nearly parallel vectors whose inverse exceeds 18 bits, the two limits of ``m``, a pass-1 peak at 7 times its vector, part boxes judged against the scanned peak and read around it after the k = 2 box has moved the peak, pass-1 peaks on the diagonal, on b - a and on 2a - b with a + b, a code at 39.9 degrees whose b must not give way to a + b,
                                 ``sheared``, ``deep_bank``, ``deep_pick``, ``flat_det``, ``empty``                                                                                                                     a 6 x 6 code on a = (6, 4) and b = (-4, 6) px that decodes only when the two shortest pairs of each bank vote, a diagonal pair from lane 18 that belongs in bank 0, an upright pair from lane 22 that must outrank the diagonals of lanes 21 and 23 in the pick, vectors whose ``det`` of 2 overflows the reciprocal, frames without dots
 ``registers``                   blank frames of the testbench                                                                                                                                                          every address at reset, read-back of the settings, writes to read-only and unused addresses, the code-size limits, the wait for a busy list, ``STATUS`` bits, a setting written during a decode, a record held for 69,535 cycles
+``overflow``                    frames of 512 drawn dots and lone dots after them                                                                                                                                      ``overflow_clear``, ``overflow_race`` and ``overflow_resets`` in turn
+``overflow_clear``              frames of 512 drawn dots and lone dots after them                                                                                                                                      ``STATUS`` bit 2 at 0 with 512 dots and set by the 513th, read as 1 and then 0, kept through reads of other addresses, writes to ``STATUS``, further drops, a record, a frame and ``rst_reg_n``, and set by a drop during ``rst_reg_n``
+``overflow_race``               frames of 512 drawn dots and lone dots after them                                                                                                                                      a read of ``STATUS`` swept a cycle at a time across a drop in three phases of ``clk_reg``, so that one read is served in the cycle of the drop
+``overflow_resets``             frames of 512 drawn dots and lone dots after them                                                                                                                                      each reset alone during a read of ``STATUS`` with the flag set, a read held through ``rst_reg_n``, and the first access after each reset
 ``resets``, ``resets +seed=2``  ``codes_n10``                                                                                                                                                                          each reset alone in mid-frame, mid-decode and mid-record, ``rst_n`` at five points of the drain after ``pix_eof``, each reset swept over every cycle of a register write and read, both resets together from random states
 ``stalls``, ``stalls +seed=3``  ``codes_n16``                                                                                                                                                                          a gap in ``pix_valid`` at every beat position of a line, random gaps, ``res_ready`` low 55% of the time
 ``dense``                       ``dense`` twice, ``full``                                                                                                                                                              dot FIFO back-pressure without gaps, then with random gaps, and lists of 511, 512, 513 and 600 dots
@@ -63,7 +67,7 @@
 ``reg_ack`` is low during ``rst_reg_n``, and does not rise during ``rst_n``           every edge of both clocks
 ====================================================================================  =======================================
 
-During every ``rst_n`` the testbench offers a beat with ``pix_sof``, so a beat taken in reset would show in the records. Every reset is held for exactly the minimum of 200 ns.
+During every ``rst_n`` the testbench offers a beat with ``pix_sof``, so a beat taken in reset would show in the records. Every reset is held for exactly the minimum of 200 ns, except the ``rst_reg_n`` of ``overflow_clear`` that a drop falls in, which is held while five lines of beats are sent.
 
 Reset sweeps
 ------------
@@ -82,6 +86,33 @@
 
 The register side learns of ``rst_n`` through a two-flop synchronizer, so an acknowledge that was already crossing may still rise in the first cycles of ``rst_n``. The testbench allows that in the first six ``clk_reg`` cycles of the reset and classes such an access as acknowledged before the reset.
 
+Overflow flag
+-------------
+
+``STATUS`` bit 2 is the sticky list-overflow flag of revision B. The testbench expects it in every read of ``STATUS`` that it makes, those of revision A's runs included. With ``+revision=A`` it expects 0 throughout, as in revision A. For the case files the flag follows from the list-full flag in the ``LIST`` word of each frame's expected values. The first read of ``STATUS`` after the record of such a frame must return 1 when no read was served since the frame's first beat. A read served while the frame is in flight may return either value, and when it returns 1 the first read after the record may too. Every read of ``STATUS`` and every ``rst_n`` clears the flag. In revision A's runs this expects 1 in the read after the full lists of ``workload``, ``dense`` and ``full``, and 0 in every other read.
+
+The overflow runs draw their own frame of 64-beat lines: 512 dots on a 4-pixel grid, then lone dots 5 lines apart, each tested by the beats of the line two below it. They write a ``VOTE_RANGE`` of 200 to 200 quarter pixels, in which no pair of these dots votes, so every record is a header of status ``no lattice`` with 512 dots and the list-full flag.
+
+The race run needs a read of ``STATUS`` that is served in the ``clk`` cycle in which a dot is dropped. The read is raised on a ``clk_reg`` edge chosen so that the next ``clk_reg`` edge, at which the port takes the request, lies a set time before a ``clk`` edge: 1.90, 4.70 or 7.45 ns, within 0.35 ns. These windows keep clear of the points where a ``clk_reg`` edge meets a ``clk`` edge in the first six cycles of ``clk_reg``, so the read is served a fixed number of cycles after that ``clk`` edge. The beats that test a lone dot start an offset of whole cycles from the same edge, and the drop moves one cycle with each step of the offset. A coarse sweep from -96 to 24 in steps of 4 finds the drop, and then a sweep in each of the three windows steps one cycle at a time over 12 offsets around it.
+
+==========================================  ============================================
+case                                        expected
+==========================================  ============================================
+drop before the cycle that serves the read  the read returns 1 and the next read 0
+drop in that cycle or later                 the read returns 0 and the next read 1
+every offset                                never 0 and 0, a lost drop, nor 1 and 1
+==========================================  ============================================
+
+Each sweep must show both outcomes with a single change between them as the offset grows. At the offset of the change the drop comes in the cycle that serves the read. In the reset run a new drop sets the flag before each read, in a frame that is still open:
+
+====================================================================================  =================================================================================================================================================================================================================
+case                                                                                  expected
+====================================================================================  =================================================================================================================================================================================================================
+``rst_n`` from 4 ``clk_reg`` cycles before the request to 29 ``clk`` cycles after it  a read acknowledged in the reset returns ``0x0000000c``, the word from before it, and one acknowledged after the reset returns 0. The first read after the reset returns 0
+``rst_reg_n`` from 0 to 16 cycles of ``clk_reg`` after the request                           a read acknowledged first returns ``0x0000000c`` and the next ``0x00000008``. After a cut read the next returns ``0x0000000c`` or ``0x00000008``: ``0x0000000c`` at offset 0, where the request was never taken, and ``0x00000008`` at every offset after one that gave it. At least one cut read must have cleared the flag
+read of ``STATUS`` held through ``rst_reg_n``                                         ``0x0000000c`` once the reset has been released, then ``0x00000008``
+====================================================================================  =================================================================================================================================================================================================================
+
 Readings of the interface
 -------------------------
 

--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -384,6 +384,21 @@
     return 1'b1;
   endfunction
 
+  // expected values of revision B
+  // A vote of two strong dots adds 2 from revision B on, which only expect_revb.hex allows for.
+  // +revision=A compares with expect.hex instead, for revision A's RTL.
+  bit strong_pair_weight = 1'b1;
+
+  initial begin : revision_strong_pair
+    string revision;
+    if ($value$plusargs("revision=%s", revision)) strong_pair_weight = (revision != "A");
+  end
+
+  function automatic string expect_file();
+    if (strong_pair_weight) return "expect_revb.hex";
+    return "expect.hex";
+  endfunction
+
   task automatic load_case(input string name, output bit ok);
     string folder;
     int beat;
@@ -392,7 +407,7 @@
     ok = 1'b0;
 
     // read the case files
-    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "pixels.hex"}) || !file_exists({folder, "expect.hex"})
+    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "pixels.hex"}) || !file_exists({folder, expect_file()})
         || !file_exists({folder, "schedule.hex"})) begin
       fail($sformatf("case %s: files missing in %s", name, folder));
       return;
@@ -408,7 +423,7 @@
     end
     for (int i = 0; i < case_beats; i++) pixel_mem[i] = 36'd0;
     $readmemh({folder, "pixels.hex"}, pixel_mem);
-    $readmemh({folder, "expect.hex"}, expect_mem);
+    $readmemh({folder, expect_file()}, expect_mem);
     $readmemh({folder, "schedule.hex"}, schedule_mem);
 
     // split the beats at each end of frame
@@ -425,9 +440,9 @@
       fail($sformatf("case %s: %0d frame ends in pixels.hex, config says %0d", name, frame, case_frames));
       return;
     end
-    $display("case %s: %0d frames, %0d beats, %s, CONTROL 0x%0h DETECT 0x%0h VOTE_RANGE 0x%0h CODE_SIZE 0x%0h",
+    $display("case %s: %0d frames, %0d beats, %s, CONTROL 0x%0h DETECT 0x%0h VOTE_RANGE 0x%0h CODE_SIZE 0x%0h, against %s",
              name, case_frames, case_beats, case_streamed ? string'("streamed") : string'("one at a time"),
-             config_mem[0], config_mem[1], config_mem[2], config_mem[3]);
+             config_mem[0], config_mem[1], config_mem[2], config_mem[3], expect_file());
     ok = 1'b1;
   endtask
 
@@ -1062,7 +1077,7 @@
     run_case("full", 1'b0, 1'b0, ok);
   endtask
 
-  // half-word votes, votes from the deepest lane, then consecutive frames
+  // half-word votes, votes from the deepest lane, consecutive frames, then votes of weights 1 and 2
   task automatic test_hist();
     bit ok;
     res_percent = 90;
@@ -1070,6 +1085,23 @@
     run_case("hist", 1'b0, 1'b1, ok);
     run_case("deep", 1'b0, 1'b0, ok);
     run_case("codes_n10", 1'b0, 1'b1, ok);
+    run_case("weights", 1'b0, 1'b1, ok);
+  endtask
+
+  // strong and plain pairs voting to one bin, seen in the peak registers
+  task automatic test_strong_pair();
+    bit ok;
+    int base;
+    res_percent = 90;
+    gap_percent = 2;
+    $display("strong_pair: a vote of two strong dots adds %0d", strong_pair_weight ? 2 : 1);
+    run_case("weights", 1'b0, 1'b1, ok);
+    for (int frame = 0; frame < case_frames; frame++) begin
+      base = frame * EXPECT_WORDS;
+      $display("strong_pair: frame %0d, peak counts of banks 0 and 1: pass 1 %0d and %0d, pass 3 %0d and %0d",
+               frame, expect_mem[base + 12][15:0], expect_mem[base + 12][31:16],
+               expect_mem[base + 16][15:0], expect_mem[base + 16][31:16]);
+    end
   endtask
 
   // smallest frames straight after reset
@@ -1646,6 +1678,14 @@
     end
   end
 
+  initial begin : run_strong_pair
+    #1;
+    if (test_name == "strong_pair") begin
+      test_strong_pair();
+      finish_run();
+    end
+  end
+
   initial begin : run_smallest
     #1;
     if (test_name == "smallest") begin
@@ -1660,2 +1700,3 @@
       "workload", "codes", "frames", "registers", "resets", "stalls", "dense", "hist", "smallest": ;
+      "strong_pair": ;
       default: begin
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Top-level testbench
 ===================
 
-``dcr_tb.sv`` is the self-checking testbench of ``dcr_top``. It was written from the specification and the interface description, and it sees the design only at its ports. It feeds pixel frames from the case folders in ``tests/cases``, drives the register port on its own asynchronous clock, takes the result stream under back-pressure and compares every result record and the status registers with the values that the reference model wrote into each case's ``expect.hex``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first mismatches above it.
+``dcr_tb.sv`` is the self-checking testbench of ``dcr_top``. It was written from the specification and the interface description, and it sees the design only at its ports. It feeds pixel frames from the case folders in ``tests/cases``, drives the register port on its own asynchronous clock, takes the result stream under back-pressure and compares every result record and the status registers with the values that the reference model wrote into each case's ``expect_revb.hex``, in which a vote of two strong dots adds 2 as in revision B. With ``+revision=A`` it compares them with ``expect.hex`` instead, for revision A's RTL. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the first mismatches above it.
 
 Running it
 ----------
@@ -28,7 +28,8 @@
 ``resets``, ``resets +seed=2``  ``codes_n10``                                                                                                                                                                          each reset alone in mid-frame, mid-decode and mid-record, ``rst_n`` at five points of the drain after ``pix_eof``, each reset swept over every cycle of a register write and read, both resets together from random states
 ``stalls``, ``stalls +seed=3``  ``codes_n16``                                                                                                                                                                          a gap in ``pix_valid`` at every beat position of a line, random gaps, ``res_ready`` low 55% of the time
 ``dense``                       ``dense`` twice, ``full``                                                                                                                                                              dot FIFO back-pressure without gaps, then with random gaps, and lists of 511, 512, 513 and 600 dots
-``hist``                        ``hist``, ``deep``, ``codes_n10``                                                                                                                                                      votes to both halves of one histogram word, checked through the peak counts, votes that come only from the predecessor ``VOTE_DEPTH`` dots back, then consecutive frames
+``hist``                        ``hist``, ``deep``, ``codes_n10``, ``weights``                                                                                                                                         votes to both halves of one histogram word, checked through the peak counts, votes that come only from the predecessor ``VOTE_DEPTH`` dots back, consecutive frames, then votes of weights 1 and 2 to one bin
+``strong_pair``                 ``weights``                                                                                                                                                                            strong and plain pairs voting to one bin at gaps of 1 to 4 dots, so that the weight changes between votes that meet in the bypass, checked through the peak bins and counts of three passes, the vectors and ``STRONG_VOTES``
 ``smallest``                    ``smallest``                                                                                                                                                                           a 2 x 5 beat frame offered in the first cycle after reset, then tiny frames back to back
 ==============================  =====================================================================================================================================================================================  =======================================================================================================================================================================================================================================================================================================================================================================================================================================================================
 
@@ -50,6 +51,8 @@
 
 Each case folder also holds ``schedule.hex``, the decode time of every frame by the schedule of the specification. The vote step there takes one cycle a dot, plus one for each dot that has more than one qualified pair in a bank, and the other steps take their listed cycles. ``DECODE_CYCLES`` of a frame run one at a time must lie within 150 cycles of that time plus the cycles in which the testbench held ``res_ready`` low during the decode. A streamed frame without back-pressure must not take more than the schedule, 100 cycles of drain and the same 150 cycles.
 
+Revision B gives every frame of the cases the status and the passes of revision A, so the same ``schedule.hex`` holds for both. The ``weights`` case draws rows in which one bin takes votes of weights 1 and 2 in turn and another takes mostly plain votes, so that the second bin peaks in revision A and the first in revision B. The peak bins, counts and vectors of every frame therefore differ between ``expect.hex`` and ``expect_revb.hex``.
+
 Checks in every run
 -------------------
 

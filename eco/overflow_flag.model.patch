--- a/model/dcr_model.py
+++ b/model/dcr_model.py
@@ -441,9 +441,11 @@
     origins = None
     vector = None
     status = None
+    # Revision B built with the overflow flag alone keeps the votes of revision A.
+    vote_revision = revision if globals().get("STRONG_PAIR_WEIGHT") else "A"
     for number in range(1, passes + 1):
         banks, strong_votes, events, second_cycles = vote_pass(
-            points, number, vote_min, vote_max, origins, revision)
+            points, number, vote_min, vote_max, origins, vote_revision)
         peaks = [find_peak(banks[0]), find_peak(banks[1])]
         if number == 1 and peaks[0][1] and peaks[1][1]:
             peaks = [submultiple_peak(banks[k], *peaks[k]) for k in (0, 1)]
@@ -503,6 +505,36 @@
     return result
 
 
+# Status overflow flag
+
+class OverflowFlag:
+    def __init__(self, revision="A"):
+        self.revision = revision
+        self.value = 0
+
+    # clear on rst_n, which is the only reset of the flag
+    def reset(self):
+        self.value = 0
+
+    # Run one clk cycle and return bit 2 as a STATUS read in this cycle
+    # captures it. A drop wins over the clear of the same cycle.
+    def cycle(self, drop=False, status_read=False):
+        seen = self.value
+        if self.revision == "B":
+            self.value = 1 if drop or (seen and not status_read) else 0
+        return seen
+
+
+# bit 2 of one STATUS read after each record, frames run one at a time
+def overflow_reads(lists, revision="A"):
+    flag = OverflowFlag(revision)
+    reads = []
+    for dots in lists:
+        flag.cycle(drop=dots["list_full"])
+        reads.append(flag.cycle(status_read=True))
+    return reads
+
+
 # Self-test
 
 def render(width, height, spots, background=200, noise=2.0, seed=1):
@@ -623,6 +655,27 @@
     check("list stops at 512 and flags full", found["count"] == 512 and found["list_full"]
           and len(found["found"]) == 3 * len(range(4, 1020, 5)))
 
+    # overflow flag set by a drop and cleared by the read that returns it
+    flag = OverflowFlag("B")
+    seen = [flag.cycle(drop=True), flag.cycle(), flag.cycle(status_read=True), flag.cycle(status_read=True)]
+    check("overflow flag sticky, cleared on read", seen == [0, 1, 1, 0])
+
+    # drop in the cycle of the clearing read, with the flag clear and set
+    flag = OverflowFlag("B")
+    seen = [flag.cycle(drop=True, status_read=True), flag.cycle(status_read=True), flag.cycle(drop=True),
+            flag.cycle(drop=True, status_read=True), flag.cycle(status_read=True), flag.cycle(status_read=True)]
+    check("drop during the clearing read kept", seen == [0, 1, 0, 1, 1, 0])
+
+    # rst_n clears the flag
+    flag = OverflowFlag("B")
+    flag.cycle(drop=True)
+    flag.reset()
+    check("overflow flag cleared by rst_n", flag.cycle(status_read=True) == 0)
+
+    # full list seen after its record, never in revision A
+    check("overflow flag by revision", overflow_reads([found, {"list_full": False}], "B") == [1, 0]
+          and overflow_reads([found, {"list_full": False}], "A") == [0, 0])
+
     print("selftest %s, %d failed" % ("PASS" if failures == 0 else "FAIL", failures))
     return failures == 0
 

--- a/model/dcr_model.py
+++ b/model/dcr_model.py
@@ -172,6 +172,11 @@
     return (key, -m) if SHORTEST_FIRST else -m
 
 
+# Revision B adds 2 for a vote of two strong dots, by the rule in vote_pass.
+# The overflow flag is built with or without it, so the change is marked here.
+STRONG_PAIR_WEIGHT = True
+
+
 def vote_pass(dots, number, vote_min, vote_max, origins, revision):
     banks = [[0] * 1024, [0] * 1024]
     strong_votes = [0, 0]
@@ -744,6 +749,14 @@
     check("pass 1 mean of a hand-worked peak", find_peak(bank) == (522, 3)
           and bank_vector(bank, 522, 1, None) == (680, 24))
 
+    # strong pairs vote 2 in revision B, and STRONG_VOTES still counts votes
+    dots = [(40, 40, 1), (80, 40, 1), (120, 40, 0)]
+    seen = {}
+    for revision in ("A", "B"):
+        banks, strong_votes, _, _ = vote_pass(dots, 1, 24, 72, None, revision)
+        seen[revision] = (banks[0][16 * 32 + 10], strong_votes)
+    check("strong pair weight by revision", seen == {"A": (2, [1, 0]), "B": (3, [1, 0])})
+
     # list saturates at 512
     frame = [[200] * 1024 for _ in range(24)]
     for y in (4, 10, 16):

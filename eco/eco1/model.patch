diff -ru a/model/bfw_model.py b/model/bfw_model.py
--- a/model/bfw_model.py
+++ b/model/bfw_model.py
@@ -288,10 +288,18 @@
     return word
 
 
+# The search compares sums of L energies below 2^31 each, so the selected sum fits the 33 bits of beat 1.
+def selected_sum(result):
+    q1, q2 = result.group
+    total = result.group_sums[4 * q1 + q2]
+    assert 0 <= total < 2 ** 33, total
+    return total
+
+
 def report_beats(result, number):
     beats = [header_beat(number, result.G, result.L, result.psk8, 0, result.group,
                          result.k_star, result.beams),
-             amplitude_beat(result.amplitudes)]
+             amplitude_beat(result.amplitudes) | field(selected_sum(result), 33, 24)]
     for bits, phases in zip(result.subband_bits, result.phases):
         beats.append(subband_word(bits, phases))
     return beats
@@ -421,7 +429,7 @@
         for q1 in range(4):
             print(f"  {q1} " + " ".join(f"{result.group_sums[4 * q1 + q2]:>11}" for q2 in range(4)))
         q1, q2 = result.group
-        print(f"\nselected group q1={q1} q2={q2}")
+        print(f"\nselected group q1={q1} q2={q2}, sum {selected_sum(result)}")
         for l, b in enumerate(result.beams):
             print(f"  beam {l}: b={b} (b1={b // 8}, b2={b % 8}) E={result.E[b]}")
         print("\nc[s][k]")
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
 FULL_SCALE = 32767
 SEEDS = {"directed": 101, "random1": 211, "random2": 223, "framing": 307,
          "fullscale": 401, "ties": 503, "workload": 601, "small": 701,
-         "crossing": 809, "sweep": 907}
+         "crossing": 809, "sweep": 907, "held_report": 1009}
 
 
 class Ue:
@@ -298,6 +298,17 @@
     return ues
 
 
+# One-group UEs whose selected sums differ from the next UE's, also from the last UE to the first, so that a
+# report carrying a neighbour's sum shows in beat 1.
+HELD_CONFIGS = [(4, 1), (4, 0), (2, 1), (4, 1), (3, 0), (4, 0), (2, 0)]
+
+
+def case_held_report(rng):
+    ues = [random_ue(rng, 1, L=L, psk8=psk8) for L, psk8 in HELD_CONFIGS]
+    ues.append(Ue(1, 4, 1, grid_channel(1, [(13, 6, FULL_SCALE, (0.4, 2.1))])))
+    return ues
+
+
 CASES = {
     "directed": case_directed,
     "random1": lambda rng: case_random(rng, True),
@@ -309,13 +320,14 @@
     "small": case_small,
     "crossing": case_crossing,
     "sweep": case_sweep,
+    "held_report": case_held_report,
 }
 
 
 # CHECKS ON THE VECTORS
 def projection_bounds(results):
     """Largest |X|^2, |y|^2, energy term and E over the well-formed UEs."""
-    worst = {"X": 0, "y": 0, "term": 0, "E": 0, "component": 0}
+    worst = {"X": 0, "y": 0, "term": 0, "E": 0, "component": 0, "sum": 0}
     for result in results:
         for passes_x, passes_y in zip(result.X, result.y):
             for values in passes_x + passes_y:
@@ -328,6 +340,7 @@
                 worst["y"] = max(worst["y"], max(v[0] ** 2 + v[1] ** 2 for row in y for v in row))
                 worst["term"] = max(worst["term"], max(model.energy_term(v) for row in y for v in row))
         worst["E"] = max(worst["E"], max(result.E))
+        worst["sum"] = max(worst["sum"], model.selected_sum(result))
     return worst
 
 
@@ -339,6 +352,7 @@
         ("largest |y|^2", worst["y"], 92682 ** 2),
         ("largest energy term", worst["term"], (1 << 23) - 1),
         ("largest E", worst["E"], (1 << 29) - 1),
+        ("largest selected sum", worst["sum"], (1 << 33) - 1),
     ]
     failed = False
     for label, value, limit in limits:
@@ -380,6 +394,12 @@
     return counts
 
 
+def check_held_sums(ues):
+    sums = [model.selected_sum(ue.result) for ue in ues]
+    return all(ue.G == 1 and ue.result is not None for ue in ues) and all(
+        sums[i] != sums[i - 1] for i in range(len(sums)))
+
+
 def check_amplitude_edges(ues):
     edges = [ue for ue in ues if ue.expected_amplitude is not None]
     return len(edges) == len(AMPLITUDE_EDGES) and all(
@@ -435,6 +455,9 @@
             if min(counts.values()) == 0 or not check_amplitude_edges(ues):
                 print("  ties: a designed tie was not reached")
                 status = 1
+        if name == "held_report" and not check_held_sums(ues):
+            print("  held_report: two UEs in a row share their selected sum")
+            status = 1
         case_dir = os.path.join(args.out, name)
         size = sum(len(text) for text in texts.values())
         malformed = sum(ue.malformed for ue in ues)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import dataclasses
 import math
 import os
 import sys
@@ -51,7 +52,16 @@
 expect("wave beams", result.beams, [66, 2])
 expect("wave c", result.c, [[(16376, 0), (0, 0), (0, 0), (0, 0)]])
 expect("wave k*", result.k_star, 0)
-expect("wave report", model.report_beats(result, 5), [0x8142880000000242, 0x7, 0x8888])
+expect("wave report", model.report_beats(result, 5), [0x8142880000000242, 0x1FF80000007, 0x8888])
+expect("wave selected sum", model.selected_sum(result), 130944)
+
+# SELECTED SUM BOUND
+try:
+    model.selected_sum(dataclasses.replace(result, group_sums=[1 << 33] * 16))
+    failures.append("selected sum bound")
+    print("FAIL selected sum bound: a sum of 2^33 was accepted")
+except AssertionError:
+    pass
 
 # ALL-ZERO UE
 zero = [[(0, 0)] * 32 for _ in range(3)]

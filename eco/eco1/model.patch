--- a/model/nfa_model.py
+++ b/model/nfa_model.py
@@ -162,7 +162,7 @@
     result = None
     accepting = following & rules.accept
     if accepting:
-        match_id = (accepting & -accepting).bit_length() - 1
+        match_id = accepting.bit_length() - 1
         multiple = 1 if accepting & (accepting - 1) else 0
         result = (flow << 24) | (match_id << 16) | (multiple << 15) | (context.offset & 0x7FFF)
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -707,6 +707,82 @@
     return first, phases
 
 
+# match priority: each byte sets a chosen set of accepting states
+
+def priority_rules(window):
+    rules = RuleSet(window)
+    rules.place("[a-d]", 0)
+    rules.place("[c-f]", 255)
+    rules.place("[i-j]", 32)
+    rules.place("g", 33)
+    rules.place("[g-h]", 46)
+    rules.place("j", 47)
+    rules.place("k", 20)
+    rules.place("[k-l]", 250)
+    rules.place("m", 100)
+    rules.place("m", 180)
+    for state in (60, 110, 170):
+        rules.place("n", state)
+    rules.place("op", 64)
+    rules.place("u{2}v", 140, stride=3)
+    rules.place("v", 130)
+    rules.place("w{2}x", 144)
+    rules.place("x", 150)
+    rules.place("yz", 200)
+    rules.place("3z", 70)
+    rules.place("z", 90)
+    return rules
+
+
+def priority_packets(seed, alphabet, length=24, flows=8):
+    rng = random.Random(seed)
+    return [(flow, random_bytes(rng, length, alphabet)) for flow in range(flows)]
+
+
+def match_none_case(window):
+    # only states that do not accept are active, or none at all
+    return priority_rules(window), [([], interleave(priority_packets(20, b"oqyu3w"), 8))]
+
+
+def match_one_case(window):
+    return priority_rules(window), [([], interleave(priority_packets(21, b"abefhilopvxq"), 8))]
+
+
+def match_group_case(window):
+    # g sets states 33 and 46, j sets 32 and 47, all in the group of states 32 to 47
+    return priority_rules(window), [([], interleave(priority_packets(22, b"gjhiq"), 8))]
+
+
+def match_groups_case(window):
+    # k sets 20 and 250 in the highest group, m sets 100 and 180, n sets 60, 110 and 170
+    return priority_rules(window), [([], interleave(priority_packets(23, b"kmnlq"), 8))]
+
+
+def match_ends_case(window):
+    return priority_rules(window), [([], interleave(priority_packets(24, b"cdae"), 8))]
+
+
+def match_counter_case(window):
+    # the exit of counter 8 into state 143 meets state 130, and that of counter 9 into 145 meets 150
+    texts = [b"uuv", b"uv", b"uuuv", b"wwx", b"wx", b"wwwx", b"quuvwwx", b"x"]
+    return priority_rules(window), [([], interleave(list(enumerate(texts)), 8))]
+
+
+def match_restore_case(window):
+    # flows 0 to 15 are saved in phase 0 with a pending y or 3, and phase 1 restores them at z
+    rng = random.Random(26)
+    endings = [b"y"] * 8 + [b"3"] * 8 + [b"q"] * 8
+    warm = [(flow, random_bytes(rng, 7, b"abq") + ending) for flow, ending in enumerate(endings)]
+    measured = [(flow, b"z" + random_bytes(rng, 7, b"abq")) for flow in range(24)]
+    return priority_rules(window), [([], interleave(warm, 1)), ([], interleave(measured, 8))]
+
+
+def match_fifo_full_case(window):
+    # every byte matches on all eight tiles, against one result per cycle at the port
+    packets = priority_packets(27, b"cdgjkmn", length=96)
+    return priority_rules(window), [([], interleave(packets, 8))]
+
+
 CASES = {
     "workload": workload_case,
     "throughput": throughput_case,
@@ -728,6 +804,14 @@
     "murphi_1": murphi_reset_at_exchange,
     "murphi_2": murphi_reset_with_disable,
     "murphi_3": murphi_single_beat_at_disable,
+    "match_none": match_none_case,
+    "match_one": match_one_case,
+    "match_group": match_group_case,
+    "match_groups": match_groups_case,
+    "match_ends": match_ends_case,
+    "match_counter": match_counter_case,
+    "match_restore": match_restore_case,
+    "match_fifo_full": match_fifo_full_case,
 }
 
 
--- a/model/test_nfa_model.py
+++ b/model/test_nfa_model.py
@@ -171,14 +171,14 @@
 
     def test_anchor_only_at_offset_zero(self):
         rules = self.anchored_rules()
-        self.assertEqual(run(rules, b"abab"), [result(0, 1, 1, multiple=1), result(0, 9, 3)])
+        self.assertEqual(run(rules, b"abab"), [result(0, 9, 1, multiple=1), result(0, 9, 3)])
         self.assertEqual(run(rules, b"xab"), [result(0, 9, 2)])
 
     def test_anchor_not_at_later_packet(self):
         rules = self.anchored_rules()
         first, context = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"ab", 3)
         second, _ = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"ab", 3, context)
-        self.assertEqual(first, [result(3, 1, 1, multiple=1)])
+        self.assertEqual(first, [result(3, 9, 1, multiple=1)])
         self.assertEqual(second, [result(3, 9, 3)])
 
     def test_multiple_flag(self):
@@ -187,7 +187,16 @@
         rules.place("b", 200)
         rules.place("[a-c]", 255)
         self.assertEqual(run(rules, b"xbab"),
-                         [result(0, 200, 1, multiple=1), result(0, 255, 2), result(0, 41, 3, multiple=1)])
+                         [result(0, 255, 1, multiple=1), result(0, 255, 2), result(0, 255, 3, multiple=1)])
+
+    def test_highest_accepting_state(self):
+        rules = RuleSet(WINDOW)
+        rules.place("c", 0)
+        rules.place("b", 33)
+        rules.place("[b-c]", 46)
+        rules.place("[c-d]", 255)
+        self.assertEqual(run(rules, b"bcd"),
+                         [result(0, 46, 0, multiple=1), result(0, 255, 1, multiple=1), result(0, 255, 2)])
 
 
 class ClusterTest(unittest.TestCase):

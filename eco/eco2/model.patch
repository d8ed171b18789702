--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,6 +6,7 @@
 
 from nfa_model import (
     COUNTER_BASE,
+    KEEP_ERROR,
     NUM_COUNTERS,
     NUM_STATES,
     REG_CTRL,
@@ -13,6 +14,7 @@
     REG_STATUS,
     TILE_BROADCAST,
     Cluster,
+    beat_lanes,
     read_window,
     ring_header,
     run_phase,
@@ -125,7 +127,7 @@
     return beats
 
 
-def interleave(packets, open_limit):
+def interleave(packets, open_limit, beats_of=packet_beats):
     """Beats of the packets, at most open_limit open, one beat per open packet in turn."""
     queue = list(packets)
     slots = [None] * open_limit
@@ -137,7 +139,7 @@
                 waiting = set()
                 for position, (flow, data) in enumerate(queue):
                     if flow not in open_flows and flow not in waiting:
-                        slots[slot] = packet_beats(flow, data)
+                        slots[slot] = beats_of(flow, data)
                         open_flows.add(flow)
                         del queue[position]
                         break
@@ -155,7 +157,7 @@
     used = set()
     for _, beats in phases:
         for _, data, keep, _ in beats:
-            used.update((data >> (8 * lane) & 0xFF) for lane in range(keep.bit_length()))
+            used.update((data >> (8 * lane) & 0xFF) for lane in range(beat_lanes(keep)))
     return used
 
 
@@ -783,6 +785,87 @@
     return priority_rules(window), [([], interleave(packets, 8))]
 
 
+# keep masks: a mask that is not contiguous from lane 0 sets STATUS bit 16, and the beat is
+# still processed from lane 0 to its highest kept lane
+
+LEGAL_KEEPS = [(1 << lanes) - 1 for lanes in range(1, 9)]
+BAD_KEEPS = [0x00, 0x05, 0x0B, 0x02, 0xFE, 0x80, 0x3E, 0xBF]
+
+
+def masked_beats(rng, flow, text, keeps):
+    # Each beat takes as many bytes of the text as its mask makes the cluster process, and the
+    # lanes above them carry more traffic bytes, so that a lane processed in error shows in the
+    # results. A packet that ends inside a beat ends with a contiguous mask.
+    beats = []
+    position = 0
+    while position < len(text):
+        keep = keeps[len(beats) % len(keeps)]
+        lanes = beat_lanes(keep)
+        if position + lanes > len(text):
+            lanes = len(text) - position
+            keep = (1 << lanes) - 1
+        lane_bytes = text[position:position + lanes] + random_bytes(rng, 8 - lanes)
+        position += lanes
+        beats.append((flow, int.from_bytes(lane_bytes, "little"), keep, position == len(text)))
+    return beats
+
+
+def spoiled(beats, index, keep):
+    flow, data, _, last = beats[index]
+    return beats[:index] + [(flow, data, keep, last)] + beats[index + 1:]
+
+
+def keep_masks_case(window):
+    # every legal mask in phase 0, then one bad mask of each kind in mid-traffic, each phase
+    # reading the flag and clearing it
+    rng = random.Random(40)
+
+    def traffic(offset):
+        packets = [(flow, planted_bytes(rng, 40, rng.sample(PLANTS, 3))) for flow in range(8)]
+
+        def beats_of(flow, text):
+            return masked_beats(rng, flow, text, LEGAL_KEEPS[flow + offset:] + LEGAL_KEEPS[:flow + offset])
+
+        return interleave(packets, 8, beats_of)
+
+    phases = [([read(REG_STATUS)], traffic(0))]
+    for number, keep in enumerate(BAD_KEEPS):
+        if number == 0:
+            requests = [read(REG_STATUS)]
+        elif number == 1:
+            # a write with bit 16 clear, and a read whose ignored data word has it set, leave the flag
+            requests = [read(REG_STATUS), write(REG_STATUS, 0xFFFFFFFF ^ KEEP_ERROR),
+                        (ring_header(REG_STATUS, False), KEEP_ERROR), read(REG_STATUS),
+                        write(REG_STATUS, KEEP_ERROR), read(REG_STATUS)]
+        else:
+            requests = [read(REG_STATUS), write(REG_STATUS, KEEP_ERROR), read(REG_STATUS)]
+        beats = traffic(number % 8)
+        phases.append((requests, spoiled(beats, len(beats) // 2, keep)))
+    phases.append(([read(REG_STATUS), write(REG_STATUS, 0xFFFFFFFF), read(REG_STATUS)], traffic(3)))
+    phases.append(([read(REG_STATUS)], []))
+    return directed_rules(window), phases
+
+
+def keep_traffic_case(window):
+    # bad masks among the beats of 16 flows, then clean traffic, which leaves the flag set
+    rng = random.Random(41)
+    choices = LEGAL_KEEPS * 3 + BAD_KEEPS
+
+    def beats_of(flow, text):
+        return masked_beats(rng, flow, text, [rng.choice(choices) for _ in range(len(text))])
+
+    def packets():
+        return [(flow, planted_bytes(rng, rng.randint(20, 60), rng.sample(PLANTS, 3))) for flow in range(16)]
+
+    phases = [
+        ([read(REG_STATUS)], interleave(packets(), 8, beats_of)),
+        ([], interleave(packets(), 8)),
+        ([read(REG_STATUS), write(REG_STATUS, KEEP_ERROR), read(REG_STATUS)], interleave(packets(), 8)),
+        ([read(REG_STATUS)], []),
+    ]
+    return directed_rules(window), phases
+
+
 CASES = {
     "workload": workload_case,
     "throughput": throughput_case,
@@ -812,14 +895,20 @@
     "match_counter": match_counter_case,
     "match_restore": match_restore_case,
     "match_fifo_full": match_fifo_full_case,
+    "keep_masks": keep_masks_case,
+    "keep_traffic": keep_traffic_case,
 }
 
 
 # files
 
-def ring_text(requests, statuses):
-    lines = [f"{status:x}{header:08x}{data:08x}" for (header, data), status in zip(requests, statuses)]
-    return "\n".join(lines + ["f" * 17]) + "\n"
+def ring_text(requests, statuses, reads):
+    # a read whose bits 31:16 are modelled carries 2 + its bit 16 in the top digit, else 0
+    lines = []
+    for (header, data), status, value in zip(requests, statuses, reads):
+        check = 0 if value is None else 2 | value >> 16
+        lines.append(f"{check:x}{status:x}{header:08x}{data:08x}")
+    return "\n".join(lines + ["f" * 18]) + "\n"
 
 
 def beats_text(beats):
@@ -866,8 +955,9 @@
         cluster = Cluster(window)
         longest = 0
         for index, (requests, beats) in enumerate(phases):
-            statuses, results = run_phase(cluster, requests, beats)
-            files[f"{name}.{index}.ring.hex"] = ring_text(requests, statuses)
+            reads = []
+            statuses, results = run_phase(cluster, requests, beats, reads)
+            files[f"{name}.{index}.ring.hex"] = ring_text(requests, statuses, reads)
             files[f"{name}.{index}.beats.hex"] = beats_text(beats)
             files[f"{name}.{index}.results.hex"] = results_text(results)
             longest = max(longest, len(requests), len(beats), len(results))
--- a/model/nfa_model.py
+++ b/model/nfa_model.py
@@ -20,6 +20,8 @@
 TILE_BROADCAST = 8
 COUNTER_BASE = 0x100
 
+KEEP_ERROR = 1 << 16
+
 STATUS_OK = 0
 STATUS_REJECTED = 1
 STATUS_UNKNOWN = 2
@@ -184,6 +186,15 @@
     return results, context
 
 
+def keep_legal(keep):
+    return keep in [(1 << lanes) - 1 for lanes in range(1, 9)]
+
+
+def beat_lanes(keep):
+    # lane 0 and every lane up to the highest kept one, whatever the lanes between
+    return max(1, (keep & 0xFF).bit_length())
+
+
 def ring_header(address, write):
     return (1 << 26 if write else 0) | (address & 0xFFFF)
 
@@ -209,6 +220,8 @@
         self.class_select = 0
         self.ctrl = 0
         self.rules_changed = False
+        self.keep_error = False
+        self.read_data = None
         self.contexts = {}
         self.open_flows = set()
         self.rules = None
@@ -231,6 +244,7 @@
         write = bool(header >> 26 & 1)
         address = header & 0xFFFF
         data &= 0xFFFFFFFF
+        self.read_data = None
 
         if address == REG_CTRL:
             if write:
@@ -241,6 +255,12 @@
                 self.ctrl = enable
             return STATUS_OK
         if address == REG_STATUS:
+            if write:
+                if data & KEEP_ERROR:
+                    self.keep_error = False
+            else:
+                # only bits 31:16 are modelled, since the drained and bound bits follow the timing
+                self.read_data = KEEP_ERROR if self.keep_error else 0
             return STATUS_OK
         if address == REG_FLOW_RESET:
             if write:
@@ -332,9 +352,9 @@
         """Offer one beat; return its results in byte order."""
         if not 0 <= flow < NUM_FLOWS:
             raise StreamRuleError(f"flow {flow} out of range")
-        count = (keep & 0xFF).bit_length()
-        if keep == 0 or keep != (1 << count) - 1:
-            raise StreamRuleError(f"tkeep {keep:02x} is not contiguous from lane 0")
+        count = beat_lanes(keep)
+        if not keep_legal(keep):
+            self.keep_error = True
         enabled = len(self._enabled_tiles())
         if flow not in self.open_flows:
             if len(self.open_flows) + 1 > enabled:
@@ -367,9 +387,17 @@
             raise StreamRuleError(f"phase ends with open packets of flows {sorted(self.open_flows)}")
 
 
-def run_phase(cluster, requests, beats):
-    """Run one phase; return the ring statuses and the results grouped by flow."""
-    statuses = [cluster.request(header, data) for header, data in requests]
+def run_phase(cluster, requests, beats, reads=None):
+    """Run one phase; return the ring statuses and the results grouped by flow.
+
+    With a list in reads, each request adds the modelled bits of its read data,
+    or None where nothing of it is modelled.
+    """
+    statuses = []
+    for header, data in requests:
+        statuses.append(cluster.request(header, data))
+        if reads is not None:
+            reads.append(cluster.read_data)
     by_flow = {}
     for flow, data, keep, last in beats:
         for result in cluster.beat(flow, data, keep, last):
--- a/model/test_nfa_model.py
+++ b/model/test_nfa_model.py
@@ -5,8 +5,10 @@
 import gen_cases
 import nfa_model
 from nfa_model import (
+    KEEP_ERROR,
     REG_CTRL,
     REG_FLOW_RESET,
+    REG_STATUS,
     STATUS_OK,
     STATUS_REJECTED,
     STATUS_UNKNOWN,
@@ -286,10 +288,6 @@
         with self.assertRaises(StreamRuleError):
             self.open_packets(7)
 
-    def test_sparse_keep(self):
-        with self.assertRaises(StreamRuleError):
-            self.cluster.beat(0, 0x6161, 0x05, True)
-
     def test_phase_ends_open(self):
         with self.assertRaises(StreamRuleError):
             run_phase(self.cluster, [], [(0, ord("a"), 1, False)])
@@ -305,6 +303,61 @@
             self.cluster.beat(0, ord("z"), 1, True)
 
 
+class KeepErrorTest(unittest.TestCase):
+
+    def setUp(self):
+        rules = RuleSet(WINDOW)
+        rules.place("ab", 0)
+        self.cluster = loaded_cluster(rules)
+
+    def status(self):
+        reads = []
+        run_phase(self.cluster, [(ring_header(REG_STATUS, False), 0)], [], reads)
+        return reads[0]
+
+    def beat(self, text, keep, flow=0):
+        return self.cluster.beat(flow, int.from_bytes(text, "little"), keep, True)
+
+    def test_legal_masks(self):
+        for lanes in range(1, 9):
+            self.beat(b"c" * lanes, (1 << lanes) - 1)
+        self.assertEqual(self.status(), 0)
+
+    def test_every_bad_mask(self):
+        legal = {(1 << lanes) - 1 for lanes in range(1, 9)}
+        for keep in range(256):
+            run_phase(self.cluster, [(ring_header(REG_STATUS, True), KEEP_ERROR)], [])
+            self.beat(b"cccccccc", keep)
+            self.assertEqual(self.status(), 0 if keep in legal else KEEP_ERROR, hex(keep))
+
+    def test_lanes_up_to_the_highest_kept_one(self):
+        self.assertEqual(self.beat(b"abab", 0x05), [result(0, 1, 1)])
+        self.assertEqual(self.beat(b"ab", 0x02, flow=1), [result(1, 1, 1)])
+        self.assertEqual(self.beat(b"ab", 0x00, flow=2), [])
+        self.assertEqual(self.beat(b"b", 0x01, flow=2), [result(2, 1, 1)])
+
+    def test_write_one_clears(self):
+        self.beat(b"c", 0x00)
+        statuses, _ = run_phase(self.cluster, [(ring_header(REG_STATUS, True), KEEP_ERROR)], [])
+        self.assertEqual(statuses, [STATUS_OK])
+        self.assertEqual(self.status(), 0)
+
+    def test_other_writes_and_reads_leave_it(self):
+        self.beat(b"cccccccc", 0x80)
+        requests = [(ring_header(REG_STATUS, True), 0xFFFFFFFF ^ KEEP_ERROR),
+                    (ring_header(REG_STATUS, False), KEEP_ERROR)]
+        statuses, _ = run_phase(self.cluster, requests, [])
+        self.assertEqual(statuses, [STATUS_OK, STATUS_OK])
+        self.assertEqual(self.status(), KEEP_ERROR)
+
+    def test_only_status_reads_are_modelled(self):
+        reads = []
+        requests = [(ring_header(REG_CTRL, False), 0), (ring_header(REG_STATUS, True), 0),
+                    (ring_header(REG_STATUS, False), 0)]
+        run_phase(self.cluster, requests, [], reads)
+        self.assertEqual(reads, [None, None, 0])
+
+
 class ContextTest(unittest.TestCase):
 
     def test_offset_wraps_in_result(self):
@@ -475,6 +528,45 @@
     return [run_phase(cluster, requests, beats) for requests, beats in gen_cases.case_phases(name, WINDOW)]
 
 
+class KeepErrorKept(Cluster):
+
+    def request(self, header, data):
+        if is_write(header, REG_STATUS):
+            return STATUS_OK
+        return super().request(header, data)
+
+
+class HolesMissed(Cluster):
+
+    # only a mask with lane 0 clear sets the flag
+    def beat(self, flow, data, keep, last):
+        before = self.keep_error
+        results = super().beat(flow, data, keep, last)
+        self.keep_error = before or not keep & 1
+        return results
+
+
+class KeptLanesOnly(Cluster):
+
+    def beat(self, flow, data, keep, last):
+        lanes = [lane for lane in range(8) if keep >> lane & 1] or [0]
+        packed = 0
+        for index, lane in enumerate(lanes):
+            packed |= (data >> (8 * lane) & 0xFF) << (8 * index)
+        results = super().beat(flow, packed, (1 << len(lanes)) - 1, last)
+        if keep != (1 << len(lanes)) - 1 or keep == 0:
+            self.keep_error = True
+        return results
+
+
+def case_reads(name, cluster):
+    outcome = []
+    for requests, beats in gen_cases.case_phases(name, WINDOW):
+        reads = []
+        outcome.append(run_phase(cluster, requests, beats, reads) + (reads,))
+    return outcome
+
+
 class DirectedCaseTest(unittest.TestCase):
 
     def assertFaultShows(self, name, faulty):
@@ -549,6 +641,15 @@
     def test_rule_change(self):
         self.assertFaultShows("directed_r17", EnableKeepsContexts(WINDOW))
 
+    def test_keep_error(self):
+        # keep_traffic has masks with lane 0 clear in the same phase as its holes
+        faults = {"keep_masks": (KeepErrorKept, HolesMissed, KeptLanesOnly),
+                  "keep_traffic": (KeepErrorKept, KeptLanesOnly)}
+        for name, kinds in faults.items():
+            exact = case_reads(name, Cluster(WINDOW))
+            for kind in kinds:
+                self.assertNotEqual(case_reads(name, kind(WINDOW)), exact, (name, kind.__name__))
+
     def test_close_at_exchange(self):
         # a lost close stops the stream at the next first beat of another flow
         (_, beats), = gen_cases.case_phases("murphi_0", WINDOW)

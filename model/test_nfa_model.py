import unittest
from dataclasses import replace
from unittest import mock

import gen_cases
import nfa_model
from nfa_model import (
    REG_CTRL,
    REG_FLOW_RESET,
    STATUS_OK,
    STATUS_REJECTED,
    STATUS_UNKNOWN,
    TILE_BROADCAST,
    Cluster,
    Context,
    ModelError,
    StreamRuleError,
    TileRules,
    read_window,
    ring_header,
    run_bytes,
    run_phase,
    tile_cfg_address,
)
from nfa_rules import RuleError, RuleSet

WINDOW = read_window()
SELF = 1 << (2 * WINDOW)
START = 1 << (2 * WINDOW + 1)
ANCHOR = 1 << (2 * WINDOW + 2)
ACCEPT = 1 << (2 * WINDOW + 3)


def result(flow, match, offset, multiple=0):
    return flow << 24 | match << 16 | multiple << 15 | offset


def run(rule_set, text, flow=0, context=None):
    rows = rule_set.rows(range(256))
    return run_bytes(rule_set.tile_rules(), rows, text, flow, context)[0]


def beats_of(flow, text):
    beats = []
    for start in range(0, len(text), 8):
        chunk = text[start:start + 8]
        last = start + 8 >= len(text)
        beats.append((flow, int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
    return beats


def loaded_cluster(rule_set, byte_values=b"abcxy"):
    cluster = Cluster(WINDOW)
    statuses, _ = run_phase(cluster, rule_set.requests(byte_values), [])
    assert set(statuses) == {STATUS_OK}
    return cluster


class CounterTest(unittest.TestCase):

    def counted_rules(self):
        rules = RuleSet(WINDOW)
        rules.place("a{3}b", 0)
        rules.place("xb", 8)
        return rules

    def test_words_of_counted_repeat(self):
        rules = self.counted_rules()
        self.assertEqual(rules.state_words[0], SELF | START)
        self.assertEqual(rules.state_words[1], ACCEPT)
        self.assertEqual(rules.counter_words[0], 3 | 3 << 8 | 0 << 16 | 1 << 20 | 1 << 24)
        self.assertEqual(rules.state_words[9], 1 | ACCEPT)

    def test_counted_repeat(self):
        rules = self.counted_rules()
        self.assertEqual(run(rules, b"aab", flow=5), [])
        self.assertEqual(run(rules, b"aaab", flow=5), [result(5, 1, 3)])
        self.assertEqual(run(rules, b"aaaab", flow=5), [result(5, 1, 4)])
        self.assertEqual(run(rules, b"xaaab"), [result(0, 1, 4)])

    def test_exit_stays_in_its_rule(self):
        rules = self.counted_rules()
        self.assertEqual(run(rules, b"xb"), [result(0, 9, 1)])
        self.assertEqual(run(rules, b"aaab"), [result(0, 1, 3)])

    def test_counter_values(self):
        rules = self.counted_rules()
        _, context = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"aaaa")
        self.assertEqual(context.counters[0], 3)
        _, context = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"aab")
        self.assertEqual(context.counters[0], 0)

    def test_range_upper_limit(self):
        rules = RuleSet(WINDOW)
        rules.place("^a{2,4}b", 0)
        self.assertEqual(run(rules, b"ab"), [])
        self.assertEqual(run(rules, b"aab"), [result(0, 1, 2)])
        self.assertEqual(run(rules, b"aaaab"), [result(0, 1, 4)])
        self.assertEqual(run(rules, b"aaaaab"), [])

    def test_unanchored_range_keeps_matching(self):
        rules = RuleSet(WINDOW)
        rules.place("a{2,4}b", 0)
        self.assertEqual(run(rules, b"aaaaab"), [result(0, 1, 5)])

    def test_counter_in_its_own_block(self):
        rules = RuleSet(WINDOW)
        with self.assertRaises(RuleError):
            rules.place("a{3}b", 15)
        rules.place("a{2}b", 16)
        with self.assertRaises(RuleError):
            rules.place("c{2}d", 20)


class EpsilonTest(unittest.TestCase):

    def test_optional_after_counter(self):
        rules = RuleSet(WINDOW)
        rules.place("a{3}b?c", 0)
        self.assertEqual(run(rules, b"aaac"), [result(0, 2, 3)])
        self.assertEqual(run(rules, b"aaabc"), [result(0, 2, 4)])
        self.assertEqual(run(rules, b"aac"), [])
        self.assertEqual(run(rules, b"aaab"), [])

    def test_two_hops(self):
        rules = RuleSet(WINDOW)
        rules.place("ab?c?d", 0)
        self.assertEqual(run(rules, b"ad"), [result(0, 3, 1)])
        self.assertEqual(run(rules, b"acd"), [result(0, 3, 2)])
        self.assertEqual(run(rules, b"abcd"), [result(0, 3, 3)])

    def test_three_hops_refused(self):
        rules = RuleSet(WINDOW)
        with self.assertRaises(RuleError):
            rules.place("ab?c?d?e", 0)

    def test_hand_words_two_hops(self):
        # states 0 to 3 for ab?c?d written directly as words
        words = [0] * 256
        words[0] = START
        words[1] = 1
        words[2] = 1 | 1 << WINDOW
        words[3] = 1 | 1 << WINDOW | ACCEPT
        rules = TileRules(words, [0] * 16, WINDOW)
        rows = {byte: 1 << (byte - ord("a")) for byte in b"abcd"}
        self.assertEqual(run_bytes(rules, rows, b"ad")[0], [result(0, 3, 1)])

    def test_wide_window(self):
        rules = RuleSet(WINDOW)
        rules.place("ab", 0, stride=WINDOW)
        self.assertEqual(run(rules, b"xab"), [result(0, WINDOW, 2)])
        with self.assertRaises(RuleError):
            rules.place("cd", 100, stride=WINDOW + 1)

    def test_source_below_state_zero(self):
        words = [0] * 256
        words[0] = START | 0xFF | 0xFF << WINDOW
        words[1] = ACCEPT | (1 << WINDOW) - 1
        rules = TileRules(words, [0] * 16, WINDOW)
        self.assertEqual(rules.pred[1], 1 << 1)
        self.assertEqual(rules.eps[1], 0)


class AnchorTest(unittest.TestCase):

    def anchored_rules(self):
        rules = RuleSet(WINDOW)
        rules.place("^ab", 0)
        rules.place("ab", 8)
        return rules

    def test_anchor_only_at_offset_zero(self):
        rules = self.anchored_rules()
        self.assertEqual(run(rules, b"abab"), [result(0, 1, 1, multiple=1), result(0, 9, 3)])
        self.assertEqual(run(rules, b"xab"), [result(0, 9, 2)])

    def test_anchor_not_at_later_packet(self):
        rules = self.anchored_rules()
        first, context = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"ab", 3)
        second, _ = run_bytes(rules.tile_rules(), rules.rows(b"ab"), b"ab", 3, context)
        self.assertEqual(first, [result(3, 1, 1, multiple=1)])
        self.assertEqual(second, [result(3, 9, 3)])

    def test_multiple_flag(self):
        rules = RuleSet(WINDOW)
        rules.place("ab", 40)
        rules.place("b", 200)
        rules.place("[a-c]", 255)
        self.assertEqual(run(rules, b"xbab"),
                         [result(0, 200, 1, multiple=1), result(0, 255, 2), result(0, 41, 3, multiple=1)])


class ClusterTest(unittest.TestCase):

    def test_offsets_across_packets(self):
        rules = RuleSet(WINDOW)
        rules.place("abc", 0)
        cluster = loaded_cluster(rules)
        beats = beats_of(1, b"xa") + beats_of(2, b"abcab") + beats_of(1, b"b") + beats_of(1, b"cab")
        statuses, results = run_phase(cluster, [], beats)
        self.assertEqual(results, [result(1, 2, 3), result(2, 2, 2)])

    def test_flow_reset(self):
        rules = RuleSet(WINDOW)
        rules.place("^a", 0)
        rules.place("xy", 8)
        for reset in (False, True):
            cluster = loaded_cluster(rules)
            _, results = run_phase(cluster, [], beats_of(7, b"ax"))
            self.assertEqual(results, [result(7, 0, 0)])
            requests = [(ring_header(REG_FLOW_RESET, True), 7)] if reset else []
            statuses, results = run_phase(cluster, requests, beats_of(7, b"y"))
            self.assertEqual(statuses, [STATUS_OK] * len(requests))
            self.assertEqual(results, [] if reset else [result(7, 9, 2)])
            _, results = run_phase(cluster, requests, beats_of(7, b"a"))
            self.assertEqual(results, [result(7, 0, 0)] if reset else [])

    def test_long_packet_beats(self):
        rules = RuleSet(WINDOW)
        rules.place("cab", 0)
        cluster = loaded_cluster(rules)
        _, results = run_phase(cluster, [], beats_of(4, b"xxxxxxxcab" * 3))
        self.assertEqual(results, [result(4, 2, 9), result(4, 2, 19), result(4, 2, 29)])

    def test_rule_write_rejected_while_enabled(self):
        rules = RuleSet(WINDOW)
        rules.place("ab", 0)
        cluster = loaded_cluster(rules)
        _, results = run_phase(cluster, [], beats_of(1, b"a"))
        write = (ring_header(tile_cfg_address(TILE_BROADCAST, 1), True), 0)
        statuses, results = run_phase(cluster, [write], beats_of(1, b"b"))
        self.assertEqual(statuses, [STATUS_REJECTED])
        self.assertEqual(results, [result(1, 1, 1)])

    def test_rule_write_clears_contexts_on_enable(self):
        rules = RuleSet(WINDOW)
        rules.place("ab", 0)
        cluster = loaded_cluster(rules)
        run_phase(cluster, [], beats_of(1, b"a"))
        requests = [
            (ring_header(REG_CTRL, True), 0),
            (ring_header(tile_cfg_address(TILE_BROADCAST, 1), True), rules.state_words[1]),
            (ring_header(REG_CTRL, True), 0xFF),
        ]
        statuses, results = run_phase(cluster, requests, beats_of(1, b"b"))
        self.assertEqual(statuses, [STATUS_OK] * 3)
        self.assertEqual(results, [])

    def test_status_of_reads(self):
        cluster = Cluster(WINDOW)
        self.assertEqual(cluster.request(ring_header(tile_cfg_address(TILE_BROADCAST, 0), False), 0),
                         STATUS_UNKNOWN)
        self.assertEqual(cluster.request(ring_header(tile_cfg_address(3, 0), False), 0), STATUS_OK)
        self.assertEqual(cluster.request(ring_header(0x0005, True), 1), STATUS_UNKNOWN)


class StreamRuleTest(unittest.TestCase):

    def setUp(self):
        rules = RuleSet(WINDOW)
        rules.place("ab", 0)
        self.cluster = loaded_cluster(rules)

    def open_packets(self, count):
        for flow in range(count):
            self.cluster.beat(flow, ord("a"), 1, False)

    def test_eight_open_packets(self):
        self.open_packets(8)

    def test_ninth_open_packet(self):
        with self.assertRaises(StreamRuleError):
            self.open_packets(9)

    def test_open_limit_follows_enable(self):
        self.cluster.request(ring_header(REG_CTRL, True), 0x3F)
        with self.assertRaises(StreamRuleError):
            self.open_packets(7)

    def test_sparse_keep(self):
        with self.assertRaises(StreamRuleError):
            self.cluster.beat(0, 0x6161, 0x05, True)

    def test_phase_ends_open(self):
        with self.assertRaises(StreamRuleError):
            run_phase(self.cluster, [], [(0, ord("a"), 1, False)])

    def test_unwritten_configuration(self):
        cluster = Cluster(WINDOW)
        cluster.request(ring_header(REG_CTRL, True), 0xFF)
        with self.assertRaises(ModelError):
            cluster.beat(0, ord("a"), 1, True)

    def test_unwritten_class_row(self):
        with self.assertRaises(ModelError):
            self.cluster.beat(0, ord("z"), 1, True)


class ContextTest(unittest.TestCase):

    def test_offset_wraps_in_result(self):
        rules = RuleSet(WINDOW)
        rules.place("a", 0)
        context = Context(offset=0x8001)
        self.assertEqual(run(rules, b"a", flow=9, context=context), [result(9, 0, 1)])


class VectorTest(unittest.TestCase):

    def test_committed_vectors_match_the_generator(self):
        files, rows = gen_cases.build(WINDOW)
        for name, text in files.items():
            self.assertEqual((gen_cases.CASES_DIR / name).read_text(), text, name)
        readme = (gen_cases.CASES_DIR / "README.rst").read_text()
        self.assertIn(gen_cases.figures_table(rows), readme)

    def test_interleave_keeps_open_limit(self):
        packets = [(flow % 5, bytes(20)) for flow in range(15)]
        beats = gen_cases.interleave(packets, 3)
        open_flows = set()
        for flow, _, _, last in beats:
            open_flows.add(flow)
            self.assertLessEqual(len(open_flows), 3)
            if last:
                open_flows.discard(flow)
        self.assertEqual(len(beats), 15 * 3)


# faulty clusters

def is_write(header, address):
    return header >> 26 & 1 and header & 0xFFFF == address


class ResetKeepsContext(Cluster):

    def request(self, header, data):
        if is_write(header, REG_FLOW_RESET):
            return STATUS_OK
        return super().request(header, data)


class DisableLosesSave(Cluster):
    # the flows named for each disable restore the initial context afterwards
    lost = ()

    def request(self, header, data):
        if is_write(header, REG_CTRL) and self.ctrl & ~data & 0xFF and self.byte_count:
            flows, *self.lost = self.lost
            for flow in flows:
                self.contexts.pop(flow, None)
        return super().request(header, data)


class EnableKeepsContexts(Cluster):

    def request(self, header, data):
        if is_write(header, REG_CTRL):
            self.rules_changed = False
        return super().request(header, data)


class ExitToWholeGroup(Cluster):

    def _compile(self):
        super()._compile()
        self.rules.counters = [replace(counter, exit_state=16 * counter.index + state)
                               for counter in self.rules.counters for state in range(16)]


class ExitAfterHops(Cluster):
    # dropping the hops out of each exit state is the fault exactly while the exit is that state's only entry

    def _compile(self):
        super()._compile()
        for counter in self.rules.counters:
            for distance in range(1, WINDOW + 1):
                self.rules.eps[distance] &= ~(1 << (counter.exit_state + distance))


class ClosesLost(Cluster):
    # the TLAST beat numbered lost_close is taken as a continuation
    lost_close = 0
    closes = 0

    def beat(self, flow, data, keep, last):
        if last:
            self.closes += 1
            last = self.closes != self.lost_close + 1
        return super().beat(flow, data, keep, last)


class ExitBitLost(Cluster):
    # one counter's exit goes to its member with one bit of the exit field cleared
    counter = 0
    bit = 0

    def _compile(self):
        super()._compile()
        self.rules.counters = [replace(counter, exit_state=counter.exit_state & ~(1 << self.bit))
                               if counter.index == self.counter else counter for counter in self.rules.counters]


class PredecessorLost(Cluster):
    target = 1
    distance = 1

    def _compile(self):
        super()._compile()
        self.rules.pred[self.distance] &= ~(1 << self.target)


class HopMasks(list):
    # step reads the epsilon masks of the first hop and then of the second, so the count of
    # reads tells the hop
    def __init__(self, masks, target, distance, hop):
        super().__init__(masks)
        self.target = target
        self.distance = distance
        self.hop = hop
        self.reads = 0

    def __getitem__(self, distance):
        mask = super().__getitem__(distance)
        hop = self.reads // (len(self) - 1) % 2 + 1
        self.reads += 1
        if hop == self.hop and distance == self.distance:
            mask &= ~(1 << self.target)
        return mask


class EpsilonHopLost(Cluster):
    target = 8
    distance = 1
    hop = 1

    def _compile(self):
        super()._compile()
        self.rules.eps = HopMasks(self.rules.eps, self.target, self.distance, self.hop)


class SelfLoopLost(Cluster):
    target = 93

    def _compile(self):
        super()._compile()
        self.rules.self_loop &= ~(1 << self.target)


def saturation_bit_lost(counter, bit):
    # a count already at hi that stays active takes hi with one bit cleared
    exact = nfa_model.step

    def faulty(rules, context, class_row, flow):
        before = list(context.counters)
        result = exact(rules, context, class_row, flow)
        for item in rules.counters:
            if item.index == counter and before[counter] == item.high and context.counters[counter] == item.high:
                context.counters[counter] = item.high & ~(1 << bit)
        return result

    return mock.patch.object(nfa_model, "step", faulty)


def case_outcome(name, cluster):
    return [run_phase(cluster, requests, beats) for requests, beats in gen_cases.case_phases(name, WINDOW)]


class DirectedCaseTest(unittest.TestCase):

    def assertFaultShows(self, name, faulty):
        self.assertNotEqual(case_outcome(name, faulty), case_outcome(name, Cluster(WINDOW)), name)

    def test_reset_of_a_resident_flow(self):
        for name in ("directed_r14", "murphi_1", "murphi_2"):
            self.assertFaultShows(name, ResetKeepsContext(WINDOW))

    def test_save_of_a_disabled_tile(self):
        cases = {"directed_r15": [[9]], "murphi_3": [[2], [3]]}
        for name, lost in cases.items():
            faulty = DisableLosesSave(WINDOW)
            faulty.lost = lost
            self.assertFaultShows(name, faulty)

    def test_counter_exit(self):
        self.assertFaultShows("directed_r16", ExitToWholeGroup(WINDOW))
        self.assertFaultShows("directed_r16", ExitAfterHops(WINDOW))

    def test_every_counter_exit(self):
        for counter in range(16):
            faulty = ExitBitLost(WINDOW)
            faulty.counter = counter
            faulty.bit = counter % 4
            self.assertFaultShows("counters", faulty)

    def test_every_saturation_bit(self):
        exact = case_outcome("counters", Cluster(WINDOW))
        for counter in range(16):
            with saturation_bit_lost(counter, counter % 8):
                self.assertNotEqual(case_outcome("counters", Cluster(WINDOW)), exact, counter)

    def test_every_predecessor_distance(self):
        for distance in range(1, WINDOW + 1):
            for target in (distance, 128 + distance, 255):
                faulty = PredecessorLost(WINDOW)
                faulty.target = target
                faulty.distance = distance
                self.assertFaultShows("window", faulty)

    def test_every_epsilon_hop(self):
        exact = case_outcome("hops", Cluster(WINDOW))
        for distance in range(1, WINDOW + 1):
            for hop, target in ((1, distance), (1, 255 - distance), (2, 2 * distance), (2, 255)):
                faulty = EpsilonHopLost(WINDOW)
                faulty.target = target
                faulty.distance = distance
                faulty.hop = hop
                self.assertNotEqual(case_outcome("hops", faulty), exact, (hop, target, distance))

    def test_every_self_loop(self):
        exact = case_outcome("hops", Cluster(WINDOW))
        for target in (0, 93, 255):
            faulty = SelfLoopLost(WINDOW)
            faulty.target = target
            self.assertNotEqual(case_outcome("hops", faulty), exact, target)

    def test_hop_walks_take_every_term(self):
        # a hop1 term needs a state above its target to reach, and a hop2 term a hop1 term below
        taken = set()
        for config in range(WINDOW):
            gen_cases.hop_walks(WINDOW, config, taken)
        for distance in range(1, WINDOW + 1):
            for target in range(distance, 256 - distance):
                self.assertIn(("hop1", target, distance), taken)
            for target in range(2 * distance, 256):
                self.assertIn(("hop2", target, distance), taken)
        for target in range(256):
            self.assertIn(("self", target, 0), taken)

    def test_rule_change(self):
        self.assertFaultShows("directed_r17", EnableKeepsContexts(WINDOW))

    def test_close_at_exchange(self):
        # a lost close stops the stream at the next first beat of another flow
        (_, beats), = gen_cases.case_phases("murphi_0", WINDOW)
        handovers = []
        closes = 0
        for index, (flow, _, _, last) in enumerate(beats):
            if last:
                if index + 1 == len(beats) or beats[index + 1][0] != flow:
                    handovers.append(closes)
                closes += 1
        self.assertGreaterEqual(len(handovers), 7)
        for index in handovers:
            faulty = ClosesLost(WINDOW)
            faulty.lost_close = index
            with self.assertRaises(StreamRuleError):
                case_outcome("murphi_0", faulty)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

from nfa_model import (
    COUNTER_BASE,
    NUM_COUNTERS,
    NUM_STATES,
    REG_CTRL,
    REG_FLOW_RESET,
    REG_STATUS,
    TILE_BROADCAST,
    Cluster,
    read_window,
    ring_header,
    run_phase,
    tile_cfg_address,
)
from nfa_rules import RuleSet

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

ALPHABET = b"abcdefghijklmn\x00\xff"


# rule sets

def background(rules, block, stride, skip=()):
    # broad classes with self-loops keep about three quarters of these states active
    rng = random.Random(1000 + block)
    base = 16 * block
    free = [state for state in range(base, base + 16) if state not in skip]
    counted = False
    for lane in range(stride):
        states = [state for state in free if (state - base - lane) % stride == 0 and state >= base + lane]
        if not states:
            continue
        runs = [states[0]]
        for state in states[1:]:
            if state - runs[-1] == stride:
                runs.append(state)
        elements = []
        for index in range(len(runs)):
            members = sorted(rng.sample(sorted(ALPHABET), 13))
            text = "[" + "".join(f"\\x{byte:02x}" for byte in members) + "]"
            if not counted and index + 1 < len(runs):
                text += f"{{2,{rng.randint(3, 6)}}}"
                counted = True
            elif index % 3 == 1:
                text += "*"
            else:
                text += "+"
            elements.append(text)
        rules.add("".join(elements), runs, accept=False)


def load_rules(window, accepting):
    # accepting rules take the top states of their blocks, background fills the rest
    rules = RuleSet(window)
    strides = [1, 2, 3, 4, 5, 6, min(7, window), window]
    reserved = {}
    for pattern, states in accepting:
        rules.add(pattern, states)
        for state in states:
            reserved.setdefault(state // 16, set()).add(state)
    for block in range(16):
        background(rules, block, strides[block % len(strides)], reserved.get(block, ()))
    return rules


def workload_rules(window):
    return load_rules(window, [("ad", [254, 255]), ("\\x00k", [190, 191]), ("jj", [126, 127]),
                               ("\\xffe", [62, 63])])


def throughput_rules(window):
    return load_rules(window, [("gc", [254, 255])])


def backpressure_rules(window):
    return load_rules(window, [("ad", [254, 255]), ("mn", [126, 127]), ("[a-l\\xff]", [95])])


def directed_rules(window):
    rules = RuleSet(window)
    rules.place("a{3}b", 0)
    rules.place("lb", 8)
    rules.place("e{2,4}f?g", 16)
    rules.place("h[i-k]?j?k", 20)
    rules.place("^ab", 32)
    rules.place("^\\x00+c", 36)
    rules.place("[b-e]{5}a", 40)
    rules.place("mn", 48, stride=window)
    rules.place("n", 50)
    rules.place("\\x00\\xff", 64, stride=3)
    rules.place("a+n", 80)
    rules.place("d[a-c]*e", 84)
    rules.place("gh{2}i", 128)
    rules.place("i[^i]{6,9}i", 144)
    rules.place("\\xff", 240)
    rules.place("k[l-n]", 254)
    return rules


def latency_rules(window):
    rules = RuleSet(window)
    rules.place("n", 0)
    rules.place("kn", 8)
    return rules


# traffic

def random_bytes(rng, length, alphabet=ALPHABET):
    return bytes(rng.choice(alphabet) for _ in range(length))


def packet_beats(flow, data):
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        beats.append((flow, int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, start + 8 >= len(data)))
    return beats


def interleave(packets, open_limit):
    """Beats of the packets, at most open_limit open, one beat per open packet in turn."""
    queue = list(packets)
    slots = [None] * open_limit
    open_flows = set()
    beats = []
    while queue or any(slots):
        for slot in range(open_limit):
            if slots[slot] is None:
                waiting = set()
                for position, (flow, data) in enumerate(queue):
                    if flow not in open_flows and flow not in waiting:
                        slots[slot] = packet_beats(flow, data)
                        open_flows.add(flow)
                        del queue[position]
                        break
                    waiting.add(flow)
            if slots[slot]:
                beat = slots[slot].pop(0)
                beats.append(beat)
                if beat[3]:
                    open_flows.discard(beat[0])
                    slots[slot] = None
    return beats


def traffic_bytes(phases):
    used = set()
    for _, beats in phases:
        for _, data, keep, _ in beats:
            used.update((data >> (8 * lane) & 0xFF) for lane in range(keep.bit_length()))
    return used


def with_configuration(rules, phases, enable=0xFF):
    # configuration is not reset, so phase 0 writes every word
    requests, beats = phases[0]
    configuration = rules.requests(traffic_bytes(phases), enable)
    return [(configuration + requests, beats)] + phases[1:]


def workload_case(window):
    rng = random.Random(1)
    packets = [(flow, random_bytes(rng, 64)) for _ in range(3) for flow in range(16)]
    return workload_rules(window), [([], interleave(packets, 8))]


def throughput_case(window):
    rng = random.Random(2)
    packets = [(flow, random_bytes(rng, 256)) for _ in range(2) for flow in range(64)]
    return throughput_rules(window), [([], interleave(packets, 8))]


def latency_case(window):
    rng = random.Random(3)
    quiet = b"abcdefghij"
    warm = [(flow, random_bytes(rng, 7, quiet) + b"k") for flow in range(24)]
    measured = [(flow, b"n" + random_bytes(rng, 6, quiet) + b"n") for flow in range(8)]
    return latency_rules(window), [([], interleave(warm, 1)), ([], interleave(measured, 1))]


def idle_case(window):
    rules = workload_rules(window)
    return rules, [(rules.requests(ALPHABET), [])]


def two_tiles_case(window):
    rng = random.Random(5)
    packets = [(flow, random_bytes(rng, 64)) for _ in range(24) for flow in range(2)]
    return workload_rules(window), [([], interleave(packets, 2))]


def backpressure_case(window):
    rng = random.Random(6)
    packets = [(flow, random_bytes(rng, 64)) for _ in range(2) for flow in range(16)]
    return backpressure_rules(window), [([], interleave(packets, 8))]


def planted_bytes(rng, length, planted):
    data = bytearray(random_bytes(rng, length))
    for text in planted:
        position = rng.randrange(0, length - len(text) + 1)
        data[position:position + len(text)] = text
    return bytes(data)


PLANTS = [b"aaab", b"eeeg", b"eefg", b"hk", b"hijk", b"bcdea", b"mn", b"\x00\xff",
          b"aan", b"dcae", b"ghhi", b"iabcdefgi", b"kl", b"lb"]


def config_case(window):
    rng = random.Random(7)
    phases = []

    def round_of(flows, open_limit, first_text=None):
        packets = []
        for flow in flows:
            data = planted_bytes(rng, rng.randint(12, 70), rng.sample(PLANTS, 3))
            if first_text and flow in first_text:
                data = first_text[flow] + data
            packets.append((flow, data))
        return interleave(packets, open_limit)

    anchored = {0: b"ab", 5: b"\x00\x00c", 9: b"ab"}
    phases.append(([], round_of(range(12), 8, anchored)))

    rejected = (ring_header(tile_cfg_address(TILE_BROADCAST, 33), True), 0)
    disable = (ring_header(REG_CTRL, True), 0x3F)
    phases.append(([rejected, disable], round_of(range(12), 6)))

    reset = (ring_header(REG_FLOW_RESET, True), 3)
    phases.append(([reset], round_of(range(12), 6, {3: b"ab"})))

    reads = [
        (ring_header(REG_STATUS, False), 0),
        (ring_header(tile_cfg_address(2, 33), False), 0),
        (ring_header(tile_cfg_address(TILE_BROADCAST, 33), False), 0),
        (ring_header(0x0005, True), 0xFF),
    ]
    enable = (ring_header(REG_CTRL, True), 0xFF)
    phases.append((reads + [enable], round_of(range(12), 8, {3: b"\x00c"})))
    return directed_rules(window), phases


def directed_r2_case(window):
    # claimers take tile 0 in turn, so each victim is the flow that tile 0 ran last
    rng = random.Random(8)
    resident = [(flow, planted_bytes(rng, 16, rng.sample(PLANTS, 2))) for flow in range(8)]
    claimers = [8, 9, 10, 11]
    victims = [0] + claimers[:-1]
    beats = []
    for claimer, victim in zip(claimers, victims):
        claim = packet_beats(claimer, planted_bytes(rng, 24, rng.sample(PLANTS, 2)))
        parts = [
            random_bytes(rng, rng.randint(0, 3)) + b"aa",
            b"ab" + random_bytes(rng, rng.randint(0, 3)) + b"ee",
            b"g" + random_bytes(rng, rng.randint(0, 9)) + b"h",
            b"jk" + random_bytes(rng, rng.randint(0, 3)),
        ]
        beats.append(claim[0])
        for part in parts:
            beats.extend(packet_beats(victim, part))
        beats.extend(claim[1:])
    return directed_rules(window), [([], interleave(resident, 8)), ([], beats)]


def directed_r3_case(window):
    rng = random.Random(9)
    warm = [(flow, random_bytes(rng, 8)) for flow in range(8)]
    packets = []
    for group in (1, 0, 2, 1, 0, 2):
        for flow in range(8 * group, 8 * group + 8):
            packets.append((flow, b"\xff" + random_bytes(rng, 6) + b"\xff"))
    return directed_rules(window), [([], interleave(warm, 8)), ([], interleave(packets, 1))]


def write(address, data):
    return (ring_header(address, True), data)


def read(address):
    return (ring_header(address, False), 0)


def byte_beats(flow, data):
    # one byte per beat, so that the stream moves at the rate of the tile
    return [(flow, byte, 0x01, index + 1 == len(data)) for index, byte in enumerate(data)]


def murphi_close_at_exchange(window):
    # the TLAST beat of a swapped-in packet is placed a few cycles either side of its exchange, and
    # is followed by the next packet of its own flow (flow 1) or by another flow's first beat (flow 2)
    rng = random.Random(10)
    beats = []
    for length in range(2, 9):
        for flow in (1, 2):
            beats.extend(byte_beats(flow, planted_bytes(rng, length, [b"mn"]) if length > 2 else b"mn"))
        beats[-length:-length] = byte_beats(1, random_bytes(rng, 1))
    return directed_rules(window), [([write(REG_CTRL, 0x01)], beats)]


def murphi_reset_at_exchange(window):
    # flow 1 is saved by the exchange of flow 2 in phase 0 and left resident in phase 2
    rng = random.Random(11)
    phases = [
        ([write(REG_CTRL, 0x01)], byte_beats(1, b"gaa") + byte_beats(2, random_bytes(rng, 2))),
        ([write(REG_FLOW_RESET, 1)], byte_beats(1, b"ab" + random_bytes(rng, 4)) + byte_beats(2, b"mn")),
        ([], byte_beats(2, random_bytes(rng, 3)) + byte_beats(1, b"aa")),
        ([write(REG_FLOW_RESET, 1)], byte_beats(1, b"ab" + random_bytes(rng, 3)) + byte_beats(2, b"lb")),
    ]
    return directed_rules(window), phases


def murphi_reset_with_disable(window):
    # the reset follows the disable in phase 1 and goes ahead of it in phase 3
    rng = random.Random(12)
    phases = [
        ([write(REG_CTRL, 0x03)], byte_beats(1, b"gaa")),
        ([write(REG_CTRL, 0x02), write(REG_FLOW_RESET, 1), read(REG_STATUS)],
         byte_beats(1, b"ab" + random_bytes(rng, 3)) + byte_beats(2, random_bytes(rng, 3))),
        ([write(REG_CTRL, 0x03)], byte_beats(1, b"aa")),
        ([write(REG_FLOW_RESET, 1), write(REG_CTRL, 0x01), read(REG_STATUS)],
         byte_beats(1, b"ab" + random_bytes(rng, 3))),
    ]
    return directed_rules(window), phases


def murphi_single_beat_at_disable(window):
    # the one-beat packet binds to tile 1 while tile 0 holds an open packet, then tile 1 is disabled
    # and the flow moves to tile 0, whose resident flow opens the next round
    rng = random.Random(13)
    phases = []
    for opener, flow in ((1, 2), (2, 3)):
        opening = byte_beats(opener, random_bytes(rng, 4, b"cdefghijk"))
        single = packet_beats(flow, random_bytes(rng, 5, b"cdefghijk") + b"aa")
        phases.append(([write(REG_CTRL, 0x03)], opening[:1] + single + opening[1:]))
        phases.append(([write(REG_CTRL, 0x01), read(REG_STATUS)],
                       byte_beats(opener, random_bytes(rng, 3)) + byte_beats(flow, b"ab" + random_bytes(rng, 2))))
    return directed_rules(window), phases


def directed_r14_case(window):
    # flow 5 stays resident in tile 0 after phase 0, with a{3}b two bytes short
    rng = random.Random(14)
    phases = [
        ([], packet_beats(5, b"ab" + random_bytes(rng, 9, b"cdefghijk") + b"aa")),
        ([write(REG_FLOW_RESET, 5)], packet_beats(5, b"ab" + random_bytes(rng, 6, b"cdefghijk"))),
    ]
    return directed_rules(window), phases


def directed_r15_case(window):
    # flow 9 stays resident in tile 0 after phase 0, with a{3}b two bytes short
    rng = random.Random(15)
    phases = [
        ([], packet_beats(9, random_bytes(rng, 10, b"cdefghijk") + b"aa")),
        ([write(REG_CTRL, 0xFE), read(REG_STATUS)], packet_beats(9, b"ab" + random_bytes(rng, 5, b"cdefghijk"))),
    ]
    return directed_rules(window), phases


def counter_group_rules(window):
    rules = RuleSet(window)
    rules.place("a{3}b", 0)
    rules.place("xb", 8)
    rules.place("a{3}b?c", 16)
    return rules


def directed_r16_case(window):
    texts = [b"aaab", b"aaaab", b"xb", b"aab", b"aaac", b"aaabc", b"baaab", b"aaxb", b"b"]
    packets = [(flow, text) for flow, text in enumerate(texts)]
    return counter_group_rules(window), [([], interleave(packets, 8))]


def rule_change_rules(window, final):
    # states 0 and 1 hold a two-byte rule in both sets, so a kept context would complete B's
    rules = RuleSet(window)
    if final:
        rules.place("dk", 0)
        rules.place("^k", 32)
    else:
        rules.place("dc", 0)
        rules.place("ab", 8)
    return rules


def directed_r17_case(window):
    rng = random.Random(17)
    first = rule_change_rules(window, False)
    second = rule_change_rules(window, True)
    phases = [
        ([], interleave([(7, b"abdc" + random_bytes(rng, 6, b"efghij") + b"d"),
                         (3, random_bytes(rng, 12, b"abcdefghij"))], 8)),
        ([], packet_beats(7, b"kdk" + random_bytes(rng, 4, b"efghij"))),
    ]
    change = [write(REG_CTRL, 0), read(REG_STATUS), read(REG_STATUS), read(REG_STATUS)]
    phases[1] = (change + second.requests(traffic_bytes(phases)), phases[1][1])
    return first, phases


# cases that run one packet on each of the eight tiles

def state_bits(window):
    return {"self": 1 << (2 * window), "start": 1 << (2 * window + 1), "accept": 1 << (2 * window + 3)}


COUNT_BYTE = ord("a")
CLEAR_BYTE = ord("z")


def exit_byte(counter):
    return 0x80 + counter


def counter_layout(window):
    # the entry is a start state one predecessor distance below its block's counting state
    layout = []
    for block in range(NUM_COUNTERS):
        distance = 1 + block % window
        entry = 3 * block % (16 - distance)
        count = entry + distance
        exits = [member for member in range(16) if member not in (entry, count)]
        layout.append((entry, count, distance, exits))
    return layout


def counter_rules(window, exits, limits, count_start=False):
    bits = state_bits(window)
    rules = RuleSet(window)
    every_exit_byte = [exit_byte(counter) for counter in range(NUM_COUNTERS)]
    for block, (entry, count, distance, _) in enumerate(counter_layout(window)):
        for member in range(16):
            state = 16 * block + member
            if member == entry:
                rules.state_words[state] = bits["start"]
                rules.classes[state] = frozenset([COUNT_BYTE])
            elif member == count:
                rules.state_words[state] = bits["self"] | 1 << (distance - 1) | (bits["start"] if count_start else 0)
                rules.classes[state] = frozenset([COUNT_BYTE] + every_exit_byte)
            else:
                rules.state_words[state] = bits["accept"]
                rules.classes[state] = frozenset([exit_byte(block)])
        low, high = limits[block]
        rules.counter_words[block] = low | high << 8 | count << 16 | exits[block] << 20 | 1 << 24
    return rules


def counters_case(window):
    # phase k exits every counter into the k-th of its 14 free members, with lo and hi at most two
    # below and above the count that the middle string reaches at that counter's exit byte. Every
    # counting state counts along the run of a, and the exit byte of block b admits only b's exit
    # states. The last phase makes the counting states start states, so they count on to 255 and
    # saturate there with lo and hi at 255
    rng = random.Random(18)
    layout = counter_layout(window)
    sweeps = len(layout[0][3])
    phases = []
    first = None
    previous = None
    for sweep in range(sweeps + 1):
        saturate = sweep == sweeps
        middle = rng.randint(3, 8)
        exits = []
        limits = []
        for block, (_, _, _, members) in enumerate(layout):
            exits.append(members[(sweep + 5 * block) % len(members)])
            if saturate:
                limits.append((255, 255))
            else:
                level = middle - 1 + block
                limits.append((max(level - rng.randint(0, 2), 0), level + rng.randint(0, 2)))
        rules = counter_rules(window, exits, limits, count_start=saturate)

        # a count that saturates at hi with bit k cleared climbs back to hi every 2^k + 1 bytes. A
        # second pass over the exit bytes, 19 bytes after the first, finds it below hi in one of them
        exit_bytes = bytes(map(exit_byte, range(NUM_COUNTERS)))
        if saturate:
            text = bytes([COUNT_BYTE]) * 256 + exit_bytes + bytes([COUNT_BYTE]) * 3 + exit_bytes + bytes([CLEAR_BYTE])
        else:
            text = b"".join(bytes([COUNT_BYTE]) * length + exit_bytes + bytes([CLEAR_BYTE])
                            for length in (middle - 1, middle, middle + 1))
        beats = interleave([(8 * sweep + flow, text) for flow in range(8)], 8)

        requests = []
        if previous is None:
            first = rules
        else:
            # eight reads give the disabled tiles time to save their resident flows
            requests = [write(REG_CTRL, 0)] + [read(REG_STATUS)] * 8
            for state in range(NUM_STATES):
                if rules.state_words[state] != previous.state_words[state]:
                    requests.append(write(tile_cfg_address(TILE_BROADCAST, state), rules.state_words[state]))
            for counter in range(NUM_COUNTERS):
                if rules.counter_words[counter] != previous.counter_words[counter]:
                    requests.append(write(tile_cfg_address(TILE_BROADCAST, COUNTER_BASE + counter),
                                          rules.counter_words[counter]))
            requests.append(write(REG_CTRL, 0xFF))
        phases.append((requests, beats))
        previous = rules
    return first, phases


WALK_RESTART = 0x2F


def walk_byte(state, window):
    return 0x30 + state % (window + 1)


def window_rules(window):
    # every state takes all its predecessor bits, and the byte names the state's residue modulo W+1,
    # which is unique within the window, so each byte chooses the distance of one step
    bits = state_bits(window)
    rules = RuleSet(window)
    for state in range(NUM_STATES):
        if state == 0:
            rules.state_words[state] = bits["start"]
            rules.classes[state] = frozenset([WALK_RESTART])
        else:
            rules.state_words[state] = (1 << min(state, window)) - 1
            rules.classes[state] = frozenset([walk_byte(state, window)])
        if state % 8 == 7:
            rules.state_words[state] |= bits["accept"]
    return rules


def window_walks(window):
    # each walk goes from state 0 to 255 by the steps that reach the most (target, distance) pairs
    # not yet taken, until every pair has been taken once
    untaken = {(target, distance) for target in range(1, NUM_STATES) for distance in range(1, min(target, window) + 1)}
    walks = []
    while untaken:
        score = [None] * NUM_STATES
        source = [None] * NUM_STATES
        score[0] = 0
        for state in range(NUM_STATES):
            if score[state] is None:
                continue
            for distance in range(1, window + 1):
                target = state + distance
                if target >= NUM_STATES:
                    break
                gain = 1000 if (target, distance) in untaken else -1
                if score[target] is None or score[state] + gain > score[target]:
                    score[target] = score[state] + gain
                    source[target] = state
        path = [NUM_STATES - 1]
        while path[-1] != 0:
            path.append(source[path[-1]])
        path.reverse()
        walks.append(path)
        for state, target in zip(path, path[1:]):
            untaken.discard((target, target - state))
    return walks


def window_case(window):
    text = b"".join(bytes([WALK_RESTART] + [walk_byte(state, window) for state in path[1:]])
                    for path in window_walks(window))
    return window_rules(window), [([], interleave([(flow, text) for flow in range(8)], 8))]


HOP_RESTART = 0x3F


def hop_span(window):
    # a step reaches at most one predecessor and two epsilon distances above its state
    return 3 * window + 1


def hop_byte(state, window):
    return HOP_RESTART if state == 0 else 0x40 + state % hop_span(window)


def hop_links(window, config):
    # every state takes the same epsilon distance in one configuration, and a predecessor
    # distance that is neither it nor twice it, so that each state has one way in of each
    # kind and a two-hop step is never also a predecessor step
    hop = config + 1
    others = [distance for distance in range(1, window + 1) if distance not in (hop, 2 * hop)]
    pred = [others[state // 3 % len(others)] for state in range(NUM_STATES)]
    return hop, pred


def hop_rules(window, config, accepting):
    bits = state_bits(window)
    hop, pred = hop_links(window, config)
    rules = RuleSet(window)
    rules.state_words[0] = bits["self"] | 1 << (2 * window + 2)
    rules.classes[0] = frozenset([HOP_RESTART])
    for state in range(1, NUM_STATES):
        word = bits["self"] | (bits["accept"] if state in accepting else 0)
        if pred[state] <= state:
            word |= 1 << (pred[state] - 1)
        if hop <= state:
            word |= 1 << (window + hop - 1)
        rules.state_words[state] = word
        rules.classes[state] = frozenset([hop_byte(state, window)])
    return rules


def hop_steps(window, config):
    # each step goes from one active state to one state within the span above it, where the
    # byte admits exactly one state; a term is exercised by a step when the step loses its
    # target with that term alone stuck at 0
    hop, pred = hop_links(window, config)

    def source(state, distance):
        return state - distance if distance <= state else None

    def member(present, state, level, fault):
        if state is None:
            return False
        if level == 0:
            return (state == present and fault != ("self", state, 0)) or \
                (source(state, pred[state]) == present and fault != ("pred", state, pred[state]))
        before = source(state, hop)
        kind = "hop1" if level == 1 else "hop2"
        return member(present, state, level - 1, fault) or \
            (member(present, before, level - 1, fault) and fault != (kind, state, hop))

    steps = {}
    for present in range(NUM_STATES):
        for target in range(present, min(present + hop_span(window), NUM_STATES)):
            if not member(present, target, 2, None):
                continue
            chain = [target, source(target, hop)]
            chain.append(source(chain[1], hop) if chain[1] is not None else None)
            faults = [(kind, state, 0 if kind == "self" else pred[state] if kind == "pred" else hop)
                      for state in chain if state is not None for kind in ("self", "pred", "hop1", "hop2")]
            steps[present, target] = {fault for fault in faults if not member(present, target, 2, fault)}
    return steps


def hop_walks(window, config, taken):
    # each walk is the path from state 0 that exercises the most terms not yet taken, and
    # walks are added until one exercises nothing new
    steps = hop_steps(window, config)
    walks = []
    while True:
        score = [None] * NUM_STATES
        back = [None] * NUM_STATES
        score[0] = 0
        for state in range(NUM_STATES):
            if score[state] is None:
                continue
            dwell = len(steps.get((state, state), set()) - taken)
            for target in range(state + 1, min(state + hop_span(window), NUM_STATES)):
                if (state, target) not in steps:
                    continue
                gain = score[state] + 1000 * (dwell + len(steps[state, target] - taken)) - 1
                if score[target] is None or gain > score[target]:
                    score[target] = gain
                    back[target] = state
        end = max(range(NUM_STATES), key=lambda state: (score[state] is not None, score[state] or 0))
        path = [end]
        while path[-1] != 0:
            path.append(back[path[-1]])
        path.reverse()
        walk = []
        gained = set()
        for state, target in zip(path, path[1:] + [None]):
            dwell = steps.get((state, state), set()) - taken - gained
            if dwell:
                walk.append(state)
                gained |= dwell
            if target is not None:
                walk.append(target)
                gained |= steps[state, target] - taken
        if not gained:
            return walks
        taken |= gained
        walks.append(walk)


def hops_case(window):
    taken = set()
    phases = []
    first = None
    previous = None
    for config in range(window):
        # only the states that end walks accept, since a walk that loses its state never recovers
        walks = hop_walks(window, config, taken)
        rules = hop_rules(window, config, {walk[-1] for walk in walks})
        # state 0 is anchored, so every walk takes a flow of its own at offset 0
        packets = [(8 * index + copy, bytes([hop_byte(state, window) for state in [0] + walk]))
                   for index, walk in enumerate(walks) for copy in range(8)]
        requests = []
        if previous is None:
            first = rules
        else:
            requests = [write(REG_CTRL, 0)] + [read(REG_STATUS)] * 8
            for state in range(NUM_STATES):
                if rules.state_words[state] != previous.state_words[state]:
                    requests.append(write(tile_cfg_address(TILE_BROADCAST, state), rules.state_words[state]))
            requests.append(write(REG_CTRL, 0xFF))
        phases.append((requests, interleave(packets, 8)))
        previous = rules
    return first, phases


CASES = {
    "workload": workload_case,
    "throughput": throughput_case,
    "latency": latency_case,
    "idle": idle_case,
    "two_tiles": two_tiles_case,
    "backpressure": backpressure_case,
    "config": config_case,
    "directed_r2": directed_r2_case,
    "directed_r3": directed_r3_case,
    "directed_r14": directed_r14_case,
    "directed_r15": directed_r15_case,
    "directed_r16": directed_r16_case,
    "directed_r17": directed_r17_case,
    "counters": counters_case,
    "window": window_case,
    "hops": hops_case,
    "murphi_0": murphi_close_at_exchange,
    "murphi_1": murphi_reset_at_exchange,
    "murphi_2": murphi_reset_with_disable,
    "murphi_3": murphi_single_beat_at_disable,
}


# files

def ring_text(requests, statuses):
    lines = [f"{status:x}{header:08x}{data:08x}" for (header, data), status in zip(requests, statuses)]
    return "\n".join(lines + ["f" * 17]) + "\n"


def beats_text(beats):
    lines = []
    for flow, data, keep, last in beats:
        lines.append(f"{flow << 76 | int(last) << 72 | keep << 64 | data:022x}")
    return "\n".join(lines + ["f" * 22]) + "\n"


def results_text(results):
    return "\n".join([f"{result:09x}" for result in results] + ["f" * 9]) + "\n"


def case_phases(name, window):
    rules, phases = CASES[name](window)
    if name != "idle":
        phases = with_configuration(rules, phases)
    return phases


def trace_flow(name, flow, window):
    def show(traced, byte, context):
        if traced == flow:
            states = [state for state in range(256) if context.state >> state & 1]
            counts = " ".join(f"{count}" for count in context.counters)
            print(f"  offset {context.offset - 1:5d} byte {byte:02x} counters {counts} "
                  f"active {len(states)}: {states}")

    cluster = Cluster(window)
    cluster.trace = show
    for index, (requests, beats) in enumerate(case_phases(name, window)):
        print(f"{name} phase {index}")
        _, results = run_phase(cluster, requests, beats)
        for result in results:
            if result >> 24 == flow:
                print(f"  result {result:08x}")


def build(window):
    files = {}
    rows = []
    for name in CASES:
        phases = case_phases(name, window)
        cluster = Cluster(window)
        longest = 0
        for index, (requests, beats) in enumerate(phases):
            statuses, results = run_phase(cluster, requests, beats)
            files[f"{name}.{index}.ring.hex"] = ring_text(requests, statuses)
            files[f"{name}.{index}.beats.hex"] = beats_text(beats)
            files[f"{name}.{index}.results.hex"] = results_text(results)
            longest = max(longest, len(requests), len(beats), len(results))
        rows.append((name, len(phases), cluster.byte_count, cluster.packet_count, cluster.result_count,
                     cluster.active_sum / (256 * cluster.byte_count) if cluster.byte_count else None,
                     longest + 1))
    return files, rows


def figures_table(rows):
    header = ("Case", "Phases", "Bytes", "Packets", "Results", "Results per packet", "Active states",
              "Longest file")
    body = []
    for name, phases, count, packets, results, active, longest in rows:
        per_packet = f"{results / packets:.2f}" if packets else "none"
        fraction = f"{100 * active:.1f}%" if active is not None else "none"
        body.append((name, str(phases), str(count), str(packets), str(results), per_packet, fraction,
                     str(longest)))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output directory instead of writing")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--trace", nargs=2, metavar=("CASE", "FLOW"),
                        help="print the state after every byte of one flow of a case, then stop")
    arguments = parser.parse_args()

    window = read_window()
    if arguments.trace:
        trace_flow(arguments.trace[0], int(arguments.trace[1], 0), window)
        return 0

    files, rows = build(window)
    table = figures_table(rows)
    print(f"WINDOW = {window}")
    print(table, end="")

    # files of cases that this generator does not make are left alone
    stale = sorted(path.name for path in arguments.out.glob("*.hex")
                   if path.name.split(".")[0] in CASES and path.name not in files)
    if arguments.check:
        failures = [name for name, text in files.items()
                    if not (arguments.out / name).is_file() or (arguments.out / name).read_text() != text]
        failures += stale
        readme = arguments.out / "README.rst"
        if not readme.is_file() or table not in readme.read_text():
            failures.append("README.rst (figures table)")
        for name in failures:
            print(f"differs: {name}")
        print(f"{len(failures)} files differ" if failures else f"all {len(files)} files match")
        return 1 if failures else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in stale:
        (arguments.out / name).unlink()
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

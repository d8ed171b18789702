from dataclasses import dataclass

from nfa_model import (
    COUNTER_BASE,
    NUM_COUNTERS,
    NUM_STATES,
    REG_CLASS_DATA,
    REG_CLASS_ROW,
    REG_CTRL,
    TILE_BROADCAST,
    TileRules,
    ring_header,
    tile_cfg_address,
)

ALL_BYTES = frozenset(range(256))


class RuleError(Exception):
    pass


@dataclass
class Element:
    bytes: frozenset
    optional: bool = False
    repeat: bool = False
    count: tuple = None


def _escape(pattern, position):
    char = pattern[position]
    if char == "x":
        return int(pattern[position + 1:position + 3], 16), position + 3
    return ord(char), position + 1


def _parse_class(pattern, position):
    negate = pattern[position] == "^"
    if negate:
        position += 1
    members = set()
    previous = None
    while True:
        if position >= len(pattern):
            raise RuleError(f"unterminated class in {pattern!r}")
        char = pattern[position]
        if char == "]":
            position += 1
            break
        if char == "-" and previous is not None and pattern[position + 1] != "]":
            if pattern[position + 1] == "\\":
                last, position = _escape(pattern, position + 2)
            else:
                last, position = ord(pattern[position + 1]), position + 2
            members.update(range(previous, last + 1))
            previous = None
            continue
        if char == "\\":
            value, position = _escape(pattern, position + 1)
        else:
            value, position = ord(char), position + 1
        members.add(value)
        previous = value
    if negate:
        members = set(ALL_BYTES) - members
    return frozenset(members), position


def parse(pattern):
    """Parse the small pattern language into (anchored, elements)."""
    anchored = pattern.startswith("^")
    position = 1 if anchored else 0
    elements = []
    while position < len(pattern):
        char = pattern[position]
        if char == "[":
            members, position = _parse_class(pattern, position + 1)
        elif char == ".":
            members, position = ALL_BYTES, position + 1
        elif char == "\\":
            value, position = _escape(pattern, position + 1)
            members = frozenset([value])
        elif char in "?*+{":
            raise RuleError(f"quantifier without an element in {pattern!r}")
        else:
            members, position = frozenset([ord(char)]), position + 1
        element = Element(members)

        if position < len(pattern) and pattern[position] in "?*+{":
            quantifier = pattern[position]
            if quantifier == "{":
                close = pattern.index("}", position)
                bounds = pattern[position + 1:close].split(",")
                low = int(bounds[0])
                high = int(bounds[-1])
                position = close + 1
                if not 1 <= low <= high <= 255:
                    raise RuleError(f"unsupported count {{{low},{high}}} in {pattern!r}")
                if high > 1:
                    element.count = (low, high)
                    element.repeat = True
            else:
                element.optional = quantifier in "?*"
                element.repeat = quantifier in "*+"
                position += 1
        elements.append(element)
    if not elements:
        raise RuleError("empty pattern")
    return anchored, elements


class RuleSet:
    """Tile configuration words and class rows built from small patterns.

    Each element of a pattern takes one state. Consecutive elements are joined
    by a predecessor bit, an optional element passes its entry on by an epsilon
    hop, and a counted element x{n,m} uses its block's counter with the next
    element as the exit state.
    """

    def __init__(self, window):
        self.window = window
        self.state_words = [0] * NUM_STATES
        self.counter_words = [0] * NUM_COUNTERS
        self.classes = [frozenset()] * NUM_STATES
        self.used = set()
        self.rules = []

    def place(self, pattern, base, stride=1, accept=True):
        _, elements = parse(pattern)
        return self.add(pattern, [base + stride * index for index in range(len(elements))], accept)

    def add(self, pattern, states, accept=True):
        anchored, elements = parse(pattern)
        window = self.window
        if len(states) != len(elements):
            raise RuleError(f"{pattern!r} has {len(elements)} elements for {len(states)} states")
        for state in states:
            if not 0 <= state < NUM_STATES or state in self.used:
                raise RuleError(f"state {state} of {pattern!r} is out of range or taken")

        for index, (element, state) in enumerate(zip(elements, states)):
            word = 0
            self.classes[state] = element.bytes
            if element.repeat:
                word |= 1 << (2 * window)

            if index == 0:
                word |= 1 << (2 * window + (2 if anchored else 1))
            else:
                distance = state - states[index - 1]
                if not 1 <= distance <= window:
                    raise RuleError(f"{pattern!r}: distance {distance} from state {states[index - 1]}")
                before = elements[index - 1]
                if before.count is None:
                    word |= 1 << (distance - 1)
                if before.optional:
                    word |= 1 << (window + distance - 1)
                if index >= 3 and all(item.optional for item in elements[index - 3:index]):
                    raise RuleError(f"{pattern!r} needs more than two epsilon hops")

            if element.count is not None:
                if index + 1 == len(elements):
                    raise RuleError(f"{pattern!r} ends in a counted element")
                block = state // 16
                exit_state = states[index + 1]
                if element.optional or exit_state // 16 != block:
                    raise RuleError(f"{pattern!r}: counter exit leaves block {block}")
                if self.counter_words[block]:
                    raise RuleError(f"{pattern!r}: counter {block} is taken")
                low, high = element.count
                self.counter_words[block] = (
                    low | high << 8 | (state % 16) << 16 | (exit_state % 16) << 20 | 1 << 24)

            self.state_words[state] = word

        if accept:
            for index in range(len(elements) - 1, -1, -1):
                self.state_words[states[index]] |= 1 << (2 * window + 3)
                if not elements[index].optional:
                    break
        self.used.update(states)
        self.rules.append((pattern, list(states)))
        return list(states)

    def class_row(self, byte):
        row = 0
        for state, members in enumerate(self.classes):
            if byte in members:
                row |= 1 << state
        return row

    def rows(self, byte_values):
        return {byte: self.class_row(byte) for byte in byte_values}

    def tile_rules(self):
        return TileRules(self.state_words, self.counter_words, self.window)

    def requests(self, byte_values, enable=0xFF):
        """Ring requests that load this rule set into every tile and enable tiles."""
        requests = []
        for state, word in enumerate(self.state_words):
            requests.append((ring_header(tile_cfg_address(TILE_BROADCAST, state), True), word))
        for index, word in enumerate(self.counter_words):
            address = tile_cfg_address(TILE_BROADCAST, COUNTER_BASE + index)
            requests.append((ring_header(address, True), word))
        for byte in sorted(byte_values):
            requests.append((ring_header(REG_CLASS_ROW, True), byte << 8 | TILE_BROADCAST))
            row = self.class_row(byte)
            for index in range(8):
                requests.append((ring_header(REG_CLASS_DATA + index, True), row >> (32 * index) & 0xFFFFFFFF))
        requests.append((ring_header(REG_CTRL, True), enable))
        return requests

import re
from dataclasses import dataclass, field
from pathlib import Path

NUM_TILES = 8
NUM_STATES = 256
NUM_COUNTERS = 16
NUM_FLOWS = 256
STATE_MASK = (1 << NUM_STATES) - 1
OFFSET_MASK = 0xFFFFFFFF

REG_CTRL = 0x0000
REG_STATUS = 0x0001
REG_FLOW_RESET = 0x0002
REG_BIST = 0x0003
REG_CLASS_ROW = 0x0004
REG_CLASS_DATA = 0x0010
REG_TILE_CFG = 0x8000
TILE_CFG_STRIDE = 0x800
TILE_BROADCAST = 8
COUNTER_BASE = 0x100

STATUS_OK = 0
STATUS_REJECTED = 1
STATUS_UNKNOWN = 2

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "nfa_pkg.sv"


class ModelError(Exception):
    pass


class StreamRuleError(ModelError):
    pass


def read_window(path=PACKAGE_PATH):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"no WINDOW localparam in {path}")
    window = int(match.group(1))
    if not 1 <= window <= 16:
        raise ModelError(f"WINDOW {window} out of range")
    return window


def state_word_mask(state, window):
    # predecessor and epsilon bits whose source lies below state 0 are not stored
    reach = min(state, window)
    low = (1 << reach) - 1
    return low | (low << window) | (0xF << (2 * window))


def counter_word_mask():
    return (1 << 25) - 1


@dataclass
class Counter:
    index: int
    low: int
    high: int
    count_state: int
    exit_state: int


class TileRules:
    """Configuration words of one tile, decoded into bit masks over the states."""

    def __init__(self, state_words, counter_words, window):
        self.window = window
        self.pred = [0] * (window + 1)
        self.eps = [0] * (window + 1)
        self.self_loop = 0
        self.start = 0
        self.anchor = 0
        self.accept = 0

        for state, word in enumerate(state_words):
            word &= state_word_mask(state, window)
            bit = 1 << state
            for distance in range(1, window + 1):
                if word >> (distance - 1) & 1:
                    self.pred[distance] |= bit
                if word >> (window + distance - 1) & 1:
                    self.eps[distance] |= bit
            if word >> (2 * window) & 1:
                self.self_loop |= bit
            if word >> (2 * window + 1) & 1:
                self.start |= bit
            if word >> (2 * window + 2) & 1:
                self.anchor |= bit
            if word >> (2 * window + 3) & 1:
                self.accept |= bit

        self.counters = []
        for index, word in enumerate(counter_words):
            if not word >> 24 & 1:
                continue
            self.counters.append(Counter(
                index=index,
                low=word & 0xFF,
                high=word >> 8 & 0xFF,
                count_state=16 * index + (word >> 16 & 0xF),
                exit_state=16 * index + (word >> 20 & 0xF),
            ))


@dataclass
class Context:
    state: int = 0
    counters: list = field(default_factory=lambda: [0] * NUM_COUNTERS)
    offset: int = 0


def step(rules, context, class_row, flow):
    """Advance one flow's context by one byte; return the result word or None."""
    active = context.state
    counts = context.counters
    window = rules.window

    # counter limits and exits, from the present state
    self_ok = rules.self_loop
    exits = 0
    for counter in rules.counters:
        count = counts[counter.index]
        if not count < counter.high:
            self_ok &= ~(1 << counter.count_state)
        if active >> counter.count_state & 1 and count >= counter.low:
            exits |= 1 << counter.exit_state

    # entry, then two epsilon hops
    hop0 = (active & self_ok) | rules.start | exits
    if context.offset == 0:
        hop0 |= rules.anchor
    for distance in range(1, window + 1):
        hop0 |= (active << distance) & rules.pred[distance]
    hop0 &= STATE_MASK
    hop1 = hop0
    for distance in range(1, window + 1):
        hop1 |= (hop0 << distance) & rules.eps[distance]
    hop1 &= STATE_MASK
    hop2 = hop1
    for distance in range(1, window + 1):
        hop2 |= (hop1 << distance) & rules.eps[distance]
    hop2 &= STATE_MASK
    following = class_row & hop2

    # counter update
    new_counts = [0] * NUM_COUNTERS
    for counter in rules.counters:
        state = counter.count_state
        if following >> state & 1:
            if active >> state & 1:
                new_counts[counter.index] = min(counts[counter.index] + 1, counter.high)
            else:
                new_counts[counter.index] = 1

    # accept reduction
    result = None
    accepting = following & rules.accept
    if accepting:
        match_id = (accepting & -accepting).bit_length() - 1
        multiple = 1 if accepting & (accepting - 1) else 0
        result = (flow << 24) | (match_id << 16) | (multiple << 15) | (context.offset & 0x7FFF)

    context.state = following
    context.counters = new_counts
    context.offset = (context.offset + 1) & OFFSET_MASK
    return result


def run_bytes(rules, rows, data, flow=0, context=None):
    """Run a byte string on one context; rows maps byte value to class row."""
    if context is None:
        context = Context()
    results = []
    for byte in data:
        result = step(rules, context, rows.get(byte, 0), flow)
        if result is not None:
            results.append(result)
    return results, context


def ring_header(address, write):
    return (1 << 26 if write else 0) | (address & 0xFFFF)


def tile_cfg_address(tile, word):
    return REG_TILE_CFG + TILE_CFG_STRIDE * tile + word


class Cluster:
    """Cluster seen at its ports: ring requests, stream beats and results per flow.

    Results do not depend on the tile that runs a flow, so the model keeps one
    context per flow and no binding table. Every tile must hold the same rule
    set, which is checked whenever traffic runs.
    """

    def __init__(self, window=None):
        self.window = read_window() if window is None else window
        self.state_words = [[None] * NUM_STATES for _ in range(NUM_TILES)]
        self.counter_words = [[None] * NUM_COUNTERS for _ in range(NUM_TILES)]
        self.class_rows = [dict() for _ in range(NUM_TILES)]
        self.class_buffer = [None] * 8
        self.class_select = 0
        self.ctrl = 0
        self.rules_changed = False
        self.contexts = {}
        self.open_flows = set()
        self.rules = None
        self.trace = None

        self.byte_count = 0
        self.active_sum = 0
        self.result_count = 0
        self.packet_count = 0

    # ring requests

    def drained(self):
        # every tile is taken as drained while all are disabled between phases
        return self.ctrl == 0

    def request(self, header, data):
        if header >> 31 & 1 or header >> 27 & 0xF:
            raise ModelError(f"not a request for this node: {header:08x}")
        write = bool(header >> 26 & 1)
        address = header & 0xFFFF
        data &= 0xFFFFFFFF

        if address == REG_CTRL:
            if write:
                enable = data & 0xFF
                if enable and self.rules_changed:
                    self.contexts.clear()
                    self.rules_changed = False
                self.ctrl = enable
            return STATUS_OK
        if address == REG_STATUS:
            return STATUS_OK
        if address == REG_FLOW_RESET:
            if write:
                flow = data & 0xFF
                if flow in self.open_flows:
                    raise StreamRuleError(f"flow reset of flow {flow} with an open packet")
                self.contexts.pop(flow, None)
            return STATUS_OK
        if address == REG_BIST:
            if write and data & 1:
                if not self.drained():
                    return STATUS_REJECTED
                for rows in self.class_rows:
                    rows.clear()
                self.rules_changed = True
                self.rules = None
            return STATUS_OK
        if address == REG_CLASS_ROW:
            if write:
                if (data & 0xF) > TILE_BROADCAST:
                    raise ModelError(f"class row tile select {data & 0xF} is not specified")
                self.class_select = data & 0xFF0F
            return STATUS_OK
        if REG_CLASS_DATA <= address < REG_CLASS_DATA + 8:
            word = address - REG_CLASS_DATA
            if not write:
                return STATUS_OK
            if word < 7:
                self.class_buffer[word] = data
                return STATUS_OK
            if not self.drained():
                return STATUS_REJECTED
            self.class_buffer[7] = data
            if None in self.class_buffer:
                raise ModelError("class row written with words that were never set")
            row = 0
            for index, value in enumerate(self.class_buffer):
                row |= value << (32 * index)
            byte = self.class_select >> 8 & 0xFF
            for tile in self._tiles(self.class_select & 0xF):
                self.class_rows[tile][byte] = row
            self.rules_changed = True
            self.rules = None
            return STATUS_OK
        if REG_TILE_CFG <= address < REG_TILE_CFG + TILE_CFG_STRIDE * (TILE_BROADCAST + 1):
            tile = (address - REG_TILE_CFG) // TILE_CFG_STRIDE
            word = (address - REG_TILE_CFG) % TILE_CFG_STRIDE
            if not write:
                return STATUS_UNKNOWN if tile == TILE_BROADCAST else STATUS_OK
            if not self.drained():
                return STATUS_REJECTED
            for target in self._tiles(tile):
                if word < NUM_STATES:
                    self.state_words[target][word] = data & state_word_mask(word, self.window)
                elif COUNTER_BASE <= word < COUNTER_BASE + NUM_COUNTERS:
                    self.counter_words[target][word - COUNTER_BASE] = data & counter_word_mask()
            self.rules_changed = True
            self.rules = None
            return STATUS_OK
        return STATUS_UNKNOWN

    @staticmethod
    def _tiles(select):
        return range(NUM_TILES) if select == TILE_BROADCAST else [select]

    # stream

    def _enabled_tiles(self):
        return [tile for tile in range(NUM_TILES) if self.ctrl >> tile & 1]

    def _compile(self):
        tiles = self._enabled_tiles()
        reference = tiles[0]
        for tile in tiles:
            if None in self.state_words[tile] or None in self.counter_words[tile]:
                raise ModelError(f"tile {tile} runs traffic with configuration words never written")
            if (self.state_words[tile] != self.state_words[reference]
                    or self.counter_words[tile] != self.counter_words[reference]):
                raise ModelError("tiles hold different rule sets, so results would depend on the tile")
        self.rules = TileRules(self.state_words[reference], self.counter_words[reference], self.window)

    def _class_row(self, byte):
        rows = [self.class_rows[tile].get(byte) for tile in self._enabled_tiles()]
        if rows[0] is None or any(row != rows[0] for row in rows):
            raise ModelError(f"class row of byte {byte:#04x} not written to every enabled tile")
        return rows[0]

    def beat(self, flow, data, keep, last):
        """Offer one beat; return its results in byte order."""
        if not 0 <= flow < NUM_FLOWS:
            raise StreamRuleError(f"flow {flow} out of range")
        count = (keep & 0xFF).bit_length()
        if keep == 0 or keep != (1 << count) - 1:
            raise StreamRuleError(f"tkeep {keep:02x} is not contiguous from lane 0")
        enabled = len(self._enabled_tiles())
        if flow not in self.open_flows:
            if len(self.open_flows) + 1 > enabled:
                raise StreamRuleError(
                    f"flow {flow} opens packet {len(self.open_flows) + 1} with {enabled} tiles enabled")
            self.open_flows.add(flow)
            self.packet_count += 1
        if self.rules is None:
            self._compile()

        context = self.contexts.setdefault(flow, Context())
        results = []
        for lane in range(count):
            byte = data >> (8 * lane) & 0xFF
            result = step(self.rules, context, self._class_row(byte), flow)
            self.byte_count += 1
            self.active_sum += bin(context.state).count("1")
            if self.trace is not None:
                self.trace(flow, byte, context)
            if result is not None:
                results.append(result)
        self.result_count += len(results)

        if last:
            self.open_flows.discard(flow)
        return results

    def end_phase(self):
        if self.open_flows:
            raise StreamRuleError(f"phase ends with open packets of flows {sorted(self.open_flows)}")


def run_phase(cluster, requests, beats):
    """Run one phase; return the ring statuses and the results grouped by flow."""
    statuses = [cluster.request(header, data) for header, data in requests]
    by_flow = {}
    for flow, data, keep, last in beats:
        for result in cluster.beat(flow, data, keep, last):
            by_flow.setdefault(flow, []).append(result)
    cluster.end_phase()
    results = [result for flow in sorted(by_flow) for result in by_flow[flow]]
    return statuses, results

#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# RESULT STATUS
FOUND = 0
NOT_FOUND = 1
LIST = 2
CHECK = 3
WINDOW = 4
HOPS = 5
TIMEOUT = 6
STATUS_NAMES = ("FOUND", "NOT_FOUND", "LIST", "CHECK", "WINDOW", "HOPS", "TIMEOUT")

# LIST AND READ KINDS
SKIP_LIST = 0
CHAIN = 1
PREDECESSOR = "predecessor"
STEP = "step"
FIRST = "first"

# SIZES
POINTER_COUNT = 12
TOWER_SLOTS = 4
NODE_ALIGN = 128
ADDRESS_MASK = (1 << 48) - 1
KEY_MASK = (1 << 128) - 1
BEAT_BYTES = 64
DEFAULT_HOP_LIMIT = 256
DEFAULT_RETRY_LIMIT = 3
DEFAULT_READ_TIMEOUT = 4096
CONTEXTS = 256
DEFAULT_NUM_WINDOWS = 8
DEFAULT_CASES = Path(__file__).resolve().parents[1] / "tests" / "cases" / "lists.txt"


# CRC-32C

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def beat_crc(beat):
    return crc32c(beat.to_bytes(BEAT_BYTES, "little")[4:])


def seal(beat):
    beat &= ~0xFFFFFFFF
    return beat | beat_crc(beat)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# NODES

@dataclass
class Node:
    key: int
    value: int
    level_count: int
    pointers: list
    version: int = 1
    own_address: int = None    # None: the address the node is stored at

    def __post_init__(self):
        if len(self.pointers) != POINTER_COUNT:
            raise ValueError("a node has 12 pointers")


@dataclass
class NodeView:
    key: int
    value: int
    level_count: int
    pointers: list
    own_address: int

    def pointer(self, level):
        if level < 0 or level >= min(self.level_count, POINTER_COUNT):
            return 0
        return self.pointers[level]


def pointer_low(index):
    if index < 5:
        return 256 + 48 * index
    return 128 + 48 * (index - 5)


def encode_node(node, address):
    own = address if node.own_address is None else node.own_address
    beat0 = (node.version & 0xFFFFFFFF) << 32
    beat0 |= (node.level_count & 0xF) << 68
    beat0 |= (node.key & KEY_MASK) << 80
    beat0 |= (node.value & ADDRESS_MASK) << 208
    beat1 = (node.version & 0xFFFFFFFF) << 32
    beat1 |= 1 << 64
    beat1 |= (own & ADDRESS_MASK) << 80
    for index, pointer in enumerate(node.pointers):
        shifted = (pointer & ADDRESS_MASK) << pointer_low(index)
        if index < 5:
            beat0 |= shifted
        else:
            beat1 |= shifted
    return seal(beat0), seal(beat1)


def decode_node(beat0, beat1):
    pointers = []
    for index in range(POINTER_COUNT):
        beat = beat0 if index < 5 else beat1
        pointers.append(bits(beat, pointer_low(index), 48))
    return NodeView(
        key=bits(beat0, 80, 128),
        value=bits(beat0, 208, 48),
        level_count=bits(beat0, 68, 4),
        pointers=pointers,
        own_address=bits(beat1, 80, 48),
    )


# MEMORY AND FABRIC

# A beat of None was lost in the fabric, and a lost response brings neither.
@dataclass
class Response:
    beats: list
    errors: list = field(default_factory=lambda: [False, False])
    tags: list = field(default_factory=lambda: [0, 0])
    lost: bool = False


# A writer(index, address, memory) hook may change the image before read number index is
# served, and a fault(index, address, response) hook may change its transfers after.
class Memory:
    def __init__(self):
        self.nodes = {}
        self.reads = []
        self.writer = None
        self.fault = None

    def read(self, address, tag):
        index = len(self.reads)
        self.reads.append(address)
        if self.writer is not None:
            self.writer(index, address, self)
        node = self.nodes.get(address)

        # unread data
        if node is None:
            response = Response([0, 0], [True, True], [tag, tag])
        else:
            response = Response(list(encode_node(node, address)), [False, False], [tag, tag])

        if self.fault is not None:
            self.fault(index, address, response)
        return response


# RESPONSE PAIRING

@dataclass
class Transfer:
    beat: int
    tag: int
    err: bool = False
    drain: bool = False


def trusted(transfer):
    return not transfer.err and bits(transfer.beat, 0, 32) == beat_crc(transfer.beat)


# Outcomes are ("pair", first, second) and ("closed", first); a pair or closed
# transfer whose first transfer came in the drain is dropped by the caller.
class ResponsePairing:
    def __init__(self):
        self.first = None

    def take(self, transfer):
        outcomes = []
        beat_number = bits(transfer.beat, 64, 1)
        if self.first is not None:
            if not (trusted(transfer) and beat_number == 0):
                outcomes.append(("pair", self.first, transfer))
                self.first = None
                return outcomes
            outcomes.append(("closed", self.first))
        self.first = transfer

        # a trusted beat 1 never begins a pair
        if trusted(transfer) and beat_number == 1:
            outcomes.append(("closed", transfer))
            self.first = None
        return outcomes

    def drain_over(self):
        if self.first is not None and self.first.drain:
            first, self.first = self.first, None
            return [("closed", first)]
        return []

    def reset(self):
        self.first = None


# CONFIGURATION

@dataclass
class Window:
    base: int
    last: int
    enabled: bool = True

    def holds(self, address):
        line = (address & ADDRESS_MASK) >> 7
        return self.enabled and self.base >> 7 <= line <= self.last >> 7


@dataclass
class TowerEntry:
    kind: int
    level_count: int
    head: int
    slots: list    # (key, pointer) for slots 0 to 3, slot j on level level_count - 1 - j


@dataclass
class Result:
    status: int
    value: int
    hops: int
    reads: list = field(default_factory=list, compare=False)

    def __str__(self):
        return f"{STATUS_NAMES[self.status]} value {self.value:x} hops {self.hops}"


# ENGINE

class Engine:
    def __init__(self, memory=None, num_windows=DEFAULT_NUM_WINDOWS):
        self.memory = Memory() if memory is None else memory
        self.windows = [Window(0, 0, False) for _ in range(num_windows)]
        self.hop_limit = DEFAULT_HOP_LIMIT
        self.retry_limit = DEFAULT_RETRY_LIMIT
        self.towers = {}    # list number to entry; a list without an entry is not valid

    def address_allowed(self, address):
        if address % NODE_ALIGN != 0:
            return False
        return any(window.holds(address) for window in self.windows)

    def check(self, response, kind, x):
        # a lone transfer is closed alone, as a node that fails
        if None in response.beats:
            return None
        if any(response.errors):
            return None
        if response.tags[1] != response.tags[0]:
            return None
        for number, beat in enumerate(response.beats):
            if bits(beat, 0, 32) != beat_crc(beat):
                return None
            if bits(beat, 64, 1) != number:
                return None
        if bits(response.beats[0], 32, 32) != bits(response.beats[1], 32, 32):
            return None
        node = decode_node(*response.beats)

        # x is kept as address bits [47:7]
        if kind in (PREDECESSOR, FIRST) and node.own_address >> 7 != x >> 7:
            return None
        return node

    def start(self, entry, key):
        if entry.kind == CHAIN:
            if entry.head == 0:
                return None
            return FIRST, entry.head, 0, entry.head

        used = entry.slots[:min(entry.level_count, TOWER_SLOTS)]
        if entry.slots[0][1] == 0:
            return None
        for slot, (slot_key, pointer) in enumerate(used):
            if pointer != 0 and slot_key == key:
                return STEP, entry.head, entry.level_count - 1 - slot, pointer
        for slot, (slot_key, pointer) in enumerate(used):
            if pointer != 0 and slot_key < key:
                return PREDECESSOR, pointer, entry.level_count - 1 - slot, pointer
        if entry.level_count <= TOWER_SLOTS:
            return None
        return PREDECESSOR, entry.head, entry.level_count - 1 - TOWER_SLOTS, entry.head

    def lookup(self, list_number, key, tag=0):
        entry = self.towers.get(list_number)
        if entry is None:
            return Result(LIST, 0, 0)
        begin = self.start(entry, key)
        if begin is None:
            return Result(NOT_FOUND, 0, 0)
        kind, x, level, address = begin

        hops = 0
        retry = 0
        reads = []
        while True:

            # bounds
            if not self.address_allowed(address):
                return Result(WINDOW, 0, hops, reads)
            if hops >= self.hop_limit:
                return Result(HOPS, 0, hops, reads)

            hops += 1
            reads.append((kind, address))
            response = self.memory.read(address, tag)

            # never answered: the time-out ends the lookup without a re-read
            if response.lost:
                return Result(TIMEOUT, 0, hops, reads)
            node = self.check(response, kind, x)

            # failed check
            if node is None:
                # a limit of 0 acts as 1
                retry += 1
                if retry >= self.retry_limit:
                    return Result(CHECK, 0, hops, reads)
                if kind == STEP:
                    kind = PREDECESSOR
                    address = x
                continue

            # predecessor read
            if kind == PREDECESSOR:
                while level >= 0 and node.pointer(level) == 0:
                    level -= 1
                if level < 0:
                    return Result(NOT_FOUND, 0, hops, reads)
                kind = STEP
                address = node.pointer(level)
                continue

            # step or first read
            if node.key == key:
                return Result(FOUND, node.value, hops, reads)
            if entry.kind == CHAIN or node.key < key:
                x = node.own_address & ~(NODE_ALIGN - 1)
                retry = 0
                while level >= 0 and node.pointer(level) == 0:
                    level -= 1
                if level < 0:
                    return Result(NOT_FOUND, 0, hops, reads)
                kind = STEP
                address = node.pointer(level)
                continue
            if level == 0:
                return Result(NOT_FOUND, 0, hops, reads)
            level -= 1
            retry = 0
            kind = PREDECESSOR
            address = x


# READ TIME-OUT
# The sweep, each context's time-out state, the offer and the open pair's
# age, one clk cycle at a time, as margam-te interface, Read time-outs states
# them at the ports.

IDLE = "idle"
AWAIT_NEW = "awaited, new"
AWAIT_OLD = "awaited, old"
TIMED_OUT = "timed out"
HANDOVER_CYCLES = 6    # visit to result queue with no other traffic


def step_cycles(read_timeout):
    if read_timeout == 0:
        return 1
    return ((read_timeout - 1) >> 8) + 1


def sweep_cycles(read_timeout):
    return CONTEXTS * step_cycles(read_timeout)


# Counted cycles from a read that is never answered to its time-out, and to
# the visit that hands it over, each as (low, high]: one sweep is added for
# each visit that found the offer full.
def timeout_bounds(read_timeout, full_visits=0):
    period = sweep_cycles(read_timeout)
    late = full_visits * period
    return (period, 2 * period), (2 * period + late, 3 * period + late)


# The tags that answer the visited read: a transfer marked beat 0 at the
# port or in the response buffer, whatever its CRC, and the pending clear.
def answering_tags(port=None, buffer=(), pending=None):
    tags = {transfer.tag for transfer in (port, *buffer) if transfer is not None and bits(transfer.beat, 64, 1) == 0}
    if pending is not None:
        tags.add(pending)
    return tags


@dataclass
class Visit:
    context: int = None
    wrap: bool = False
    timed_out: list = field(default_factory=list)
    handed_over: int = None
    offer_full: int = None
    taken: int = None
    pair_closed: bool = False


class ReadTimer:
    def __init__(self, read_timeout=DEFAULT_READ_TIMEOUT, contexts=CONTEXTS):
        self.read_timeout = read_timeout    # the register; the core loads it at a wrap
        self.contexts = contexts
        self.reset()

    def reset(self):
        self.state = [IDLE] * self.contexts
        self.pointer = 0
        self._load()
        self.count = self.step - 1
        self.offer = None
        self.pair_open = False
        self.pair_aged = False
        self.pair_drain = False

    def _load(self):
        self.in_force = self.read_timeout
        self.step = step_cycles(self.in_force)
        self.moving = self.in_force != 0

    def awaited(self, tag):
        return self.state[tag] in (AWAIT_NEW, AWAIT_OLD)

    def begin_pair(self, drain=False):
        self.pair_open = True
        self.pair_aged = False
        self.pair_drain = drain

    def end_pair(self):
        self.pair_open = False

    # One cycle. `answered` holds the tags that the answered compare sees
    # (answering_tags), `clears` the tags whose pending clear lands in this
    # cycle, which the compare sees too, `read` the tag of a read taken, and
    # `take` whether staging may take a full offer. `buffer_busy` keeps an
    # aged pair from closing.
    def cycle(self, counted=True, answered=(), clears=(), read=None, take=True, buffer_busy=False):
        result = Visit()
        full = self.offer is not None
        state = list(self.state)
        loaded = None
        if counted and self.count > 0:
            self.count -= 1
        elif counted:
            loaded = self._visit(result, state, set(answered) | set(clears), full, buffer_busy)
        for tag in clears:
            state[tag] = IDLE
        if read is not None:
            state[read] = AWAIT_NEW
        self.state = state
        if full and take:
            result.taken = self.offer
            self.offer = None
        if loaded is not None:
            self.offer = loaded
        return result

    def _visit(self, result, state, answered, full, buffer_busy):
        context = self.pointer
        result.context = context
        loaded = None
        if state[context] == AWAIT_NEW and self.moving:
            state[context] = AWAIT_OLD
        elif state[context] == AWAIT_OLD and self.moving and context not in answered:
            state[context] = TIMED_OUT
            result.timed_out.append(context)
        elif state[context] == TIMED_OUT and full:
            result.offer_full = context
        elif state[context] == TIMED_OUT:
            state[context] = IDLE
            result.handed_over = context
            loaded = context
        if context == self.contexts - 1:
            result.wrap = True
            if self.moving and self.pair_open and not self.pair_drain:
                if self.pair_aged and not buffer_busy:
                    self.pair_open = False
                    result.pair_closed = True
                else:
                    self.pair_aged = True
            self._load()
            self.pointer = 0
        else:
            self.pointer = context + 1
        self.count = self.step - 1
        return loaded


# CASE FILE

@dataclass
class Lookup:
    tag: int
    list_number: int
    key: int
    status: int = None
    value: int = None
    hops: int = None


@dataclass
class Cases:
    hop_limit: int = DEFAULT_HOP_LIMIT
    retry_limit: int = DEFAULT_RETRY_LIMIT
    windows: dict = field(default_factory=dict)
    lists: dict = field(default_factory=dict)
    nodes: dict = field(default_factory=dict)
    lookups: list = field(default_factory=list)

    def engine(self, num_windows=DEFAULT_NUM_WINDOWS):
        engine = Engine(num_windows=num_windows)
        engine.hop_limit = self.hop_limit
        engine.retry_limit = self.retry_limit
        for index, window in self.windows.items():
            engine.windows[index] = Window(window.base, window.last, True)
        engine.towers = dict(self.lists)
        engine.memory.nodes = dict(self.nodes)
        return engine


FIELD_COUNTS = {"limits": 2, "window": 3, "list": 12, "node": 16, "lookup": 6}


def read_cases(path):
    cases = Cases()
    tags = set()
    seen_other = False
    seen_limits = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword not in FIELD_COUNTS:
                raise ValueError(f"{where}: unknown line '{keyword}'")
            if len(words) != FIELD_COUNTS[keyword] + 1:
                raise ValueError(f"{where}: '{keyword}' takes {FIELD_COUNTS[keyword]} fields")

            # limits, decimal, before all else
            if keyword == "limits":
                if seen_limits or seen_other:
                    raise ValueError(f"{where}: limits must come once, at the top")
                seen_limits = True
                cases.hop_limit = int(words[1], 10)
                cases.retry_limit = int(words[2], 10)
                continue
            seen_other = True

            if keyword == "window":
                index, base, last = (int(word, 16) for word in words[1:])
                cases.windows[index] = Window(base, last)
            elif keyword == "list":
                values = [int(word, 16) for word in words[1:]]
                slots = [tuple(values[4 + 2 * slot:6 + 2 * slot]) for slot in range(TOWER_SLOTS)]
                cases.lists[values[0]] = TowerEntry(values[1], values[2], values[3], slots)
            elif keyword == "node":
                values = [int(word, 16) for word in words[1:]]
                if values[0] % NODE_ALIGN != 0:
                    raise ValueError(f"{where}: node address not a multiple of 128")
                cases.nodes[values[0]] = Node(values[1], values[2], values[3], values[4:])
            else:
                tag, list_number, key = (int(word, 16) for word in words[1:4])
                if tag in tags:
                    raise ValueError(f"{where}: tag {tag:x} used twice")
                tags.add(tag)
                cases.lookups.append(Lookup(tag, list_number, key, int(words[4], 10),
                                            int(words[5], 16), int(words[6], 10)))
    return cases


def run_cases(cases, num_windows=DEFAULT_NUM_WINDOWS):
    engine = cases.engine(num_windows)
    outcomes = []
    for lookup in cases.lookups:
        result = engine.lookup(lookup.list_number, lookup.key, lookup.tag)
        expected = Result(lookup.status, lookup.value, lookup.hops)
        outcomes.append((lookup, result, expected))
    return outcomes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the directed lookups through the model.")
    parser.add_argument("cases", nargs="?", default=str(DEFAULT_CASES))
    parser.add_argument("--windows", type=int, default=DEFAULT_NUM_WINDOWS,
                        help="NUM_WINDOWS, 4 to 16")
    parser.add_argument("--quiet", action="store_true", help="print mismatches only")
    options = parser.parse_args(argv)

    outcomes = run_cases(read_cases(options.cases), options.windows)
    failed = 0
    for lookup, result, expected in outcomes:
        good = result == expected
        failed += not good
        if good and options.quiet:
            continue
        line = f"tag {lookup.tag:02x} list {lookup.list_number:02x} key {lookup.key:x}: {result}"
        print(("ok   " + line) if good else f"FAIL {line}, expected {expected}")
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed or not outcomes else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import margam_model as model  # noqa: E402

OUTPUT = Path(__file__).resolve().parent / "lists.txt"
HOP_LIMIT = 64
RETRY_LIMIT = 3
MASK64 = (1 << 64) - 1
LINE = model.NODE_ALIGN

# WINDOWS
LOW_WINDOW = (0, 0x0000_0010_0000, 0x0000_001F_FF80)
HIGH_WINDOW = (1, 0xFEDC_BA90_0000, 0xFEDC_BA9F_FF80)
SMALL_WINDOW = (2, 0x0000_0040_0000, 0x0000_0040_0F80)
OUTSIDE = 0x0000_0030_0000
REGION = 0x4000

# unused tower slots hold a key below every search key and an unaligned pointer
UNUSED_SLOT = (1, OUTSIDE + 0x40)


def mix(*values):
    state = 0x9E3779B97F4A7C15
    for value in values:
        state = ((state ^ value) * 0xBF58476D1CE4E5B9) & MASK64
        state ^= state >> 31
    return state


@dataclass
class Section:
    title: str
    lists: list = field(default_factory=list)
    nodes: list = field(default_factory=list)
    lookups: list = field(default_factory=list)


@dataclass
class Expect:
    status: int
    value: int = None
    hops: int = None


class Builder:
    def __init__(self):
        self.cases = model.Cases(hop_limit=HOP_LIMIT, retry_limit=RETRY_LIMIT)
        self.sections = []
        self.expects = []

    def section(self, title):
        self.sections.append(Section(title))

    def window(self, index, base, last):
        self.cases.windows[index] = model.Window(base, last)

    def node(self, address, key, value, level_count, pointers=()):
        assert address % LINE == 0 and address not in self.cases.nodes
        padded = list(pointers) + [0] * (model.POINTER_COUNT - len(pointers))
        self.cases.nodes[address] = model.Node(key, value, level_count, padded)
        self.sections[-1].nodes.append(address)

    def tower(self, list_number, kind, level_count, head, slots=()):
        padded = list(slots) + [UNUSED_SLOT] * (model.TOWER_SLOTS - len(slots))
        self.cases.lists[list_number] = model.TowerEntry(kind, level_count, head, padded)
        self.sections[-1].lists.append(list_number)

    def lookup(self, list_number, key, expect):
        tag = (len(self.expects) * 167 + 13) & 0xFF
        lookup = model.Lookup(tag, list_number, key)
        self.cases.lookups.append(lookup)
        self.sections[-1].lookups.append(lookup)
        self.expects.append(expect)

    # SKIP LISTS

    def skip_list(self, list_number, levels, count, window, region):
        base = window[1] + region * REGION
        order = sorted(range(count + 1), key=lambda slot: mix(list_number, slot, 3))
        head = base + order[0] * LINE
        addresses = [base + slot * LINE for slot in order[1:]]
        step = (1 << 128) // (count + 2)
        keys = [(index + 1) * step + (mix(list_number, index, 5) >> 4) for index in range(count)]
        values = [0xC000_0000_0000 | list_number << 16 | index + 1 for index in range(count)]

        # heights from the trailing zeros of the position, spread over the levels
        top = max(1, count.bit_length() - 1)
        heights = []
        for index in range(count):
            zeros = ((index + 1) & -(index + 1)).bit_length() - 1
            height = 1 + int(zeros * (levels - 1) / top + 0.5)
            if 0 < zeros < top and mix(list_number, index, 7) & 1:
                height -= 1
            heights.append(max(1, min(levels, height)))

        def next_on(level, after):
            for index in range(after + 1, count):
                if heights[index] > level:
                    return index
            return None

        def pointers(after, height):
            result = []
            for level in range(height):
                index = next_on(level, after)
                result.append(0 if index is None else addresses[index])
            return result

        head_pointers = pointers(-1, levels)
        slots = []
        for slot in range(min(levels, model.TOWER_SLOTS)):
            level = levels - 1 - slot
            index = next_on(level, -1)
            slots.append((keys[index], addresses[index]))

        self.tower(list_number, model.SKIP_LIST, levels, head, slots)
        self.node(head, 0, 0, levels, head_pointers)
        for index in range(count):
            self.node(addresses[index], keys[index], values[index], heights[index],
                      pointers(index, heights[index]))

        # present keys, the tower keys among them
        present = set(range(count)) if count <= 10 else {
            0, 1, count // 4, count // 3, count // 2, 2 * count // 3, count - 2, count - 1}
        present |= {keys.index(key) for key, _ in slots}

        # absent keys: below the first, between, above the last
        absent = [0, keys[0] - 1, keys[0] + 1, keys[count // 2] + 1, keys[count - 2] + 1,
                  keys[count // 3] + (1 << 64), keys[count // 4 + 1] - 1, keys[-1] + 1,
                  model.KEY_MASK]
        if levels < model.TOWER_SLOTS:
            absent.append(UNUSED_SLOT[0])

        for index in sorted(present):
            self.lookup(list_number, keys[index], Expect(model.FOUND, values[index]))
        for key in absent:
            self.lookup(list_number, key, Expect(model.NOT_FOUND, 0))

    # CHAINS

    def chain(self, list_number, keys, window, region, last_pointer=0):
        base = window[1] + region * REGION
        order = sorted(range(len(keys)), key=lambda slot: mix(list_number, slot, 11))
        addresses = [base + slot * LINE for slot in order]
        values = [0x8000_0000_0000 | list_number << 16 | index + 1 for index in range(len(keys))]
        self.tower(list_number, model.CHAIN, 1, addresses[0])
        for index, key in enumerate(keys):
            following = addresses[index + 1] if index + 1 < len(keys) else last_pointer
            self.node(addresses[index], key, values[index], 1, [following])
        return addresses, values


def build():
    builder = Builder()
    for window in (LOW_WINDOW, HIGH_WINDOW, SMALL_WINDOW):
        builder.window(*window)

    # skip lists of every depth
    plans = [(0x01, 1, 6, LOW_WINDOW, 1), (0x02, 2, 8, HIGH_WINDOW, 1),
             (0x03, 3, 10, LOW_WINDOW, 2), (0x04, 4, 14, HIGH_WINDOW, 2),
             (0x05, 5, 18, LOW_WINDOW, 3), (0x08, 8, 28, HIGH_WINDOW, 3),
             (0x0C, 12, 40, LOW_WINDOW, 4)]
    for list_number, levels, count, window, region in plans:
        plural = "s" if levels > 1 else ""
        builder.section(f"{list_number:02x}: skip list of {levels} level{plural}, {count} nodes")
        builder.skip_list(list_number, levels, count, window, region)

    # design review finding 1
    builder.section("00: level 1 A(10) B(20) D(30), level 0 adds C(25)")
    base = LOW_WINDOW[1] + 5 * REGION
    head, a, b, c, d = (base + offset * LINE for offset in (4, 0, 3, 1, 2))
    builder.tower(0x00, model.SKIP_LIST, 2, head, [(10, a), (10, a)])
    builder.node(head, 0, 0, 2, [a, a])
    builder.node(a, 10, 0xA, 2, [b, b])
    builder.node(b, 20, 0xB, 2, [c, d])
    builder.node(c, 25, 0xC, 1, [d])
    builder.node(d, 30, 0xD, 2, [0, 0])
    builder.lookup(0x00, 25, Expect(model.FOUND, 0xC, 5))
    builder.lookup(0x00, 30, Expect(model.FOUND, 0xD, 3))
    builder.lookup(0x00, 20, Expect(model.FOUND, 0xB, 2))
    builder.lookup(0x00, 10, Expect(model.FOUND, 0xA, 1))
    builder.lookup(0x00, 22, Expect(model.NOT_FOUND, 0, 5))
    builder.lookup(0x00, 35, Expect(model.NOT_FOUND, 0, 3))
    builder.lookup(0x00, 5, Expect(model.NOT_FOUND, 0, 0))

    # design review finding 12, zero pointer after a predecessor read
    builder.section("0d: level 1 D(30), level 0 A(10) D E(40); D.fwd[1] is 0")
    base = LOW_WINDOW[1] + 6 * REGION
    head, a, d, e = (base + offset * LINE for offset in (0, 1, 2, 3))
    builder.tower(0x0D, model.SKIP_LIST, 2, head, [(30, d), (10, a)])
    builder.node(head, 0, 0, 2, [a, d])
    builder.node(a, 10, 0xA, 1, [d])
    builder.node(d, 30, 0xD, 2, [e, 0])
    builder.node(e, 40, 0xE, 1, [0])
    builder.lookup(0x0D, 35, Expect(model.NOT_FOUND, 0, 2))
    builder.lookup(0x0D, 40, Expect(model.FOUND, 0xE, 2))
    builder.lookup(0x0D, 45, Expect(model.NOT_FOUND, 0, 2))
    builder.lookup(0x0D, 30, Expect(model.FOUND, 0xD, 1))
    builder.lookup(0x0D, 20, Expect(model.NOT_FOUND, 0, 2))

    # design review finding 12, zero pointer after an advance
    builder.section("0e: level 1 A(10) D(30), level 0 A B(20) D E(40); D.fwd[1] is 0")
    base = LOW_WINDOW[1] + 7 * REGION
    head, a, b, d, e = (base + offset * LINE for offset in (0, 1, 2, 3, 4))
    builder.tower(0x0E, model.SKIP_LIST, 2, head, [(10, a), (10, a)])
    builder.node(head, 0, 0, 2, [a, a])
    builder.node(a, 10, 0xA, 2, [b, d])
    builder.node(b, 20, 0xB, 1, [d])
    builder.node(d, 30, 0xD, 2, [e, 0])
    builder.node(e, 40, 0xE, 1, [0])
    builder.lookup(0x0E, 35, Expect(model.NOT_FOUND, 0, 3))
    builder.lookup(0x0E, 40, Expect(model.FOUND, 0xE, 3))
    builder.lookup(0x0E, 25, Expect(model.NOT_FOUND, 0, 5))

    # empty and invalid lists
    builder.section("10: empty skip list; 11: empty chain; 3f: not valid")
    head = LOW_WINDOW[1] + 8 * REGION
    builder.tower(0x10, model.SKIP_LIST, 3, head, [(0, 0), (0, 0), (0, 0)])
    builder.node(head, 0, 0, 3, [0, 0, 0])
    builder.tower(0x11, model.CHAIN, 1, 0)
    builder.lookup(0x10, 0, Expect(model.NOT_FOUND, 0, 0))
    builder.lookup(0x10, 0x1234, Expect(model.NOT_FOUND, 0, 0))
    builder.lookup(0x11, 0x1234, Expect(model.NOT_FOUND, 0, 0))
    builder.lookup(0x3F, 0x1234, Expect(model.LIST, 0, 0))

    # chains
    builder.section("20: chain 50, 20, 70; 21: chain of one node")
    _, values = builder.chain(0x20, [50, 20, 70], LOW_WINDOW, 9)
    builder.lookup(0x20, 20, Expect(model.FOUND, values[1], 2))
    builder.lookup(0x20, 50, Expect(model.FOUND, values[0], 1))
    builder.lookup(0x20, 70, Expect(model.FOUND, values[2], 3))
    builder.lookup(0x20, 60, Expect(model.NOT_FOUND, 0, 3))
    builder.lookup(0x20, 10, Expect(model.NOT_FOUND, 0, 3))
    _, values = builder.chain(0x21, [0x77], HIGH_WINDOW, 9)
    builder.lookup(0x21, 0x77, Expect(model.FOUND, values[0], 1))
    builder.lookup(0x21, 0x78, Expect(model.NOT_FOUND, 0, 1))

    builder.section(f"22: chain of 70 nodes against HOP_LIMIT {HOP_LIMIT}")
    keys = [mix(0x22, index) << 64 | mix(index, 0x22) for index in range(70)]
    _, values = builder.chain(0x22, keys, LOW_WINDOW, 10)
    builder.lookup(0x22, keys[0], Expect(model.FOUND, values[0], 1))
    builder.lookup(0x22, keys[HOP_LIMIT - 1], Expect(model.FOUND, values[HOP_LIMIT - 1], HOP_LIMIT))
    builder.lookup(0x22, keys[HOP_LIMIT], Expect(model.HOPS, 0, HOP_LIMIT))
    builder.lookup(0x22, 0, Expect(model.HOPS, 0, HOP_LIMIT))

    # window bounds
    builder.section("30 to 35: pointers unaligned, outside the windows and at their edges")
    builder.chain(0x30, [0x100], LOW_WINDOW, 11, LOW_WINDOW[1] + 11 * REGION + 0x1040)
    builder.lookup(0x30, 0x100, Expect(model.FOUND, 0x8000_0030_0001, 1))
    builder.lookup(0x30, 0x200, Expect(model.WINDOW, 0, 1))
    builder.chain(0x31, [0x100], LOW_WINDOW, 12, OUTSIDE)
    builder.lookup(0x31, 0x200, Expect(model.WINDOW, 0, 1))
    builder.tower(0x32, model.CHAIN, 1, LOW_WINDOW[1] + 13 * REGION + 0x40)
    builder.lookup(0x32, 0x100, Expect(model.WINDOW, 0, 0))

    small_base, small_last = SMALL_WINDOW[1], SMALL_WINDOW[2]
    builder.tower(0x33, model.CHAIN, 1, small_base)
    builder.node(small_base, 0x100, 0x33_0001, 1, [small_last])
    builder.node(small_last, 0x200, 0x33_0002, 1, [small_last + LINE])
    builder.lookup(0x33, 0x200, Expect(model.FOUND, 0x33_0002, 2))
    builder.lookup(0x33, 0x300, Expect(model.WINDOW, 0, 2))
    builder.tower(0x34, model.CHAIN, 1, small_base + LINE)
    builder.node(small_base + LINE, 0x100, 0x34_0001, 1, [small_base - LINE])
    builder.lookup(0x34, 0x200, Expect(model.WINDOW, 0, 1))

    builder.tower(0x35, model.SKIP_LIST, 1, small_base + 2 * LINE, [(0x500, small_base + 0x1C0)])
    builder.node(small_base + 2 * LINE, 0, 0, 1, [small_base + 0x1C0])
    builder.lookup(0x35, 0x600, Expect(model.WINDOW, 0, 0))
    builder.lookup(0x35, 0x500, Expect(model.WINDOW, 0, 0))
    return builder


def render(builder):
    engine = builder.cases.engine()
    for lookup, expect in zip(builder.cases.lookups, builder.expects):
        result = engine.lookup(lookup.list_number, lookup.key, lookup.tag)
        for name in ("status", "value", "hops"):
            wanted = getattr(expect, name)
            if wanted is not None and getattr(result, name) != wanted:
                raise AssertionError(f"list {lookup.list_number:02x} key {lookup.key:x}: "
                                     f"model gives {result}, case expects {name} {wanted:x}")
        for _, address in result.reads:
            if address not in builder.cases.nodes:
                raise AssertionError(f"list {lookup.list_number:02x} reads {address:x}, no node")
        lookup.status, lookup.value, lookup.hops = result.status, result.value, result.hops

    lines = [
        "# Generated by tests/cases/make_lists.py, with results from the reference model.",
        "# Numbers are hex, except limits and the status and hops of a lookup, which are decimal.",
        "# Windows not listed stay disabled, and lists not listed stay invalid.",
        f"limits {HOP_LIMIT} {RETRY_LIMIT}",
        "# WINDOWS",
    ]
    for index, window in sorted(builder.cases.windows.items()):
        lines.append(f"window {index:x} {window.base:x} {window.last:x}")

    lines.append("# LISTS")
    for section in builder.sections:
        if section.lists:
            lines.append(f"# {section.title}")
        for list_number in section.lists:
            entry = builder.cases.lists[list_number]
            slots = " ".join(f"{key:x} {pointer:x}" for key, pointer in entry.slots)
            lines.append(f"list {list_number:x} {entry.kind:x} {entry.level_count:x} "
                         f"{entry.head:x} {slots}")

    lines.append("# NODES")
    for section in builder.sections:
        if section.nodes:
            lines.append(f"# {section.title}")
        for address in section.nodes:
            node = builder.cases.nodes[address]
            pointers = " ".join(f"{pointer:x}" for pointer in node.pointers)
            lines.append(f"node {address:x} {node.key:x} {node.value:x} {node.level_count:x} "
                         f"{pointers}")

    lines.append("# LOOKUPS")
    for section in builder.sections:
        if section.lookups:
            lines.append(f"# {section.title}")
        for lookup in section.lookups:
            lines.append(f"lookup {lookup.tag:x} {lookup.list_number:x} {lookup.key:x} "
                         f"{lookup.status} {lookup.value:x} {lookup.hops}")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the directed lookup cases.")
    parser.add_argument("--output", default=str(OUTPUT))
    options = parser.parse_args(argv)

    text = render(build())
    Path(options.output).write_text(text)
    lookups = sum(line.startswith("lookup ") for line in text.splitlines())
    print(f"{options.output}: {len(text.splitlines())} lines, {lookups} lookups")
    return 0


if __name__ == "__main__":
    sys.exit(main())

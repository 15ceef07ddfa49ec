#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_c\d{3}_")
TIE_NET = re.compile(r"^spare_c\d{3}_lo$")
OPERANDS = {"net": 1, "disconnect": 2, "connect": 3, "development_test": 0}


class EcoError(Exception):
    pass


# DEF
def statements(lines, first, last):
    """(name, text) of each '- NAME ... ;' statement in lines[first:last], text byte for byte."""
    found = []
    index = first
    while index < last:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            if line.strip():
                raise EcoError(f"unparsed DEF line {index + 1}: {line.strip()[:80]}")
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise EcoError(f"DEF statement from line {start + 1} has no end")
        found.append((match.group(1), "".join(lines[start:index + 1])))
        index += 1
    return found


def section_bounds(lines, name):
    first = last = None
    for index, line in enumerate(lines):
        if first is None and re.match(rf"{name} \d+ ;", line):
            first = index
        elif first is not None and line.startswith(f"END {name}"):
            last = index
            break
    if first is None or last is None:
        raise EcoError(f"no {name} section")
    return first, last


class Def:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        first, last = section_bounds(self.lines, "NETS")
        self.nets_line = first
        self.head = self.lines[:first]
        self.tail = self.lines[last:]
        self.nets = {}
        for name, text in statements(self.lines, first + 1, last):
            if name in self.nets:
                raise EcoError(f"{path}: net {name} given twice")
            self.nets[name] = text
        declared = int(self.lines[first].split()[1])
        if declared != len(self.nets):
            raise EcoError(f"{path}: NETS says {declared}, {len(self.nets)} found")

    def section(self, name):
        first, last = section_bounds(self.lines, name)
        return "".join(self.lines[first:last + 1])

    def components(self):
        first, last = section_bounds(self.lines, "COMPONENTS")
        return {name: text.split()[2] for name, text in statements(self.lines, first + 1, last)}

    def ports(self):
        first, last = section_bounds(self.lines, "PINS")
        found = {}
        for name, text in statements(self.lines, first + 1, last):
            match = re.search(r"\+ DIRECTION (\S+)", text)
            found[name] = match.group(1) if match else None
        return found


def connections(text):
    """(instance, pin) pairs of a NETS statement, PIN for a port."""
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


# LEF
def read_pins(paths):
    """{master: {pin: (direction, use)}} of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                masters[macro][pin][1] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return masters


# EDITS
def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] not in OPERANDS:
            raise EcoError(f"{where}: unknown edit '{words[0]}'")
        if len(words) - 1 != OPERANDS[words[0]]:
            raise EcoError(f"{where}: '{words[0]}' takes {OPERANDS[words[0]]} names, {len(words) - 1} given")
        edits.append((where, words))
    if not any(words[0] in ("connect", "disconnect") for _, words in edits):
        raise EcoError(f"{path}: no connect or disconnect")
    return edits


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def known(name, names):
    """The DEF's spelling of name, with or without escaped brackets."""
    for form in (name, escaped(name), plain(name)):
        if form in names:
            return form
    return None


class Layout:
    """The nets of a DEF as pins, for applying and checking edits."""

    def __init__(self, design, masters):
        self.components = design.components()
        self.ports = design.ports()
        self.masters = masters
        self.start_nets = set(design.nets)
        self.pins = {}
        self.net_of = {}
        for name, text in design.nets.items():
            self.pins[name] = []
            for pin in connections(text):
                self.pins[name].append(pin)
                self.net_of[pin] = name

    def instance_pin(self, where, instance, pin):
        name = known(instance, self.components)
        if name is None:
            raise EcoError(f"{where}: unknown instance {instance}")
        master = self.components[name]
        if master not in self.masters:
            raise EcoError(f"{where}: {name} is a {master}, which no LEF given has")
        if pin not in self.masters[master]:
            raise EcoError(f"{where}: {master} has no pin {pin}")
        if self.masters[master][pin][1] in ("POWER", "GROUND"):
            raise EcoError(f"{where}: {name}/{pin} is a supply pin")
        return name, pin

    def driver(self, pin):
        instance, name = pin
        if instance == "PIN":
            return self.ports.get(name) == "INPUT"
        direction = self.masters[self.components[instance]][name][0]
        return direction in ("OUTPUT", "INOUT")


def apply_edits(design, masters, edits):
    """Checks the edits against the start layout; returns the normalized edits and the edited nets."""
    layout = Layout(design, masters)
    development = any(words[0] == "development_test" for _, words in edits)
    if development:
        spares = sorted(name for name in layout.components if SPARE.match(name))
        if spares:
            raise EcoError(f"a development test is refused on a layout with spare cells ({len(spares)} found)")
    normalized = []
    edited = []
    for where, words in edits:
        operation = words[0]
        if operation == "development_test":
            continue
        if operation == "net":
            if known(words[1], layout.pins) is not None:
                raise EcoError(f"{where}: net {words[1]} exists already")
            layout.pins[words[1]] = []
            normalized.append(f"net {words[1]}")
            edited.append(words[1])
            continue
        instance, pin = layout.instance_pin(where, words[1], words[2])
        if operation == "disconnect":
            net = layout.net_of.pop((instance, pin), None)
            if net is None:
                raise EcoError(f"{where}: {instance}/{pin} is on no net")
            layout.pins[net].remove((instance, pin))
            normalized.append(f"disconnect {instance} {pin}")
        else:
            net = known(words[3], layout.pins)
            if net is None:
                raise EcoError(f"{where}: unknown net {words[3]}")
            if (instance, pin) in layout.net_of:
                raise EcoError(f"{where}: {instance}/{pin} is still on {layout.net_of[(instance, pin)]}; "
                               f"disconnect it first")
            logic = net in layout.start_nets and not TIE_NET.match(net)
            if logic and not SPARE.match(instance) and not development:
                raise EcoError(f"{where}: {instance}/{pin} is no spare's pin, and {net} is a logic net")
            layout.pins[net].append((instance, pin))
            layout.net_of[(instance, pin)] = net
            normalized.append(f"connect {instance} {pin} {net}")
        if net not in edited:
            edited.append(net)

    for net in edited:
        drivers = [pin for pin in layout.pins[net] if layout.driver(pin)]
        if len(drivers) > 1:
            names = ", ".join("/".join(pin) for pin in drivers)
            raise EcoError(f"net {net} would get {len(drivers)} drivers: {names}")
        if not drivers and len(layout.pins[net]) > 0:
            raise EcoError(f"net {net} would have loads and no driver")
    return normalized, edited, development


# SPLICE AND COMPARE
def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        raise EcoError(f"{path}: no nets")
    return names


def splice(start, routed, names):
    """The start DEF with the listed nets' statements taken from the routed DEF."""
    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS"):
        if start.section(section) != routed.section(section):
            raise EcoError(f"{section} of {routed.path} differs from the start's")
    components = start.components()
    for name in names:
        if name not in routed.nets:
            raise EcoError(f"net {name} is not in {routed.path}")
        for instance, pin in connections(routed.nets[name]):
            if instance != "PIN" and instance not in components:
                raise EcoError(f"net {name} reaches {instance}, which the start has not")
    listed = set(names)
    body = [routed.nets[name] if name in listed else text for name, text in start.nets.items()]
    body += [routed.nets[name] for name in names if name not in start.nets]
    count = f"NETS {len(body)} ;\n"
    return "".join(start.head) + count + "".join(body) + "".join(start.tail)


def compare(start, edited, names, routed=None):
    """Nets whose statement differs from the start; fails on anything outside the listed nets."""
    faults = []
    if "".join(start.head) != "".join(edited.head):
        faults.append("the DEF before NETS differs from the start (cells, fill, pins, special nets)")
    if "".join(start.tail) != "".join(edited.tail):
        faults.append("the DEF after NETS differs from the start")
    removed = sorted(set(start.nets) - set(edited.nets))
    if removed:
        faults.append(f"{len(removed)} nets of the start are missing: {' '.join(removed[:20])}")
    changed = [name for name, text in edited.nets.items() if start.nets.get(name) != text]
    listed = set(names)
    unlisted = [name for name in changed if name not in listed]
    if unlisted:
        faults.append(f"{len(unlisted)} nets changed that no edit touched: {' '.join(unlisted[:20])}")
    if routed is not None:
        for name in names:
            if edited.nets.get(name) != routed.nets.get(name):
                faults.append(f"net {name} is not the router's")
    unchanged = sum(1 for name in start.nets if name not in listed and edited.nets.get(name) == start.nets[name])
    return changed, unchanged, faults


# GDS
def gds_records(path):
    data = Path(path).read_bytes()
    offset = 0
    while offset < len(data):
        size = int.from_bytes(data[offset:offset + 2], "big")
        if size < 4:
            raise EcoError(f"{path}: bad record at byte {offset}")
        yield offset, data[offset + 2:offset + 4], data[offset + 4:offset + size]
        offset += size


# BGNLIB and BGNSTR carry the modification and access dates.
DATED = {b"\x01\x02", b"\x05\x02"}


def gds_compare(first, second):
    count = dated = 0
    records = gds_records(second)
    for offset, kind, body in gds_records(first):
        other = next(records, None)
        if other is None:
            raise EcoError(f"{second} ends before {first} (record {count})")
        if kind != other[1] or (kind not in DATED and body != other[2]) or len(body) != len(other[2]):
            raise EcoError(f"record {count} at byte {offset} differs")
        dated += kind in DATED and body != other[2]
        count += 1
    if next(records, None) is not None:
        raise EcoError(f"{second} has records beyond the end of {first}")
    return count, dated


# COMMANDS
def run_edits(arguments):
    design = Def(arguments.def_file)
    masters = read_pins(arguments.lef)
    normalized, edited, development = apply_edits(design, masters, read_edits(arguments.edits))
    Path(arguments.out).write_text("\n".join(normalized) + "\n")
    Path(arguments.nets).write_text("\n".join(edited) + "\n")
    if development:
        print("metal_eco: DEVELOPMENT TEST, logic pins may join logic nets")
    print(f"metal_eco: {len(normalized)} edits, {len(edited)} nets to route: {' '.join(edited)}")


def run_splice(arguments):
    text = splice(Def(arguments.start), Def(arguments.routed), read_names(arguments.nets))
    Path(arguments.out).write_text(text)
    print(f"metal_eco: {arguments.out} written")


def run_compare(arguments):
    start = Def(arguments.start)
    edited = Def(arguments.edited)
    routed = Def(arguments.routed) if arguments.routed else None
    changed, unchanged, faults = compare(start, edited, read_names(arguments.nets), routed)
    lines = [f"start {arguments.start}", f"edited {arguments.edited}",
             f"nets rerouted {len(changed)}: {' '.join(changed)}",
             f"nets unchanged {unchanged} of {len(start.nets)} in the start, byte-identical"]
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"metal_eco: {len(faults)} faults" if faults else "metal_eco: untouched nets unchanged")
    print("\n".join(lines))
    return 1 if faults else 0


def run_gds(arguments):
    count, dated = gds_compare(arguments.first, arguments.second)
    print(f"metal_eco: {count} GDS records alike, {dated} differing only in their dates")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    edits = commands.add_parser("edits", help="check an edit list against the start DEF")
    edits.add_argument("--def", dest="def_file", required=True)
    edits.add_argument("--lef", action="append", required=True)
    edits.add_argument("--edits", required=True)
    edits.add_argument("--out", required=True, help="normalized edits for the router session")
    edits.add_argument("--nets", required=True, help="edited nets, one a line")

    splicing = commands.add_parser("splice", help="put the routed nets' statements into the start DEF")
    splicing.add_argument("--start", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--nets", required=True)
    splicing.add_argument("--out", required=True)

    comparing = commands.add_parser("compare", help="prove every other net unchanged")
    comparing.add_argument("--start", required=True)
    comparing.add_argument("--edited", required=True)
    comparing.add_argument("--nets", required=True)
    comparing.add_argument("--routed", help="router's DEF that the listed nets must match")

    gds = commands.add_parser("gds", help="compare two GDS streams apart from their dates")
    gds.add_argument("first")
    gds.add_argument("second")

    arguments = parser.parse_args()
    try:
        return {"edits": run_edits, "splice": run_splice, "compare": run_compare, "gds": run_gds}[
            arguments.command](arguments) or 0
    except (EcoError, OSError) as error:
        print(f"metal_eco: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

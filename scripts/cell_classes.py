#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB\d)")
CLOCK_GATE = re.compile(r"^ICG")
ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")
STRENGTH = re.compile(r"x(p?\d+(?:p\d+)?f?)(?:DC)?_")
INDEX = re.compile(r"\[\d+\]")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "COVER")

FANOUT_BUCKETS = [(1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (256, "65-256"), (None, "257+")]
EXTENT_BUCKETS = [(10, "<10"), (25, "10-25"), (50, "25-50"), (100, "50-100"), (200, "100-200"), (None, "200+")]


class InputError(Exception):
    pass


def bucket(value, buckets):
    for limit, label in buckets:
        if limit is None or value <= limit:
            return label
    return buckets[-1][1]


def unescape(name):
    return name.replace("\\", "")


def structure(name):
    """Instance or signal name without its bit indexes and synthesis suffix."""
    return INDEX.sub("", name.split("$")[0])


def strength(master):
    match = STRENGTH.search(master)
    return "x" + match.group(1) if match else "-"


def prefix(name):
    if "." in name:
        return INDEX.sub("", re.sub(r"_?\d+$", "", name)) + "_*"
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return match.group(0) if match else name


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        name = cell = pin = None
        properties = False
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if cell is None:
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    cell = {"class": "CORE", "size": (0.0, 0.0), "pins": {}}
                continue
            if key == "END" and words[1:2] == [name] and pin is None:
                cells[name] = cell
                cell = None
                continue
            if pin is None:
                if key == "CLASS":
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    try:
                        cell["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the size of {name}")
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "place": None}
                continue
            entry = cell["pins"][pin]
            if key == "DIRECTION":
                entry["direction"] = words[1]
            elif key == "USE":
                entry["use"] = words[1]
            elif key == "RECT" and entry["place"] is None:
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)][-4:]
                if len(values) < 4:
                    raise InputError(f"{path}:{number}: cannot read a pin shape of {name}/{pin}")
                entry["place"] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
            elif key == "END" and words[1:2] == [pin]:
                pin = None
        if cell is not None:
            raise InputError(f"{path}: MACRO {name} has no END")
    if not cells:
        raise InputError("the LEF files hold no MACRO")
    return cells


def uncounted(cell):
    return cell["class"].startswith(PHYSICAL) or cell["class"] == "BLOCK"


def is_macro(cell):
    return cell["class"] == "BLOCK"


def is_register(master, cell):
    return (not is_macro(cell) and not CLOCK_GATE.match(master)
            and any(pin["use"] == "CLOCK" for pin in cell["pins"].values()))


def is_repeater(master, cell):
    inputs = [pin for pin in cell["pins"].values() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
    return bool(REPEATER.match(master)) and len(inputs) == 1


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.wire = {}


def statement_error(path, number, text):
    return InputError(f"{path}:{number}: cannot parse: {text.strip()[:100]}")


def parse_component(path, number, words):
    if len(words) < 3 or words[0] != "-":
        raise statement_error(path, number, " ".join(words))
    name, master = unescape(words[1]), words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise statement_error(path, number, " ".join(words))
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            except (IndexError, ValueError):
                raise statement_error(path, number, " ".join(words))
            index += 7
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return name, master, place


def parse_port(path, number, words):
    if len(words) < 2 or words[0] != "-":
        raise statement_error(path, number, " ".join(words))
    direction = "INPUT"
    place = None
    for index, word in enumerate(words):
        if word == "DIRECTION" and index + 1 < len(words):
            direction = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and place is None:
            try:
                place = (int(words[index + 2]), int(words[index + 3]))
            except (IndexError, ValueError):
                raise statement_error(path, number, " ".join(words))
    return unescape(words[1]), direction, place


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def path_length(text):
    length = 0
    last = None
    for x, y in POINT.findall(text):
        if last is None:
            last = (int(x), int(y))
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        length += abs(point[0] - last[0]) + abs(point[1] - last[1])
        last = point
    return length


def read_def(path, wire):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    found = {}
    section = None
    expected = 0
    count = 0
    words = []
    start = 0
    net = None
    connecting = False
    route = []
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                head = stripped.split()
                if head and head[0] == "UNITS" and len(head) >= 4:
                    layout.units = int(head[3])
                elif head and head[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = head[0]
                    try:
                        expected = int(head[1])
                    except (IndexError, ValueError):
                        raise statement_error(path, number, line)
                    count = 0
                    words = []
                continue
            if stripped.startswith("END "):
                if stripped.split()[1:2] != [section]:
                    raise statement_error(path, number, line)
                if words or (section == "NETS" and net is not None):
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                if count != expected:
                    raise InputError(f"{path}: {section} holds {count} statements, its header says {expected}")
                found[section] = True
                section = None
                continue
            if not stripped:
                continue

            if section == "NETS":
                tokens = stripped.split()
                if tokens[0] == "-":
                    if net is not None or len(tokens) < 2:
                        raise statement_error(path, number, line)
                    net = unescape(tokens[1])
                    layout.nets[net] = []
                    connecting = True
                    route = []
                    tokens = tokens[2:]
                elif net is None:
                    raise statement_error(path, number, line)
                elif tokens[0] == "(":
                    pass
                elif tokens[0] in ("+", "NEW", ";", "RECT", "VIRTUAL", "MASK"):
                    connecting = False
                else:
                    raise statement_error(path, number, line)
                index = 0
                while connecting and index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        try:
                            end = tokens.index(")", index)
                        except ValueError:
                            raise statement_error(path, number, line)
                        inner = tokens[index + 1:end]
                        if inner[:1] == ["MUSTJOIN"]:
                            pass
                        elif len(inner) >= 2 and inner[2:] in ([], ["+", "SYNTHESIZED"]):
                            layout.nets[net].append((unescape(inner[0]), unescape(inner[1])))
                        else:
                            raise statement_error(path, number, line)
                        index = end + 1
                    elif token == "+" or token == ";":
                        connecting = False
                        tokens = tokens[index:]
                    else:
                        raise statement_error(path, number, line)
                if wire and not connecting:
                    route.append(" ".join(tokens))
                if stripped.endswith(";"):
                    if wire:
                        layout.wire[net] = sum(path_length(text) for text in " ".join(route).split("NEW"))
                    net = None
                    count += 1
                continue

            tokens = stripped.split()
            if not words and tokens[0] != "-":
                raise statement_error(path, number, line)
            if words and tokens[0] not in ("+", "(", ";") and section == "COMPONENTS":
                raise statement_error(path, number, line)
            if not words:
                start = number
            words += tokens
            if words[-1] != ";":
                continue
            words.pop()
            if section == "COMPONENTS":
                name, master, place = parse_component(path, start, words)
                layout.components[name] = (master, place)
            else:
                name, direction, place = parse_port(path, start, words)
                layout.ports[name] = (direction, place)
            count += 1
            words = []
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise InputError(f"{path}: no {name} section")
    return layout


# NETLIST
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{}.,;:=#])", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: cannot parse: {text[position:position + 40].splitlines()[0]}")
        escaped, number, name, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:], position))
        elif number:
            tokens.append(("number", number, position))
        elif name:
            tokens.append(("name", name, position))
        elif symbol:
            tokens.append(("symbol", symbol, position))
        position = match.end()
    return tokens


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    tokens = tokenize(path, text)
    tokens.append(("end", "", len(text)))
    netlist = Netlist()
    ranges = {}
    index = 0

    def fault(message):
        line = text.count("\n", 0, tokens[min(index, len(tokens) - 1)][2]) + 1
        return InputError(f"{path}:{line}: {message}")

    def take(value=None, kind=None):
        nonlocal index
        token = tokens[index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise fault(f"expected {value or kind}, found '{token[1]}'")
        index += 1
        return token[1]

    def peek():
        return tokens[index][1]

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        high = int(take(kind="number"))
        take(":")
        low = int(take(kind="number"))
        take("]")
        return high, low

    def bits(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # MSB-first list of bits; None stands for a constant or a loose pin
    def expression():
        if peek() == "{":
            take("{")
            items = expression()
            while peek() == ",":
                take(",")
                items += expression()
            take("}")
            return items
        kind, value, _ = tokens[index]
        if kind == "number":
            take()
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if kind != "name":
            raise fault(f"cannot parse a connection at '{value}'")
        take()
        if peek() == "[":
            take("[")
            high = int(take(kind="number"))
            if peek() == ":":
                take(":")
                low = int(take(kind="number"))
                take("]")
                return [f"{value}[{bit}]" for bit in bits(high, low)]
            take("]")
            return [f"{value}[{high}]"]
        if value in ranges:
            return [f"{value}[{bit}]" for bit in bits(*ranges[value])]
        return [value]

    def declare(direction):
        span = bit_range()
        names = [take(kind="name")]
        while peek() == ",":
            take(",")
            names.append(take(kind="name"))
        take(";")
        for name in names:
            if span:
                ranges[name] = span
            if direction:
                for bit in ([f"{name}[{bit}]" for bit in bits(*span)] if span else [name]):
                    netlist.ports[bit] = direction

    take("module")
    take(kind="name")
    if peek() == "(":
        take("(")
        while peek() != ")":
            take()
        take(")")
    take(";")
    aliases = {}
    while True:
        word = peek()
        if tokens[index][0] == "end":
            raise fault("the module has no endmodule")
        if word == "endmodule":
            take()
            break
        if word in ("input", "output", "inout"):
            take()
            if peek() in ("wire", "reg"):
                take()
            declare(word.upper())
        elif word in ("wire", "reg", "tri", "supply0", "supply1"):
            take()
            declare(None)
        elif word == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise fault("an assign of unequal widths")
            for target, source in zip(left, right):
                aliases[target] = source
        elif tokens[index][0] == "name":
            master = take()
            if peek() == "#":
                raise fault(f"parameters on {master} are not read")
            name = take(kind="name")
            if master not in cells:
                raise fault(f"master {master} of {name} is in no LEF")
            pins = cells[master]["pins"]
            netlist.cells[name] = master
            take("(")
            while peek() != ")":
                if peek() != ".":
                    raise fault(f"positional connections of {name} are not read")
                take(".")
                pin = take(kind="name")
                take("(")
                connection = [] if peek() == ")" else expression()
                take(")")
                if len(connection) == 1 and pin in pins:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(connection) - 1 - bit}]" for bit in range(len(connection))]
                for pin_name, net in zip(names, connection):
                    if pin_name not in pins:
                        raise fault(f"{master} has no pin {pin_name} (instance {name})")
                    if net is not None:
                        netlist.pins[(name, pin_name)] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
        else:
            raise fault(f"cannot parse '{word}'")
    if tokens[index][0] != "end":
        raise fault("a second module follows; a flat netlist is expected")

    # An assigned name joins the net of its source
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    if aliases:
        netlist.pins = {key: resolve(net) for key, net in netlist.pins.items() if resolve(net) is not None}
    netlist.aliases = {name: resolve(name) for name in aliases}
    return netlist


# RTL STRUCTURE
class Structure:
    """Names the RTL behind every net of the synthesized netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for (name, pin), net in netlist.pins.items():
            entry = cells[netlist.cells[name]]["pins"][pin]
            if entry["direction"].startswith("OUTPUT"):
                self.driver[net] = (name, pin)
                self.outputs[name].append(net)
            else:
                self.loads[net].append((name, pin))
                if entry["use"] == "SIGNAL":
                    self.inputs[name].append(net)
        for port, direction in netlist.ports.items():
            net = netlist.aliases.get(port, port)
            if direction == "INPUT":
                self.driver.setdefault(net, ("PIN", port))
            else:
                self.loads[net].append(("PIN", port))
        self.kinds = {}
        self.source = {}
        self.destination = {}
        self.propagate()

    def kind(self, name):
        if name in self.kinds:
            return self.kinds[name]
        master = self.netlist.cells[name]
        cell = self.cells[master]
        if is_macro(cell):
            kind = "macro"
        elif CLOCK_GATE.match(master):
            kind = "clock gate"
        elif is_register(master, cell):
            kind = "flop"
        elif cell["class"].startswith("CORE TIE"):
            kind = "constant"
        elif is_repeater(master, cell):
            kind = "buffer or inverter"
        else:
            kind = "logic" if ANONYMOUS.match(name) else "cell"
        self.kinds[name] = kind
        return kind

    def own_label(self, name, pin):
        if name == "PIN":
            return f"port {structure(pin)}"
        kind = self.kind(name)
        if kind == "macro":
            return f"macro {structure(name)}/{structure(pin)}"
        if kind == "constant":
            return "constant"
        if kind in ("logic", "buffer or inverter"):
            return None
        return f"{kind} {structure(name)}"

    # Anonymous logic takes the commonest label of its inputs (source) and of
    # its loads (destination), in topological order.
    def propagate(self):
        logic = [name for name in self.netlist.cells if self.kind(name) in ("logic", "buffer or inverter")]
        logic_set = set(logic)
        successors = defaultdict(list)
        pending = Counter()
        for name in logic:
            for net in self.inputs[name]:
                driver = self.driver.get(net)
                if driver and driver[0] in logic_set:
                    successors[driver[0]].append(name)
                    pending[name] += 1
        order = [name for name in logic if pending[name] == 0]
        for name in order:
            for successor in successors[name]:
                pending[successor] -= 1
                if pending[successor] == 0:
                    order.append(successor)

        for name in order:
            labels = Counter()
            for net in self.inputs[name]:
                label = self.net_source(net)
                if label and label != "constant":
                    labels[label] += 1
            self.source[name] = dominant(labels) or "constant"
        for name in reversed(order):
            labels = Counter()
            for net in self.outputs[name]:
                for load in self.loads[net]:
                    label = self.load_label(*load)
                    if label:
                        labels[label] += 1
            self.destination[name] = dominant(labels) or "no load"

    def net_source(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return None
        label = self.own_label(*driver)
        return label if label is not None else self.source.get(driver[0], "logic loop")

    def load_label(self, name, pin):
        if name != "PIN" and name not in self.netlist.cells:
            return None
        label = self.own_label(name, pin)
        return label if label is not None else self.destination.get(name, "logic loop")

    # A synthesized buffer or inverter stands for the signal that it repeats.
    def root_class(self, name, pin):
        for _ in range(len(self.netlist.cells) + 1):
            if name == "PIN" or self.kind(name) != "buffer or inverter":
                break
            nets = self.inputs[name]
            driver = self.driver.get(nets[0]) if nets else None
            if driver is None:
                return "undriven"
            name, pin = driver
        label = self.own_label(name, pin)
        if label is not None:
            return label
        return f"logic from {self.source.get(name, 'logic loop')}"

    # Buffers and inverters that the layout kept are sinks here, so that the
    # synthesized trees of two root nets never overlap.
    def synthesized_tree(self, net, kept):
        """Sinks and nets below a net, through synthesized buffers and inverters."""
        sinks = 0
        nets = [net]
        seen = {net}
        stack = [net]
        while stack:
            for name, pin in self.loads.get(stack.pop(), []):
                if name != "PIN" and name not in kept and self.kind(name) == "buffer or inverter":
                    for out in self.outputs[name]:
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
                            stack.append(out)
                else:
                    sinks += 1
        return sinks, nets

    def net_of(self, name, pin):
        if name == "PIN":
            return self.netlist.aliases.get(pin, pin)
        return self.netlist.pins.get((name, pin))


def dominant(labels):
    if not labels:
        return None
    return max(labels.items(), key=lambda item: (item[1], item[0]))[0]


# REPAIR TREES
def sink_kind(master, cell, pin, pin_use):
    if pin_use == "CLOCK":
        return "clock pin"
    if is_macro(cell):
        return "macro pin"
    if CLOCK_GATE.match(master):
        return "clock gate"
    if is_register(master, cell):
        return "flop D" if pin.startswith("D") else "flop SI/SE" if pin in ("SI", "SE") else "flop other"
    return "logic input"


def pin_place(layout, cells, name, pin):
    if name == "PIN":
        return layout.ports[pin][1]
    master, place = layout.components[name]
    if place is None:
        return None
    cell = cells[master]
    width, height = cell["size"]
    offset = cell["pins"][pin]["place"] or (width / 2, height / 2)
    x, y = offset
    orient = place[2]
    moved = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    x, y = moved.get(orient, (x, y))
    return (place[0] + x * layout.units, place[1] + y * layout.units)


class Trees:
    """Repair trees of added buffers and inverters in one stage."""

    def __init__(self, layout, cells, netlist, structure_map):
        self.layout = layout
        self.cells = cells
        self.structure = structure_map
        components = layout.components
        for name, (master, _) in components.items():
            if master not in cells:
                raise InputError(f"{layout.path}: master {master} of {name} is in no LEF")
        self.added = {name for name, (master, _) in components.items()
                      if name not in netlist.cells and not uncounted(cells[master])}
        self.repeaters = {name for name in self.added
                          if is_repeater(components[name][0], cells[components[name][0]])}

        self.driver = {}
        self.loads = defaultdict(list)
        self.output_net = {}
        self.input_nets = defaultdict(list)
        for net, connections in layout.nets.items():
            for name, pin in connections:
                if name == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"{layout.path}: net {net} names port {pin}, which is not in PINS")
                    direction = layout.ports[pin][0]
                    if direction == "INPUT":
                        self.driver.setdefault(net, (name, pin))
                    else:
                        self.loads[net].append((name, pin))
                    continue
                if name not in components:
                    raise InputError(f"{layout.path}: net {net} names {name}, which is not in COMPONENTS")
                master = components[name][0]
                pins = cells[master]["pins"]
                if pin not in pins:
                    raise InputError(f"{layout.path}: net {net} names pin {pin} of {name}, which {master} lacks")
                if pins[pin]["use"] in ("POWER", "GROUND"):
                    continue
                if pins[pin]["direction"].startswith("OUTPUT"):
                    self.driver.setdefault(net, (name, pin))
                    self.output_net[name] = net
                else:
                    self.loads[net].append((name, pin))
                    if pins[pin]["use"] == "SIGNAL":
                        self.input_nets[name].append(net)

        self.root_of = {}
        for name in sorted(self.repeaters):
            self.find_root(name)
        self.roots = defaultdict(list)
        for name, root in self.root_of.items():
            self.roots[root].append(name)
        self.labels = {}

    def find_root(self, start):
        chain = []
        name = start
        while name in self.repeaters and name not in self.root_of:
            chain.append(name)
            nets = self.input_nets.get(name)
            driver = self.driver.get(nets[0]) if nets else None
            if driver is None:
                root = ("NONE", name, nets[0] if nets else "")
                break
            if driver[0] in chain:
                root = ("LOOP", driver[0], nets[0])
                break
            if driver[0] not in self.repeaters:
                root = (driver[0], driver[1], nets[0])
                break
            name = driver[0]
        else:
            root = self.root_of[name]
        for name in chain:
            self.root_of[name] = root
        return root

    def root_label(self, root, depth=0):
        """RTL structure and kind of a root driver."""
        name, pin, _ = root
        if root in self.labels:
            return self.labels[root]
        if name in ("NONE", "LOOP"):
            result = ("undriven" if name == "NONE" else "loop", name.lower())
        elif name == "PIN" or name in self.structure.netlist.cells:
            label = self.structure.root_class(name, pin)
            kind = "port" if name == "PIN" else self.structure.kind(name)
            result = (label, kind)
        else:
            # Added logic (a rebuilt cone or a tie cell) takes the structure of
            # the roots that feed it.
            labels = Counter()
            if depth < 20:
                for net in self.input_nets.get(name, []):
                    driver = self.driver.get(net)
                    if driver is None:
                        continue
                    if driver[0] in self.repeaters:
                        upper = self.root_of[driver[0]]
                    else:
                        upper = (driver[0], driver[1], net)
                    label = self.root_label(upper, depth + 1)[0]
                    labels[label.replace("logic from ", "")] += 1
            master = self.layout.components[name][0]
            if self.cells[master]["class"].startswith("CORE TIE"):
                result = ("constant", "constant")
            else:
                result = (f"logic from {dominant(labels) or 'constant'}", "added logic")
        self.labels[root] = result
        return result

    def describe(self, root):
        """Cells, sinks and extent of one repair tree."""
        layout = self.layout
        components = layout.components
        cells_in_tree = []
        sinks = []
        nets = [root[2]]
        stack = [root[2]]
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                if name in self.repeaters and self.root_of.get(name) == root:
                    cells_in_tree.append(name)
                    out = self.output_net.get(name)
                    if out is not None:
                        stack.append(out)
                        nets.append(out)
                else:
                    sinks.append((name, pin))
        kinds = Counter()
        places = []
        destinations = Counter()
        for name, pin in sinks:
            if name == "PIN":
                kinds["output port"] += 1
            else:
                master = components[name][0]
                cell = self.cells[master]
                kinds[sink_kind(master, cell, pin, cell["pins"][pin]["use"])] += 1
            label = self.structure.load_label(name, pin)
            destinations[label or "added logic"] += 1
            place = pin_place(layout, self.cells, name, pin)
            if place is not None:
                places.append(place)
        if places:
            xs = [place[0] for place in places]
            ys = [place[1] for place in places]
            extent = (max(xs) - min(xs) + max(ys) - min(ys)) / layout.units
        else:
            extent = 0.0
        area = sum(area_of(self.cells, components[name][0]) for name in cells_in_tree)
        wire = sum(layout.wire.get(net, 0) for net in nets) / layout.units
        return {"cells": cells_in_tree, "sinks": len(sinks), "kinds": kinds, "extent": extent, "area": area,
                "destinations": destinations, "wire": wire, "nets": len(nets)}


# RULES
def read_rules(path):
    """Slew of every net listed under the max_slew heading of a design-rule report."""
    slews = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read design rules {path}: {error.strerror}")
    section = None
    headings = set()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not line[0].isspace():
            section = line.split(":")[0].strip()
            headings.add(section)
            continue
        entry = re.match(r"^\s+(\S+): (-?[\d.]+), limit (-?[\d.]+)$", line)
        if entry is None or section is None:
            raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:100]}")
        if section == "max_slew":
            slews[unescape(entry.group(1))] = (float(entry.group(2)), float(entry.group(3)))
    if "max_slew" not in headings:
        raise InputError(f"{path}: no max_slew section")
    return slews


# REPORT
def table(headings, rows, aligns=None):
    widths = [len(heading) for heading in headings]
    text_rows = [[str(value) for value in row] for row in rows]
    for row in text_rows:
        widths = [max(width, len(value)) for width, value in zip(widths, row)]
    aligns = aligns or ["<"] + [">"] * (len(headings) - 1)
    lines = []
    for row in [headings] + text_rows:
        lines.append("  ".join(f"{value:{align}{width}}" for value, width, align in zip(row, widths, aligns)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def top_items(counter, count=3):
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[:count]
    return ", ".join(f"{name} {number}" for name, number in items)


def area_of(cells, master):
    width, height = cells[master]["size"]
    return width * height


def summary(group):
    nets = len(group)
    added = sum(len(record["cells"]) for record in group)
    area = sum(record["area"] for record in group)
    return (nets, added, area, sum(record["sinks"] for record in group) / nets,
            sum(record["extent"] for record in group) / nets)


def slew_cells(group):
    over = [record["slew"] for record in group if record["slew"] is not None]
    return [len(over), f"{max(over):.0f}" if over else "-"]


def root_records(trees, last, netlist, structure_map, rules, first):
    records = []
    for root in trees.roots:
        label, kind = trees.root_label(root)
        detail = trees.describe(root)
        name, pin, net = root
        if name == "PIN":
            master = synthesized_master = "port"
        else:
            master = last.components[name][0] if name in last.components else "-"
            synthesized_master = netlist.cells.get(name, "-")
        synthesized_net = structure_map.net_of(name, pin) if name == "PIN" or name in netlist.cells else None
        fanout, nets = structure_map.synthesized_tree(synthesized_net, last.components) \
            if synthesized_net else (0, [])
        slew = None
        if rules is not None:
            listed = [rules[net][0] for net in nets if net in rules]
            slew = max(listed) if listed else None
        records.append({"root": root, "class": label, "kind": kind, "master": master,
                        "synthesized master": synthesized_master, "synthesized net": synthesized_net,
                        "synthesized fanout": fanout, "synthesized nets": nets, "slew": slew,
                        "stages": Counter(first[member] for member in detail["cells"]),
                        "prefixes": Counter(prefix(member) for member in detail["cells"]), **detail})
    return records


def stage_lines(layouts, netlist, cells, trees, first):
    names = [name for name, _ in layouts]
    last_name, last = layouts[-1]
    synthesized_cells = {name for name, master in netlist.cells.items() if not uncounted(cells[master])}
    lines = ["ADDED CELLS BY STAGE AND PREFIX",
             "Added counts the names new at the stage, removed the names of that prefix that the stage drops, "
             f"and kept the cells added at the stage that are still in {last_name}."]
    added = Counter()
    removed = Counter()
    kept = Counter()
    kept_area = defaultdict(float)
    masters = defaultdict(Counter)
    for name in trees.added:
        key = (first[name], prefix(name))
        master = last.components[name][0]
        kept[key] += 1
        kept_area[key] += area_of(cells, master)
        masters[key][master] += 1
    totals = []
    previous = synthesized_cells
    for stage, layout in layouts:
        standard = {name for name, (master, _) in layout.components.items() if not uncounted(cells[master])}
        for name in standard:
            if name not in netlist.cells and first[name] == stage:
                added[(stage, prefix(name))] += 1
        for name in previous - standard:
            removed[(stage, "synthesized" if name in netlist.cells else prefix(name))] += 1
        synthesized = len(standard & synthesized_cells)
        totals.append([stage, len(standard), synthesized, len(standard) - synthesized, len(standard - previous),
                       len(previous - standard), len((previous - standard) & synthesized_cells)])
        previous = standard
    rows = []
    for stage in names:
        keys = sorted({key for key in list(added) + list(removed) if key[0] == stage},
                      key=lambda key: (-added[key], -removed[key], key[1]))
        for key in keys:
            rows.append([stage, key[1], added[key], removed[key], kept[key], f"{kept_area[key]:.1f}",
                         top_items(masters[key], 2)])
    rows.append(["all", "", sum(added.values()), sum(removed.values()), sum(kept.values()),
                 f"{sum(kept_area.values()):.1f}", ""])
    lines += table(["stage", "prefix", "added", "removed", "kept", "kept area um2", "main masters kept"], rows,
                   ["<", "<", ">", ">", ">", ">", "<"])
    lines += ["", "CELLS AT EACH STAGE"]
    lines += table(["stage", "standard cells", "synthesized", "added", "new names", "names removed",
                    "synthesized removed"], totals)
    return lines + [""]


def master_lines(last_name, last, cells, trees, netlist):
    by_master = Counter(last.components[name][0] for name in trees.repeaters)
    rows = []
    total_area = 0.0
    for master, number in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
        total_area += number * area_of(cells, master)
        rows.append([master, number, f"{number * area_of(cells, master):.1f}",
                     f"{100 * number / len(trees.repeaters):.1f}"])
    rows.append(["all", len(trees.repeaters), f"{total_area:.1f}", "100.0" if rows else "-"])
    kept = sum(1 for name, (master, _) in last.components.items()
               if name in netlist.cells and is_repeater(master, cells[master]))
    sizes = Counter()
    for master, number in by_master.items():
        sizes[re.sub(r"_ASAP7.*$", "", master)] += number
    lines = [f"ADDED BUFFERS AND INVERTERS BY MASTER ({last_name})"]
    lines += table(["master", "cells", "area um2", "share %"], rows)
    lines.append(f"synthesized buffers and inverters still in {last_name}: {kept}")
    lines.append("by size, all threshold voltages: " + top_items(sizes, len(sizes)))
    return lines + [""]


def class_lines(records, stage_trees, last_name, top, rules):
    names = [name for name, _ in stage_trees]
    classes = defaultdict(list)
    for record in records:
        classes[record["class"]].append(record)
    ordered = sorted(classes.items(), key=lambda item: (-sum(len(record["cells"]) for record in item[1]), item[0]))
    shown = ordered[:top]
    rest = [record for _, group in ordered[top:] for record in group]

    lines = [f"ROOT-NET CLASSES BY ADDED CELLS ({last_name}, {len(records)} root nets, {len(classes)} classes, "
             f"top {top})",
             "A root net is the net of the synthesized cell, macro pin or input port above a tree of added buffers "
             "and inverters. Fanout counts the tree's final sinks, and extent is the half perimeter of their box."]
    if rules is not None:
        lines.append("Over counts the root nets over the slew limit after synthesis, on the net itself or below it "
                     "in the synthesized netlist, and slew is the worst of them, in ps.")
    rows = []
    for title, group, drivers in [(label, group, True) for label, group in shown] + \
            [("other classes", rest, False), ("all", records, False)]:
        if not group:
            continue
        nets, added, area, fanout, extent = summary(group)
        row = [title, nets, added, f"{area:.1f}", f"{fanout:.1f}", f"{extent:.1f}"]
        if rules is not None:
            row += slew_cells(group)
        row.append(top_items(Counter(record["master"] for record in group), 2) if drivers else "")
        rows.append(row)
    headings = ["class", "nets", "cells", "area um2", "fanout", "extent um"] + (["over", "slew"] if rules else [])
    lines += table(headings + ["drivers"], rows, ["<"] + [">"] * (len(headings) - 1) + ["<"])
    sizes = Counter(min(len(record["cells"]), 10) for record in records)
    lines.append("root nets by added cells: " + ", ".join(
        f"{'10 or more' if size == 10 else size}: {sizes[size]}" for size in sorted(sizes)))

    lines += ["", "SINKS, CELLS AND STAGES OF THE LISTED CLASSES",
              "Synthesized fanout counts the sinks of the root net in the synthesized netlist, through the buffers "
              f"and inverters that are not in {last_name}."]
    rows = []
    for label, group in shown:
        kinds = sum((record["kinds"] for record in group), Counter())
        destinations = sum((record["destinations"] for record in group), Counter())
        stages_of = sum((record["stages"] for record in group), Counter())
        prefixes = sum((record["prefixes"] for record in group), Counter())
        main, share = min(destinations.items(), key=lambda item: (-item[1], item[0])) if destinations else ("-", 0)
        fanout = sum(record["synthesized fanout"] for record in group) / len(group)
        rows.append([label, f"{fanout:.1f}", top_items(kinds, 2),
                     f"{main} ({100 * share / max(1, sum(destinations.values())):.0f}%)", top_items(prefixes, 3),
                     ", ".join(f"{stage} {stages_of[stage]}" for stage in names if stages_of[stage])])
    lines += table(["class", "synthesized fanout", "sink kinds", "main sink structure", "cells by prefix",
                    "cells by stage added"], rows, ["<", ">", "<", "<", "<", "<"])

    lines += ["", "ADDED BUFFERS AND INVERTERS OF THE LISTED CLASSES AT EACH STAGE"]
    counts = []
    for _, stage_tree in stage_trees:
        count = Counter()
        for root in stage_tree.root_of.values():
            count[stage_tree.root_label(root)[0]] += 1
        counts.append(count)
    rows = [[label] + [count[label] for count in counts] for label, _ in shown]
    rows.append(["all"] + [sum(count.values()) for count in counts])
    lines += table(["class"] + names, rows)
    return lines + [""]


def bucket_lines(records):
    lines = ["ROOT NETS BY DRIVER KIND, FANOUT AND EXTENT"]
    groups = defaultdict(list)
    kinds = defaultdict(list)
    for record in records:
        groups[(record["kind"], bucket(record["sinks"], FANOUT_BUCKETS),
                bucket(record["extent"], EXTENT_BUCKETS))].append(record)
        kinds[record["kind"]].append(record)
    fanouts = [label for _, label in FANOUT_BUCKETS]
    extents = [label for _, label in EXTENT_BUCKETS]
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], fanouts.index(key[1]), extents.index(key[2]))):
        nets, added, area, _, _ = summary(groups[key])
        rows.append([*key, nets, added, f"{area:.1f}", f"{added / nets:.1f}"])
    lines += table(["driver kind", "fanout", "extent um", "nets", "cells", "area um2", "cells per net"], rows,
                   ["<", "<", "<", ">", ">", ">", ">"])
    rows = []
    for kind, group in sorted(kinds.items(), key=lambda item: -sum(len(record["cells"]) for record in item[1])):
        nets, added, area, fanout, extent = summary(group)
        rows.append([kind, nets, added, f"{area:.1f}", f"{fanout:.1f}", f"{extent:.1f}"])
    lines += [""] + table(["driver kind", "nets", "cells", "area um2", "fanout", "extent um"], rows)
    return lines + [""]


def rules_lines(records, rules, last_name):
    lines = ["ROOT NETS AGAINST THE SLEW LIMIT AFTER SYNTHESIS"]
    rows = []
    for title, group in (("over the limit", [record for record in records if record["slew"] is not None]),
                         ("within the limit", [record for record in records if record["slew"] is None])):
        if group:
            nets, added, area, fanout, extent = summary(group)
            rows.append([title, nets, added, f"{area:.1f}", f"{fanout:.1f}", f"{extent:.1f}"])
    lines += table(["after synthesis", "nets", "cells", "area um2", "fanout", "extent um"], rows)
    rooted = {net for record in records for net in record["synthesized nets"]}
    untouched = sum(1 for net in rules if net not in rooted)
    lines.append(f"{len(rules)} nets over the slew limit after synthesis; {untouched} of them have no added buffer "
                 f"or inverter in {last_name}")
    return lines + [""]


def write_nets(path, records):
    fields = ["class", "kind", "driver", "pin", "master", "synthesized_master", "strength", "net", "synthesized_net",
              "synthesized_fanout", "synthesized_slew", "cells", "area", "sinks", "extent", "wire", "sink_kinds",
              "prefixes", "stages"]
    with open(path, "w") as handle:
        handle.write("\t".join(fields) + "\n")
        for record in sorted(records, key=lambda record: (-len(record["cells"]), record["root"])):
            name, pin, net = record["root"]
            values = [record["class"], record["kind"], name, pin, record["master"], record["synthesized master"],
                      strength(record["master"]), net, record["synthesized net"] or "", record["synthesized fanout"],
                      "" if record["slew"] is None else f"{record['slew']:.1f}", len(record["cells"]),
                      f"{record['area']:.3f}", record["sinks"], f"{record['extent']:.2f}", f"{record['wire']:.1f}",
                      top_items(record["kinds"], 8), top_items(record["prefixes"], 8), top_items(record["stages"], 8)]
            handle.write("\t".join(str(value) for value in values) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage database as DEF, in flow order")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rules", help="design-rule report of synthesis, for the slew of each root net")
    parser.add_argument("--top", type=int, default=40, help="root-net classes listed")
    parser.add_argument("--nets", help="tab-separated list of every root net")
    arguments = parser.parse_args()

    try:
        stages = []
        for entry in arguments.stage:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise InputError(f"--stage {entry}: NAME=DEF expected")
            stages.append((name, path))
        inputs = [path for _, path in stages] + [arguments.netlist] + arguments.lef
        for path in inputs + ([arguments.rules] if arguments.rules else []):
            if not Path(path).is_file():
                raise InputError(f"missing file {path}")

        cells = read_lef(arguments.lef)
        netlist = read_netlist(arguments.netlist, cells)
        rules = read_rules(arguments.rules) if arguments.rules else None
        structure_map = Structure(netlist, cells)
        layouts = [(name, read_def(path, wire=index == len(stages) - 1))
                   for index, (name, path) in enumerate(stages)]
        stage_trees = [(name, Trees(layout, cells, netlist, structure_map)) for name, layout in layouts]
    except InputError as error:
        sys.exit(f"cell_classes: {error}")

    # An instance is added at the first stage that holds its name.
    names = [name for name, _ in layouts]
    first = {}
    present = Counter()
    for name, layout in layouts:
        for component in layout.components:
            present[component] += 1
            first.setdefault(component, name)
    last_name, last = layouts[-1]
    trees = stage_trees[-1][1]
    reappeared = sum(1 for component in last.components
                     if present[component] < len(names) - names.index(first[component]))

    records = root_records(trees, last, netlist, structure_map, rules, first)
    stray = len(trees.repeaters) - sum(len(record["cells"]) for record in records)
    if stray:
        sys.exit(f"cell_classes: {stray} added buffers or inverters fall in no repair tree")

    standard = [name for name, (master, _) in last.components.items() if not uncounted(cells[master])]
    synthesized = sum(1 for name in standard if name in netlist.cells)
    macros = sum(1 for master in netlist.cells.values() if is_macro(cells[master]))
    others = Counter(cells[master]["class"] for master, _ in last.components.values() if uncounted(cells[master]))
    out = ["CELLS ADDED BY THE LAYOUT",
           f"synthesized netlist: {len(netlist.cells) - macros} standard cells, {macros} macros",
           f"stage {last_name}: {len(standard)} standard cells, {synthesized} of them synthesized and "
           f"{len(trees.added)} added; {len(trees.repeaters)} of the added cells are buffers or inverters",
           "not counted: " + ", ".join(f"{number} {name}" for name, number in sorted(others.items()))]
    if reappeared:
        out.append(f"{reappeared} instance names are missing from a stage between their first and the last; "
                   "they count as added at the first")
    out.append("")
    out += stage_lines(layouts, netlist, cells, trees, first)
    out += master_lines(last_name, last, cells, trees, netlist)
    out += class_lines(records, stage_trees, last_name, arguments.top, rules)
    out += bucket_lines(records)
    if rules is not None:
        out += rules_lines(records, rules, last_name)
    print("\n".join(out).rstrip())

    if arguments.nets:
        write_nets(arguments.nets, records)
    return 0


if __name__ == "__main__":
    sys.exit(main())

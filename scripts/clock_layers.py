#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")


def statements(text):
    """Splits a LEF or DEF section into ;-terminated token lists."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_lef(paths):
    routing = []
    via_layers = {}
    macros = {}
    for path in paths:
        layer = None
        via = None
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and len(words) > 1 and via is None and macro is None:
                layer = words[1]
            elif key == "TYPE" and layer is not None and words[1] == "ROUTING" and layer not in routing:
                routing.append(layer)
            elif key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "VIA" and len(words) > 1:
                via = words[1]
                via_layers[via] = []
            elif via is not None and key == "LAYER":
                via_layers[via].append(words[1])
            elif via is not None and key == "END" and words[1:2] == [via]:
                via = None
            elif key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro is not None and key == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN":
                pin = words[1]
            elif macro is not None and pin is not None and key == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro is not None and key == "END" and words[1:2] == [pin]:
                pin = None
            elif macro is not None and key == "END" and words[1:2] == [macro]:
                macro = None
    return routing, via_layers, macros


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, via_layers):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    for words in statements(section(text, "VIAS")):
        if not words or words[0] != "-":
            continue
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word == "RECT":
                layers.append(words[index + 1])
        via_layers[words[1]] = layers

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if not words or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1]] = (words[2], place)

    ports = {}
    for words in statements(section(text, "PINS")):
        if not words or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                ports[words[1]] = (int(words[index + 2]), int(words[index + 3]))

    nets = {}
    for words in statements(section(text, "NETS")):
        if not words or words[0] != "-":
            continue
        nets[words[1]] = parse_net(words)
    return units, components, ports, nets


def parse_net(words):
    """Connections and wire paths of one NETS statement."""
    connections = []
    paths = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    wiring = False
    path = None
    while index < len(words):
        word = words[index]
        if word == "+":
            wiring = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if wiring:
                path = {"layer": words[index], "items": []}
                paths.append(path)
                index += 1
            continue
        if not wiring:
            index += 1
            continue
        if word == "NEW":
            path = {"layer": words[index + 1], "items": []}
            paths.append(path)
            index += 2
        elif word == "(":
            end = words.index(")", index)
            path["items"].append(("point", words[index + 1], words[index + 2]))
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            path["items"].append(("rect",))
            index = end + 1
        elif word == "VIRTUAL":
            end = words.index(")", index)
            path["items"].append(("virtual", words[index + 2], words[index + 3]))
            index = end + 1
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            path["items"].append(("via", word))
            index += 1
    return {"connections": connections, "paths": paths}


def segments(net, via_layers, routing):
    """(layer, x1, y1, x2, y2) for every wire piece; vias switch the layer."""
    pieces = []
    vias = 0
    for path in net["paths"]:
        layer = path["layer"]
        last = None
        for item in path["items"]:
            if item[0] == "point":
                x = last[0] if item[1] == "*" else int(item[1])
                y = last[1] if item[2] == "*" else int(item[2])
                if last is not None and (x, y) != last:
                    pieces.append((layer, last[0], last[1], x, y))
                last = (x, y)
            elif item[0] == "virtual":
                last = (int(item[1]), int(item[2]))
            elif item[0] == "via":
                vias += 1
                metals = [name for name in via_layers.get(item[1], []) if name in routing]
                others = [name for name in metals if name != layer]
                if others:
                    layer = others[0]
    return pieces, vias


def box(components, macros, name, units):
    master, place = components[name]
    width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width * units, y + height * units)


# A trunk net drives only buffers, inverters and clock gates; a net that
# reaches any register or macro clock pin is a leaf.
def classify(nets, components, macros, clocks):
    pins_of = defaultdict(dict)
    for name, net in nets.items():
        for component, pin in net["connections"]:
            pins_of[component][pin] = name

    def direction(component, pin):
        master = components[component][0]
        return macros.get(master, {"pins": {}})["pins"].get(pin)

    port_nets = {}
    for name, net in nets.items():
        for component, pin in net["connections"]:
            if component == "PIN" and pin in clocks:
                port_nets[pin] = name
    trunks, leaves = [], []
    queue = list(port_nets.values())
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        sinks = 0
        trunk = True
        for component, pin in nets[name]["connections"]:
            if component == "PIN" or direction(component, pin) != "INPUT":
                continue
            sinks += 1
            if TREE_CELL.match(components[component][0]):
                for other, net in pins_of[component].items():
                    if direction(component, other) == "OUTPUT":
                        queue.append(net)
            else:
                trunk = False
        (trunks if trunk and sinks else leaves).append(name)
    return port_nets, trunks, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--lowest", default="M5", help="lowest trunk layer")
    parser.add_argument("--access", type=float, default=1.0,
                        help="um around a cell or port of the net within which lower wire is pin access")
    arguments = parser.parse_args()

    routing, via_layers, macros = read_lef(arguments.lef)
    if arguments.lowest not in routing:
        sys.exit(f"clock_layers: {arguments.lowest} is no routing layer of the LEF")
    units, components, ports, nets = read_def(arguments.def_file, via_layers)
    lower = set(routing[:routing.index(arguments.lowest)])
    margin = arguments.access * units

    port_nets, trunks, leaves = classify(nets, components, macros, arguments.clock)
    faults = []
    for clock in arguments.clock:
        if clock not in port_nets:
            faults.append(f"clock port {clock} drives no net")
    if not trunks:
        faults.append("no clock trunk net found")

    # Wire below the lowest trunk layer is pin access within --access of a
    # cell or port of the same net
    def near(name, x, y):
        for component, pin in nets[name]["connections"]:
            if component == "PIN":
                px, py = ports.get(pin, (None, None))
                if px is not None and abs(x - px) <= margin and abs(y - py) <= margin:
                    return True
                continue
            x1, y1, x2, y2 = box(components, macros, component, units)
            if x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin:
                return True
        return False

    print(f"clock trunk wire by layer, um ({arguments.def_file})")
    print(f"{'net':40s} {'layer':6s} {'length':>10s}")
    totals = defaultdict(float)
    access_total = 0.0
    vias_total = 0
    for name in trunks:
        pieces, vias = segments(nets[name], via_layers, routing)
        vias_total += vias
        if not pieces and not vias:
            faults.append(f"trunk net {name} is not routed")
        lengths = defaultdict(float)
        for layer, x1, y1, x2, y2 in pieces:
            length = (abs(x2 - x1) + abs(y2 - y1)) / units
            if layer in lower:
                if near(name, x1, y1) and near(name, x2, y2):
                    access_total += length
                    continue
                faults.append(f"trunk net {name}: {length:.2f} um on {layer} from "
                              f"({x1 / units:.3f}, {y1 / units:.3f}) to ({x2 / units:.3f}, {y2 / units:.3f})")
            lengths[layer] += length
        for layer in routing:
            if lengths[layer]:
                print(f"{name:40s} {layer:6s} {lengths[layer]:10.2f}")
                totals[layer] += lengths[layer]

    leaf_totals = defaultdict(float)
    for name in leaves:
        for layer, x1, y1, x2, y2 in segments(nets[name], via_layers, routing)[0]:
            leaf_totals[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units

    print()
    print(f"{'layer':6s} {'trunk':>10s} {'leaf':>10s}")
    for layer in routing:
        if totals[layer] or leaf_totals[layer]:
            print(f"{layer:6s} {totals[layer]:10.2f} {leaf_totals[layer]:10.2f}")
    print(f"trunk nets {len(trunks)}, leaf nets {len(leaves)}, trunk vias {vias_total}")
    upper = sum(length for layer, length in totals.items() if layer not in lower)
    print(f"trunk wire on {arguments.lowest} and above {upper:.2f} um, "
          f"pin access below {arguments.lowest} {access_total:.2f} um, "
          f"other wire below {arguments.lowest} {sum(totals[layer] for layer in lower):.2f} um")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"clock_layers: {len(faults)} faults")
        return 1
    print("clock_layers: no trunk wire below " + arguments.lowest)
    return 0


if __name__ == "__main__":
    sys.exit(main())

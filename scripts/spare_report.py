#!/usr/bin/env python3
import argparse
import heapq
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from spare_names import CELL, GATES, KINDS, SPARE, tie_net

# TARGETS
DENSE_AREAS = ("control", "east", "staging_band")
DENSE_REACH_UM = 12.0
SPARSE_REACH_UM = 20.0
REACH_MARGIN = 0.25               # an area fails only beyond its reach by this share
REGISTER_UNIT = "u_regs."
REGISTER_REACH_UM = 12.0
REGISTER_FLOPS = 6                # on ctl_clk
REGISTER_GATES = 40
CLOCKS = ("clk", "ctl_clk")
NEIGHBOURS = 16                   # scan flops whose clock a spare flop takes
# Placement after the tree moves flops a little, so a spare flop near the
# edge of the register unit may lose its majority; it fails only when fewer
# than a quarter of its neighbours share its clock.
LEAST_SHARED = 4

CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
ROTATED = ("E", "W", "FE", "FW")
INFINITE = float("inf")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        site = macro = pin = None
        properties = False
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and site is None:
                if key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": "CORE", "size": None, "pins": {}}
                continue
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
                continue
            cell = masters[macro]
            if pin is None:
                if key == "CLASS":
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    cell["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
            elif key == "DIRECTION":
                cell["pins"][pin]["direction"] = words[1]
            elif key == "USE":
                cell["pins"][pin]["use"] = words[1]
            elif key == "END" and words[1:2] == [pin]:
                pin = None
    for name, cell in masters.items():
        if cell["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters, sites


# DEF
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS line")

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        found = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
        if not found:
            raise InputError(f"cannot read row '{line.strip()}'")
        name, site, x, y, _, count, step = found.groups()
        rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "count": int(count), "step": int(step)})
    if not rows:
        raise InputError(f"{path} has no rows")

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+)", statement)
        if not found:
            raise InputError(f"cannot read component '{statement.strip()[:60]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(found.group(1))] = {
            "master": found.group(2), "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None, "orient": place.group(4) if place else None}

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (found.group(1).split(";") if found else []):
        if statement.strip().startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                x1, y1, x2, y2 = map(int, rect)
                blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        found = re.match(r"\s*- (\S+)", statement)
        if found:
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            ports[found.group(1)] = direction.group(1) if direction else None

    nets = {}
    for statement in re.finditer(r"^\s*- (\S+)([^;]*);", section(text, "NETS", path), re.M):
        connections = re.split(r"\s\+\s", statement.group(2))[0]
        nets[unescape(statement.group(1))] = [
            (unescape(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return int(units.group(1)), rows, components, blockages, ports, nets


def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units),
            component["y"] + round(height * units))


def gap(first, second):
    """Manhattan distance between two boxes, 0 where they touch or overlap."""
    return max(0, first[0] - second[2], second[0] - first[2]) + max(0, first[1] - second[3], second[1] - first[3])


# CLOCK OF A PIN
# The net is followed up through clock buffers and through clock gates from
# GCLK to CLK until it reaches an input port.
def clock_tracer(nets, components, masters, ports):
    drivers = {}
    for name, connections in nets.items():
        for component, pin in connections:
            if component == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[name] = ("PIN", pin)
            elif name not in drivers and component in components:
                spec = masters.get(components[component]["master"])
                if spec and spec["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[name] = (component, pin)
    pins_of = defaultdict(dict)
    for name, connections in nets.items():
        for component, pin in connections:
            pins_of[component][pin] = name
    known = {}

    def trace(net):
        path = []
        for _ in range(64):
            if net in known:
                break
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                known[net] = None
                break
            component, pin = driver
            if component == "PIN":
                known[net] = pin
                break
            master = components[component]["master"]
            upstream = "CLK" if CLOCK_GATE.match(master) else "A" if CLOCK_BUFFER.match(master) else None
            net = pins_of[component].get(upstream) if upstream else None
            if net is None:
                known[path[-1]] = None
                break
        port = known.get(net) if net is not None else None
        for visited in path:
            known[visited] = port
        return port

    return trace, pins_of


# SITES
def site_grid(rows, sites, units):
    names = {row["site"] for row in rows}
    missing = sorted(names - set(sites))
    if missing:
        raise InputError(f"rows on sites without a LEF: {missing}")
    sizes = {(round(sites[name][0] * units), round(sites[name][1] * units)) for name in names}
    if len(sizes) != 1:
        raise InputError(f"rows on sites of {len(sizes)} sizes")
    width, height = sizes.pop()
    x0 = min(row["x"] for row in rows)
    y0 = min(row["y"] for row in rows)
    for row in rows:
        if row["step"] != width or (row["x"] - x0) % width or (row["y"] - y0) % height:
            raise InputError(f"row {row['name']} is off the site grid of the other rows")
    columns = max((row["x"] - x0) // width + row["count"] for row in rows)
    levels = max(row["y"] - y0 for row in rows) // height + 1
    return x0, y0, width, height, columns, levels


def distance_field(cells, grid):
    """Manhattan gap from every site of the grid to the nearest of the cells (site-aligned boxes)."""
    x0, y0, width, height, columns, levels = grid
    occupied = defaultdict(set)
    for x1, y1, x2, y2 in cells:
        for column in range(max(0, (x1 - x0) // width), min(columns, -(-(x2 - x0) // width))):
            occupied[column].update(range(max(0, (y1 - y0) // height), min(levels, -(-(y2 - y0) // height))))

    # A cell next to the site is at gap 0, so a step of one site or row adds
    # its size only from the second step on.
    def spread(values, step):
        count = len(values)
        forward, backward = values[:], values[:]
        for index in range(1, count):
            forward[index] = min(forward[index], forward[index - 1] + step)
        for index in range(count - 2, -1, -1):
            backward[index] = min(backward[index], backward[index + 1] + step)
        return [min(values[index], forward[index - 1] if index else INFINITE,
                    backward[index + 1] if index + 1 < count else INFINITE) for index in range(count)]

    empty = [INFINITE] * levels
    vertical = [spread([0 if level in occupied[column] else INFINITE for level in range(levels)], height)
                if column in occupied else empty for column in range(columns)]
    return [spread(list(values), width) for values in zip(*vertical)]


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        elif start < end:
            merged.append((start, end))
    return merged


def subtract(span, cuts):
    pieces = [span]
    for start, end in cuts:
        pieces = [piece for first, last in pieces
                  for piece in ((first, min(last, start)), (max(first, end), last)) if piece[0] < piece[1]]
    return pieces


def reach_table(rows, grid, field, covers, areas, units):
    """Largest distance and its site by area; a site belongs to the first area that holds its centre."""
    x0, y0, width, height, columns, levels = grid
    results = {name: {"sites": 0, "largest": -1, "at": None} for name in [*areas, "other"]}
    for row in rows:
        level = (row["y"] - y0) // height
        first = (row["x"] - x0) // width
        y1, y2 = row["y"], row["y"] + height
        cuts = [(max(first, (x1 - x0) // width), -(-(x2 - x0) // width))
                for x1, b1, x2, b2 in covers if b1 < y2 and y1 < b2]
        free = subtract((first, first + row["count"]), merge(cuts))
        centre = row["y"] + height / 2
        for name in [*areas, "other"]:
            inside = merge((int(-(-(x1 - x0 - width / 2) // width)), int(-(-(x2 - x0 - width / 2) // width)))
                           for x1, b1, x2, b2 in areas.get(name, []) if b1 <= centre < b2)
            if name == "other":
                pieces = free
            else:
                pieces = [(max(a, c), min(b, d)) for a, b in free for c, d in inside if max(a, c) < min(b, d)]
                free = [piece for a, b in free for piece in subtract((a, b), inside)]
            for start, end in pieces:
                values = field[level][start:end]
                largest = max(values)
                result = results[name]
                result["sites"] += end - start
                if largest > result["largest"]:
                    column = start + values.index(largest)
                    result["largest"] = largest
                    result["at"] = ((x0 + column * width) / units, row["y"] / units)
    return results


def shared_clock(clock, votes):
    return votes if clock == "ctl_clk" else NEIGHBOURS - votes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan script's record")
    parser.add_argument("--before-tree", action="store_true",
                        help="a layout before the clock tree, where every spare flop is on a clock port's net and "
                             "the register unit's ctl_clk flops are counted by their expected clock")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef(arguments.lef)
        units, rows, components, blockages, ports, nets = read_def(arguments.def_file)
        try:
            plan = json.loads(Path(arguments.floorplan).read_text())
            halo = round(plan["halo"] * units)
            spares = plan["spares"]
            planned = {cluster["name"]: cluster["area"] for cluster in spares["clusters"]}
            areas = {}
            for name, rects in spares["areas"].items():
                rects = [rects] if rects and not isinstance(rects[0], list) else rects
                areas[name] = [tuple(round(value * units) for value in rect) for rect in rects]
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            raise InputError(f"cannot read the spares of {arguments.floorplan}: {error!r}")
        grid = site_grid(rows, sites, units)
    except InputError as error:
        print(f"FAULT {error}")
        print("spare_report: 1 faults")
        return 1
    faults = []
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        faults.append(f"masters without a LEF: {unknown[:5]}")
    for name in sorted(set(areas) - set(DENSE_AREAS)):
        faults.append(f"floorplan area {name} has no reach")

    # CLUSTERS
    clusters = defaultdict(dict)
    for name, component in sorted(components.items()):
        if not SPARE.match(name):
            continue
        found = CELL.match(name)
        if not found or found.group(2) not in KINDS:
            faults.append(f"extra spare cell {name} ({component['master']})")
            continue
        cluster, kind = found.groups()
        if component["master"] != KINDS[kind]:
            faults.append(f"spare cell {name} is a {component['master']}, not a {KINDS[kind]}")
        if component["x"] is None:
            faults.append(f"spare cell {name} is not placed")
            continue
        if component["master"] in masters:
            clusters[cluster][kind] = name
    for cluster in sorted(set(planned) - set(clusters)):
        faults.append(f"cluster {cluster} of the floorplan has no cells")
    for cluster in sorted(set(clusters) - set(planned)):
        faults.append(f"cluster {cluster} is not in the floorplan")
    for cluster, cells in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in cells]
        if missing:
            faults.append(f"cluster {cluster} has no {', '.join(missing)}")

    x0, y0, width, height, columns, levels = grid
    boxes = {}
    for cluster, cells in clusters.items():
        for kind, name in cells.items():
            boxes[name] = box(components[name], masters, units)
            if (boxes[name][0] - x0) % width or (boxes[name][1] - y0) % height:
                faults.append(f"spare cell {name} is off the site grid")

    # CONNECTIONS
    trace, pins_of = clock_tracer(nets, components, masters, ports)
    scan_flops = []
    for name, component in components.items():
        if component["master"].startswith("SDFH") and not SPARE.match(name) and component["x"] is not None:
            scan_flops.append((component["x"], component["y"], trace(pins_of[name].get("CLK"))
                               if pins_of[name].get("CLK") else None))
    untraced = sum(1 for flop in scan_flops if flop[2] not in CLOCKS)
    clock_of, expected_of, votes_of = {}, {}, {}
    checked = Counter()
    for cluster, cells in sorted(clusters.items()):
        tie = tie_net(cluster)
        allowed = set()
        for kind, name in cells.items():
            for pin, spec in masters[components[name]["master"]]["pins"].items():
                if spec["use"] in ("POWER", "GROUND"):
                    continue
                net = pins_of[name].get(pin)
                if kind == "tie" and pin == "L":
                    allowed.add((name, pin))
                    if net != tie:
                        faults.append(f"{name} L drives {net or 'no net'}, not the tie net {tie}")
                elif kind == "flop" and pin == "CLK":
                    continue
                elif spec["direction"] == "INPUT":
                    allowed.add((name, pin))
                    if net != tie:
                        faults.append(f"{name} {pin} on {net or 'no net'}, not on the tie net {tie}")
                    else:
                        checked["inputs"] += 1
                elif net is not None and [c for c in nets[net] if c != (name, pin)]:
                    faults.append(f"{name} {pin} drives net {net}, which reaches "
                                  + ", ".join(" ".join(c) for c in nets[net] if c != (name, pin))[:120])
                else:
                    checked["outputs"] += 1
            for pin in sorted(set(pins_of[name]) - set(masters[components[name]["master"]]["pins"])):
                faults.append(f"{name} has a connection on {pin}, which its master has no pin of")
        if tie in nets:
            for connection in nets[tie]:
                if connection not in allowed:
                    faults.append(f"tie net {tie} reaches {' '.join(connection)}")
        else:
            faults.append(f"cluster {cluster} has no tie net {tie}")

        flop = cells.get("flop")
        if flop is None:
            continue
        x, y = components[flop]["x"], components[flop]["y"]
        nearest = heapq.nsmallest(NEIGHBOURS, scan_flops, key=lambda other: abs(other[0] - x) + abs(other[1] - y))
        votes_of[cluster] = sum(1 for other in nearest if other[2] == "ctl_clk")
        expected_of[cluster] = "ctl_clk" if votes_of[cluster] > NEIGHBOURS // 2 else "clk"
        net = pins_of[flop].get("CLK")
        if net is None:
            faults.append(f"{flop} CLK is on no net")
            continue
        clock_of[cluster] = trace(net)
        if arguments.before_tree:
            if clock_of[cluster] not in CLOCKS or ("PIN", clock_of[cluster]) not in nets[net]:
                faults.append(f"{flop} CLK on {net}, not on the net of a clock port before the tree")
            elif clock_of[cluster] == "ctl_clk" and expected_of[cluster] != "ctl_clk":
                faults.append(f"{flop} CLK on ctl_clk, where the flops around it are on clk")
            else:
                checked["clocks"] += 1
        elif clock_of[cluster] not in CLOCKS or (clock_of[cluster] != expected_of[cluster] and
                                                 shared_clock(clock_of[cluster], votes_of[cluster]) < LEAST_SHARED):
            faults.append(f"{flop} CLK on {net} of {clock_of[cluster] or 'no clock port'}'s tree, not on the "
                          f"{expected_of[cluster]} tree of the flops around it "
                          f"({votes_of[cluster]} of {NEIGHBOURS} on ctl_clk)")
        else:
            checked["clocks"] += 1

    # SITES AND REACH
    covers = list(blockages)
    for name, component in components.items():
        spec = masters.get(component["master"])
        if spec and spec["class"] == "BLOCK" and component["x"] is not None:
            x1, y1, x2, y2 = box(component, masters, units)
            covers.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    if boxes:
        field = distance_field(boxes.values(), grid)
    else:
        faults.append("no spare cell is placed")
        field = [[INFINITE] * columns for _ in range(levels)]
    reach = reach_table(rows, grid, field, covers, areas, units)

    # REGISTER UNIT
    registers = [box(c, masters, units) for name, c in components.items()
                 if name.startswith(REGISTER_UNIT) and c["x"] is not None and c["master"] in masters]
    if not registers:
        faults.append(f"no register unit cells ({REGISTER_UNIT}*) are placed")
    sites_of, register_gap = {}, {}
    for cluster, cells in clusters.items():
        cell_boxes = [boxes[name] for name in cells.values()]
        sites_of[cluster] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                             max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
        register_gap[cluster] = min((gap(sites_of[cluster], other) for other in registers), default=INFINITE)
    near = sorted(cluster for cluster, value in register_gap.items() if value <= REGISTER_REACH_UM * units)
    counted = expected_of if arguments.before_tree else clock_of
    near_flops = sum(1 for cluster in near if counted.get(cluster) == "ctl_clk")
    near_gates = sum(1 for cluster in near for kind in clusters[cluster] if kind in GATES)

    # TABLES
    print(f"spare clusters of {arguments.def_file}")
    print(f"{'cluster':8s} {'area':12s} {'x1':>8s} {'y1':>8s} {'x2':>8s} {'y2':>8s} {'cells':>5s} "
          f"{'clock':8s} {'expected':8s} {'ctl_clk':>7s} {'u_regs':>7s}")
    for cluster in sorted(clusters):
        x1, y1, x2, y2 = (value / units for value in sites_of[cluster])
        distance = register_gap[cluster] / units
        clock = clock_of.get(cluster) or "-"
        votes = f"{votes_of[cluster]}/{NEIGHBOURS}" if cluster in votes_of else "-"
        print(f"{cluster:8s} {planned.get(cluster, '-'):12s} {x1:8.3f} {y1:8.3f} {x2:8.3f} {y2:8.3f} "
              f"{len(clusters[cluster]):5d} {clock:8s} {expected_of.get(cluster, '-'):8s} {votes:>7s} "
              f"{distance:7.1f}")
    print()
    print(f"{'kind':8s} {'master':22s} {'cells':>5s}")
    for kind, master in KINDS.items():
        print(f"{kind:8s} {master:22s} {sum(1 for cells in clusters.values() if kind in cells):5d}")
    by_clock = Counter(clock_of.get(cluster) or "none" for cluster in clusters if "flop" in clusters[cluster])
    by_expected = Counter(expected_of.values())
    print("spare flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
          + "; expected: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_expected.items())))
    if untraced:
        print(f"scan flops whose clock port was not found, left out of the vote: {untraced}")
    print()
    print(f"{'area':12s} {'reach':>6s} {'limit':>6s} {'sites':>9s} {'largest':>8s}  at (um)")
    overall = max((result for result in reach.values() if result["at"]), key=lambda result: result["largest"],
                  default=None)
    for name, result in reach.items():
        target = DENSE_REACH_UM if name in DENSE_AREAS else SPARSE_REACH_UM
        limit = target * (1 + REACH_MARGIN)
        if result["at"] is None:
            print(f"{name:12s} {target:6.1f} {limit:6.1f} {0:9d} {'-':>8s}")
            if name in areas:
                faults.append(f"area {name} holds no standard-cell site")
            continue
        largest = result["largest"] / units
        x, y = result["at"]
        print(f"{name:12s} {target:6.1f} {limit:6.1f} {result['sites']:9d} {largest:8.2f}  ({x:.3f}, {y:.3f})")
        if largest > limit:
            faults.append(f"area {name}: a site at ({x:.3f}, {y:.3f}) is {largest:.2f} um from the nearest spare, "
                          f"beyond the reach of {target:g} um by more than {100 * REACH_MARGIN:.0f}%")
    if overall:
        total = sum(result["sites"] for result in reach.values())
        print(f"{'all':12s} {'-':>6s} {'-':>6s} {total:9d} {overall['largest'] / units:8.2f}  "
              f"({overall['at'][0]:.3f}, {overall['at'][1]:.3f})")
    print("distance: Manhattan gap from a site to the nearest spare cell; an area fails only where it exceeds "
          f"its reach by more than {100 * REACH_MARGIN:.0f}%")
    print()
    print(f"register unit ({REGISTER_UNIT}*): {len(near)} clusters within {REGISTER_REACH_UM:g} um"
          + (f" ({' '.join(near)})" if near else "")
          + f", {near_flops} ctl_clk flops{' by expected clock' if arguments.before_tree else ''} and "
          f"{near_gates} gates, against at least {REGISTER_FLOPS} and {REGISTER_GATES}")
    if near_flops < REGISTER_FLOPS or near_gates < REGISTER_GATES:
        faults.append(f"the clusters near the register unit hold {near_flops} ctl_clk flops and {near_gates} gates, "
                      f"under {REGISTER_FLOPS} and {REGISTER_GATES}")
    print(f"connections: {checked['inputs']} spare inputs on their ties, {checked['outputs']} outputs open, "
          f"{checked['clocks']} flop clocks on their trees")

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print(f"spare_report: {len(faults)} faults" if faults else "spare_report: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

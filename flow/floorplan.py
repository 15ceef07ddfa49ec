#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
DBU = 1000

# TARGETS
UTILIZATION = 0.53
ASPECT = 2.0                      # die width over height
MARGIN_UM = 2.16                  # core to die, a multiple of rows, sites and M4 tracks
FROZEN_AREA_UM2 = 19077.40        # cells and macros of the freeze netlist (release 1.4: 6,218.43 + 12,858.97)

# ROLES, by master and instance name
STAGING = ("fakeram7_64x256", re.compile(r"stag", re.I))
TOWER = ("fakeram7_64x256", re.compile(r"tower", re.I))
KEY = ("fakeram_256x128", re.compile(r"."))
STATE = ("fakeregfile_128x64", re.compile(r"."))

# WIDTHS, in um
WEST_STRIP = 20.0                 # response intake beside the west pins
STAGING_CHANNEL = 20.0            # between the members of a staging pair, 1,042 pins
KEY_CHANNEL = 10.0                # in front of the key SRAM and the even register file
STATE_CHANNEL = 10.0              # in front of the odd register file
TOWER_CHANNEL = 20.0              # comparators, between the tower pin edges
EAST_STRIP = 20.0                 # host intake and result skid beside the east pins
AXI_SPAN = 20.0                   # least width of the AXI4-Lite pin group
MIN_CHANNEL = 10.0
HALO = 1.08                       # keep-out around every macro, 4 rows and 20 sites
LANE_FIRST_ROW = 20               # rows below the first M8 strap lane
LANE_PITCH_ROWS = 40              # rows from one M8 strap lane to the next
SLIVER = 5.0                      # gaps narrower than this next to a macro are blocked

# SPARE CLUSTERS
DENSE_PITCH = 12.0                # control band, east strip, band between the staging pairs
SPARSE_PITCH = 20.0               # every other part of the core
SPARSE_MIN_AREA = 8.0            # um2 of free area that a sparse tile needs for a cluster
SAMPLE = 0.5                      # um, grid on which free area is measured

# PINS
PIN_EDGES = (
    (re.compile(r"^mem_"), "left"),
    (re.compile(r"^host_"), "right"),
)
CLOCKS = ("clk", "ctl_clk")
AXI = re.compile(r"^s_axil_")

FACING = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
FLIPPED_Y = {"R0": False, "MY": False, "MX": True, "R180": True}


def um(value):
    return int(round(value * DBU))


def to_um(value):
    return value / DBU


# LEF
def read_lef(path, masters, sites):
    text = path.read_text()
    for name, width, height in re.findall(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sites[name] = (um(float(width)), um(float(height)))
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body).group(1)
        master = {"width": um(float(size.group(1))), "height": um(float(size.group(2))), "class": kind}
        if kind == "BLOCK":
            pins = []
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                rect = re.search(r"LAYER (\S+) ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                pins.append((pin, rect.group(1), *(um(float(v)) for v in rect.groups()[1:])))
            master["pins"] = pins
        masters[name] = master


def pin_edge(master):
    edges = set()
    for _, _, x1, _, x2, _ in master["pins"]:
        edges.add("left" if x1 == 0 else "right" if x2 == master["width"] else "inside")
    if edges != {"left"}:
        sys.exit(f"floorplan: macro pins expected on the left edge only, found {sorted(edges)}")
    return min(pin[3] + pin[5] for pin in master["pins"]) // 2


def track_grid(layer):
    text = (PLATFORM / "openRoad/make_tracks.tcl").read_text()
    found = re.search(rf"make_tracks {layer} .*-y_offset ([\d.]+) -y_pitch ([\d.]+)", text)
    return um(float(found.group(1))), um(float(found.group(2)))


# NETLIST
def read_netlist(path, top):
    text = path.read_text()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = re.sub(r"/\*.*?\*/", "", module.group(1), flags=re.S)
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step)]
            else:
                ports.append(name)
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    keywords = {"input", "output", "inout", "wire", "assign", "module", "reg"}
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in keywords]
    return ports, instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pick(instances, role, count, taken):
    master, pattern = role
    found = sorted((name for m, name in instances if m == master and pattern.search(name) and name not in taken),
                   key=natural_key)
    if len(found) < count:
        sys.exit(f"floorplan: expected {count} instances of {master} matching /{pattern.pattern}/, found {found}")
    taken.update(found[:count])
    return found[:count]


class Plan:
    def __init__(self, masters, site, core_width, core_height, track_offset, track_pitch):
        self.masters = masters
        self.site_width, self.row_height = site
        self.width = core_width
        self.height = core_height
        self.origin = um(MARGIN_UM)
        self.track_offset = track_offset
        self.track_pitch = track_pitch
        self.macros = []
        self.y_step = math.lcm(self.row_height, self.track_pitch)   # rows that keep macro pins on tracks

    def snap_x(self, x):
        return round(x / self.site_width) * self.site_width

    def snap_y(self, y, master, orientation, downward):
        """Nearest row at or beyond y (in the given direction) whose macro pins land on M4 tracks."""
        height = self.masters[master]["height"]
        first_pin = self.masters[master]["first_pin"]
        row = math.floor(y / self.row_height) if downward else math.ceil(y / self.row_height)
        for _ in range(64):
            candidate = row * self.row_height
            pin = height - first_pin if FLIPPED_Y[orientation] else first_pin
            if (self.origin + candidate + pin - self.track_offset) % self.track_pitch == 0:
                return candidate
            row += -1 if downward else 1
        sys.exit(f"floorplan: no row puts {master} pins on tracks near y={to_um(y)}")

    def place(self, name, master, role, x, y, orientation, top=False):
        x = self.snap_x(x)
        y = self.snap_y(y, master, orientation, downward=top)
        spec = self.masters[master]
        self.macros.append({
            "name": name, "master": master, "role": role, "orientation": orientation,
            "facing": FACING[orientation], "x": x, "y": y, "width": spec["width"], "height": spec["height"],
        })
        return self.macros[-1]


def box(macro):
    return macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]


def channel_box(macro, depth):
    x1, y1, x2, y2 = box(macro)
    if macro["facing"] == "west":
        return x1 - depth, y1, x1, y2
    return x2, y1, x2 + depth, y2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channel_width(plan, macro):
    """Clear distance in front of the pin edge, to the next macro or the core edge."""
    x1, y1, x2, y2 = box(macro)
    if macro["facing"] == "west":
        limit = 0
        for other in plan.macros:
            ox1, oy1, ox2, oy2 = box(other)
            if other is not macro and ox2 <= x1 and oy1 < y2 and y1 < oy2:
                limit = max(limit, ox2)
        return x1 - limit
    limit = plan.width
    for other in plan.macros:
        ox1, oy1, ox2, oy2 = box(other)
        if other is not macro and ox1 >= x2 and oy1 < y2 and y1 < oy2:
            limit = min(limit, ox1)
    return limit - x2


def core_size(area, row_height, site_width, margin):
    """Core of whole rows in a die of exactly ASPECT to 1, holding at least the given area."""
    # die width = ASPECT x die height, so core width = ASPECT x core height + (ASPECT - 1) x 2 margin
    extra = (ASPECT - 1) * 2 * margin
    height = (-extra + math.sqrt(extra * extra + 4 * ASPECT * area)) / (2 * ASPECT)
    height = round(height / row_height) * row_height
    width = int(round(ASPECT * height + extra))
    if width % site_width:
        sys.exit("floorplan: the core width falls off the site grid")
    return width, height


# SPARE CLUSTERS
def spare_sites(plan, origin, blockages, key_end, x_tower_west):
    """Grid points of the spare clusters: dense areas by the macro table, sparse tiles elsewhere."""
    halo = um(HALO)
    stage = [m for m in plan.macros if m["role"] == "staging"]
    towers = [m for m in plan.macros if m["role"] == "tower"]
    south = max(m["y"] + m["height"] for m in stage if m["y"] < plan.height // 2)
    north = min(m["y"] for m in stage if m["y"] > plan.height // 2)
    areas = {
        "control": (key_end, 0, x_tower_west, plan.height),
        "east": (max(m["x"] + m["width"] for m in towers), 0, plan.width, plan.height),
        "staging_band": (min(m["x"] for m in stage), south, max(m["x"] + m["width"] for m in stage), north),
    }
    keepouts = [(m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo)
                for m in plan.macros] + list(blockages)

    def inside(point, rect):
        return rect[0] <= point[0] < rect[2] and rect[1] <= point[1] < rect[3]

    def free(point):
        return 0 <= point[0] < plan.width and 0 <= point[1] < plan.height and \
            not any(inside(point, rect) for rect in keepouts)

    def area_of(point):
        return next((name for name, rect in areas.items() if inside(point, rect)), "other")

    def tiles(rect, pitch):
        x1, y1, x2, y2 = rect
        columns = max(1, round((x2 - x1) / um(pitch)))
        rows = max(1, round((y2 - y1) / um(pitch)))
        for row in range(rows):
            for column in range(columns):
                yield (x1 + (x2 - x1) * column // columns, y1 + (y2 - y1) * row // rows,
                       x1 + (x2 - x1) * (column + 1) // columns, y1 + (y2 - y1) * (row + 1) // rows)

    def samples(tile, area):
        step = um(SAMPLE)
        found = []
        for y in range(tile[1] + step // 2, tile[3], step):
            for x in range(tile[0] + step // 2, tile[2], step):
                if free((x, y)) and area_of((x, y)) == area:
                    found.append((x, y))
        return found

    def target(points):
        """Free sample nearest the centroid of the tile's free samples."""
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        return min(points, key=lambda p: abs(p[0] - cx) + abs(p[1] - cy))

    sites = []
    for name, rect in areas.items():
        for tile in tiles(rect, DENSE_PITCH):
            points = samples(tile, name)
            if points:
                sites.append((name, DENSE_PITCH, target(points)))
    # A sparse tile takes a cluster only for the free area that no cluster so far reaches.
    core = (0, 0, plan.width, plan.height)
    for tile in tiles(core, SPARSE_PITCH):
        reach = um(SPARSE_PITCH)
        points = [p for p in samples(tile, "other")
                  if all(abs(p[0] - s[0]) + abs(p[1] - s[1]) > reach for _, _, s in sites)]
        if len(points) * SAMPLE * SAMPLE >= SPARSE_MIN_AREA:
            sites.append(("other", SPARSE_PITCH, target(points)))
    clusters = [{"name": f"c{index:03d}", "x": to_um(origin + x), "y": to_um(origin + y), "area": name, "reach": reach}
                for index, (name, reach, (x, y)) in enumerate(sites)]
    absolute = {name: [to_um(origin + v) for v in rect] for name, rect in areas.items()}
    return absolute, clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="margam_te")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    masters, sites = {}, {}
    for path in arguments.lef:
        read_lef(path, masters, sites)
    site = sites["asap7sc7p5t"]
    track_offset, track_pitch = track_grid("M4")

    ports, instances = read_netlist(arguments.netlist, arguments.top)
    missing = sorted({m for m, _ in instances} - set(masters))
    if missing:
        sys.exit(f"floorplan: no LEF for {missing}")

    # AREA
    # The outline is frozen at the freeze netlist: it holds that netlist at the
    # target utilization, and a later netlist is reported against it.
    cell_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in instances if masters[m]["class"] != "BLOCK")
    macro_list = [(m, n) for m, n in instances if masters[m]["class"] == "BLOCK"]
    macro_area = sum(masters[m]["width"] * masters[m]["height"] for m, _ in macro_list)
    cells = sum(1 for m, _ in instances if masters[m]["class"] != "BLOCK")
    width, height = core_size(FROZEN_AREA_UM2 * DBU * DBU / UTILIZATION, site[1], site[0], um(MARGIN_UM))

    for name in {m for m, _ in macro_list}:
        masters[name]["first_pin"] = pin_edge(masters[name])

    taken = set()
    staging = pick(instances, STAGING, 4, taken)
    towers = pick(instances, TOWER, 3, taken)
    key = pick(instances, KEY, 1, taken)[0]
    states = pick(instances, STATE, 2, taken)
    if len(taken) != len(macro_list):
        sys.exit(f"floorplan: macros without a role: {sorted(n for _, n in macro_list if n not in taken)}")

    stage_w, stage_h = masters[STAGING[0]]["width"], masters[STAGING[0]]["height"]
    state_w, state_h = masters[STATE[0]]["width"], masters[STATE[0]]["height"]
    tower_w, tower_h = masters[TOWER[0]]["width"], masters[TOWER[0]]["height"]

    note = []
    plan = Plan(masters, site, width, height, track_offset, track_pitch)

    # STAGING PAIRS, pins facing the shared channel
    x_west = um(WEST_STRIP)
    x_east = x_west + stage_w + um(STAGING_CHANNEL)
    plan.place(staging[0], STAGING[0], "staging", x_west, 0, "MY")
    plan.place(staging[1], STAGING[0], "staging", x_east, 0, "R0")
    plan.place(staging[2], STAGING[0], "staging", x_west, height - stage_h, "R180", top=True)
    plan.place(staging[3], STAGING[0], "staging", x_east, height - stage_h, "MX", top=True)
    x_east = plan.macros[1]["x"]

    # KEY COLUMN, pins west toward the step: the key SRAM on the south edge,
    # both state register files on the north edge, the odd one behind the even
    # one across its own pin channel
    x_key = x_east + stage_w + um(KEY_CHANNEL)
    plan.place(key, KEY[0], "key", x_key, 0, "R0")
    plan.place(states[0], STATE[0], "state", x_key, height - state_h, "R0", top=True)
    plan.place(states[1], STATE[0], "state", x_key + state_w + um(STATE_CHANNEL), height - state_h, "R0", top=True)

    # TOWERS: two pins east, one pins west, comparators in the channel between
    x_tower_west = width - um(EAST_STRIP) - tower_w - um(TOWER_CHANNEL) - tower_w
    tower_a = plan.place(towers[0], TOWER[0], "tower", x_tower_west, 0, "MY")
    plan.place(towers[1], TOWER[0], "tower", x_tower_west, height - tower_h, "R180", top=True)
    plan.place(towers[2], TOWER[0], "tower", tower_a["x"] + tower_w + um(TOWER_CHANNEL), 0, "R0")

    # LEGALITY
    faults = []
    for index, macro in enumerate(plan.macros):
        x1, y1, x2, y2 = box(macro)
        if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
            faults.append(f"{macro['name']} leaves the core")
        for other in plan.macros[index + 1:]:
            if overlaps(box(macro), box(other)):
                faults.append(f"{macro['name']} overlaps {other['name']}")
        channel = channel_width(plan, macro)
        macro["channel"] = channel
        if channel < um(MIN_CHANNEL):
            faults.append(f"{macro['name']} has a pin channel of {to_um(channel):.2f} um")
    if faults:
        sys.exit("floorplan: " + "; ".join(faults))

    # BLOCKAGES over slivers between a macro and the core edge or another macro
    blockages = []
    for macro in plan.macros:
        x1, y1, x2, y2 = box(macro)
        if 0 < height - y2 < um(SLIVER):
            blockages.append((x1, y2, x2, height))
        if 0 < y1 < um(SLIVER):
            blockages.append((x1, 0, x2, y1))
        for other in plan.macros:
            ox1, oy1, ox2, oy2 = box(other)
            if other is not macro and 0 < oy1 - y2 < um(SLIVER) and x1 < ox2 and ox1 < x2:
                blockages.append((max(x1, ox1), y2, min(x2, ox2), oy1))

    # M8 STRAP LANES
    # The two rows under each M8 strap are removed, so that no rail lies close
    # enough to the strap for it to block the rail's via stack up to M9.
    lanes = list(range(LANE_FIRST_ROW, height // site[1] - 1, LANE_PITCH_ROWS))

    # PINS
    groups = {"left": [], "right": [], "top": [], "clocks": [], "axi": []}
    for port in ports:
        base = port.split("[")[0]
        edge = next((side for pattern, side in PIN_EDGES if pattern.search(base)), None)
        if edge:
            groups[edge].append(port)
        elif base in CLOCKS:
            groups["clocks"].append(port)
        elif AXI.search(base):
            groups["axi"].append(port)
        else:
            groups["top"].append(port)
    origin = plan.origin
    west_third = (0, (width + 2 * origin) // 3)
    key_end = max(m["x"] + m["width"] for m in plan.macros if m["role"] in ("key", "state"))
    middle = (key_end + x_tower_west) // 2
    span = max(um(AXI_SPAN), x_tower_west - key_end) // 2
    control = (origin + middle - span, origin + middle + span)

    # OUTPUT
    arguments.out.mkdir(parents=True, exist_ok=True)
    die = (0, 0, width + 2 * origin, height + 2 * origin)
    core = (origin, origin, origin + width, origin + height)
    fmt = lambda v: f"{to_um(v):.3f}"

    with open(arguments.out / "area.mk", "w") as stream:
        stream.write(f"export DIE_AREA = {' '.join(fmt(v) for v in die)}\n")
        stream.write(f"export CORE_AREA = {' '.join(fmt(v) for v in core)}\n")
        stream.write(f"export MACRO_ROWS_HALO_X = {HALO}\nexport MACRO_ROWS_HALO_Y = {HALO}\n")
        stream.write(f"export M8_LANE_FIRST = {fmt(lanes[0] * site[1])}\n")
        stream.write(f"export M8_LANE_PITCH = {fmt(LANE_PITCH_ROWS * site[1])}\n")

    lines = ["# MACROS"]
    for macro in plan.macros:
        escaped = macro["name"].replace("[", "\\[").replace("]", "\\]")
        lines.append(f"place_macro -macro_name {{{escaped}}} -location {{{fmt(origin + macro['x'])} "
                     f"{fmt(origin + macro['y'])}}} -orientation {macro['orientation']} -exact")
    lane_rows = " ".join(str(origin + (row + offset) * site[1]) for row in lanes for offset in (-1, 0))
    lines += ["", "# M8 STRAP LANES", f"set lane_rows {{{lane_rows}}}",
              "foreach row [[ord::get_db_block] getRows] {",
              "  if { [lindex [$row getOrigin] 1] in $lane_rows } {",
              "    odb::dbRow_destroy $row", "  }", "}"]
    if blockages:
        lines += ["", "# SLIVERS"]
        for x1, y1, x2, y2 in blockages:
            lines.append(f"odb::dbBlockage_create [ord::get_db_block] {origin + x1} {origin + y1} "
                         f"{origin + x2} {origin + y2}")
    (arguments.out / "macros.tcl").write_text("\n".join(lines) + "\n")

    def names(items):
        return " ".join("{" + item + "}" for item in items)

    lines = ["# EDGES"]
    for side in ("left", "right", "top"):
        if groups[side]:
            lines.append(f"set_io_pin_constraint -region {side}:* -pin_names [list {names(groups[side])}]")
    lines.append(f"set_io_pin_constraint -region top:{fmt(west_third[0])}-{fmt(west_third[1])} "
                 f"-pin_names [list {names(groups['clocks'])}]")
    lines.append(f"set_io_pin_constraint -region top:{fmt(control[0])}-{fmt(control[1])} "
                 f"-pin_names [list {names(groups['axi'])}]")
    (arguments.out / "pins.tcl").write_text("\n".join(lines) + "\n")

    spare_areas, clusters = spare_sites(plan, origin, blockages, key_end, x_tower_west)
    with open(arguments.out / "spare_sites.txt", "w") as stream:
        stream.write("# cluster x_um y_um area reach_um\n")
        for cluster in clusters:
            stream.write(f"{cluster['name']} {cluster['x']:.3f} {cluster['y']:.3f} {cluster['area']} {cluster['reach']:g}\n")

    utilization = (cell_area + macro_area) / (width * height)
    record = {
        "core": {"x": to_um(origin), "y": to_um(origin), "width": to_um(width), "height": to_um(height),
                 "area": to_um(width) * to_um(height)},
        "die": {"width": to_um(die[2]), "height": to_um(die[3]), "area": to_um(die[2]) * to_um(die[3])},
        "cells": cells,
        "cell_area": cell_area / DBU / DBU,
        "macro_area": macro_area / DBU / DBU,
        "utilization": round(utilization, 4),
        "utilization_target": UTILIZATION,
        "aspect": ASPECT,
        "frozen_area": FROZEN_AREA_UM2,
        "frozen_utilization": round(FROZEN_AREA_UM2 / (to_um(width) * to_um(height)), 4),
        "halo": HALO,
        "min_channel": MIN_CHANNEL,
        "notes": note,
        "macros": [dict(m, x=to_um(origin + m["x"]), y=to_um(origin + m["y"]), width=to_um(m["width"]),
                        height=to_um(m["height"]), channel=to_um(m["channel"])) for m in plan.macros],
        "pins": {"left": "mem_", "right": "host_", "top": "other",
                 "clock_region": [to_um(v) for v in west_third], "axi_region": [to_um(v) for v in control]},
        "blockages": [[to_um(origin + v) for v in b] for b in blockages],
        "m8_lanes": [to_um(origin + row * site[1]) for row in lanes],
        "spares": {"areas": spare_areas, "clusters": clusters},
    }
    (arguments.out / "floorplan.json").write_text(json.dumps(record, indent=1) + "\n")

    print(f"floorplan: core {to_um(width):.3f} x {to_um(height):.3f} um ({record['core']['area']:.0f} um2), "
          f"die {record['die']['width']:.3f} x {record['die']['height']:.3f} um, {cells} cells of "
          f"{record['cell_area']:.0f} um2, macros {record['macro_area']:.0f} um2, utilization {100 * utilization:.2f}%")
    counts = {}
    for cluster in clusters:
        counts[cluster["area"]] = counts.get(cluster["area"], 0) + 1
    print(f"floorplan: {len(clusters)} spare clusters: " + ", ".join(f"{n} {a}" for a, n in counts.items()))
    for text in note:
        print(f"floorplan: {text}")
    for macro in record["macros"]:
        print(f"floorplan: {macro['role']:8} {macro['name']:40} {macro['orientation']:4} at ({macro['x']:.3f}, "
              f"{macro['y']:.3f}), pins {macro['facing']}, channel {macro['channel']:.2f} um")


if __name__ == "__main__":
    main()

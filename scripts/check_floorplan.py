#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from spare_names import FLOP, flop_faults

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
        "fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = 2.0                      # die width over height, exactly
ROW_UM = 0.27
SITE_UM = 0.054
MIN_CHANNEL_UM = 10.0
CHAINS = {"clk": 14, "ctl_clk": 2}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
EDGES = [(re.compile(r"^mem_"), "west"), (re.compile(r"^host_"), "east")]
CLOCKS = {"clk", "ctl_clk"}

# DEF orientation: the side that the macro's pins (on its left edge in the LEF) face
FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_lef_masters():
    masters = {}
    for name in LEFS:
        text = (PLATFORM / "lef" / f"{name}.lef").read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            masters[macro] = (float(size.group(1)), float(size.group(2)), re.search(r"CLASS (\w+(?: \w+)?)", body).group(1))
    return masters


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-6


def outline_faults(die):
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if abs(width - ASPECT * height) > 1e-6:
        faults.append(f"die {width:.3f} x {height:.3f} um is not exactly {ASPECT:g} times as wide as tall")
    if not on_grid(height, ROW_UM) or not on_grid(width, SITE_UM):
        faults.append(f"die {width:.3f} x {height:.3f} um is off the row and site grid")
    return faults


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        sections[name] = [s.strip() for s in found.group(1).split(";") if s.strip()] if found else []
    return sections


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = def_sections(text)
    components = []
    for statement in sections["COMPONENTS"]:
        found = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components.append({
            "name": found.group(1).replace("\\", ""), "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })
    pins = []
    for statement in sections["PINS"]:
        name = re.match(r"- (\S+)", statement).group(1)
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins.append({"name": name, "layer": layer.group(1) if layer else None,
                     "x": float(place.group(1)) / units if place else None,
                     "y": float(place.group(2)) / units if place else None})
    wires = []
    for statement in sections["SPECIALNETS"]:
        for layer, shape, points in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE (\S+) ((?:\( [^)]* \) ?)+)", statement):
            coordinates = re.findall(r"\( (\S+) (\S+)", points)
            if len(coordinates) > 1:
                wires.append((layer, shape, coordinates, units))
    connections = {}
    for statement in sections["NETS"]:
        net = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", statement)[0]):
            connections.setdefault(instance.replace("\\", ""), {})[pin] = net
    return {"die": die, "components": components, "pins": pins, "wires": wires, "connections": connections}


def read_netlist_area(path, masters):
    text = Path(path).read_text()
    area = 0.0
    for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in masters and masters[master][2] != "BLOCK":
            area += masters[master][0] * masters[master][1]
    return area


def make_variables(path):
    return dict(re.findall(r"^export (\w+) *=[ \t]*(.*)$", Path(path).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the placed design")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--floorplan", required=True, help="the floorplan script's record")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--pdn", required=True, help="the power grid script")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--frozen-die", metavar="WIDTH,HEIGHT",
                        help="the die that the freeze netlist sized, which the placed die must equal")
    arguments = parser.parse_args()

    faults = []
    masters = read_lef_masters()
    design = read_def(arguments.def_path)
    plan = json.loads(Path(arguments.floorplan).read_text())
    settings = make_variables(arguments.config)
    core = plan["core"]
    core_box = (core["x"], core["y"], core["x"] + core["width"], core["y"] + core["height"])

    # OUTLINE AND UTILIZATION
    die = design["die"]
    faults += outline_faults(die)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(die[2] - die[0] - plan["die"]["width"]) > 0.01 or abs(die[3] - die[1] - plan["die"]["height"]) > 0.01:
        faults.append("the DEF's die differs from the floorplan's")
    macros = [c for c in design["components"] if masters.get(c["master"], (0, 0, ""))[2] == "BLOCK"]
    macro_area = sum(masters[m["master"]][0] * masters[m["master"]][1] for m in macros)
    cell_area = read_netlist_area(arguments.netlist, masters)
    utilization = (cell_area + macro_area) / (core["width"] * core["height"])
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at the floorplan {100 * utilization:.2f}%, not {100 * UTILIZATION:.0f}% "
                      f"within {100 * UTILIZATION_TOLERANCE} points")
    if arguments.frozen_die:
        frozen = [float(size) for size in arguments.frozen_die.split(",")]
        if abs(die[2] - die[0] - frozen[0]) > 0.001 or abs(die[3] - die[1] - frozen[1]) > 0.001:
            faults.append(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, not the frozen "
                          f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
    unknown = sorted({c["master"] for c in design["components"]} - set(masters))
    if unknown:
        faults.append(f"masters without a LEF: {unknown[:5]}")

    # MACROS
    boxes = []
    for macro in macros:
        width, height, _ = masters[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes.append((macro, box))
        if macro["status"] != "FIXED":
            faults.append(f"macro {macro['name']} is {macro['status']}, not FIXED")
        if macro["orient"] not in FACING:
            faults.append(f"macro {macro['name']} is turned to {macro['orient']}, its pins off a side edge")
        if box[0] < core_box[0] or box[1] < core_box[1] or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6:
            faults.append(f"macro {macro['name']} leaves the core")
    for macro, box in boxes:
        facing = FACING.get(macro["orient"])
        if not facing:
            continue
        channel = (box[0] - MIN_CHANNEL_UM, box[1], box[0], box[3]) if facing == "west" else \
                  (box[2], box[1], box[2] + MIN_CHANNEL_UM, box[3])
        if channel[0] < core_box[0] - 1e-6 or channel[2] > core_box[2] + 1e-6:
            faults.append(f"macro {macro['name']} faces the core edge with less than {MIN_CHANNEL_UM} um")
        for other, other_box in boxes:
            if other is not macro and channel[0] < other_box[2] - 1e-6 and other_box[0] < channel[2] - 1e-6 \
                    and channel[1] < other_box[3] and other_box[1] < channel[3]:
                faults.append(f"macro {macro['name']} has {other['name']} in its pin channel")

    # KEEP-OUTS
    halo = plan["halo"]
    for cell in design["components"]:
        spec = masters.get(cell["master"])
        if not spec or spec[2] == "BLOCK" or cell["x"] is None:
            continue
        cell_box = (cell["x"], cell["y"], cell["x"] + spec[0], cell["y"] + spec[1])
        for macro, box in boxes:
            if cell_box[0] < box[2] + halo - 1e-6 and box[0] - halo < cell_box[2] - 1e-6 \
                    and cell_box[1] < box[3] + halo - 1e-6 and box[1] - halo < cell_box[3] - 1e-6:
                faults.append(f"cell {cell['name']} inside the keep-out of {macro['name']}")
                break

    # PINS
    horizontal = set(settings.get("IO_PLACER_H", "").split())
    vertical = set(settings.get("IO_PLACER_V", "").split())
    for pin in design["pins"]:
        if pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        base = pin["name"].split("[")[0]
        side = next((edge for pattern, edge in EDGES if pattern.search(base)), "north")
        found = "west" if abs(pin["x"] - die[0]) < 0.1 else "east" if abs(pin["x"] - die[2]) < 0.1 else \
                "north" if abs(pin["y"] - die[3]) < 0.1 else "south" if abs(pin["y"] - die[1]) < 0.1 else "inside"
        if found != side:
            faults.append(f"pin {pin['name']} on the {found} edge, not the {side}")
        layers = vertical if side == "north" else horizontal
        if pin["layer"] not in layers:
            faults.append(f"pin {pin['name']} on {pin['layer']}, not {sorted(layers)}")
        if base in CLOCKS and not pin["x"] < die[0] + (die[2] - die[0]) / 3:
            faults.append(f"clock pin {pin['name']} is not above the west third")

    # LAYERS
    signal = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings.get("MIN_ROUTING_LAYER", "M1")):]
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top not in SIGNAL_LAYERS:
        faults.append(f"signals routed up to {top or 'an unset layer'}, beyond M7")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(key, "").split():
            if layer not in signal:
                faults.append(f"{key} names {layer}, not a signal layer")
    straps = set(re.findall(r"add_pdn_stripe .*?-layer (\S+)(?!.*-followpins)", Path(arguments.pdn).read_text()))
    rails = set(re.findall(r"add_pdn_stripe .*?-layer (\S+) .*-followpins", Path(arguments.pdn).read_text()))
    if not straps or not straps <= STRAP_LAYERS or not rails <= RAIL_LAYERS:
        faults.append(f"power grid script puts straps on {sorted(straps)} and rails on {sorted(rails)}")
    for layer, shape, coordinates, units in design["wires"]:
        xs = [float(x) for x, _ in coordinates if x != "*"]
        ys = [float(y) for _, y in coordinates if y != "*"]
        length = max(max(xs) - min(xs), max(ys) - min(ys)) / units
        if shape == "FOLLOWPIN" and layer in RAIL_LAYERS or shape in ("STRIPE", "RING") and layer in STRAP_LAYERS:
            continue
        if shape == "DRCFILL" and length < 1.0:
            continue
        faults.append(f"supply wire of {length:.1f} um on {layer} ({shape})")
        break

    # SCAN CHAINS
    chains = {}
    for line in Path(arguments.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, clock, instance = line.split()
        chains.setdefault(int(chain), {"clock": clock, "cells": []})["cells"].append(instance)
    clocks = {}
    for chain in chains.values():
        clocks[chain["clock"]] = clocks.get(chain["clock"], 0) + 1
    if clocks != CHAINS or sorted(chains) != list(range(sum(CHAINS.values()))):
        faults.append(f"scan chains {dict(sorted(clocks.items()))}, not {CHAINS}")
    listed = [cell for chain in chains.values() for cell in chain["cells"]]
    if len(listed) != len(set(listed)):
        faults.append("a flop stands in two chain places")
    if any("sync_stage" in cell for cell in listed):
        faults.append("a synchronizer flop is in a chain")
    scan_flops = {c["name"] for c in design["components"]
                  if c["master"].startswith("SDFH") and not FLOP.match(c["name"])}
    chained = {cell for cell in listed if not FLOP.match(cell)}
    if chained != scan_flops:
        faults.append(f"{len(scan_flops - chained)} scan flops in no chain, "
                      f"{len(chained - scan_flops)} chain places that are no scan flop")

    # SPARE FLOPS
    faults += flop_faults({c["name"]: c["master"] for c in design["components"]}, design["connections"], set(listed))

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print(f"check_floorplan: utilization {100 * utilization:.2f}%, aspect {aspect:.3f}, {len(macros)} macros, "
          f"{len(design['pins'])} pins, {len(chains)} chains of {len(listed)} flops: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

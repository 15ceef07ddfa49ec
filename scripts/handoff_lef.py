#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_abstract(path):
    """The one macro of an abstract: its text before and after, pins and obstructions."""
    lines = Path(path).read_text().splitlines()
    units = None
    macro = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        if words[:1] == ["MACRO"]:
            if macro is not None:
                raise LefError(f"{path}: more than one MACRO")
            macro = number
    if units is None or macro is None:
        raise LefError(f"{path}: no UNITS or no MACRO")

    abstract = {"head": lines[:macro + 1], "properties": [], "pins": [], "obstructions": {}, "tail": []}
    index = macro + 1
    pin = None
    layer = None
    section = "properties"
    while index < len(lines):
        line = lines[index]
        words = line.replace(";", " ").split()
        index += 1
        if not words:
            continue
        key = words[0]
        if section == "properties" and key not in ("PIN", "OBS", "END"):
            abstract["properties"].append(line)
        elif key == "PIN":
            pin = {"name": words[1], "attributes": [], "shapes": []}
            abstract["pins"].append(pin)
            section = "pin"
        elif section == "pin" and key == "PORT":
            section = "port"
        elif section == "port" and key == "LAYER":
            layer = words[1]
        elif section in ("port", "obs") and key == "RECT":
            if layer is None:
                raise LefError(f"{path}:{index}: RECT before LAYER")
            rect = tuple(round(float(value) * units) for value in words[1:5])
            if section == "port":
                pin["shapes"].append((layer, rect))
            else:
                abstract["obstructions"].setdefault(layer, []).append(rect)
        elif section == "port" and key == "END":
            section = "pin"
            layer = None
        elif section == "pin" and key == "END":
            if words[1:2] != [pin["name"]]:
                raise LefError(f"{path}:{index}: END {words[1:2]} closes PIN {pin['name']}")
            section = "body"
        elif section == "pin":
            pin["attributes"].append(line.strip())
        elif key == "OBS":
            section = "obs"
        elif section == "obs" and key == "LAYER":
            layer = words[1]
        elif section == "obs" and key == "END":
            section = "body"
            layer = None
        elif key == "END" and section in ("body", "properties"):
            abstract["tail"] = lines[index - 1:]
            break
        else:
            raise LefError(f"{path}:{index}: cannot read '{line.strip()}'")
    if not abstract["tail"]:
        raise LefError(f"{path}: the macro does not end")
    abstract["units"] = units
    return abstract


def pin_use(pin):
    for attribute in pin["attributes"]:
        words = attribute.replace(";", " ").split()
        if words[:1] == ["USE"]:
            return words[1]
    return "SIGNAL"


def subtract(region, holes):
    """Rectangles that cover region less the holes, merged along x."""
    x1, y1, x2, y2 = region
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in holes]
    clipped = [hole for hole in clipped if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({x1, x2, *(hole[0] for hole in clipped), *(hole[2] for hole in clipped)})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in clipped if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = y1
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def open_supply_layer(abstract, layer, die):
    """Keeps the supply straps on layer as pins and obstructs the rest of it."""
    width, height = die
    notes = []
    straps = []
    for pin in abstract["pins"]:
        use = pin_use(pin)
        if use not in SUPPLY_USES:
            continue
        kept = []
        for shape_layer, rect in pin["shapes"]:
            span_x = rect[2] - rect[0]
            span_y = rect[3] - rect[1]
            if shape_layer == layer and (span_y >= height / 2 or span_x >= width / 2):
                kept.append((shape_layer, rect))
            else:
                notes.append(f"{pin['name']}: {format_rect(rect, abstract['units'])} on {shape_layer} "
                             "is no strap and becomes an obstruction")
                abstract["obstructions"].setdefault(shape_layer, []).append(rect)
        if not kept:
            raise LefError(f"supply pin {pin['name']} has no strap on {layer}")
        pin["shapes"] = kept
        straps += [rect for _, rect in kept]
        notes.append(f"{pin['name']} ({use}): {len(kept)} straps on {layer}")
    if not straps:
        raise LefError("the abstract has no supply pin")

    regions = abstract["obstructions"].get(layer, [])
    if not regions:
        raise LefError(f"the abstract has no obstruction on {layer}")
    opened = []
    for region in regions:
        opened += subtract(region, straps)
    abstract["obstructions"][layer] = opened
    notes.append(f"{layer} obstruction: {len(regions)} rectangles become {len(opened)}, "
                 "clear of the supply straps")
    return notes


def format_number(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def format_rect(rect, units):
    return " ".join(format_number(value, units) for value in rect)


def write_abstract(abstract, path):
    units = abstract["units"]
    lines = list(abstract["head"]) + abstract["properties"]
    for pin in abstract["pins"]:
        lines.append(f"  PIN {pin['name']}")
        lines += [f"    {attribute}" for attribute in pin["attributes"]]
        lines.append("    PORT")
        layer = None
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != layer:
                lines.append(f"      LAYER {shape_layer} ;")
                layer = shape_layer
            lines.append(f"        RECT  {format_rect(rect, units)} ;")
        lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines.append("  OBS")
    for layer, rects in abstract["obstructions"].items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {format_rect(rect, units)} ;" for rect in rects]
    lines.append("  END")
    lines += abstract["tail"]
    Path(path).write_text("\n".join(lines) + "\n")


def die_size(abstract):
    for line in abstract["properties"]:
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            return round(float(words[1]) * abstract["units"]), round(float(words[3]) * abstract["units"])
    raise LefError("the macro has no SIZE")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="abstract as OpenROAD wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()
    try:
        abstract = read_abstract(args.raw)
        notes = open_supply_layer(abstract, args.supply_layer, die_size(abstract))
    except (LefError, OSError, ValueError) as error:
        print(f"FAULT {error}")
        return 1
    write_abstract(abstract, args.out)
    print("\n".join(notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (16, 16, 16)
CORE = (48, 48, 48)
MACRO = (150, 190, 120)
COLORS = {"clk": (255, 80, 80), "ctl_clk": (80, 170, 255), "gate": (255, 210, 60)}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ \w+)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            text[start:end], re.M):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def flop_clocks(path):
    """Clock of each spare flop, from the clock net that its CLK pin is on."""
    clocks = {}
    text = Path(path).read_text()
    for net, body in re.findall(r"^\s*- (\S+)((?:(?!\n\s*- ).)*?);", text[text.index("\nNETS "):], re.M | re.S):
        for flop in re.findall(r"\( (spare_c\d{3}_flop) CLK \)", body):
            clocks[flop] = net
    return clocks


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--resolution", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.design)
    scale = arguments.resolution
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x1, y1, x2, y2, color):
        for row in range(max(0, int(y1 / scale)), min(height, int(y2 / scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int(x1 / scale)), min(width, int(x2 / scale) + 1)):
                pixels[top * width + column] = color

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", Path(arguments.design).read_text(), re.M)
    units = 1000.0
    for x, y, count, step in rows:
        x, y = int(x) / units, int(y) / units
        fill(x, y, x + int(count) * int(step) / units, y + 0.27, CORE)

    clocks = flop_clocks(arguments.design)
    spares = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"spare_picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        if name.startswith("spare_c"):
            continue
        if w > 5 and h > 5:
            fill(x, y, x + w, y + h, MACRO)
    # Flops last, so that the clock colour shows over the cluster.
    spare_cells = sorted((cell for cell in cells if cell[0].startswith("spare_c")), key=lambda cell: cell[0].endswith("_flop"))
    for name, master, x, y, orient in spare_cells:
        spares += 1
        color = COLORS["gate"]
        if name.endswith("_flop"):
            net = clocks.get(name, "")
            # Tree nets end in their root's name.
            clock = next((clock for clock in ("ctl_clk", "clk") if net.endswith(clock)), None)
            if clock is None:
                sys.exit(f"spare_picture: no clock in the name of {name}'s clock net '{net}'")
            color = COLORS[clock]
        w, h = sizes[master]
        margin = 1.5 * scale
        fill(x - margin, y - margin, x + w + margin, y + h + margin, color)
    if not spares:
        sys.exit("spare_picture: no spare cells in the layout")
    write_png(arguments.out, pixels, width, height)
    print(f"spare_picture: {spares} spare cells drawn in {arguments.out}")


if __name__ == "__main__":
    main()

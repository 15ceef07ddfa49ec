#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# SUPPLY ENTRY
# The chip's grid feeds the block from horizontal straps on the Pad layer,
# one pair every 21.6 um, through a V9 via wherever one crosses an M9 strap
# of its net. The VSS straps sit half a pitch above the VDD straps.
PITCH = 21.6
FIRST = {"VDD": 0.25, "VSS": 0.75}   # first crossing, in pitches from the die's lower edge


def straps(def_text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.M | re.S).group(1)
    found = {}
    for statement in body.split(";"):
        net = re.search(r"-\s+(\S+)", statement)
        if not net:
            continue
        for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement):
            found.setdefault(net.group(1), []).append((int(x1) / units, int(y1) / units, int(y2) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--config", type=Path, help="sign-off configuration whose sources are rewritten")
    arguments = parser.parse_args()

    text = Path(arguments.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    lines = ["[power]"]
    blocks = []
    for net, wires in sorted(straps(text).items()):
        points = []
        y = die[1] + FIRST[net] * PITCH
        while y < die[3]:
            points += [(round(x, 3), round(y, 3)) for x, bottom, top in wires if bottom <= y <= top]
            y += PITCH
        listed = ", ".join(f'["M9", {x}, {y}]' for x, y in sorted(points))
        lines.append(f"sources.{net} = [{listed}]")
        rows = [", ".join(f'["M9", {x}, {y}]' for x, y in sorted(points)[i:i + 6]) for i in range(0, len(points), 6)]
        blocks.append(f"sources.{net} = [\n" + ",\n".join(f"  {row}" for row in rows) + ",\n]")
        print(f"power_sources: {net} enters at {len(points)} points on M9, every {PITCH} um along each strap")
    arguments.out.write_text("\n".join(lines) + "\n")

    # The configuration keeps its own copy, so that it validates without a build.
    if arguments.config:
        config = arguments.config.read_text()
        pattern = re.compile(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]", re.M | re.S)
        if not pattern.search(config):
            raise SystemExit(f"power_sources: no sources block in {arguments.config}")
        arguments.config.write_text(pattern.sub(lambda _: "\n".join(blocks), config, count=1))
        print(f"power_sources: rewrote the sources in {arguments.config}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = Path(path).read_text()
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if found:
        return re.findall(r"^\s*- \S+ (\S+)", found.group(1), re.M)
    if re.search(r"^\s*module ", text, re.M):
        return re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    raise ValueError(f"{path} is neither a DEF with components nor a Verilog netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--max", type=float, default=35.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        counts = Counter()
        for master in masters(args.design):
            flavor = STANDARD_CELL.search(master)
            if flavor and not PHYSICAL_ONLY.match(master):
                counts[flavor.group(1)] += 1
    except (OSError, ValueError) as error:
        print(f"VT CHECK FAIL: {error}")
        return 1
    total = sum(counts.values())
    if not total:
        print(f"VT CHECK FAIL: no standard cells in {args.design}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: R {counts['R']}, L {counts['L']}, SL {counts['SL']}")
    print(f"SLVT share {share:.2f}%, limit {args.max:.2f}%")
    if share > args.max:
        print("VT CHECK FAIL")
        return 1
    print("VT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

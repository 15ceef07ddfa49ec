#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import numpy

FIELDS = ("total", "ground", "coupling", "resistance")
ROUTE = re.compile(r"(?:ROUTED|NEW) (\S+)(.*)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """{net: {"total", "ground", "coupling" in fF, "resistance" in ohm}}.
    A coupling capacitor counts in each of its two nets, as the SPEF lists it."""
    names = {}
    nets = {}
    net = None
    part = None
    scale = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif net is None and len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                names[fields[0]] = plain(fields[1])
            elif fields[0] == "*D_NET":
                if scale is None:
                    raise SpefError(f"{path}:{number}: a net before *C_UNIT")
                name = names.get(fields[1], plain(fields[1]))
                net = nets[name] = dict.fromkeys(FIELDS, 0.0)
                net["total"] = float(fields[2]) * scale
                part = None
            elif net is None:
                continue
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
            elif fields[0] == "*END":
                net = None
            elif part == "*CAP" and len(fields) == 3:
                net["ground"] += float(fields[2]) * scale
            elif part == "*CAP" and len(fields) == 4:
                net["coupling"] += float(fields[3]) * scale
            elif part == "*RES" and len(fields) == 4:
                net["resistance"] += float(fields[3])
            elif part in ("*CAP", "*RES"):
                raise SpefError(f"{path}:{number}: cannot read '{line.strip()}'")
    if net is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no net")
    return nets


def read_def(path):
    """{net: (class, {layer: routed length in um})}, the class being clock,
    port or signal."""
    nets = {}
    inside = False
    current = None
    unit = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif not inside:
                continue
            elif text.startswith("- "):
                current = {"class": "signal", "lengths": collections.Counter()}
                nets[plain(text.split()[1])] = current
            if current is None:
                continue
            if "( PIN " in text and current["class"] == "signal":
                current["class"] = "port"
            if "+ USE CLOCK" in text:
                current["class"] = "clock"
            if match := ROUTE.search(text):
                layer = match.group(1)
                previous = None
                for x, y in POINT.findall(match.group(2)):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    current["lengths"][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / unit
                    previous = point
    if unit is None or not nets:
        raise SpefError(f"{path}: no units or no nets")
    return {name: (net["class"], net["lengths"]) for name, net in nets.items()}


def sums(nets, names):
    return {field: sum(nets[name][field] for name in names) for field in FIELDS}


def layer_fit(nets, names, layout, layers):
    """Capacitance per um of each routed layer, fitted over the nets."""
    lengths = numpy.array([[layout[name][1].get(layer, 0.0) for layer in layers] for name in names])
    values = numpy.array([nets[name]["total"] for name in names])
    coefficients, *_ = numpy.linalg.lstsq(lengths, values, rcond=None)
    return dict(zip(layers, coefficients))


def report(first, second, labels, layout=None):
    common = sorted(set(first) & set(second))
    lines = [f"nets: {len(first)} in {labels[0]}, {len(second)} in {labels[1]}, {len(common)} in both"]
    for label, own, other in ((labels[0], first, second), (labels[1], second, first)):
        alone = sorted(set(own) - set(other))
        if alone:
            lines.append(f"only in {label}: {len(alone)} nets, {sum(own[name]['total'] for name in alone):.1f} fF, "
                         f"such as {', '.join(alone[:5])}")
    groups = {"all": common}
    if layout is not None:
        missing = [name for name in common if name not in layout]
        if missing:
            raise SpefError(f"{len(missing)} nets are not in the layout, such as {', '.join(missing[:5])}")
        for kind in ("clock", "port", "signal"):
            groups[kind] = [name for name in common if layout[name][0] == kind]
    lines.append(f"{'nets':7} {'count':>6} | {'total, fF':>21} {'ratio':>6} | {'ground, fF':>19} | "
                 f"{'coupling, fF':>19} | {'resistance, kohm':>17}")
    for kind, names in groups.items():
        one, two = sums(first, names), sums(second, names)
        ratio = one["total"] / two["total"] if two["total"] else float("nan")
        lines.append(f"{kind:7} {len(names):6} | {one['total']:10.1f} {two['total']:10.1f} {ratio:6.4f} | "
                     f"{one['ground']:9.1f} {two['ground']:9.1f} | {one['coupling']:9.1f} {two['coupling']:9.1f} | "
                     f"{one['resistance'] / 1e3:8.1f} {two['resistance'] / 1e3:8.1f}")
    if layout is not None:
        layers = sorted({layer for name in common for layer in layout[name][1]})
        fits = [layer_fit(nets, common, layout, layers) for nets in (first, second)]
        lines.append("capacitance per routed um, fitted over the nets in both, aF: "
                     + ", ".join(f"{layer} {fits[0][layer] * 1e3:.1f} against {fits[1][layer] * 1e3:.1f}"
                                 for layer in layers))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--def", dest="def_path", help="the layout, for net classes and routed lengths")
    args = parser.parse_args()
    try:
        first, second = read_spef(args.first), read_spef(args.second)
        layout = read_def(args.def_path) if args.def_path else None
        lines = report(first, second, args.labels, layout)
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

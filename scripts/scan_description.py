#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class ScanError(Exception):
    pass


def read_directions(paths):
    """{cell: {pin: direction}} from LEF files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell][pin] = words[1].lower()
            elif cell and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif cell and words[0] == "END" and words[1:2] == [cell]:
                cell = None
    return cells


def bare(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, directions):
    """Ports, and for each net its driver and its loads as (instance, pin), a port as (None, name)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ScanError(f"{path}: no module")
    ports = {}
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (bare(word) for word in names.split(",")):
                bits = [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)] \
                    if msb else [name]
                for bit in bits:
                    ports[bit] = kind
                    if kind == "input":
                        drivers[bit] = (None, bit)
                    else:
                        loads[bit].append((None, bit))
            continue
        if statement.startswith("assign"):
            raise ScanError(f"{path}: cannot follow '{statement[:80]}'")
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ScanError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = instance.group(1), bare(instance.group(2)), instance.group(3)
        if cell not in directions:
            raise ScanError(f"{path}: no LEF for cell {cell}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", connections):
            net = bare(net)
            if not net:
                continue
            pins[pin] = net
            direction = directions[cell].get(pin)
            if direction is None and any(name.startswith(f"{pin}[") for name in directions[cell]):
                continue
            if direction == "output":
                if net in drivers:
                    raise ScanError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise ScanError(f"cell {cell} has no signal pin {pin}")
        instances[name] = (cell, pins)
    return ports, instances, drivers, loads


def passing(cell, pins):
    """(input pin, output pin, inverts) of a buffer or an inverter, else None."""
    if set(pins) == {"A", "Y"} and re.match(r"^(BUF|INV|HB)", cell):
        return "A", "Y", cell.startswith("INV")
    return None


def next_stages(net, instances, loads):
    """Scan inputs and ports reached from net through buffers and inverters: (target, inversions, buffers)."""
    reached = []
    frontier = [(net, 0, 0)]
    while frontier:
        current, inversions, buffers = frontier.pop()
        for instance, pin in loads.get(current, []):
            if instance is None:
                reached.append(((None, pin), inversions, buffers))
                continue
            cell, pins = instances[instance]
            stage = passing(cell, pins)
            if stage and pin == stage[0]:
                frontier.append((pins[stage[1]], inversions + stage[2], buffers + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(((instance, pin), inversions, buffers))
    return reached


def clock_port(net, instances, drivers):
    for _ in range(200):
        instance, pin = drivers.get(net, (None, None))
        if instance is None:
            return pin
        cell, pins = instances[instance]
        stage = passing(cell, pins)
        if stage:
            net = pins[stage[0]]
        elif CLOCK_GATE.match(cell) and "CLK" in pins:
            net = pins["CLK"]
        else:
            raise ScanError(f"the clock of net {net} comes from {cell} {instance}, not a buffer or clock gate")
    raise ScanError(f"the clock tree above net {net} is deeper than 200 stages")


def read_chains(path):
    chains = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}:{number}: cannot read '{line}'")
        chains[int(fields[0])][int(fields[1])] = (fields[2], fields[3])
    ordered = {}
    for chain, positions in sorted(chains.items()):
        if sorted(positions) != list(range(len(positions))):
            raise ScanError(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [positions[position] for position in range(len(positions))]
    return ordered


def trace(chain, listed, netlist):
    ports, instances, drivers, loads = netlist
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in ports or end not in ports:
        raise ScanError(f"chain {chain}: the netlist has no {start} or {end}")
    order = []
    parities = []
    buffers = 0
    parity = 0
    net = start
    while True:
        reached = next_stages(net, instances, loads)
        flops = [item for item in reached if item[0][0] is not None]
        outputs = [item for item in reached if item[0][0] is None and item[0][1] == end]
        if len(flops) + len(outputs) != 1:
            names = [target[0] or target[1] for target, _, _ in reached]
            raise ScanError(f"chain {chain}: after {len(order)} stages net {net} reaches {names or 'nothing'}")
        (instance, _), inversions, added = (flops or outputs)[0]
        buffers += added
        parity = (parity + inversions) % 2
        if instance is None:
            break
        if instance in order:
            raise ScanError(f"chain {chain}: {instance} is reached twice")
        order.append(instance)
        parities.append(parity)
        cell, pins = instances[instance]
        if "QN" not in pins:
            raise ScanError(f"chain {chain}: {instance} has no QN connection")
        net = pins["QN"]
        parity = (parity + 1) % 2

    expected = [name for _, name in listed]
    if order != expected:
        first = next((index for index, (got, want) in enumerate(zip(order, expected)) if got != want),
                     min(len(order), len(expected)))
        raise ScanError(f"chain {chain}: the netlist gives {len(order)} stages and the chain list {len(expected)}; "
                        f"they part at position {first}")
    clocks = {clock_port(instances[name][1]["CLK"], instances, drivers) for name in order}
    listed_clocks = {clock for clock, _ in listed}
    if len(clocks) != 1 or clocks != listed_clocks:
        raise ScanError(f"chain {chain}: clocks {sorted(clocks)} in the netlist, {sorted(listed_clocks)} in the list")
    return {"scan_in": start, "scan_out": end, "clock": clocks.pop(), "order": order,
            "parities": parities, "buffers": buffers, "out_parity": parity}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist, read_directions(args.lef))
        chains = read_chains(args.chains)
        if not chains:
            raise ScanError(f"{args.chains} lists no chain")
        traced = {chain: trace(chain, listed, netlist) for chain, listed in chains.items()}
    except (ScanError, OSError) as error:
        print(f"FAULT {error}")
        return 1

    lines = ["# Written by scripts/scan_description.py from the final netlist, with the order checked",
             "# against the chain list of the scan stitch. Shift runs with test_mode and scan_en at 1.",
             "# A scan flop takes SI and drives the next stage from QN, so a bit that enters scan_in",
             "# is held complemented where the inverted column is 1.",
             "# chain scan_in scan_out clock length buffers scan_out_inverted"]
    for chain, found in traced.items():
        lines.append(f"chain {chain} {found['scan_in']} {found['scan_out']} {found['clock']} "
                     f"{len(found['order'])} {found['buffers']} {found['out_parity']}")
    lines.append("# chain position instance inverted")
    for chain, found in traced.items():
        lines += [f"{chain} {position} {name} {parity}"
                  for position, (name, parity) in enumerate(zip(found["order"], found["parities"]))]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for chain, found in traced.items():
        print(f"chain {chain}: {found['scan_in']} to {found['scan_out']} on {found['clock']}, "
              f"{len(found['order'])} flops, {found['buffers']} buffers and inverters between them")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Gives a synthesized netlist the scan of a routed one, as the ECO's target."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def register_name(instance):
    name = instance.lstrip("\\").strip()
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def instances(text):
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
            yield statement, match.group(1), match.group(2).strip(), dict(PIN.findall(match.group(3)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="patched synthesis netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--chains", required=True, help="the start database's chain list")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R", help="scan flop for new registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-registers", required=True, help="file for the names of new registers")
    arguments = parser.parse_args()

    routed_masters = {}
    routed_names = {}
    routed_cells = set()
    unscanned = set()
    for _, master, name, _ in instances(open(arguments.routed).read()):
        routed_cells.add(name)
        if master.startswith("SDF"):
            routed_masters[register_name(name)] = master
            routed_names[register_name(name)] = name
        elif master.startswith("DFF"):
            unscanned.add(register_name(name))

    chains = {}
    for line in open(arguments.chains):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, _, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), register_name(name)))
    for chain in chains.values():
        chain.sort()
        if [position for position, _ in chain] != list(range(len(chain))):
            sys.exit("target_netlist: a chain has gaps in its positions")

    text = open(arguments.synth).read()
    flops = {}
    for statement, master, name, pins in instances(text):
        if master.startswith("DFFHQN"):
            flops[register_name(name)] = (statement, master, name, pins)

    # SCAN INPUTS
    # Old registers keep their chain; new ones start tied low and are
    # stitched once they are placed.
    scan_input = {}
    scan_output = {}
    for chain_number, chain in chains.items():
        previous = f"scan_in[{chain_number}]"
        for _, register in chain:
            if register not in flops:
                sys.exit(f"target_netlist: chain register {register} is not in the synthesis netlist")
            scan_input[register] = previous
            previous = flops[register][3]["QN"]
        scan_output[f"scan_out[{chain_number}]"] = previous

    tie_low = None
    for _, master, _, pins in instances(text):
        if master.startswith("TIELO"):
            tie_low = pins["L"]
    if tie_low is None:
        sys.exit("target_netlist: no tie-low cell in the synthesis netlist")

    new_registers = []
    replaced = 0
    for register, (statement, master, name, pins) in flops.items():
        if register in unscanned:
            continue
        if register in routed_masters:
            scan_master = routed_masters[register]
            source = scan_input.get(register)
            if source is None:
                sys.exit(f"target_netlist: scan register {register} is in no chain")
        else:
            scan_master = arguments.scan_master
            source = tie_low
            new_registers.append(name)
        name = routed_names.get(register, name)
        rewritten = (f"\n  {scan_master} {name} (\n    .QN({pins['QN']}),\n    .CLK({pins['CLK']}),\n"
                     f"    .D({pins['D']}),\n    .SE(scan_en),\n    .SI({source})\n  )")
        text = text.replace(statement, rewritten, 1)
        replaced += 1

    # SCAN OUTPUTS
    for statement, master, name, pins in instances(text):
        port = pins.get("Y", "")
        if port in scan_output:
            text = text.replace(statement, statement.replace(f"({pins['A']})", f"({scan_output.pop(port)})"), 1)
    if scan_output:
        sys.exit(f"target_netlist: no buffer drives {sorted(scan_output)}")

    # GATE NAMES
    # Synthesis numbers its gates afresh, so a new gate can carry the name of
    # a start cell that goes. It is renamed, or the start cells could not be
    # told from the new ones by name.
    renamed = 0

    def rename(match):
        nonlocal renamed
        master, name = match.group(2), match.group(3)
        if name not in routed_cells or master.startswith(("SDF", "DFF")):
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}eco{name}{match.group(4)}"

    text = re.sub(r"^(\s*(\w+)\s+)(_\d+_)(\s*\()", rename, text, flags=re.M)

    missing = (set(routed_masters) | unscanned) - set(flops)
    if missing:
        sys.exit(f"target_netlist: {len(missing)} registers of the routed netlist are gone, e.g. {sorted(missing)[:3]}")

    open(arguments.out, "w").write(text)
    open(arguments.new_registers, "w").write("".join(register_name(name) + "\n" for name in new_registers))
    print(f"target_netlist: {replaced} registers, {len(new_registers)} of them new, {renamed} gates renamed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

REFERENCED = re.compile(
    r"^(?P<command>set_input_delay|set_output_delay) (?P<value>-?[\d.]+) -clock \[get_clocks \{(?P<clock>[^}]+)\}\]"
    r"(?P<flags>(?: -\w+)*) -reference_pin \[get_pins \{(?P<pin>[^}]*)\}\] (?P<ports>\[get_ports \{[^}]*\}\])$")
DRIVING_CELL = re.compile(r"^set_driving_cell .*\[get_ports \{(?P<port>[^}]+)\}\]$")
INTERNAL = re.compile(r"get_pins|get_cells|get_nets|-reference_pin")
CLOCK = re.compile(r"^create_clock -name (\S+) ")
FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay"}

# Sign-off's timer counts a -max budget from the reference register's late
# clock arrival and a -min budget from its early one, on inputs and outputs
# alike, and credits no shared clock path.
ARRIVAL_SIDE = {"max": "late", "min": "early"}


class SdcError(Exception):
    pass


def statements(text):
    """Lines of a written SDC with their continuations joined."""
    joined = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1].rstrip() + " "
            continue
        joined.append(pending + line.strip() if pending else line)
        pending = ""
    if pending:
        raise SdcError("the SDC ends inside a continued line")
    return joined


def read_arrivals(path):
    """{clock: {"pin", "late", "early", "mean"}} of each clock's reference register."""
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise SdcError(f"{path}:{number}: cannot read '{line}'")
        clock, pin = fields[0], fields[1]
        late, early, mean = (float(value) for value in fields[2:])
        if not all(math.isfinite(value) for value in (late, early, mean)):
            raise SdcError(f"{path}:{number}: {clock} has no finite arrival at {pin}")
        if not early <= mean <= late:
            raise SdcError(f"{path}:{number}: the mean arrival of {clock}, {mean:.3f} ps, lies outside its "
                           f"reference register's early {early:.3f} and late {late:.3f} ps")
        arrivals[clock] = {"pin": pin, "late": late, "early": early, "mean": mean}
    if not arrivals:
        raise SdcError(f"{path}: no clock")
    return arrivals


def resolve(line, arrivals):
    """The delays of one reference-pin line, counted from the clock port instead."""
    match = REFERENCED.match(line)
    if not match:
        raise SdcError(f"cannot resolve '{line[:160]}'")
    flags = match["flags"].split()
    if set(flags) - FLAGS:
        raise SdcError(f"unexpected options {sorted(set(flags) - FLAGS)} in '{line[:160]}'")
    clock = match["clock"]
    if clock not in arrivals:
        raise SdcError(f"no arrival measured for clock {clock}")
    if match["pin"] != arrivals[clock]["pin"]:
        raise SdcError(f"'{line[:160]}' counts from {match['pin']}, "
                       f"not from the measured {arrivals[clock]['pin']}")
    command = match["command"]
    sides = [flag[1:] for flag in flags if flag in ("-min", "-max")] or ["max", "min"]
    kept = [flag for flag in flags if flag not in ("-min", "-max")]
    sign = 1 if command == "set_input_delay" else -1
    resolved = []
    for side in sides:
        value = float(match["value"]) + sign * arrivals[clock][ARRIVAL_SIDE[side]]
        options = " ".join([f"-{side}", *kept])
        resolved.append(f"{command} {value:.3f} -clock [get_clocks {{{clock}}}] {options} {match['ports']}")
    return resolved


def read_slews(path):
    slews = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise SdcError(f"{path}:{number}: cannot read '{line}'")
        slews[fields[0]] = [float(value) for value in fields[1:]]
    return slews


def header(mode, corner, arrivals):
    lines = [f"# Written by scripts/handoff_sdc.py from the {mode} constraints at {corner}.",
             "# Times are in ps and capacitances in fF, the units of the cell libraries.",
             "# Port delays count from the clock ports. Each holds the clock arrival at the",
             "# register that the block's budgets count from, late for -max and early for -min.",
             "#   clock: register, late, early, mean over the registers"]
    for clock, arrival in arrivals.items():
        lines.append(f"#   {clock}: {arrival['pin']}, {arrival['late']:.3f}, {arrival['early']:.3f}, "
                     f"{arrival['mean']:.3f}")
    return lines


def standalone(written, arrivals, mode, corner):
    body = []
    for line in statements(written):
        if not body and (line.startswith("#") or not line.strip()):
            continue
        clock = CLOCK.match(line)
        if clock and clock.group(1) not in arrivals:
            raise SdcError(f"clock {clock.group(1)} has no reference register")
        if "-reference_pin" in line:
            body += resolve(line, arrivals)
        else:
            body.append(line)
    for line in body:
        if INTERNAL.search(line):
            raise SdcError(f"names an object inside the block: '{line[:160]}'")
    return header(mode, corner, arrivals) + body


def model_constraints(lines, slews):
    """The stand-alone constraints with each driving cell replaced by the slew it gave."""
    driven = []
    kept = []
    for line in lines:
        match = DRIVING_CELL.match(line)
        if match:
            driven.append(match["port"])
        elif line.startswith("set_driving_cell"):
            raise SdcError(f"cannot read '{line[:160]}'")
        else:
            kept.append(line)
    missing = [port for port in driven if port not in slews]
    if missing:
        raise SdcError(f"no slew measured at {', '.join(missing[:5])}")
    kept.append("# Input slews in place of the driving cells, so that no driver delay enters the model")
    for port in driven:
        max_rise, max_fall, min_rise, min_fall = slews[port]
        for edge, side, value in (("rise", "max", max_rise), ("fall", "max", max_fall),
                                  ("rise", "min", min_rise), ("fall", "min", min_fall)):
            kept.append(f"set_input_transition -{edge} -{side} {value:.3f} [get_ports {{{port}}}]")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="constraints as the timing session wrote them")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slews", help="input slews, for --model-out")
    parser.add_argument("--model-out", help="constraints for the timing model")
    args = parser.parse_args()
    try:
        arrivals = read_arrivals(args.arrivals)
        lines = standalone(Path(args.written).read_text(), arrivals, args.mode, args.corner)
        model = None
        if args.model_out:
            if not args.slews:
                raise SdcError("--model-out needs --slews")
            model = model_constraints(lines, read_slews(args.slews))
    except (SdcError, OSError, ValueError) as error:
        print(f"FAULT {error}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    if model is not None:
        Path(args.model_out).write_text("\n".join(model) + "\n")
    for clock, arrival in arrivals.items():
        print(f"{args.mode} {args.corner} {clock}: {arrival['pin']} late {arrival['late']:.3f} ps, "
              f"early {arrival['early']:.3f} ps, mean over the registers {arrival['mean']:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

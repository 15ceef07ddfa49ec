#!/usr/bin/env python3
import argparse
import glob
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_lef  # noqa: E402
import handoff_liberty  # noqa: E402
import handoff_sdc  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
KIT_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / f"lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")]
CORNERS = ("SS_aged", "SS", "TT", "FF")
PARTS = ("manifest", "gds", "lef", "link", "spef", "sdc", "liberty")
MODES = ("func", "shift")
SESSION_SECONDS = 1800
UNCONSTRAINED = 1e20
LINK_FAULT = re.compile(r"\[ERROR|^Error|\[WARNING .*(not found|black box|no liberty)", re.I)
SESSION_FAULT = re.compile(r"\[ERROR|^Error|\[WARNING")

# Model against flat timing, in ps, on top of the port net's wire delay
# (margam-te integration, Timing models)
ARC_TOLERANCE = 1.0


class CheckError(Exception):
    pass


def handoff_files(folder, top, corner):
    folder = Path(folder)
    return {"gds": folder / f"{top}.gds", "lef": folder / f"{top}.lef", "netlist": folder / f"{top}.v",
            "spef": folder / f"{top}.spef",
            "liberty": {mode: folder / "liberty" / f"{top}_{mode}_{corner}.lib" for mode in MODES},
            "sdc": {mode: folder / "sdc" / f"{top}_{mode}_{corner}.sdc" for mode in MODES},
            "model_sdc": {mode: folder / "sdc" / f"{top}_model_{mode}_{corner}.sdc" for mode in MODES}}


def existing(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    return Path(path)


# NETLIST PORTS
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def netlist_buses(path):
    """Port declarations in order: (direction, range text, name)."""
    declarations = [(direction, f"[{msb}:{lsb}] " if msb else "", name.strip())
                    for direction, msb, lsb, names in PORT_DECLARATION.findall(existing(path).read_text())
                    for name in names.split(",")]
    if not declarations:
        raise CheckError(f"{path}: no port declarations")
    return declarations


def netlist_ports(path):
    """{bit name: direction} of the netlist's top module."""
    ports = {}
    for direction, width, name in netlist_buses(path):
        if width:
            msb, lsb = (int(value) for value in width.strip("[] ").split(":"))
            ports.update({f"{name}[{bit}]": direction for bit in range(min(msb, lsb), max(msb, lsb) + 1)})
        else:
            ports[name] = direction
    return ports


# MANIFEST
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_manifest(folder):
    folder = Path(folder)
    manifest = existing(folder / "MANIFEST.txt")
    lines = manifest.read_text().splitlines()
    built = re.search(r"Built from commit ([0-9a-f]{40}(?:-dirty)?)\.", lines[0] if lines else "")
    if not built:
        return [f"{manifest.name} names no commit"]
    listed = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        fields = line.split(" ", 2)
        if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            raise CheckError(f"{manifest}:{number}: cannot read '{line}'")
        listed[fields[2]] = (int(fields[0]), fields[1])
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file() and path != manifest}
    faults = [f"{name} is not in the manifest" for name in sorted(present - set(listed))]
    faults += [f"{name} is listed but missing" for name in sorted(set(listed) - present)]
    for name in sorted(present & set(listed)):
        size, sha = listed[name]
        if (folder / name).stat().st_size != size or digest(folder / name) != sha:
            faults.append(f"{name} differs from its manifest entry")
    print(f"manifest: {len(listed)} files, commit {built.group(1)}")
    return faults


# GDS AGAINST THE FINAL DEF
CELL_USE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def check_gds(gds_path, def_path, netlist_path, top):
    """Top cell, outline against the die, and a layout for every cell that the netlist uses."""
    try:
        import klayout.db
    except ImportError:
        raise CheckError("the klayout module is not installed")
    layout = klayout.db.Layout()
    layout.read(str(existing(gds_path)))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        return [f"top cells {tops}, not {top}"]
    units, die, _ = read_def_outline(def_path)
    outline = layout.cell(top).dbbox()
    faults = []
    if any(abs(value - corner / units) > 0.001 for value, corner in
           zip((outline.left, outline.bottom, outline.right, outline.top), die)):
        faults.append(f"GDS outline {outline.width():.3f} x {outline.height():.3f} um at ({outline.left:.3f}, "
                      f"{outline.bottom:.3f}), final DEF die {(die[2] - die[0]) / units:.3f} x "
                      f"{(die[3] - die[1]) / units:.3f} um")
    used = set(CELL_USE.findall(existing(netlist_path).read_text())) - KEYWORDS
    cells = {cell.name: cell for cell in layout.each_cell()}
    missing = sorted(used - set(cells))
    if missing:
        faults.append(f"{len(missing)} cells of the netlist are not in the GDS: {', '.join(missing[:5])}")
    macros = {path.stem for path in MACRO_LEFS}
    empty = sorted(name for name in used & set(cells) if cells[name].bbox().empty())
    if set(empty) - macros:
        faults.append(f"cells without layout: {', '.join(sorted(set(empty) - macros)[:5])}")
    print(f"gds: top {top}, {outline.width():.3f} x {outline.height():.3f} um, {len(used)} cells of the netlist "
          f"present; without layout in the kit: {', '.join(empty) or 'none'}")
    return faults


# LEF AGAINST THE FINAL DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def_outline(path):
    """Die rectangle and {pin: [(layer, rect)]}, in DEF units, with those units."""
    text = existing(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins_section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    pins = {}
    for statement in pins_section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        place = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                shapes.append((words[index + 1], tuple(int(value) for value in words[index + 2:index + 6])))
                index += 6
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 4
                continue
            index += 1
        if place is None:
            raise CheckError(f"{path}: pin {name} is not placed")
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        placed = []
        for shape_layer, (x1, y1, x2, y2) in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            placed.append((shape_layer, (xs[0], ys[0], xs[1], ys[1])))
        pins[name] = placed
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(lef_path, def_path, netlist_path, supply_layer):
    abstract = handoff_lef.read_abstract(existing(lef_path))
    lef_units = abstract["units"]
    width, height = handoff_lef.die_size(abstract)
    def_units, die, def_pins = read_def_outline(def_path)
    scale = lef_units / def_units
    die_width = round((die[2] - die[0]) * scale)
    die_height = round((die[3] - die[1]) * scale)
    faults = []
    if (width, height) != (die_width, die_height):
        faults.append(f"LEF size {width / lef_units} x {height / lef_units} um, final DEF die "
                      f"{die_width / lef_units} x {die_height / lef_units} um")

    ports = netlist_ports(netlist_path)
    signal = {pin["name"]: pin for pin in abstract["pins"] if handoff_lef.pin_use(pin) not in handoff_lef.SUPPLY_USES}
    supply = [pin for pin in abstract["pins"] if handoff_lef.pin_use(pin) in handoff_lef.SUPPLY_USES]
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing:
        faults.append(f"{len(missing)} netlist ports have no LEF pin: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} LEF pins are no netlist port: {', '.join(extra[:5])}")

    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        direction = next((attribute.split()[1] for attribute in pin["attributes"]
                          if attribute.startswith("DIRECTION")), "")
        if direction.lower() != ports[name]:
            faults.append(f"pin {name} is {direction} in the LEF and {ports[name]} in the netlist")
        if name not in def_pins:
            faults.append(f"pin {name} is not in the final DEF")
            continue
        expected = sorted((layer, tuple(round((value - origin) * scale) for value, origin in
                                        zip(rect, (die[0], die[1], die[0], die[1]))))
                          for layer, rect in def_pins[name])
        if sorted(pin["shapes"]) != expected:
            faults.append(f"pin {name} has shapes {sorted(pin['shapes'])} in the LEF, {expected} in the final DEF")
        elif not any(rect[0] == 0 or rect[1] == 0 or rect[2] == width or rect[3] == height
                     for _, rect in pin["shapes"]):
            faults.append(f"pin {name} does not reach the die edge")

    uses = sorted(handoff_lef.pin_use(pin) for pin in supply)
    if uses.count("POWER") < 1 or uses.count("GROUND") < 1:
        faults.append(f"supply pins {[pin['name'] for pin in supply]} lack a power or a ground pin")
    blocked = abstract["obstructions"].get(supply_layer, [])
    for pin in supply:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [supply_layer]:
            faults.append(f"supply pin {pin['name']} has shapes on {layers}, not on {supply_layer} alone")
        covered = [rect for layer, rect in pin["shapes"] if any(overlap(rect, obstruction) for obstruction in blocked)]
        if covered:
            faults.append(f"{len(covered)} shapes of supply pin {pin['name']} lie under an obstruction")

    print(f"lef: size {width / lef_units} x {height / lef_units} um, {len(signal)} signal pins, "
          f"{len(ports)} netlist ports, supply pins {', '.join(pin['name'] for pin in supply)} on {supply_layer}")
    return faults


# TIMER SESSIONS
# The router writes the models and reads them back, and the constraints are
# held to sign-off's timer. Every session runs from the project's root, where
# sign-off reads the constraints.
TIMERS = {"signoff": ["openroad"], "router": ["openroad"]}


def run_session(script, environment, log, timer="router"):
    command = [*TIMERS[timer], "-exit", "-no_splash", "-threads", "1", str(script)]
    try:
        result = subprocess.run(command, env={**os.environ, "REFERENCES": "", **environment}, capture_output=True,
                                text=True, timeout=SESSION_SECONDS, cwd=ROOT)
    except FileNotFoundError:
        raise CheckError(f"{TIMERS[timer][0]} is not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script.name} ran past {SESSION_SECONDS} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"{script.name} exited with {result.returncode}: {' | '.join(tail)}")
    return result.stdout


def check_readback(netlist, top, lefs, libs, spef, work):
    environment = {"LEFS": " ".join(map(str, lefs)), "LIBS": " ".join(map(str, libs)),
                   "NETLIST": str(existing(netlist)), "TOP": top, "WORK": str(work),
                   "SPEF": str(existing(spef)) if spef else ""}
    output = run_session(ROOT / "flow/handoff_readback.tcl", environment, work / "readback.log")
    link_faults = []
    spef_faults = []
    if "READBACK DONE" not in output:
        raise CheckError("the read-back session did not finish")
    link_text, marker, spef_text = output.partition("\nSPEF READ")
    for line in link_text.splitlines():
        if LINK_FAULT.search(line) or line.startswith("NO LIBERTY CELL"):
            link_faults.append(line.strip())
    linked = re.search(r"^LINKED (\d+) instances, (\d+) nets", link_text, re.M)
    if not linked or int(linked.group(1)) == 0:
        link_faults.append("the netlist linked no instance")
    else:
        print(f"link: {linked.group(1)} instances and {linked.group(2)} nets against the kit's and the macros' "
              "LEF and Liberty")
    if not spef:
        return link_faults, spef_faults

    name = Path(spef).name
    if not marker:
        return link_faults, [f"{name}: no annotation report"]
    spef_faults += [f"{name}: {line.strip()}" for line in spef_text.splitlines() if SESSION_FAULT.search(line)]
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", spef_text)
    drivers = re.findall(r"^UNANNOTATED (\S+) loads (\d+)$", spef_text, re.M)
    if len(counts) != 2:
        return link_faults, spef_faults + [f"{name}: cannot read the annotation report"]
    missing = {kind: int(count) for count, kind in counts}
    if len(drivers) != missing["unannotated"] + missing["partially unannotated"]:
        spef_faults.append(f"{name}: the annotation report lists {len(drivers)} drivers, "
                           f"not the {sum(missing.values())} it counts")
    loaded = [driver for driver, loads in drivers if int(loads) > 0]
    if loaded:
        spef_faults.append(f"{name}: {len(loaded)} nets with loads have no parasitics, "
                           f"such as {', '.join(loaded[:5])}")
    else:
        print(f"spef: every net with a load annotated; {len(drivers)} drivers without a load have no wire")
    return link_faults, spef_faults


# STAND-ALONE CONSTRAINTS
# Stand-alone against the project's constraints on sign-off's timer, in ps,
# at every port (margam-te integration, Constraints)
SDC_TOLERANCE = 1.0
REFERENCE = re.compile(r"^#   (\S+): (\S+), (-?[\d.]+), (-?[\d.]+), (-?[\d.]+)$", re.M)
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay .* -clock \[get_clocks \{([^}]+)\}\] "
                        r".*\[get_ports \{([^}]+)\}\]$")
CLOCK_PORT = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]$")
SIDES = ("late rise", "late fall", "early rise", "early fall")
KINDS = ("input", "output", "clock")
REGISTERS = re.compile(r"^REGISTERS (\d+), (\d+) without both clock edges: (.*)$", re.M)


def read_references(path):
    """{clock: (register, late, early)} as a timing session found them."""
    references = {}
    for number, line in enumerate(existing(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        references[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return references


def port_clocks(sdc):
    """{port: clock} of every port with a delay, and {port: clock} of the clock ports."""
    delayed = {}
    clock_ports = {}
    for line in handoff_sdc.statements(sdc.read_text()):
        if match := PORT_DELAY.match(line):
            delayed.setdefault(match.group(2), match.group(1))
        elif match := CLOCK_PORT.match(line):
            clock_ports[match.group(2)] = match.group(1)
    return delayed, clock_ports


def router_span(kind, side, alone, router):
    """The span of stand-alone less project slack that the router's reading of a
    reference pin allows. It launches an input as sign-off does, but from its
    own reference register, and it captures an output on that register's early
    arrival for -max and its late one for -min, less a credit for the clock path
    shared with the launching register, which lies between 0 and the register's
    late less early arrival. A clock port takes the span of both."""
    if alone is None or router is None:
        return 0.0, 0.0
    _, alone_late, alone_early = alone
    _, late, early = router
    if side.startswith("late"):
        spans = {"input": (late - alone_late,) * 2, "output": (alone_late - late, alone_late - early)}
    else:
        spans = {"input": (alone_early - early,) * 2, "output": (early - alone_early, late - alone_early)}
    if kind == "clock":
        return min(low for low, _ in spans.values()), max(high for _, high in spans.values())
    return spans[kind]


def compare_ports(alone, project, clock_ports, label, span):
    """Faults, the largest difference on each kind of port, the least margin to
    the span and the count of slacks compared. span(name, kind, side) gives the
    low and high end that a difference may take before the tolerance."""
    faults = []
    if set(alone) != set(project):
        faults.append(f"{label}: the constraints time other ports: {sorted(set(alone) ^ set(project))[:5]}")
    worst = dict.fromkeys(KINDS, (0.0, "none"))
    margin = (math.inf, "none")
    compared = 0
    for name in sorted(set(alone) & set(project)):
        direction, _, alone_values = alone[name]
        kind = "clock" if name in clock_ports else direction
        for index, side in enumerate(SIDES):
            first, second = alone_values[index], project[name][2][index]
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    faults.append(f"{label} {name} {side}: slack {first} alone, {second} with the project's")
                continue
            compared += 1
            difference = first - second
            low, high = span(name, kind, side)
            if not low - SDC_TOLERANCE <= difference <= high + SDC_TOLERANCE:
                faults.append(f"{label} {name} {side}: slack {first:.3f} alone, {second:.3f} ps with the "
                              f"project's constraints, {difference:+.3f} against {low - SDC_TOLERANCE:+.3f} to "
                              f"{high + SDC_TOLERANCE:+.3f}")
            if worst[kind][1] == "none" or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, f"{name} {side}")
            room = SDC_TOLERANCE + min(difference - low, high - difference)
            if room < margin[0]:
                margin = (room, f"{name} {side}")
    if compared == 0:
        faults.append(f"{label}: no port slack compared")
    return faults, worst, margin, compared


def check_constraints(corner, mode, files, top, libs, work, project_sdc, signoff_libs):
    """Reads one stand-alone SDC on the netlist and SPEF, where any warning is a
    fault, and compares the slack at every port, late and early, rising and
    falling, with that under the project's own constraints. On sign-off's timer,
    which reads signoff_libs, the two must agree within the tolerance, and on
    the router within the span of its own reading of the reference pins. Every
    register must see both edges of its clock in each session."""
    folder = work / corner / mode
    folder.mkdir(parents=True, exist_ok=True)
    sdc = existing(files["sdc"][mode])
    named = {clock: (pin, float(late), float(early))
             for clock, pin, late, early, _ in REFERENCE.findall(sdc.read_text())}
    if not named:
        raise CheckError(f"{sdc} names no reference register")
    delayed, clock_ports = port_clocks(sdc)
    environment = {"LEFS": " ".join(map(str, [TECH_LEF, *KIT_LEFS, *MACRO_LEFS])),
                   "NETLIST": str(existing(files["netlist"])), "TOP": top, "SPEF": str(existing(files["spef"]))}
    timer_libs = {"signoff": signoff_libs, "router": libs}
    runs = {}
    for timer in TIMERS:
        environment["LIBS"] = " ".join(map(str, timer_libs[timer]))
        runs[timer, "alone"] = {**environment, "SDC": str(sdc), "FIGURES": str(folder / f"{timer}_alone.txt")}
        runs[timer, "project"] = {**environment, "SDC": str(existing(project_sdc)),
                                  "FIGURES": str(folder / f"{timer}_project.txt"),
                                  "REFERENCES": str(folder / f"{timer}_references.txt")}
    with ThreadPoolExecutor(max_workers=2) as pool:
        outputs = dict(zip(runs, pool.map(lambda key: run_session(ROOT / "flow/handoff_ports.tcl", runs[key],
                                                                  folder / f"{key[0]}_{key[1]}.log", key[0]), runs)))

    label = f"{corner} {mode}"
    faults = []
    for timer in TIMERS:
        _, marker, read = outputs[timer, "alone"].partition("\nCONSTRAINTS ")
        if not marker or "CONSTRAINTS READ" not in read or "PORT FIGURES WRITTEN" not in read:
            raise CheckError(f"{label}: the constraints session on the {timer} timer did not finish")
        faults += [f"{label}: {line.strip()}" for line in read.split("CONSTRAINTS READ")[0].splitlines()
                   if SESSION_FAULT.search(line)]
    registers = {}
    for key, output in outputs.items():
        counted = REGISTERS.search(output)
        if not counted:
            raise CheckError(f"{label}: the {key[1]} session on the {key[0]} timer gave no count of clocked registers")
        total, unclocked, names = int(counted.group(1)), int(counted.group(2)), counted.group(3).replace("{", "").replace("}", "").split()
        registers[key] = total
        if unclocked:
            faults.append(f"{label}: {unclocked} of {total} registers see only one edge of their clock or none on "
                          f"the {key[0]} timer under the {'stand-alone' if key[1] == 'alone' else 'project'} "
                          f"constraints, such as {', '.join(names)}")
    slacks = dict(re.findall(r"worst slack (max|min) (-?[\d.]+)", outputs["signoff", "alone"]))
    if len(slacks) != 2:
        raise CheckError(f"{label}: no worst slack reported")

    signoff_references = read_references(folder / "signoff_references.txt")
    router_references = read_references(folder / "router_references.txt")
    for clock, (pin, _, _) in named.items():
        measured = signoff_references.get(clock, ("none",))[0]
        if signoff_references and measured != pin:
            faults.append(f"{label}: {sdc.name} counts {clock} from {pin}, sign-off's timer from {measured}")

    def router_limits(name, kind, side):
        clock = clock_ports.get(name) if kind == "clock" else delayed.get(name)
        return router_span(kind, side, named.get(clock), router_references.get(clock))

    found, worst, _, compared = compare_ports(read_figures(folder / "signoff_alone.txt"),
                                              read_figures(folder / "signoff_project.txt"), clock_ports, label,
                                              lambda name, kind, side: (0.0, 0.0))
    faults += found
    found, router_worst, margin, _ = compare_ports(read_figures(folder / "router_alone.txt"),
                                                   read_figures(folder / "router_project.txt"), clock_ports,
                                                   f"{label} router", router_limits)
    faults += found

    def largest(figures_by_kind):
        return ", ".join(f"on {'a clock port' if kind == 'clock' else f'an {kind}'} {difference:+.3f} ps ({where})"
                         for kind, (difference, where) in figures_by_kind.items())

    def references_text(references):
        return "; ".join(f"{clock} {pin}, {late:.3f} late, {early:.3f} early"
                         for clock, (pin, late, early) in references.items()) or "none"

    return faults, [f"sdc {mode} {corner}: read alone on the netlist and SPEF, worst setup {slacks['max']} ps, "
                    f"worst hold {slacks['min']} ps; counts from {references_text(named)}; "
                    f"{registers['signoff', 'alone']} registers clocked on both edges",
                    f"sdc {mode} {corner}: {compared} port slacks on sign-off's timer, alone less with the project's "
                    f"constraints, largest {largest(worst)}",
                    f"sdc {mode} {corner} router: counts from {references_text(router_references)}; "
                    f"largest {largest(router_worst)}; least margin to its span {margin[0]:.3f} ps ({margin[1]})"]


# LIBERTY MODEL AGAINST FLAT TIMING
def model_exceptions(sdc_path):
    """Ports left out of the comparison: clock ports, whose slack belongs to the
    paths inside, and ports under a timing exception, which a model arc cannot
    carry."""
    excepted = {}
    for line in handoff_sdc.statements(existing(sdc_path).read_text()):
        if line.startswith("create_clock"):
            excepted.update(dict.fromkeys(re.findall(r"get_ports \{([^}]+)\}", line), "clock"))
        if line.startswith(("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")):
            excepted.update(dict.fromkeys(re.findall(r"get_ports \{([^}]+)\}", line), "exception"))
    return excepted


def wrapper(netlist, top, out_path):
    declarations = netlist_buses(netlist)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model_top ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(out_path).write_text("\n".join(lines) + "\n")


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 11 or fields[0] not in ("input", "output") or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        values = []
        for value in fields[3:]:
            try:
                number_value = float(value)
            except ValueError:
                if value.upper() in ("INF", "+INF", "-INF"):
                    number_value = math.inf
                else:
                    raise CheckError(f"{path}:{number}: cannot read '{value}'")
            values.append(math.inf if abs(number_value) > UNCONSTRAINED else number_value)
        figures[fields[1]] = (fields[0], int(fields[2]), values)
    return figures


def check_liberty(corner, mode, files, top, libs, work):
    """Port slacks of the mode's model against flat timing of the netlist and
    SPEF, both under the constraints that the model was written from."""
    folder = work / corner / f"model_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    excepted = model_exceptions(files["model_sdc"][mode])
    wrapper(files["netlist"], top, folder / "model_top.v")
    flat = {"LEFS": " ".join(map(str, [TECH_LEF, *KIT_LEFS, *MACRO_LEFS])), "LIBS": " ".join(map(str, libs)),
            "NETLIST": str(existing(files["netlist"])), "TOP": top, "SPEF": str(existing(files["spef"])),
            "SDC": str(files["model_sdc"][mode]), "FIGURES": str(folder / "flat.txt")}
    model = {**flat, "LEFS": f"{TECH_LEF} {existing(files['lef'])}",
             "LIBS": " ".join(map(str, [*libs, existing(files["liberty"][mode])])),
             "NETLIST": str(folder / "model_top.v"), "TOP": f"{top}_model_top", "SPEF": "",
             "FIGURES": str(folder / "model.txt")}
    with ThreadPoolExecutor(max_workers=2) as pool:
        sessions = [pool.submit(run_session, ROOT / "flow/handoff_ports.tcl", environment, folder / f"{name}.log")
                    for name, environment in (("flat", flat), ("model", model))]
        for session in sessions:
            session.result()
    flat_figures = read_figures(folder / "flat.txt")
    model_figures = read_figures(folder / "model.txt")

    faults = []
    label = f"{corner} {mode}"
    if re.search(rf"LEF master {re.escape(top)} has no liberty cell", (folder / "model.log").read_text()):
        faults.append(f"{label}: {files['liberty'][mode].name} has no cell {top}")
    if set(flat_figures) != set(model_figures):
        faults.append(f"{label}: the model's ports differ from the netlist's: "
                      f"{sorted(set(flat_figures) ^ set(model_figures))[:5]}")
    sides = ("late rise", "late fall", "early rise", "early fall")
    worst = {"input": (0.0, "", 0.0), "output": (0.0, "", 0.0)}
    margin = (math.inf, "")
    compared = 0
    for name in sorted(set(flat_figures) & set(model_figures)):
        direction, loads, flat_values = flat_figures[name]
        _, _, model_values = model_figures[name]
        if name in excepted:
            continue
        if loads == 0:
            excepted[name] = "unread"
            continue
        for index, side in enumerate(sides):
            flat_value = flat_values[index]
            model_value = model_values[index]
            if math.isinf(flat_value) or math.isinf(model_value):
                if flat_value != model_value:
                    faults.append(f"{label} {name} {side}: flat slack {flat_value}, model slack {model_value}")
                continue
            tolerance = ARC_TOLERANCE + max(0.0, flat_values[4 + index])
            difference = model_value - flat_value
            compared += 1
            if abs(difference) > abs(worst[direction][0]):
                worst[direction] = (difference, f"{name} {side}", tolerance)
            if tolerance - abs(difference) < margin[0]:
                margin = (tolerance - abs(difference), f"{name} {side}")
            if abs(difference) > tolerance:
                faults.append(f"{label} {name} {side}: model slack {model_value:.3f}, flat {flat_value:.3f} ps, "
                              f"{difference:+.3f} against a tolerance of {tolerance:.3f}")
    if compared == 0:
        faults.append(f"{label}: no arc compared")
    notes = [f"liberty {mode} {corner}: {compared} port slacks against flat timing; model minus flat, largest on an "
             f"input {worst['input'][0]:+.3f} ps ({worst['input'][1]}, tolerance {worst['input'][2]:.3f}), on an "
             f"output {worst['output'][0]:+.3f} ps ({worst['output'][1]}, tolerance {worst['output'][2]:.3f}); "
             f"least margin {margin[0]:.3f} ps ({margin[1]})",
             f"liberty {mode} {corner}: not compared: "
             f"{', '.join(f'{port} ({why})' for port, why in sorted(excepted.items())) or 'none'}"]
    return faults, notes


def parse_libs(entries, corners):
    libs = {}
    for entry in entries:
        corner, _, pattern = entry.partition("=")
        found = sorted(os.path.abspath(path) for path in glob.glob(pattern))
        if not found:
            raise CheckError(f"no Liberty file matches {pattern}")
        libs.setdefault(corner, []).extend(found)
    for corner in corners:
        if corner not in libs:
            found = sorted(glob.glob(str(ROOT / "build/views" / corner / "*.lib")))
            if not found:
                raise CheckError(f"no views for {corner}")
            libs[corner] = found
    return libs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default=str(ROOT / "build/handoff"))
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/layout/final.def"))
    parser.add_argument("--top", default="margam_te")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--libs", action="extend", nargs="+", default=[], help="CORNER=PATTERN, default the views")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the project's SDC")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--only", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--work", help="folder for the sessions' files, default a temporary one")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timer", default="openroad", help="command that runs the router's sessions")
    parser.add_argument("--signoff-timer", default="openroad", help="command of sign-off's timer")
    args = parser.parse_args()
    TIMERS["router"] = shlex.split(args.timer)
    TIMERS["signoff"] = shlex.split(args.signoff_timer)
    for name in ("handoff", "def_path", "constraints", "work"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))

    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="check_handoff_"))
    work.mkdir(parents=True, exist_ok=True)
    faults = {}
    try:
        libs = parse_libs(args.libs, args.corners)
        first = handoff_files(args.handoff, args.top, args.corners[0])
        if "manifest" in args.only:
            faults["manifest"] = check_manifest(args.handoff)
        if "gds" in args.only:
            faults["gds"] = check_gds(first["gds"], args.def_path, first["netlist"], args.top)
        if "lef" in args.only:
            faults["lef"] = check_lef(first["lef"], args.def_path, first["netlist"], args.supply_layer)
        if "link" in args.only or "spef" in args.only:
            link, spef = check_readback(first["netlist"], args.top, [TECH_LEF, *KIT_LEFS, *MACRO_LEFS],
                                        libs[args.corners[0]], first["spef"] if "spef" in args.only else None, work)
            if "link" in args.only:
                faults["link"] = link
            if "spef" in args.only:
                faults["spef"] = spef
        if "sdc" in args.only:
            signoff_libs = {corner: handoff_liberty.signoff_libraries(libs[corner], work / "liberty" / corner)
                            for corner in args.corners}
            with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
                runs = [pool.submit(check_constraints, corner, mode, handoff_files(args.handoff, args.top, corner),
                                    args.top, libs[corner], work, Path(args.constraints) / f"{mode}.sdc",
                                    signoff_libs[corner])
                        for corner in args.corners for mode in MODES]
                faults["sdc"] = []
                for run in runs:
                    found, notes = run.result()
                    faults["sdc"] += found
                    if notes:
                        print("\n".join(notes))
        if "liberty" in args.only:
            with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
                runs = [pool.submit(check_liberty, corner, mode, handoff_files(args.handoff, args.top, corner),
                                    args.top, libs[corner], work) for corner in args.corners for mode in MODES]
                faults["liberty"] = []
                for run in runs:
                    found, notes = run.result()
                    faults["liberty"] += found
                    print("\n".join(notes))
    except (CheckError, handoff_lef.LefError, handoff_liberty.LibertyError, handoff_sdc.SdcError, OSError, EOFError,
            ValueError) as error:
        print(f"FAULT {error}")
        print("HANDOFF CHECK FAILED")
        return 1

    failed = [part for part, found in faults.items() if found]
    for part in failed:
        for fault in faults[part][:20]:
            print(f"FAULT {part}: {fault}")
        if len(faults[part]) > 20:
            print(f"FAULT {part}: {len(faults[part]) - 20} more")
    print(f"parts checked: {', '.join(faults)}; failed: {', '.join(failed) or 'none'}")
    print("HANDOFF CHECK FAILED" if failed else "HANDOFF CHECK PASSED")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
GROUP = re.compile(r"^\s*(timing|internal_power|pin|bus|pg_pin|leakage_power)\s*\(")
FALL_ARC = re.compile(r"^\s*timing_type\s*:\s*combinational_fall\s*;")
ENABLED = re.compile(r'^(\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


class LibertyError(Exception):
    pass


def unconditional_gate_arcs(text, name="library"):
    """The library with the condition "(ENA) + (!ENA * SE)" taken off the fall
    arc of every integrated clock gate, as sign-off reads the kit, and the
    gates changed. Where that condition is held true, as by scan_en in shift,
    OpenSTA disables the gate's plain clock arc, which alone carries the rise,
    and the registers behind the gate get no clock edge that they capture on."""
    lines = text.splitlines(keepends=True)
    cell = None
    gates = {}
    group = None
    falling = False
    for index, line in enumerate(lines):
        if match := CELL.match(line):
            cell = match.group(1)
            group = None
            continue
        if cell is None:
            continue
        if GATE.match(line):
            gates.setdefault(cell, 0)
        elif match := GROUP.match(line):
            group = match.group(1)
            falling = False
        elif group == "timing" and FALL_ARC.match(line):
            falling = True
        elif group == "timing" and falling and cell in gates and (match := ENABLED.match(line)):
            lines[index] = match.group(1) + "\n"
            gates[cell] += 1
            falling = False
    missing = [gate for gate, count in gates.items() if count == 0]
    if missing:
        raise LibertyError(f"{name}: no enabled fall arc in the clock gates {', '.join(missing)}")
    return "".join(lines), sorted(gates)


def signoff_libraries(libraries, folder):
    """Paths to read in place of the given libraries: a changed copy in folder
    of each that holds a clock gate, and the others as they are."""
    folder = Path(folder)
    paths = []
    for library in map(Path, libraries):
        compressed = library.suffix == ".gz"
        text = gzip.decompress(library.read_bytes()).decode() if compressed else library.read_text()
        changed, gates = unconditional_gate_arcs(text, library.name)
        if not gates:
            paths.append(library)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / (library.stem if compressed else library.name)
        if copy.resolve() == library.resolve():
            raise LibertyError(f"{library}: the copy would overwrite the library")
        copy.write_text(changed)
        paths.append(copy)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the changed copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()
    try:
        paths = signoff_libraries(args.libraries, args.out)
    except (LibertyError, OSError, EOFError, UnicodeDecodeError) as error:
        print(f"FAULT {error}")
        return 1
    print("\n".join(map(str, paths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

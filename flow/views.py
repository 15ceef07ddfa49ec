#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# CORNERS
AGING = 1.05
CORNERS = {
    "SS_aged": ("SS", AGING),
    "SS": ("SS", 1.0),
    "TT": ("TT", 1.0),
    "FF": ("FF", 1.0),
}
FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_GROUPS = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SEQ", "220123"),
    ("SIMPLE", "211120"),
)
MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")

# LIMITS, in ns
DATA_SLEW = 0.070
CLOCK_SLEW = 0.045

AGED_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
PIN_GROUPS = {"pin", "bus", "bundle"}
CLOCK_MARKS = re.compile(r"^\s*(clock|clock_gate_out_pin)\s*:\s*true\s*;")
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
MAX_TRANSITION = re.compile(r"^(\s*)(default_max_transition|max_transition)\s*:\s*[^;]+;")
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', re.M)
LIBRARY_NAME = re.compile(r"^(\s*library\s*\()\s*[^)]*(\))", re.M)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def kit_cell_library(group, flavour, kit_corner, date):
    stem = f"asap7sc7p5t_{group}_{flavour}_{kit_corner}_nldm_{date}.lib"
    for name in (stem + ".gz", stem):
        if (KIT / name).exists():
            return KIT / name
    raise FileNotFoundError(KIT / stem)


def plan():
    """Every derived view: (corner, source, output name, scale)."""
    views = []
    for corner, (kit_corner, scale) in CORNERS.items():
        for flavour in FLAVOURS:
            for group, date in CELL_GROUPS:
                source = kit_cell_library(group, flavour, kit_corner, date)
                views.append((corner, source, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib", scale))
        for macro in MACROS:
            views.append((corner, KIT / f"{macro}.lib", f"{macro}_{corner}.lib", scale))
    return views


def braces(line):
    bare = QUOTED.sub("", line.split("/*")[0])
    return bare.count("{"), bare.count("}")


def parentheses(line):
    bare = QUOTED.sub("", line)
    return bare.count("(") - bare.count(")")


def scale_numbers(text, scale):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) * scale:.6g}", text)


def clock_pins(lines):
    """Line numbers of the pin groups that carry a clock, and of those that already hold a max_transition."""
    stack = []
    clocked = set()
    limited = set()
    for number, line in enumerate(lines):
        opened = GROUP_OPEN.match(line)
        if stack and stack[-1][0] in PIN_GROUPS and not opened:
            if CLOCK_MARKS.match(line):
                clocked.add(stack[-1][1])
            elif MAX_TRANSITION.match(line):
                limited.add(stack[-1][1])
        opens, closes = braces(line)
        if opened:
            stack.append((opened.group(1), number))
        elif opens:
            stack.append(("", number))
        for _ in range(closes):
            stack.pop()
    return clocked, limited


def derive(text, scale, library):
    unit = TIME_UNIT.search(text)
    if not unit:
        raise ValueError(f"{library}: no time_unit")
    per_ns = 1000.0 if unit.group(1) == "ps" else 1.0
    data_slew = f"{DATA_SLEW * per_ns:g}"
    clock_slew = f"{CLOCK_SLEW * per_ns:g}"

    text = LIBRARY_NAME.sub(lambda match: f"{match.group(1)}{library}{match.group(2)}", text, count=1)
    lines = text.splitlines(keepends=True)
    clocked, limited = clock_pins(lines)

    out = []
    stack = []
    depth = 0
    for number, line in enumerate(lines):
        if depth:
            out.append(QUOTED.sub(lambda match: '"' + scale_numbers(match.group(1), scale) + '"', line))
            depth += parentheses(line)
            continue

        opened = GROUP_OPEN.match(line)
        top = stack[-1] if stack else ("", -1)
        limit = MAX_TRANSITION.match(line)
        if limit and not opened:
            indent, name = limit.group(1), limit.group(2)
            if name == "default_max_transition":
                line = f"{indent}default_max_transition : {data_slew};\n"
            elif top[0] in PIN_GROUPS:
                value = clock_slew if top[1] in clocked else data_slew
                line = f"{indent}max_transition : {value};\n"
            else:
                raise ValueError(f"{library}: max_transition outside a pin, line {number + 1}")
        elif top[0] in PIN_GROUPS and top[1] in clocked and top[1] not in limited and CLOCK_MARKS.match(line):
            # Pins that drive or take a clock but carry no limit of their own get the clock limit here.
            indent = re.match(r"\s*", line).group(0)
            out.append(line)
            line = f"{indent}max_transition : {clock_slew};\n"
            limited.add(top[1])
        elif scale != 1.0 and top[0] in AGED_TABLES and len(stack) > 1 and stack[-2][0] == "timing":
            if re.match(r"^\s*values\s*\(", line):
                line = QUOTED.sub(lambda match: '"' + scale_numbers(match.group(1), scale) + '"', line)
                depth = parentheses(line)
        out.append(line)

        opens, closes = braces(line)
        if opened:
            stack.append((opened.group(1), number))
        elif opens:
            stack.append(("", number))
        for _ in range(closes):
            stack.pop()
    if stack:
        raise ValueError(f"{library}: unbalanced groups")
    return "".join(out)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def build(job):
    corner, source, name, scale, target = job
    library = name.removesuffix(".lib")
    text = derive(read_text(Path(source)), scale, library)
    target = Path(target)
    partial = target.with_suffix(".part")
    partial.write_text(text)
    partial.replace(target)
    return str(target), digest(target)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/views")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    recipe = digest(Path(__file__))
    manifest_path = arguments.out / "manifest.json"
    manifest = json.loads(manifest_path.read_text()) if manifest_path.exists() else {}

    jobs = []
    keys = {}
    sources = {}
    for corner, source, name, scale in plan():
        (arguments.out / corner).mkdir(parents=True, exist_ok=True)
        target = arguments.out / corner / name
        if source not in sources:
            sources[source] = digest(source)
        key = hashlib.sha256(json.dumps([recipe, sources[source], name, scale, DATA_SLEW, CLOCK_SLEW]).encode()).hexdigest()
        relative = f"{corner}/{name}"
        keys[relative] = key
        known = manifest.get(relative, {})
        if known.get("key") == key and target.exists() and digest(target) == known.get("sha256"):
            continue
        jobs.append((corner, str(source), name, scale, str(target)))

    made = {}
    if jobs:
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            for target, sha in pool.map(build, jobs):
                made[str(Path(target).relative_to(arguments.out))] = sha

    fresh = {}
    for relative, key in keys.items():
        sha = made.get(relative, manifest.get(relative, {}).get("sha256"))
        fresh[relative] = {"key": key, "sha256": sha}

    # Files from an older plan would be picked up by globs, so they go.
    for corner in CORNERS:
        for stale in (arguments.out / corner).glob("*"):
            if f"{corner}/{stale.name}" not in fresh:
                stale.unlink()

    # The manifest is rewritten only when a view changes, since later stages depend on its date.
    text = json.dumps(fresh, indent=1, sort_keys=True) + "\n"
    if not manifest_path.exists() or manifest_path.read_text() != text:
        manifest_path.write_text(text)
    print(f"views: {len(made)} derived, {len(keys) - len(made)} up to date, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

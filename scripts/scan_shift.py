#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from spare_names import FLOP, flop_faults

CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACRO_ENABLES = {"fakeram": ("ce_in", "we_in"), "fakeregfile": ("ren_in", "wen_in")}
CHAINS = 16
PERIOD_NS = 10
DUMP_BITS = 4096                  # the simulator prints at most 8192 bits in one call


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[3]
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise CheckError(f"chain {chain} has gaps in its positions")
        ordered[chain] = [positions[p] for p in range(len(positions))]
    if sorted(ordered) != list(range(CHAINS)):
        raise CheckError(f"chain list names chains {sorted(ordered)}, expected 0 to {CHAINS - 1}")
    return ordered


def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^module (\w+)", text, re.M).group(1)
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    flops = [name.lstrip("\\") for master, name in instances
             if master.startswith("SDF") and not FLOP.match(name.lstrip("\\"))]
    macros = [(master, name.lstrip("\\")) for master, name in instances
              if any(master.startswith(kind) for kind in MACRO_ENABLES)]
    return text, top, ports, flops, macros


def read_spares(text):
    masters, pins = {}, {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+\\?(spare_\S*)\s*\((.*?)\);", text, re.M | re.S):
        masters[name] = master
        pins[name] = {pin: net.lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", body) if net}
    return masters, pins


def reference(instance, pin):
    return f"dut.\\{instance} .{pin}"


def bench_text(top, ports, flops, macros):
    enables = [reference(name, pin) for master, name in macros
               for kind, pins in MACRO_ENABLES.items() if master.startswith(kind) for pin in pins]
    declarations = []
    for direction, msb, lsb, name in ports:
        width = f"[{msb}:{lsb}] " if msb else ""
        declarations.append(f"  logic {width}{name};")
    groups = [flops[start:start + DUMP_BITS] for start in range(0, len(flops), DUMP_BITS)]
    inputs = [name for direction, msb, lsb, name in ports
              if direction == "input" and name not in ("clk", "ctl_clk", "scan_in")]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", *declarations,
             "  logic [15:0] stimulus [0:65535];",
             "  int cycles;",
             "  int trace;",
             f"  {top} dut (.*);",
             "",
             "  assign ctl_clk = clk;",
             "  initial clk = 0;",
             f"  always #{PERIOD_NS / 2} clk = ~clk;",
             "",
             "  initial begin",
             *[f"    {name} = '0;" for name in inputs],
             "    test_mode = 1;",
             "    scan_en = 1;",
             *(["    rst_n = 1;"] if any(p[3] == "rst_n" for p in ports) else []),
             *(["    ctl_rst_n = 1;"] if any(p[3] == "ctl_rst_n" for p in ports) else []),
             "    scan_in = '0;",
             "    if (!$value$plusargs(\"cycles=%d\", cycles)) $fatal(1, \"no cycles\");",
             "    $readmemh(\"stimulus.hex\", stimulus);",
             "    trace = $fopen(\"trace.txt\", \"w\");",
             "    for (int t = 0; t < cycles; t++) begin",
             "      @(negedge clk);",
             "      scan_in = stimulus[t];",
             f"      #{PERIOD_NS / 2 - 1};",
             "      $fwrite(trace, \"C %0d %h %b\\n\", t, scan_out, enables());",
             "      @(posedge clk);",
             "      #1;",
             "      $fwrite(trace, \"E %0d %b\\n\", t, enables());",
             *[f"      $fwrite(trace, \"F %0d {group} %b\\n\", t, flops_{group}());" for group in range(len(groups))],
             "    end",
             "    $fwrite(trace, \"END\\n\");",
             "    $fclose(trace);",
             "    $finish;",
             "  end",
             "",
             f"  function automatic logic [{max(len(enables), 1) - 1}:0] enables();",
             f"    return {{{', '.join(enables) if enables else chr(39) + '0'}}};",
             "  endfunction",
             "",
             *[line for group, members in enumerate(groups) for line in (
                 f"  function automatic logic [{len(members) - 1}:0] flops_{group}();",
                 "    return {",
                 ",\n".join(f"      {reference(name, 'QN')}" for name in members),
                 "    };",
                 "  endfunction")],
             "endmodule", ""]
    return "\n".join(lines)


def write_stimulus(path, chains, cycles):
    """A random pattern of its own for each chain, the same in every run."""
    patterns = {chain: random.Random(chain).getrandbits(cycles) for chain in chains}
    values = [sum((patterns[chain] >> t & 1) << chain for chain in chains) for t in range(cycles)]
    Path(path).write_text("".join(f"{v:04x}\n" for v in values))
    return values


def cell_models(work):
    """The kit's models, with a 10 ps clock-to-output delay on every flop and latch.

    Without it, a flop behind a clock gate samples the new output of an ungated
    flop in the same time step, and the chain loses a stage at each such step.
    """
    models = []
    for name in CELL_FILES:
        text = (CELLS / name).read_text()
        delayed = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"assign #0.01 \1 = \2;", text)
        if delayed == text:
            models.append(CELLS / name)
            continue
        write_if_changed(work / name, delayed)
        models.append(work / name)
    return models


def flavored(text):
    """The kit models only the R flavor, and L and SL cells share its function."""
    return re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def build(work, sources, threads):
    """Builds the bench again only when one of its sources changed."""
    binary = work / "obj" / "Vscan_shift_tb"
    if binary.exists() and all(Path(s).stat().st_mtime < binary.stat().st_mtime for s in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), *map(str, sources)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not binary.exists():
        raise CheckError(f"build failed, see {work / 'build.log'}")
    return binary


def judge(trace_path, chains, flops, macros, stimulus):
    """Replays the shift on the chain list's model and compares every sample."""
    faults = []
    index = {name: i for i, name in enumerate(flops)}
    listed = {name for chain in chains.values() for name in chain}
    for name in sorted(set(flops) - listed):
        faults.append(f"scan flop {name} is in no chain")
    for name in sorted(listed - set(flops)):
        faults.append(f"chain list names {name}, which is not a scan flop of the netlist")
    state = {chain: [None] * len(members) for chain, members in chains.items()}
    enable_names = [f"{name}.{pin}" for master, name in macros
                    for kind, pins in MACRO_ENABLES.items() if master.startswith(kind) for pin in pins]
    differences = {}
    cycles = 0
    dumps = {}
    ended = False

    def differ(key, text):
        count, first = differences.get(key, (0, text))
        differences[key] = (count + 1, first)

    for line in Path(trace_path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "END":
            ended = True
        elif fields[0] == "C":
            t, scan_out, enable_bits = int(fields[1]), int(fields[2], 16), fields[3]
            cycles += 1
            for chain, model in state.items():
                if model[-1] is not None and (scan_out >> chain & 1) != model[-1]:
                    differ(f"scan_out[{chain}]", f"cycle {t}: {scan_out >> chain & 1}, the chain list predicts {model[-1]}")
                bit = stimulus[t] >> chain & 1
                state[chain] = [1 - bit] + [None if v is None else 1 - v for v in model[:-1]]
            for name, bit in zip(enable_names, enable_bits):
                if bit != "0":
                    differ(name, f"cycle {t}: {bit} during shift")
        elif fields[0] == "E":
            for name, bit in zip(enable_names, fields[2]):
                if bit != "0":
                    differ(name, f"cycle {fields[1]}: {bit} during shift")
        elif fields[0] == "F":
            dump = dumps.setdefault(fields[1], {})
            dump[int(fields[2])] = fields[3]
            if len(dump) < -(-len(flops) // DUMP_BITS):
                continue
            bits = "".join(dump[group] for group in sorted(dump))
            for chain, members in chains.items():
                for position, name in enumerate(members):
                    expected = state[chain][position]
                    if name in index and expected is not None and int(bits[index[name]]) != expected:
                        differ(f"chain {chain} flops", f"cycle {fields[1]}: {name} at position {position} holds "
                               f"{bits[index[name]]}, expected {state[chain][position]}")
        else:
            raise CheckError(f"unparsed trace line '{line[:60]}'")
    if not ended or cycles != len(stimulus) or len(dumps) != len(stimulus):
        faults.append(f"trace incomplete: {cycles} cycles, {len(dumps)} flop dumps")
    for key, (count, first) in differences.items():
        faults.append(f"{key}: {count} differences, first at {first}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        chains = read_chains(args.chains)
        text, top, ports, flops, macros = read_netlist(args.netlist)
        spare_faults = flop_faults(*read_spares(text), {name for chain in chains.values() for name in chain})

        write_if_changed(work / "netlist.v", flavored(text))
        write_if_changed(work / "scan_shift_tb.sv", bench_text(top, ports, flops, macros))
        sources = cell_models(work) + [Path(m).resolve() for m in args.macros]
        binary = build(work, sources + [work / "netlist.v", work / "scan_shift_tb.sv"], args.threads)

        # Every flop is known after the longest chain's length, and every output after twice that.
        stimulus = write_stimulus(work / "stimulus.hex", chains, 2 * max(map(len, chains.values())) + 32)
        trace = work / "trace.txt"
        trace.unlink(missing_ok=True)
        with open(work / "run.log", "w") as log:
            result = subprocess.run([str(binary), f"+cycles={len(stimulus)}",
                                     "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                                    cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode or not trace.exists():
            raise CheckError(f"simulation failed, see {work / 'run.log'}")
        faults = spare_faults + judge(trace, chains, flops, macros, stimulus)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN CHECK FAIL: {error}")
        return 1

    for chain, members in sorted(chains.items()):
        print(f"chain {chain}: {len(members)} flops, {len(members) % 2 and 'inverting' or 'non-inverting'}")
    print(f"{len(stimulus)} shift cycles, {len(flops)} scan flops, {len(macros)} macros watched")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"{len(faults) - 40} more faults")
    print("SCAN CHECK FAIL" if faults else "SCAN CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import cell_models, flavored

# Handshakes and the AXI responses. The result fields, host_res_status among them,
# are payload that the interface leaves unknown until the first result.
CONTROL = re.compile(r"(valid|ready|^s_axil_bresp|^s_axil_rresp)$")
READS = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x018, 0x020, 0x030, 0x268, 0xFFC]
CLOCK_HALF_NS = 0.5555


class CheckError(Exception):
    pass


def read_ports(text):
    top = re.search(r"^module (\w+)", text, re.M)
    if not top:
        raise CheckError("no module in the netlist")
    return top.group(1), re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)


def write_bench(path, top, ports):
    names = {name for direction, msb, lsb, name in ports}
    for needed in ("clk", "ctl_clk", "rst_n", "ctl_rst_n", "test_mode", "scan_en", "s_axil_arvalid",
                   "s_axil_arready", "s_axil_araddr", "s_axil_rvalid", "s_axil_rready", "s_axil_rdata",
                   "s_axil_rresp"):
        if needed not in names:
            raise CheckError(f"the netlist has no port {needed}")
    declarations = [f"  logic {f'[{msb}:{lsb}] ' if msb else ''}{name};" for direction, msb, lsb, name in ports]
    inputs = [name for direction, msb, lsb, name in ports if direction == "input" and name not in ("clk", "ctl_clk")]
    control = [name for direction, msb, lsb, name in ports if direction == "output" and CONTROL.search(name)]
    lines = ["`timescale 1ns/1ps", "module x_check_tb;", *declarations,
             "  int reset_cycles;",
             "  int cycles;",
             "  int checked;",
             "  bit checking;",
             f"  {top} dut (.*);",
             "",
             "  // ctl_clk toggles with every clk rise, in the same time step",
             "  initial begin",
             "    clk = 0;",
             "    ctl_clk = 0;",
             "    forever begin",
             f"      #{CLOCK_HALF_NS} clk = 1;",
             "      ctl_clk = ~ctl_clk;",
             f"      #{CLOCK_HALF_NS} clk = 0;",
             "    end",
             "  end",
             "",
             "  always @(negedge clk) begin",
             "    if (checking) begin",
             "      checked++;",
             *[f"      if ($isunknown({name})) $display(\"X_CHECK UNKNOWN %0d {name} %b\", checked, {name});"
               for name in control],
             "    end",
             "  end",
             "",
             "  task automatic axi_read(input logic [11:0] address);",
             "    int wait_cycles;",
             "    @(posedge ctl_clk);",
             "    #0.1;",
             "    s_axil_araddr = address;",
             "    s_axil_arvalid = 1;",
             "    wait_cycles = 0;",
             "    do begin",
             "      @(posedge ctl_clk);",
             "      wait_cycles++;",
             "    end while (s_axil_arready !== 1 && wait_cycles < 64);",
             "    #0.1;",
             "    s_axil_arvalid = 0;",
             "    while (s_axil_rvalid !== 1 && wait_cycles < 128) begin",
             "      @(posedge ctl_clk);",
             "      wait_cycles++;",
             "    end",
             "    if (wait_cycles >= 64) $display(\"X_CHECK READ_TIMEOUT %h\", address);",
             "    else $display(\"X_CHECK READ %h %h %b\", address, s_axil_rdata, s_axil_rresp);",
             "    @(posedge ctl_clk);",
             "  endtask",
             "",
             "  initial begin",
             *[f"    {name} = '0;" for name in inputs],
             *[f"    {name} = 1;" for name in ("host_res_ready", "mem_req_ready", "s_axil_bready", "s_axil_rready")
               if name in names],
             "    if (!$value$plusargs(\"reset_cycles=%d\", reset_cycles)) reset_cycles = 16;",
             "    if (!$value$plusargs(\"cycles=%d\", cycles)) cycles = 400;",
             "    repeat (reset_cycles) @(posedge ctl_clk);",
             "    #0.1;",
             "    rst_n = 1;",
             "    ctl_rst_n = 1;",
             "    checking = 1;",
             "    repeat (8) @(posedge ctl_clk);",
             *[f"    axi_read(12'h{address:03x});" for address in READS],
             "    while (checked < cycles) @(negedge clk);",
             "    $display(\"X_CHECK DONE %0d\", checked);",
             "    $finish;",
             "  end",
             "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return control


def judge(log, control):
    faults = [] if control else ["the netlist has no control outputs"]
    done = re.findall(r"^X_CHECK DONE (\d+)", log, re.M)
    if not done:
        faults.append("the simulation did not reach its end")
    unknown = re.findall(r"^X_CHECK UNKNOWN (\d+) (\w+)", log, re.M)
    first = {}
    for cycle, name in unknown:
        first.setdefault(name, int(cycle))
    for name, cycle in sorted(first.items(), key=lambda item: item[1]):
        count = sum(1 for c, n in unknown if n == name)
        faults.append(f"{name} unknown in {count} cycles, first in cycle {cycle} after reset")
    reads = re.findall(r"^X_CHECK READ (\w+) (\w+) (\w+)", log, re.M)
    for address in re.findall(r"^X_CHECK READ_TIMEOUT (\w+)", log, re.M):
        faults.append(f"AXI read of 0x{address} got no response")
    for address, data, response in reads:
        if re.search(r"[xXzZ]", response):
            faults.append(f"AXI read of 0x{address} has response {response}")
    return faults, int(done[0]) if done else 0, reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--reset-cycles", type=int, default=16, help="ctl_clk cycles of both resets")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        text = Path(args.netlist).read_text()
        top, ports = read_ports(text)

        (work / "netlist.v").write_text(flavored(text))
        control = write_bench(work / "x_check_tb.sv", top, ports)
        sources = cell_models(work) + [Path(m).resolve() for m in args.macros]
        sources += [work / "netlist.v", work / "x_check_tb.sv"]
        (work / "files.f").write_text("".join(f"{s}\n" for s in sources))

        command = shlex.split(args.simulate.format(files=work / "files.f", top="x_check_tb"))
        command += [f"+reset_cycles={args.reset_cycles}", f"+cycles={args.cycles}"]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        (work / "sim.log").write_text(log)
        faults, checked, reads = judge(log, control)
        if result.returncode:
            faults.append(f"the simulator exited with {result.returncode}, see {work / 'sim.log'}")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"X CHECK FAIL: {error}")
        return 1

    print(f"{len(control)} control outputs, {checked} clk cycles checked after "
          f"{args.reset_cycles} ctl_clk cycles of reset, {len(reads)} AXI reads")
    for address, data, response in reads:
        print(f"read 0x{address}: data {data}, response {response}")
    for fault in faults:
        print(fault)
    print("X CHECK FAIL" if faults else "X CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

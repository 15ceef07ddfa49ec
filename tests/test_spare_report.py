import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

# CELLS: width in sites, pins by direction
CELLS = {
    "NAND2x2_ASAP7_75t_L": (5, "A B", "Y"),
    "NOR2x1_ASAP7_75t_L": (4, "A B", "Y"),
    "INVx2_ASAP7_75t_L": (3, "A", "Y"),
    "AOI22x1_ASAP7_75t_L": (6, "A1 A2 B1 B2", "Y"),
    "OAI22x1_ASAP7_75t_L": (6, "A1 A2 B1 B2", "Y"),
    "XOR2x1_ASAP7_75t_L": (7, "A B", "Y"),
    "BUFx4_ASAP7_75t_L": (6, "A", "Y"),
    "SDFHx1_ASAP7_75t_L": (21, "CLK D SE SI", "QN"),
    "TIELOx1_ASAP7_75t_L": (3, "", "L"),
    "SDFHx1_ASAP7_75t_R": (21, "CLK D SE SI", "QN"),
    "AND2x2_ASAP7_75t_R": (5, "A B", "Y"),
    "BUFx12f_ASAP7_75t_R": (10, "A", "Y"),
    "HB1xp67_ASAP7_75t_R": (4, "A", "Y"),
    "ICGx1_ASAP7_75t_R": (14, "CLK ENA SE", "GCLK"),
}
SITE = 54
ROW = 270
COLUMNS = 1111
ROWS = 112
HALO = 1080
MACRO = (40000, 0, 48000, 8100)

# CLUSTERS: two rows of cells from the flop's corner, as the spare stage places them
LOWER = [("flop", "SDFHx1"), ("xor2", "XOR2x1"), ("aoi22", "AOI22x1"), ("nand2_0", "NAND2x2")]
UPPER = [("oai22", "OAI22x1"), ("nand2_1", "NAND2x2"), ("nor2_0", "NOR2x1"), ("nor2_1", "NOR2x1"),
         ("inv_0", "INVx2"), ("inv_1", "INVx2"), ("buf", "BUFx4"), ("tie", "TIELOx1")]
CONTROL = [(x, y) for y in (4, 14, 24) for x in (5, 15, 25)]
OTHER = [(45, 15), (45, 26), (55, 4), (55, 15), (55, 26)]


def lef_text():
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.270 ;", "END asap7sc7p5t"]
    for name, (width, inputs, output) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width * SITE / 1000:.3f} BY 0.270 ;"]
        for pin, direction in [(pin, "INPUT") for pin in inputs.split()] + [(output, "OUTPUT")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}"]
    lines += ["MACRO store_ram", "  CLASS BLOCK ;", "  SIZE 8.000 BY 8.100 ;", "  PIN clk", "    DIRECTION INPUT ;",
              "  END clk", "END store_ram", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def snap(value, pitch):
    return round(value * 1000 / pitch) * pitch


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {"clk": [("PIN", "clk"), ("clkbuf_0", "A")], "clknet_0": [("clkbuf_0", "Y"), ("clkbuf_1", "A")],
                     "clknet_1": [("clkbuf_1", "Y")], "ctl_clk": [("PIN", "ctl_clk"), ("ctl_gate", "CLK")],
                     "ctl_gated": [("ctl_gate", "GCLK")], "enable": [("PIN", "enable"), ("ctl_gate", "ENA")],
                     "logic_a": [("u_core.gate", "Y")], "logic_b": [("u_core.gate", "A")]}
        self.place("u_store", "store_ram", MACRO[0], MACRO[1], "FIXED")
        self.place("clkbuf_0", "BUFx12f_ASAP7_75t_R", 540, 28890)
        self.place("clkbuf_1", "HB1xp67_ASAP7_75t_R", 50004, 29160)
        self.place("ctl_gate", "ICGx1_ASAP7_75t_R", 1080, 28080)
        self.place("u_core.gate", "AND2x2_ASAP7_75t_R", 36018, 20250)
        for index, (x, y) in enumerate((x, y) for y in (7, 11, 16, 21) for x in (2, 5.5, 9, 12.5, 16, 19.5, 23, 26.5)):
            self.flop(f"u_regs.ctrl_q[{index}]", x, y, "ctl_gated")
        for index, (x, y) in enumerate((x, y) for y in (10, 14.5, 19, 23.5, 28) for x in (40, 43.5, 47, 50.5, 54, 57)):
            self.flop(f"u_core.data_q[{index}]", x, y, "clknet_1")
        self.clusters = []
        for index, (x, y) in enumerate(CONTROL + OTHER):
            self.cluster(f"c{index:03d}", x, y, "ctl_gated" if (x, y) in CONTROL else "clknet_1")

    def place(self, name, master, x, y, status="PLACED"):
        self.components[name] = (master, x, y, status)

    def flop(self, name, x, y, clock):
        self.place(name, "SDFHx1_ASAP7_75t_R", snap(x, SITE), snap(y, ROW))
        self.nets[clock].append((name, "CLK"))

    def cluster(self, cluster, x, y, clock):
        tie = f"spare_{cluster}_lo"
        self.nets[tie] = []
        self.clusters.append({"name": cluster, "x": x, "y": y, "area": "control" if x < 30 else "other", "reach": 12})
        for level, row in enumerate((LOWER, UPPER)):
            left = snap(x, SITE)
            for kind, cell in row:
                master = f"{cell}_ASAP7_75t_L"
                name = f"spare_{cluster}_{kind}"
                self.place(name, master, left, snap(y, ROW) + level * ROW)
                left += CELLS[master][0] * SITE
                for pin in CELLS[master][1].split():
                    if pin == "CLK":
                        self.nets[clock].append((name, pin))
                    else:
                        self.nets[tie].append((name, pin))
                if kind == "tie":
                    self.nets[tie].insert(0, (name, "L"))

    def remove(self, instance):
        self.components.pop(instance)
        for connections in self.nets.values():
            connections[:] = [connection for connection in connections if connection[0] != instance]

    def move(self, instance, pin, net):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def rows(self):
        lines = []
        for level in range(ROWS):
            y = level * ROW
            orient = "FS" if level % 2 else "N"
            if y < MACRO[3] + HALO:
                spans = [(0, (MACRO[0] - HALO) // SITE), (-(-(MACRO[2] + HALO) // SITE), COLUMNS)]
            else:
                spans = [(0, COLUMNS)]
            for part, (first, last) in enumerate(spans):
                lines.append(f"ROW ROW_{level}_{part} asap7sc7p5t {first * SITE} {y} {orient} "
                             f"DO {last - first} BY 1 STEP {SITE} 0 ;")
        return lines

    def write(self, folder):
        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spare_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {COLUMNS * SITE} {ROWS * ROW} ) ;",
                 *self.rows(), f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y, status) in self.components.items():
            lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} "
                         f"+ {status} ( {x} {y} ) N ;")
        lines += ["END COMPONENTS", "PINS 3 ;"]
        for name in ("clk", "ctl_clk", "enable"):
            lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL ;")
        lines += ["END PINS", "BLOCKAGES 1 ;", "    - PLACEMENT RECT ( 0 29160 ) ( 5000 30240 ) ;", "END BLOCKAGES",
                  f"NETS {len(self.nets)} ;"]
        for name, connections in self.nets.items():
            pins = " ".join(f"( {instance.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pin} )"
                            for instance, pin in connections)
            lines.append(f"    - {name} {pins} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        (folder / "layout.def").write_text("\n".join(lines) + "\n")
        (folder / "cells.lef").write_text(lef_text())
        plan = {"halo": HALO / 1000, "spares": {"areas": {"control": [0.0, 0.0, 30.0, 30.24]},
                                                "clusters": self.clusters}}
        (folder / "floorplan.json").write_text(json.dumps(plan, indent=1))


def run(folder, layout, *extra):
    layout.write(folder)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/spare_report.py"), "--def", str(folder / "layout.def"),
         "--lef", str(folder / "cells.lef"), "--floorplan", str(folder / "floorplan.json"), *extra],
        capture_output=True, text=True, timeout=120)


def faults(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAULT")]


def test_spares_on_their_ties_and_clocks_pass(tmp_path):
    result = run(tmp_path, Layout())
    assert result.returncode == 0, result.stdout + result.stderr
    out = result.stdout
    assert out.splitlines()[-1] == "spare_report: PASS"
    assert "spare flops by clock: clk 5, ctl_clk 9; expected: clk 5, ctl_clk 9" in out
    assert "9 clusters within 12 um (c000 c001 c002 c003 c004 c005 c006 c007 c008), 9 ctl_clk flops and 90 gates" in out
    assert "connections: 336 spare inputs on their ties, 154 outputs open, 14 flop clocks on their trees" in out
    assert "flop     SDFHx1_ASAP7_75t_L        14" in out


def test_spare_wired_into_the_logic_fails(tmp_path):
    layout = Layout()
    layout.move("spare_c009_nand2_0", "Y", "logic_b")
    layout.move("spare_c010_nor2_0", "B", "logic_a")
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert faults(result) == [
        "FAULT spare_c009_nand2_0 Y drives net logic_b, which reaches u_core.gate A",
        "FAULT spare_c010_nor2_0 B on logic_a, not on the tie net spare_c010_lo"]
    assert result.stdout.splitlines()[-1] == "spare_report: 2 faults"


@pytest.mark.parametrize("change, fault", [
    (lambda layout: layout.remove("spare_c003_xor2"), "cluster c003 has no xor2"),
    (lambda layout: layout.place("spare_c003_inv_2", "INVx2_ASAP7_75t_L", 10800, 540),
     "extra spare cell spare_c003_inv_2 (INVx2_ASAP7_75t_L)"),
    (lambda layout: layout.place("spare_c003_buf", "BUFx12f_ASAP7_75t_R", *layout.components["spare_c003_buf"][1:3]),
     "spare cell spare_c003_buf is a BUFx12f_ASAP7_75t_R, not a BUFx4_ASAP7_75t_L"),
    (lambda layout: layout.nets["spare_c002_lo"].append(("PIN", "enable")), "tie net spare_c002_lo reaches PIN enable"),
    (lambda layout: layout.move("spare_c002_tie", "L", "logic_c"), "spare_c002_tie L drives logic_c"),
    (lambda layout: layout.move("spare_c000_flop", "CLK", "clknet_1"),
     "spare_c000_flop CLK on clknet_1 of clk's tree, not on the ctl_clk tree of the flops around it"),
    (lambda layout: layout.move("spare_c011_flop", "CLK", "logic_a"),
     "spare_c011_flop CLK on logic_a of no clock port's tree"),
    (lambda layout: layout.clusters.append({"name": "c099", "x": 1, "y": 1, "area": "other", "reach": 20}),
     "cluster c099 of the floorplan has no cells"),
])
def test_spare_fault_fails(tmp_path, change, fault):
    layout = Layout()
    change(layout)
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert len(faults(result)) == 1 and fault in faults(result)[0], result.stdout


def test_site_beyond_the_reach_fails(tmp_path):
    layout = Layout()
    for name in [name for name in layout.components if name.startswith("spare_c000_")]:
        layout.remove(name)
    layout.clusters = [cluster for cluster in layout.clusters if cluster["name"] != "c000"]
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert faults(result) == ["FAULT area control: a site at (0.000, 0.000) is 18.74 um from the nearest spare, "
                              "beyond the reach of 12 um by more than 25%"]


def test_register_unit_without_ctl_clk_spares_fails(tmp_path):
    layout = Layout()
    for index in range(9):
        layout.move(f"spare_c{index:03d}_flop", "CLK", "clknet_1")
    for index in range(32):
        layout.move(f"u_regs.ctrl_q[{index}]", "CLK", "clknet_1")
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert faults(result) == ["FAULT the clusters near the register unit hold 0 ctl_clk flops and 90 gates, "
                              "under 6 and 40"]


def test_before_the_tree_spare_flops_sit_on_a_clock_port(tmp_path):
    layout = Layout()
    for index in range(14):
        layout.move(f"spare_c{index:03d}_flop", "CLK", "clk")
    result = run(tmp_path, layout, "--before-tree")
    assert result.returncode == 0, result.stdout
    assert "9 ctl_clk flops by expected clock" in result.stdout

    result = run(tmp_path, Layout(), "--before-tree")
    assert result.returncode == 1
    assert "FAULT spare_c000_flop CLK on ctl_gated, not on the net of a clock port before the tree" in result.stdout


def test_unreadable_layout_fails(tmp_path):
    layout = Layout()
    layout.write(tmp_path)
    (tmp_path / "layout.def").write_text((tmp_path / "layout.def").read_text().replace(" BY 1 STEP", " BY 2 STEP", 1))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/spare_report.py"), "--def", str(tmp_path / "layout.def"),
         "--lef", str(tmp_path / "cells.lef"), "--floorplan", str(tmp_path / "floorplan.json")],
        capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAULT cannot read row 'ROW ROW_0_0" in result.stdout
    assert result.stdout.splitlines()[-1] == "spare_report: 1 faults"

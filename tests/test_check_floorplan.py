import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/bad_floorplan"


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
         "--def", str(CASE / "placed.def"), "--netlist", str(CASE / "margam_te.v"),
         "--floorplan", str(CASE / "floorplan.json"), "--config", str(CASE / "config.mk"),
         "--pdn", str(CASE / "pdn.tcl"), "--chains", str(CASE / "chains.txt")],
        capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    for fault in ("utilization at the floorplan", "u_staging is turned to E", "u_state has u_state_b in its pin channel",
                  "pin mem_req_valid on the north edge", "pin mem_req_valid on M5", "clock pin clk",
                  "signals routed up to M9", "puts straps on ['M5']", "supply wire", "scan chains {'clk': 15}",
                  "inside the keep-out"):
        assert fault in result.stdout, fault


def test_frozen_die_of_another_size_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
         "--def", str(CASE / "placed.def"), "--netlist", str(CASE / "margam_te.v"),
         "--floorplan", str(CASE / "floorplan.json"), "--config", str(CASE / "config.mk"),
         "--pdn", str(CASE / "pdn.tcl"), "--chains", str(CASE / "chains.txt"), "--frozen-die", "270.00,135.00"],
        capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "not the frozen 270.00 x 135.00 um" in result.stdout
    assert "FAULT utilization at the floorplan" in result.stdout


def outline_faults(die):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan
    return check_floorplan.outline_faults(die)


def test_outline_before_the_2_to_1_die_fails():
    faults = outline_faults((0, 0, 266.76, 135.54))
    assert any("not exactly 2 times as wide as tall" in fault for fault in faults), faults


def test_outline_off_the_row_grid_fails():
    faults = outline_faults((0, 0, 268.92 + 0.1, 134.46 + 0.05))
    assert any("off the row and site grid" in fault for fault in faults), faults


def test_outline_of_the_2_to_1_die_passes():
    assert outline_faults((0, 0, 268.92, 134.46)) == []

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/clock_layers"


def run(def_name):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/clock_layers.py"), "--def", str(CASE / def_name),
         "--lef", str(CASE / "cells.lef"), "--clock", "clk"],
        capture_output=True, text=True, timeout=60)


def test_trunk_on_upper_layers_passes():
    result = run("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "trunk nets 2, leaf nets 1" in result.stdout
    assert "other wire below M5 0.00 um" in result.stdout


def test_trunk_on_m3_fails():
    result = run("bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAULT trunk net trunk: 20.00 um on M3" in result.stdout


def test_missing_clock_port_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/clock_layers.py"), "--def", str(CASE / "good.def"),
         "--lef", str(CASE / "cells.lef"), "--clock", "ctl_clk"],
        capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "clock port ctl_clk drives no net" in result.stdout

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/vt"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts/vt_share.py"), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def test_netlist_within_limit():
    result = run(CASES / "mixed.v")
    assert result.returncode == 0, result.stdout
    assert "cells 5: R 3, L 1, SL 1" in result.stdout


def test_lower_limit_fails():
    result = run(CASES / "mixed.v", "--max", "10")
    assert result.returncode == 1
    assert "SLVT share 20.00%" in result.stdout


def test_def_over_limit_fails():
    # Taps, fill, decap and the macro are left out, so two of five cells are SLVT.
    result = run(CASES / "slvt_heavy.def")
    assert result.returncode == 1
    assert "cells 5: R 2, L 1, SL 2" in result.stdout
    assert "SLVT share 40.00%" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "none.def")
    assert result.returncode == 1
    assert "VT CHECK FAIL" in result.stdout

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/scan"


@pytest.fixture(scope="module")
def work(tmp_path_factory):
    return tmp_path_factory.mktemp("scan")


def run(work, netlist, chains):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/scan_shift.py"), "--netlist", str(CASES / netlist),
         "--chains", str(CASES / chains), "--macros", *map(str, sorted((ROOT / "macros").glob("*.sv"))),
         "--work", str(work), "--threads", "2"],
        capture_output=True, text=True, timeout=600)


def test_chains_pass(work):
    result = run(work, "tiny.v", "chains.txt")
    assert result.returncode == 0, result.stdout
    assert "SCAN CHECK PASS" in result.stdout


def test_swapped_flops_fail(work):
    result = run(work, "tiny.v", "chains_swapped.txt")
    assert result.returncode == 1
    assert "chain 2 flops:" in result.stdout


def test_short_chain_fails(work):
    result = run(work, "tiny.v", "chains_short.txt")
    assert result.returncode == 1
    assert "stage_5_2$_DFF_P_ is in no chain" in result.stdout
    assert "scan_out[5]:" in result.stdout


def test_macro_enable_in_shift_fails(tmp_path):
    result = run(tmp_path, "enable_toggles.v", "chains.txt")
    assert result.returncode == 1
    assert "u_ram.u_macro.ce_in:" in result.stdout
    assert "u_ram.u_macro.we_in:" in result.stdout

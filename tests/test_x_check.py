import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/x_check"


def run(tmp_path, netlist, *settings):
    # The make target holds the simulator's command line.
    return subprocess.run(
        ["make", "--no-print-directory", "-C", str(ROOT), "x-check", f"X_NETLISTS={CASES / netlist}",
         f"CHECKS_DIR={tmp_path}", *settings],
        capture_output=True, text=True, timeout=600)


def test_reset_outputs_pass(tmp_path):
    result = run(tmp_path, "reset.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 control outputs, 400 clk cycles checked" in result.stdout
    assert "X CHECK PASS" in result.stdout


def test_output_without_reset_fails(tmp_path):
    result = run(tmp_path, "no_reset.v")
    assert result.returncode != 0
    assert "host_res_valid unknown in 400 cycles" in result.stdout
    assert "X CHECK FAIL" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path, "none.v")
    assert result.returncode != 0
    assert "X CHECK FAIL" in result.stdout

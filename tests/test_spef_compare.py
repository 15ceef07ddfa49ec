import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/handoff"


def compare(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts/spef_compare.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def test_same_extraction_gives_a_ratio_of_one():
    result = compare(CASE / "gated.spef", CASE / "gated.spef", "--labels", "first", "second")
    assert result.returncode == 0, result.stdout
    assert "nets: 14 in first, 14 in second, 14 in both" in result.stdout
    assert "all         14 |       15.0       15.0 1.0000 |" in result.stdout


def test_more_capacitance_shows_in_the_ratio(tmp_path):
    larger = tmp_path / "larger.spef"
    larger.write_text((CASE / "gated.spef").read_text().replace("*C_UNIT 1 PF", "*C_UNIT 1.1 PF"))
    result = compare(larger, CASE / "gated.spef")
    assert result.returncode == 0, result.stdout
    assert "all         14 |       16.5       15.0 1.1000 |" in result.stdout


def test_unreadable_capacitor_fails(tmp_path):
    broken = tmp_path / "broken.spef"
    broken.write_text((CASE / "gated.spef").read_text().replace("1 a 0.00050", "1 a", 1))
    result = compare(broken, CASE / "gated.spef")
    assert result.returncode == 1
    assert result.stdout.startswith("FAULT") and "cannot read '1 a'" in result.stdout

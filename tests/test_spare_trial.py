import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "cluster load net distance_um setup_load_ps setup_net_ps hold_load_ps\n"


def run(tmp_path, rows, *options):
    report = tmp_path / "slack.txt"
    report.write_text(rows)
    return subprocess.run([sys.executable, str(ROOT / "scripts/spare_trial.py"), "--report", str(report),
                           "--out", str(tmp_path / "trial.eco"), *options], capture_output=True, text=True, timeout=60)


def test_nearest_pin_with_margin_is_taken(tmp_path):
    rows = HEADER + ("c000 near/A n_near 0.50 150.0 80.0 40.0\n"
                     "c000 held/B n_held 0.60 140.0 120.0 25.0\n"
                     "c001 open/A n_open 0.10 - - -\n"
                     "c001 u_x\\[3\\]/A2 n_good 1.20 300.0 210.0 45.0\n"
                     "c002 far/A n_far 2.00 400.0 400.0 90.0\n")
    result = run(tmp_path, rows)
    assert result.returncode == 0, result.stderr
    assert "2 of 5 pins fit; u_x\\[3\\]/A2 on n_good, 1.20 um from cluster c001" in result.stdout
    edits = (tmp_path / "trial.eco").read_text().splitlines()
    assert "connect spare_c001_inv_0 A n_good" in edits
    assert "disconnect u_x\\[3\\] A2" in edits
    assert edits[-1] == "connect u_x\\[3\\] A2 eco_trial_out"


def test_no_pin_with_margin_fails(tmp_path):
    result = run(tmp_path, HEADER + "c000 near/A n_near 0.50 150.0 80.0 40.0\n")
    assert result.returncode == 1
    assert "none of 1 pins has setup over 100.0 ps and hold over 30.0 ps" in result.stderr


def test_unparsed_report_fails(tmp_path):
    result = run(tmp_path, HEADER + "c000 near/A n_near 0.50 150.0\n")
    assert result.returncode == 1
    assert "slack.txt:2: 5 columns, 7 expected" in result.stderr

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import handoff_liberty  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SEQ = PLATFORM / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
INVBUF = PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"

GATE = """library (small) {
  cell (GATEx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
  cell (BUFx1) {
    pin (Y) {
      timing () {
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
}
"""


def test_enabled_fall_arc_loses_its_condition():
    changed, gates = handoff_liberty.unconditional_gate_arcs(GATE)
    assert gates == ["GATEx1"]
    assert changed.count('when : "(ENA) + (!ENA * SE)";') == 2
    assert 'when : "(!ENA * !SE)";' in changed
    assert len(changed.splitlines()) == len(GATE.splitlines())


def test_gate_without_the_arc_fails():
    text = GATE.replace('        when : "(ENA) + (!ENA * SE)";\n      }\n      timing', "      }\n      timing", 1)
    try:
        handoff_liberty.unconditional_gate_arcs(text, "small.lib")
    except handoff_liberty.LibertyError as error:
        assert "GATEx1" in str(error)
    else:
        raise AssertionError("a clock gate without its enabled fall arc passed")


def test_kit_gates_are_changed_and_other_libraries_kept(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_liberty.py"), "--out", str(tmp_path),
                             str(SEQ), str(INVBUF)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout
    assert result.stdout.split() == [str(tmp_path / SEQ.name), str(INVBUF)]
    original = SEQ.read_text().splitlines()
    copy = (tmp_path / SEQ.name).read_text().splitlines()
    removed = [line.strip() for line, kept in zip(original, copy) if line != kept]
    assert removed == ['when : "(ENA) + (!ENA * SE)";'] * 10


def test_unreadable_library_fails(tmp_path):
    broken = tmp_path / "broken.lib.gz"
    broken.write_bytes(b"not gzip")
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_liberty.py"), "--out", str(tmp_path / "out"),
                             str(broken)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1 and result.stdout.startswith("FAULT")

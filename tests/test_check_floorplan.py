import subprocess
import sys
from pathlib import Path

import pytest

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


# SPARE FLOPS
SPARE_CELLS = """    - spare_c000_flop SDFHx1_ASAP7_75t_L + PLACED ( 80000 40000 ) N ;
    - spare_c000_tie TIELOx1_ASAP7_75t_L + PLACED ( 82000 40000 ) N ;
END COMPONENTS"""
SPARE_NETS = """NETS 2 ;
    - spare_c000_lo ( spare_c000_tie L ) ( spare_c000_flop D ) ( spare_c000_flop SI )
      ( spare_c000_flop SE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_c000_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN"""


def run_with_spare(tmp_path, nets=SPARE_NETS):
    design = (CASE / "placed.def").read_text().replace("END COMPONENTS", SPARE_CELLS).replace("END DESIGN", nets)
    (tmp_path / "placed.def").write_text(design)
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/check_floorplan.py"),
         "--def", str(tmp_path / "placed.def"), "--netlist", str(CASE / "margam_te.v"),
         "--floorplan", str(CASE / "floorplan.json"), "--config", str(CASE / "config.mk"),
         "--pdn", str(CASE / "pdn.tcl"), "--chains", str(CASE / "chains.txt")],
        capture_output=True, text=True, timeout=120)


def test_tied_spare_flop_stays_out_of_the_chains(tmp_path):
    result = run_with_spare(tmp_path)
    assert "FAULT 1 scan flops in no chain" in result.stdout, result.stdout
    assert "spare flop" not in result.stdout


def test_spare_flop_with_si_untied_fails(tmp_path):
    nets = SPARE_NETS.replace(" ( spare_c000_flop SI )", "").replace(
        "END NETS", "    - scan_en ( PIN scan_en ) ( spare_c000_flop SI ) + USE SIGNAL ;\nEND NETS")
    result = run_with_spare(tmp_path, nets)
    assert result.returncode == 1
    assert "FAULT spare flop spare_c000_flop: SI on scan_en, not on the tie net spare_c000_lo" in result.stdout
    assert "FAULT 1 scan flops in no chain" in result.stdout


def spare_faults(masters=None, pins=None, listed=()):
    sys.path.insert(0, str(ROOT / "scripts"))
    import spare_names
    good_masters = {"spare_c007_flop": "SDFHx1_ASAP7_75t_L", "spare_c007_tie": "TIELOx1_ASAP7_75t_L",
                    "u_regs.count_q": "SDFHx1_ASAP7_75t_R"}
    good_pins = {"spare_c007_flop": {"D": "spare_c007_lo", "SI": "spare_c007_lo", "SE": "spare_c007_lo", "CLK": "clk"},
                 "spare_c007_tie": {"L": "spare_c007_lo"}}
    good_masters.update(masters or {})
    for instance, connections in (pins or {}).items():
        good_pins[instance] = {**good_pins.get(instance, {}), **connections}
    return spare_names.flop_faults(good_masters, good_pins, set(listed) | {"u_regs.count_q"})


def test_tied_spare_flop_passes():
    assert spare_faults() == []


@pytest.mark.parametrize("change, fault", [
    ({"pins": {"spare_c007_flop": {"SI": "_00412_"}}}, "SI on _00412_, not on the tie net spare_c007_lo"),
    ({"pins": {"spare_c007_flop": {"SE": "scan_en"}}}, "SE on scan_en, not on the tie net spare_c007_lo"),
    ({"pins": {"spare_c007_flop": {"D": None}}}, "D on no net, not on the tie net spare_c007_lo"),
    ({"pins": {"spare_c007_tie": {"L": "spare_c008_lo"}}}, "is not driven by the L pin of spare_c007_tie"),
    ({"masters": {"spare_c007_tie": "TIEHIx1_ASAP7_75t_L"}}, "is not driven by the L pin of spare_c007_tie"),
    ({"masters": {"spare_c007_flop": "SDFHx1_ASAP7_75t_R"}}, "is a SDFHx1_ASAP7_75t_R, not a SDFHx1_ASAP7_75t_L"),
    ({"listed": ["spare_c007_flop"]}, "spare flop spare_c007_flop stands in the chain list"),
])
def test_spare_flop_rule_fails(change, fault):
    faults = spare_faults(**change)
    assert len(faults) == 1 and fault in faults[0], faults

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/bad_floorplan"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def test_bad_placement_stops_the_flow():
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef", PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef"]
    lefs += [PLATFORM / f"lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeregfile_128x64")]
    libs = sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))
    libs += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in ("fakeram7_64x256", "fakeregfile_128x64")]
    environment = dict(os.environ, LEFS=" ".join(map(str, lefs)), LIBS=" ".join(map(str, libs)),
                       DEF=str(CASE / "placed.def"), SDC=str(CASE / "func.sdc"))
    result = subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "flow/check_placed.tcl")],
                            env=environment, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout[-3000:] + result.stderr[-3000:]
    for fault in ("constraint matches nothing", "macro u_staging is turned to R270",
                  "supply pin stray_q/VSS is not on a GROUND net", "macros u_state and u_state_b overlap"):
        assert fault in result.stdout, fault

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/handoff"
SCAN = ROOT / "tests/cases/scan"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / f"lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")]
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
TT_LIBS = [PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
           PLATFORM / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
TREE_LIBS = [*TT_LIBS, PLATFORM / "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]

# The router, as the layout's make include names it, so that the sessions run
# on the tool that writes the hand-off
ROUTER = re.search(r"^PNR := (\S+)", (ROOT / "tools/layout.mk").read_text(), re.M).group(1)


def run(script, *arguments, timeout=600):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, timeout=timeout)


def handoff_set(folder, lef=None, netlist="tiny.v", spef="tiny.spef", model=None, shift_model=None,
                sdc="tiny_func.sdc"):
    """A hand-off set of the tiny block, with one file swapped for a bad one."""
    (folder / "sdc").mkdir(parents=True)
    (folder / "liberty").mkdir()
    if lef is None:
        result = run("handoff_lef.py", "--raw", CASE / "raw_abstract.lef", "--out", folder / "tiny.lef")
        assert result.returncode == 0, result.stdout
    else:
        shutil.copy(CASE / lef, folder / "tiny.lef")
    shutil.copy(CASE / netlist, folder / "tiny.v")
    shutil.copy(CASE / spef, folder / "tiny.spef")
    shutil.copy(CASE / "tiny_model.sdc", folder / "sdc/tiny_model_func_TT.sdc")
    shutil.copy(CASE / "tiny_model_shift.sdc", folder / "sdc/tiny_model_shift_TT.sdc")
    shutil.copy(CASE / sdc, folder / "sdc/tiny_func_TT.sdc")
    shutil.copy(CASE / "tiny_func.sdc", folder / "sdc/tiny_shift_TT.sdc")
    if model is not None:
        shutil.copy(model["func"], folder / "liberty/tiny_func_TT.lib")
        shutil.copy(shift_model or model["shift"], folder / "liberty/tiny_shift_TT.lib")
    return folder


def tiny_gds(path, height=5.4):
    """A GDS of the tiny block: its outline and one shape in each cell."""
    import klayout.db
    layout = klayout.db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tiny")
    layer = layout.layer(1, 0)
    top.shapes(layer).insert(klayout.db.DBox(0, 0, 10, height))
    for name, x in (("BUFx2_ASAP7_75t_R", 1.08), ("DFFHQNx1_ASAP7_75t_R", 3.24), ("BUFx2_ASAP7_75t_R", 7.02)):
        cell = layout.cell(name) or layout.create_cell(name)
        if cell.shapes(layer).is_empty():
            cell.shapes(layer).insert(klayout.db.DBox(0, 0, 0.5, 0.27))
        top.insert(klayout.db.DCellInstArray(cell.cell_index(), klayout.db.DTrans(x, 1.08)))
    layout.write(str(path))


def check(folder, *parts, top="tiny", libs=TT_LIBS, constraints="constraints"):
    return run("check_handoff.py", "--handoff", folder, "--def", CASE / "final.def", "--top", top,
               "--corners", "TT", *[f"--libs=TT={lib}" for lib in libs], "--constraints", CASE / constraints,
               "--only", *parts, "--work", folder / "work", "--jobs", "2", "--timer", ROUTER)


def session(script, timeout=300, timer=ROUTER, **environment):
    result = subprocess.run([timer, "-exit", "-no_splash", str(ROOT / "flow" / script)],
                            env={**os.environ, **{key: str(value) for key, value in environment.items()}},
                            capture_output=True, text=True, timeout=timeout)
    assert result.returncode == 0, result.stdout + result.stderr
    return result


@pytest.fixture(scope="module")
def good_model(tmp_path_factory):
    """The tiny block's timing models, written by the hand-off's own model session."""
    folder = tmp_path_factory.mktemp("model")
    models = {}
    for mode, sdc in (("func", "tiny_model.sdc"), ("shift", "tiny_model_shift.sdc")):
        models[mode] = folder / f"tiny_{mode}_TT.lib"
        session("handoff_model.tcl", LEFS=f"{TECH_LEF} {CELL_LEFS[0]}", LIBS=" ".join(map(str, TT_LIBS)),
                DEF=CASE / "final.def", SPEF=CASE / "tiny.spef", SDC=CASE / sdc, CORNER="TT", MODE=mode,
                MODEL=models[mode])
        assert models[mode].exists()
    return models


@pytest.fixture(scope="module")
def tree_constraints(tmp_path_factory):
    """Stand-alone constraints of the tree block, resolved by the hand-off's own
    constraints session and script from the block's constraints."""
    folder = tmp_path_factory.mktemp("tree")
    for mode in ("func", "shift"):
        work = folder / mode
        work.mkdir()
        session("handoff_constraints.tcl", timer="openroad", LEFS=f"{TECH_LEF} {CELL_LEFS[0]}",
                LIBS=" ".join(map(str, TREE_LIBS)), NETLIST=CASE / "tree.v", TOP="tree", SPEF=CASE / "tree.spef",
                ROOT=ROOT, SDC=CASE / "tree_constraints" / f"{mode}.sdc", WORK=work)
        result = run("handoff_sdc.py", "--written", work / "written.sdc", "--arrivals", work / "arrivals.txt",
                     "--mode", mode, "--corner", "TT", "--out", folder / f"tree_{mode}_TT.sdc")
        assert result.returncode == 0, result.stdout
    return folder


@pytest.fixture(scope="module")
def gated_constraints(tmp_path_factory):
    """Stand-alone constraints of the gated block, one register behind a clock
    gate whose scan enable shift holds at 1."""
    folder = tmp_path_factory.mktemp("gated")
    for mode in ("func", "shift"):
        work = folder / mode
        work.mkdir()
        session("handoff_constraints.tcl", timer="openroad", LEFS=f"{TECH_LEF} {CELL_LEFS[0]}",
                LIBS=" ".join(map(str, TREE_LIBS)), NETLIST=CASE / "gated.v", TOP="gated", SPEF=CASE / "gated.spef",
                ROOT=ROOT, SDC=CASE / "gated_constraints" / f"{mode}.sdc", WORK=work)
        result = run("handoff_sdc.py", "--written", work / "written.sdc", "--arrivals", work / "arrivals.txt",
                     "--mode", mode, "--corner", "TT", "--out", folder / f"gated_{mode}_TT.sdc")
        assert result.returncode == 0, result.stdout
    return folder


def tree_set(folder, constraints, func=None, block="tree"):
    """A hand-off set of the tree or the gated block for the constraints check."""
    (folder / "sdc").mkdir(parents=True)
    shutil.copy(CASE / f"{block}.v", folder / f"{block}.v")
    shutil.copy(CASE / f"{block}.spef", folder / f"{block}.spef")
    for mode in ("func", "shift"):
        shutil.copy(constraints / f"{block}_{mode}_TT.sdc", folder / f"sdc/{block}_{mode}_TT.sdc")
    if func is not None:
        shutil.copy(func if Path(func).is_absolute() else CASE / func, folder / f"sdc/{block}_func_TT.sdc")
    return folder


# MANIFEST AND GDS
def test_manifest_and_gds_pass(tmp_path):
    folder = handoff_set(tmp_path / "set")
    tiny_gds(folder / "tiny.gds")
    assert run("handoff_manifest.py", "--folder", folder, "--out", folder / "MANIFEST.txt").returncode == 0
    result = check(folder, "manifest", "gds")
    assert result.returncode == 0, result.stdout
    assert "gds: top tiny, 10.000 x 5.400 um, 2 cells of the netlist present" in result.stdout


def test_changed_file_fails_the_manifest(tmp_path):
    folder = handoff_set(tmp_path / "set")
    assert run("handoff_manifest.py", "--folder", folder, "--out", folder / "MANIFEST.txt").returncode == 0
    with open(folder / "tiny.v", "a") as netlist:
        netlist.write("// changed\n")
    result = check(folder, "manifest")
    assert result.returncode == 1
    assert "FAULT manifest: tiny.v differs from its manifest entry" in result.stdout


def test_gds_of_another_size_fails(tmp_path):
    folder = handoff_set(tmp_path / "set")
    tiny_gds(folder / "tiny.gds", height=6.0)
    result = check(folder, "gds")
    assert result.returncode == 1
    assert "GDS outline 10.000 x 6.000 um at (0.000, 0.000), final DEF die 10.000 x 5.400 um" in result.stdout


# LEF
def test_abstract_opens_supply_straps(tmp_path):
    result = run("handoff_lef.py", "--raw", CASE / "raw_abstract.lef", "--out", tmp_path / "tiny.lef")
    assert result.returncode == 0, result.stdout
    assert "VDD: 4.2 3 4.6 3.6 on M9 is no strap and becomes an obstruction" in result.stdout
    assert "VDD (POWER): 1 straps on M9" in result.stdout


def test_abstract_without_a_macro_fails(tmp_path):
    result = run("handoff_lef.py", "--raw", CASE / "final.def", "--out", tmp_path / "tiny.lef")
    assert result.returncode == 1
    assert "no UNITS or no MACRO" in result.stdout


def test_lef_passes(tmp_path):
    result = check(handoff_set(tmp_path), "lef")
    assert result.returncode == 0, result.stdout
    assert "lef: size 10.0 x 5.4 um, 3 signal pins, 3 netlist ports" in result.stdout


def test_supply_under_obstruction_fails(tmp_path):
    result = check(handoff_set(tmp_path, lef="raw_abstract.lef"), "lef")
    assert result.returncode == 1
    assert "shapes of supply pin VDD lie under an obstruction" in result.stdout


def test_wrong_size_fails(tmp_path):
    result = check(handoff_set(tmp_path, lef="wrong_size.lef"), "lef")
    assert result.returncode == 1
    assert "LEF size 10.0 x 6.0 um, final DEF die 10.0 x 5.4 um" in result.stdout


def test_missing_pin_fails(tmp_path):
    result = check(handoff_set(tmp_path, lef="missing_pin.lef"), "lef")
    assert result.returncode == 1
    assert "1 netlist ports have no LEF pin: y" in result.stdout


# LINK AND PARASITICS
def test_link_and_spef_pass(tmp_path):
    result = check(handoff_set(tmp_path), "link", "spef")
    assert result.returncode == 0, result.stdout
    assert "link: 3 instances" in result.stdout
    assert "spef: every net with a load annotated" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = check(handoff_set(tmp_path, netlist="unlinked.v"), "link")
    assert result.returncode == 1
    assert "DFFHQNx9_ASAP7_75t_R" in result.stdout


def test_missing_net_fails(tmp_path):
    result = check(handoff_set(tmp_path, spef="missing_net.spef"), "spef")
    assert result.returncode == 1
    assert "tiny.spef: 1 nets with loads have no parasitics, such as u1/Y" in result.stdout


# CONSTRAINTS
def test_constraints_agree_with_the_project(tmp_path):
    result = check(handoff_set(tmp_path), "sdc")
    assert result.returncode == 0, result.stdout
    assert "sdc func TT: read alone on the netlist and SPEF" in result.stdout
    assert re.search(r"largest on an input \+0\.000 ps \(.*\), on an output \+0\.000 ps", result.stdout)


def test_constraints_follow_signoff_reading(tmp_path, tree_constraints):
    result = check(tree_set(tmp_path, tree_constraints), "sdc", top="tree", libs=TREE_LIBS,
                   constraints="tree_constraints")
    assert result.returncode == 0, result.stdout
    for mode in ("func", "shift"):
        line = next(line for line in result.stdout.splitlines()
                    if line.startswith(f"sdc {mode} TT: ") and "port slacks on sign-off's timer" in line)
        worst = [float(value) for value in re.findall(r"on an? (?:input|output|clock port) ([-+][\d.]+) ps", line)]
        assert len(worst) == 3 and max(map(abs, worst)) <= 0.002, line
        router = next(line for line in result.stdout.splitlines() if line.startswith(f"sdc {mode} TT router:"))
        assert re.search(r"on an output \+3\.2\d\d ps", router), router


def test_early_capture_fails(tmp_path, tree_constraints):
    result = check(tree_set(tmp_path, tree_constraints, func="tree_early_capture.sdc"), "sdc", top="tree",
                   libs=TREE_LIBS, constraints="tree_constraints")
    assert result.returncode == 1
    assert re.search(r"FAULT sdc: TT func y late rise: .* -11\.49\d against -1\.000 to \+1\.000", result.stdout)
    assert re.search(r"FAULT sdc: TT func z early fall: .* -11\.50\d against -1\.000 to \+1\.000", result.stdout)
    assert re.search(r"FAULT sdc: TT func router y early rise: .* -11\.49\d against -1\.000 to \+12\.499",
                     result.stdout)
    assert "FAULT sdc: TT func a " not in result.stdout
    assert "FAULT sdc: TT shift" not in result.stdout


def test_gated_registers_keep_their_clock(tmp_path, gated_constraints):
    result = check(tree_set(tmp_path, gated_constraints, block="gated"), "sdc", top="gated", libs=TREE_LIBS,
                   constraints="gated_constraints")
    assert result.returncode == 0, result.stdout
    for mode in ("func", "shift"):
        assert re.search(rf"^sdc {mode} TT: .* 2 registers clocked on both edges$", result.stdout, re.M), result.stdout
    shift = (gated_constraints / "shift/arrivals.txt").read_text().split()
    func = (gated_constraints / "func/arrivals.txt").read_text().split()
    assert shift[4] == func[4], "the mean clock arrival differs between the modes"


def test_kit_clock_gate_passes_no_rise_in_shift(gated_constraints):
    # On the kit's own libraries OpenSTA drops the gated register in shift;
    # this is why the sessions of sign-off's timer read the changed copies.
    result = session("handoff_ports.tcl", timer="openroad", LEFS=f"{TECH_LEF} {CELL_LEFS[0]}",
                     LIBS=" ".join(map(str, TREE_LIBS)), NETLIST=CASE / "gated.v", TOP="gated",
                     SPEF=CASE / "gated.spef", SDC=gated_constraints / "gated_shift_TT.sdc", REFERENCES="",
                     FIGURES=gated_constraints / "kit_shift.txt")
    assert re.search(r"^REGISTERS 2, 1 without both clock edges: r1/CLK$", result.stdout, re.M), result.stdout


def test_register_without_a_clock_fails(tmp_path, gated_constraints):
    held = tmp_path / "held_off.sdc"
    held.write_text((gated_constraints / "gated_func_TT.sdc").read_text()
                    + "set_case_analysis 0 [get_ports {en}]\n")
    result = check(tree_set(tmp_path / "set", gated_constraints, func=held, block="gated"), "sdc", top="gated",
                   libs=TREE_LIBS, constraints="gated_constraints")
    assert result.returncode == 1
    assert re.search(r"FAULT sdc: TT func: 1 of 2 registers see only one edge of their clock or none on the "
                     r"signoff timer under the stand-alone constraints, such as r1/CLK", result.stdout), result.stdout
    assert "FAULT sdc: TT shift" not in result.stdout


def test_unknown_port_fails(tmp_path):
    result = check(handoff_set(tmp_path, sdc="unknown_port.sdc"), "sdc")
    assert result.returncode == 1
    assert "FAULT sdc: TT func:" in result.stdout and "y_out" in result.stdout


def test_looser_output_budget_fails(tmp_path):
    result = check(handoff_set(tmp_path, sdc="loose_output.sdc"), "sdc")
    assert result.returncode == 1
    assert "FAULT sdc: TT func y late rise:" in result.stdout and "with the project's constraints" in result.stdout


def test_constraints_without_reference_fail(tmp_path):
    result = check(handoff_set(tmp_path, sdc="constraints/func.sdc"), "sdc")
    assert result.returncode == 1
    assert "names no reference register" in result.stdout


# LIBERTY
def test_model_matches_flat(tmp_path, good_model):
    result = check(handoff_set(tmp_path, model=good_model), "liberty")
    assert result.returncode == 0, result.stdout
    assert "liberty func TT: 8 port slacks against flat timing" in result.stdout
    assert "liberty shift TT: 8 port slacks against flat timing" in result.stdout


def test_wrong_model_fails(tmp_path):
    wrong = CASE / "wrong_model.lib"
    result = check(handoff_set(tmp_path, model={"func": wrong, "shift": wrong}), "liberty")
    assert result.returncode == 1
    assert "FAULT liberty: TT func a late rise: model slack" in result.stdout


def test_wrong_shift_model_fails(tmp_path, good_model):
    result = check(handoff_set(tmp_path, model=good_model, shift_model=CASE / "wrong_model.lib"), "liberty")
    assert result.returncode == 1
    assert "FAULT liberty: TT shift a late rise: model slack" in result.stdout
    assert "FAULT liberty: TT func" not in result.stdout


def test_missing_model_fails(tmp_path):
    result = check(handoff_set(tmp_path), "liberty")
    assert result.returncode == 1
    assert "missing" in result.stdout and "tiny_func_TT.lib" in result.stdout


# SCAN DESCRIPTION
def scan(chains, out):
    return run("scan_description.py", "--netlist", SCAN / "tiny.v", "--chains", SCAN / chains,
               "--lef", *CELL_LEFS, *MACRO_LEFS, "--out", out)


def test_scan_description_follows_netlist(tmp_path):
    result = scan("chains.txt", tmp_path / "scan.txt")
    assert result.returncode == 0, result.stdout
    assert "chain 14: scan_in[14] to scan_out[14] on ctl_clk, 3 flops" in result.stdout


def test_scan_order_mismatch_fails(tmp_path):
    result = scan("chains_swapped.txt", tmp_path / "scan.txt")
    assert result.returncode == 1
    assert "FAULT chain 2: the netlist gives 3 stages and the chain list 3; they part at position 0" in result.stdout


# RESOLVED PORT DELAYS
WRITTEN = """current_design tiny
set_input_delay 450.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {a}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {a}]
set_output_delay 450.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {y}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {y}]
"""


def resolve(tmp_path, arrivals, written=WRITTEN):
    (tmp_path / "arrivals.txt").write_text(arrivals)
    (tmp_path / "written.sdc").write_text(written)
    return run("handoff_sdc.py", "--written", tmp_path / "written.sdc", "--arrivals", tmp_path / "arrivals.txt",
               "--mode", "func", "--corner", "TT", "--out", tmp_path / "out.sdc")


def test_delays_count_from_the_reference_register(tmp_path):
    result = resolve(tmp_path, "clk r/CLK 400.0 340.0 371.0\n")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "out.sdc").read_text()
    assert "set_input_delay 850.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]" in text
    assert "set_input_delay 340.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]" in text
    assert "set_output_delay 50.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]" in text
    assert "set_output_delay -340.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {y}]" in text


def test_clock_without_a_reference_register_fails(tmp_path):
    written = "create_clock -name ctl_clk -period 2222.000000 [get_ports {ctl_clk}]\n" + WRITTEN
    result = resolve(tmp_path, "clk r/CLK 400.0 340.0 371.0\n", written=written)
    assert result.returncode == 1
    assert "clock ctl_clk has no reference register" in result.stdout


def test_another_reference_register_fails(tmp_path):
    result = resolve(tmp_path, "clk q/CLK 400.0 340.0 371.0\n")
    assert result.returncode == 1
    assert "counts from r/CLK, not from the measured q/CLK" in result.stdout


def test_mean_outside_the_reference_arrivals_fails(tmp_path):
    result = resolve(tmp_path, "clk r/CLK 400.0 340.0 420.0\n")
    assert result.returncode == 1
    assert "lies outside its reference register's early 340.000 and late 400.000 ps" in result.stdout


def test_reference_without_a_clock_edge_fails(tmp_path):
    result = resolve(tmp_path, "clk r/CLK -inf inf 370.0\n")
    assert result.returncode == 1
    assert "clk has no finite arrival at r/CLK" in result.stdout

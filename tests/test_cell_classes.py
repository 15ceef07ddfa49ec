import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/cell_classes"


def run(last="final.def", *extra):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts/cell_classes.py"), "--stage", f"placed={CASE / 'placed.def'}",
         "--stage", f"final={CASE / last}", "--netlist", str(CASE / "netlist.v"), "--lef", str(CASE / "cells.lef"),
         *extra],
        capture_output=True, text=True, timeout=60)


def row(text, *cells):
    return re.search(r"^" + r"\s+".join(re.escape(str(cell)) for cell in cells) + r"(\s|$)", text, re.M)


def test_counts_by_stage_prefix_and_class():
    result = run("final.def", "--rules", str(CASE / "rules.txt"))
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert "stage final: 9 standard cells, 6 of them synthesized and 3 added" in out
    assert "not counted: 1 CORE WELLTAP" in out

    # rebuffer2 is added at placement and gone again in the final layout
    assert row(out, "placed", "rebuffer", 2, 0, 1)
    assert row(out, "placed", "input", 1, 0, 1)
    assert row(out, "final", "hold", 1, 0, 1)
    assert row(out, "final", "rebuffer", 0, 1, 0)

    # Both flop bits fall in one class; only q0 is over the limit after synthesis
    assert row(out, "flop u_core.data_q", 2, 2, "0.3", "1.5", "10.7", 1, 90)
    assert row(out, "port a", 1, 1, "0.1", "1.0", "0.0", 0, "-")
    assert row(out, "flop", "2-4", "10-25", 1, 1)
    assert "1 nets over the slew limit after synthesis; 0 of them have no added buffer" in out


def test_root_net_list(tmp_path):
    nets = tmp_path / "nets.tsv"
    result = run("final.def", "--nets", str(nets))
    assert result.returncode == 0, result.stderr
    lines = nets.read_text().splitlines()
    assert len(lines) == 4
    q0 = next(dict(zip(lines[0].split("\t"), line.split("\t"))) for line in lines[1:] if "\tq0\t" in line)
    assert q0["sinks"] == "2"
    assert q0["extent"] == "21.45"
    assert q0["wire"] == "21.1"


def test_def_without_nets_fails():
    result = run("no_nets.def")
    assert result.returncode == 1
    assert "no_nets.def: no NETS section" in result.stderr


def test_unparsed_component_line_fails():
    result = run("bad_line.def")
    assert result.returncode == 1
    assert "bad_line.def:19: cannot parse" in result.stderr


def test_missing_file_fails():
    result = run("none.def")
    assert result.returncode == 1
    assert "missing file" in result.stderr

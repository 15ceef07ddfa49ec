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


# SPARE FLOPS
SPARE = """ wire spare_c000_lo;
 TIELOx1_ASAP7_75t_L spare_c000_tie (.L(spare_c000_lo));
 SDFHx1_ASAP7_75t_L spare_c000_flop (.CLK(clk),
    .QN(),
    .D(spare_c000_lo),
    .SE(spare_c000_lo),
    .SI(spare_c000_lo));
endmodule"""


def with_spare(tmp_path, spare=SPARE):
    netlist = tmp_path / "spare.v"
    netlist.write_text((CASES / "tiny.v").read_text().replace("endmodule", spare, 1))
    return netlist


def test_tied_spare_flop_passes(work, tmp_path):
    result = run(work, with_spare(tmp_path), "chains.txt")
    assert result.returncode == 0, result.stdout
    assert "SCAN CHECK PASS" in result.stdout
    assert "31 scan flops" in result.stdout


def test_spare_flop_on_scan_enable_fails(work, tmp_path):
    result = run(work, with_spare(tmp_path, SPARE.replace(".SE(spare_c000_lo)", ".SE(scan_en)")), "chains.txt")
    assert result.returncode == 1
    assert "FAULT spare flop spare_c000_flop: SE on scan_en, not on the tie net spare_c000_lo" in result.stdout


def test_spare_flop_in_the_chain_list_fails(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import scan_shift
    import spare_names
    masters, pins = scan_shift.read_spares(with_spare(tmp_path).read_text())
    assert pins["spare_c000_flop"] == {"CLK": "clk", "D": "spare_c000_lo", "SE": "spare_c000_lo", "SI": "spare_c000_lo"}
    assert spare_names.flop_faults(masters, pins, {"u_chain.stage_0_0$_DFF_P_"}) == []
    assert spare_names.flop_faults(masters, pins, {"spare_c000_flop"}) == \
        ["spare flop spare_c000_flop stands in the chain list"]

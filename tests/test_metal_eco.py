import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/metal_eco"
SCRIPT = ROOT / "scripts/metal_eco.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True,
                          timeout=60)


def edits(tmp_path, text, design=CASE / "start.def"):
    edit_list = tmp_path / "edits.eco"
    edit_list.write_text(text)
    result = run("edits", "--def", design, "--lef", CASE / "cells.lef", "--edits", edit_list,
                 "--out", tmp_path / "plan.txt", "--nets", tmp_path / "nets.txt")
    return result, result.stdout + result.stderr


# EDIT LISTS
def test_inverter_pair_passes(tmp_path):
    result, output = edits(tmp_path, (CASE / "inverter_pair.eco").read_text())
    assert result.returncode == 0, output
    assert (tmp_path / "nets.txt").read_text().split() == ["spare_c000_lo", "n1", "eco_mid", "eco_out"]
    plan = (tmp_path / "plan.txt").read_text().splitlines()
    assert "connect load\\[0\\] A eco_out" in plan


def test_unknown_instance_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect load[7] A\n")
    assert result.returncode == 1
    assert "unknown instance load[7]" in output


def test_unknown_pin_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect spare_c000_inv_0 B\n")
    assert result.returncode == 1
    assert "INVx2_ASAP7_75t_L has no pin B" in output


def test_supply_pin_fails(tmp_path):
    result, output = edits(tmp_path, "connect spare_c000_inv_0 VDD n1\n")
    assert result.returncode == 1
    assert "is a supply pin" in output


def test_unknown_net_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect spare_c000_inv_0 A\nconnect spare_c000_inv_0 A n9\n")
    assert result.returncode == 1
    assert "unknown net n9" in output


def test_logic_pin_on_logic_net_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect load[1] A\nconnect load[1] A n2\n")
    assert result.returncode == 1
    assert "load\\[1\\]/A is no spare's pin, and n2 is a logic net" in output


def test_two_drivers_fail(tmp_path):
    result, output = edits(tmp_path, "connect spare_c000_inv_0 Y n1\n")
    assert result.returncode == 1
    assert "net n1 would get 2 drivers: drive/Y, spare_c000_inv_0/Y" in output


def test_port_counts_as_a_driver(tmp_path):
    result, output = edits(tmp_path, "connect spare_c000_inv_1 Y in\n")
    assert result.returncode == 1
    assert "net in would get 2 drivers" in output


def test_net_without_driver_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect drive Y\n")
    assert result.returncode == 1
    assert "net n1 would have loads and no driver" in output


def test_pin_still_on_a_net_fails(tmp_path):
    result, output = edits(tmp_path, "connect spare_c000_inv_0 A n1\n")
    assert result.returncode == 1
    assert "still on spare_c000_lo; disconnect it first" in output


def test_existing_net_name_fails(tmp_path):
    result, output = edits(tmp_path, "net n2\ndisconnect spare_c000_inv_0 A\n")
    assert result.returncode == 1
    assert "net n2 exists already" in output


def test_unparsed_line_fails(tmp_path):
    result, output = edits(tmp_path, "disconnect spare_c000_inv_0 A\nswap load[0] load[1]\n")
    assert result.returncode == 1
    assert "edits.eco:2: unknown edit 'swap'" in output


def test_development_test_refused_with_spares(tmp_path):
    result, output = edits(tmp_path, "development_test\ndisconnect load[1] A\nconnect load[1] A n2\n")
    assert result.returncode == 1
    assert "development test is refused on a layout with spare cells" in output


def test_development_test_lifts_the_spare_rule(tmp_path):
    design = tmp_path / "no_spares.def"
    design.write_text((CASE / "start.def").read_text().replace("spare_c000_", "keep_c000_"))
    result, output = edits(tmp_path, "development_test\ndisconnect load[1] A\nconnect load[1] A n2\n", design)
    assert result.returncode == 0, output
    assert "DEVELOPMENT TEST" in output


# SPLICE AND COMPARE
def spliced(tmp_path):
    result, output = edits(tmp_path, (CASE / "inverter_pair.eco").read_text())
    assert result.returncode == 0, output
    result = run("splice", "--start", CASE / "start.def", "--routed", CASE / "routed.def",
                 "--nets", tmp_path / "nets.txt", "--out", tmp_path / "edited.def")
    assert result.returncode == 0, result.stdout + result.stderr
    return tmp_path / "edited.def"


def compare(tmp_path, edited):
    return run("compare", "--start", CASE / "start.def", "--edited", edited, "--nets", tmp_path / "nets.txt",
               "--routed", CASE / "routed.def")


def test_splice_keeps_every_other_net(tmp_path):
    edited = spliced(tmp_path)
    result = compare(tmp_path, edited)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "nets rerouted 4: n1 spare_c000_lo eco_mid eco_out" in result.stdout
    assert "nets unchanged 4 of 6 in the start, byte-identical" in result.stdout
    text = edited.read_text()
    assert "NETS 8 ;" in text
    assert "    - n2 ( load\\[0\\] Y ) ( other A ) + USE SIGNAL\n      + ROUTED M2 ( 3100 1300 ) ( 7050 * ) ;" in text


def test_moved_held_net_fails(tmp_path):
    edited = spliced(tmp_path)
    edited.write_text(edited.read_text().replace("( 3100 1300 ) ( 7050 * )", "( 3100 1300 ) ( 7060 * )"))
    result = compare(tmp_path, edited)
    assert result.returncode == 1
    assert "FAULT 1 nets changed that no edit touched: n2" in result.stdout


def test_moved_cell_fails(tmp_path):
    edited = spliced(tmp_path)
    edited.write_text(edited.read_text().replace("PLACED ( 3648 2160 )", "PLACED ( 3702 2160 )"))
    result = compare(tmp_path, edited)
    assert result.returncode == 1
    assert "the DEF before NETS differs from the start" in result.stdout


def test_lost_net_fails(tmp_path):
    edited = spliced(tmp_path)
    text = edited.read_text().replace("    - unused ( load\\[1\\] Y ) + USE SIGNAL ;\n", "").replace("NETS 8", "NETS 7")
    edited.write_text(text)
    result = compare(tmp_path, edited)
    assert result.returncode == 1
    assert "1 nets of the start are missing: unused" in result.stdout


def test_splice_refuses_a_new_cell(tmp_path):
    result, output = edits(tmp_path, (CASE / "inverter_pair.eco").read_text())
    routed = tmp_path / "routed.def"
    routed.write_text((CASE / "routed.def").read_text().replace("( load\\[0\\] A ) + USE", "( eco_buffer A ) + USE"))
    result = run("splice", "--start", CASE / "start.def", "--routed", routed, "--nets", tmp_path / "nets.txt",
                 "--out", tmp_path / "edited.def")
    assert result.returncode == 1
    assert "net eco_out reaches eco_buffer, which the start has not" in result.stderr


def test_splice_refuses_changed_components(tmp_path):
    result, output = edits(tmp_path, (CASE / "inverter_pair.eco").read_text())
    routed = tmp_path / "routed.def"
    routed.write_text((CASE / "routed.def").read_text().replace("FIRM ( 3216 2160 )", "FIRM ( 3270 2160 )"))
    result = run("splice", "--start", CASE / "start.def", "--routed", routed, "--nets", tmp_path / "nets.txt",
                 "--out", tmp_path / "edited.def")
    assert result.returncode == 1
    assert "COMPONENTS of" in result.stderr


# GDS
def record(kind, body):
    return (len(body) + 4).to_bytes(2, "big") + kind + body


def stream(date, width):
    return (record(b"\x00\x02", b"\x02\x58") + record(b"\x01\x02", date) + record(b"\x02\x06", b"TOP\x00")
            + record(b"\x05\x02", date) + record(b"\x0f\x03", width.to_bytes(4, "big")) + record(b"\x04\x00", b""))


def test_gds_alike_but_for_dates(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(bytes(24), 18))
    (tmp_path / "b.gds").write_bytes(stream(bytes(range(24)), 18))
    result = run("gds", tmp_path / "a.gds", tmp_path / "b.gds")
    assert result.returncode == 0, result.stderr
    assert "6 GDS records alike, 2 differing only in their dates" in result.stdout


def test_gds_with_other_geometry_fails(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(bytes(24), 18))
    (tmp_path / "b.gds").write_bytes(stream(bytes(24), 20))
    result = run("gds", tmp_path / "a.gds", tmp_path / "b.gds")
    assert result.returncode == 1
    assert "record 4 at byte" in result.stderr

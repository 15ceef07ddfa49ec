import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import views  # noqa: E402

# The long-life grade: aged delay and slew tables, and the tightened limits in ns
AGED_SCALE = 1.05
DATA_LIMIT_NS = 0.070
CLOCK_LIMIT_NS = 0.045

AGED_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
TABLE = re.compile(r"(\w+)\s*\([^)]*\)\s*\{\s*(?:index_\d\s*\([^)]*\)\s*;?\s*)*values\s*\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
LIMIT = re.compile(r"^\s*(default_max_transition|max_transition)\s*:\s*([^;]+);", re.M)
CLOCK_PIN = re.compile(r"^\s*(clock|clock_gate_out_pin)\s*:\s*true\s*;", re.M)


def tables(text):
    for match in TABLE.finditer(text):
        yield match.group(1), [float(value) for value in NUMBER.findall(match.group(2))]


def view_errors(kit_path, derived_path, scale):
    kit = views.read_text(Path(kit_path))
    derived = views.read_text(Path(derived_path))
    per_ns = 1000.0 if '"1ps"' in kit else 1.0
    errors = []

    kit_tables = list(tables(kit))
    derived_tables = list(tables(derived))
    if not kit_tables or len(kit_tables) != len(derived_tables):
        errors.append(f"{len(derived_tables)} tables against the kit's {len(kit_tables)}")
    for number, ((kind, before), (derived_kind, after)) in enumerate(zip(kit_tables, derived_tables)):
        factor = scale if kind in AGED_KINDS else 1.0
        if kind != derived_kind or len(before) != len(after):
            errors.append(f"table {number}: {derived_kind} in place of {kind}")
            continue
        for old, new in zip(before, after):
            if abs(new - old * factor) > 1e-5 * abs(old * factor) + 1e-9:
                errors.append(f"table {number} ({kind}): {new} against {old} x {factor}")
                break

    limits = LIMIT.findall(derived)
    defaults = [float(value) for name, value in limits if name == "default_max_transition"]
    if defaults != [DATA_LIMIT_NS * per_ns]:
        errors.append(f"default_max_transition {defaults}")
    pin_limits = [float(value) for name, value in limits if name == "max_transition"]
    clock_limits = pin_limits.count(CLOCK_LIMIT_NS * per_ns)
    if clock_limits != len(CLOCK_PIN.findall(derived)):
        errors.append(f"{clock_limits} clock limits for {len(CLOCK_PIN.findall(derived))} clock pins")
    if clock_limits + pin_limits.count(DATA_LIMIT_NS * per_ns) != len(pin_limits):
        errors.append("a pin keeps the kit's max_transition")
    return errors


PLAN = views.plan()


@pytest.mark.parametrize("corner, source, name, scale", PLAN, ids=[f"{corner}/{name}" for corner, _, name, _ in PLAN])
def test_derived_view(corner, source, name, scale):
    derived = ROOT / "build/views" / corner / name
    assert derived.exists(), f"{derived} is missing: run flow/views.py"
    expected = AGED_SCALE if corner == "SS_aged" else 1.0
    assert view_errors(source, derived, expected) == []


@pytest.mark.parametrize("macro", ["fakeram7_64x256", "fakeregfile_128x64"])
def test_wrong_aging_is_caught(tmp_path, macro):
    source = views.KIT / f"{macro}.lib"
    derived = tmp_path / f"{macro}.lib"
    derived.write_text(views.derive(views.read_text(source), 1.04, macro))
    assert view_errors(source, derived, AGED_SCALE)

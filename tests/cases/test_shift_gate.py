"""Tests of the kit's clock gate in scan shift mode, in the open timer."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "shift_gate"
SHIFT = ROOT / "constraints" / "rcfe_shift.sdc"
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
GATE = "ICGx1_ASAP7_75t_R"
FALL_CONDITION = 'when : "(ENA) + (!ENA * SE)";'

# The gates' test pins, found by the kit's clock gate cell, and by instance name as in release 1.3
BY_CELL = 'set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"] -filter "lib_pin_name == SE"]'
BY_NAME = "set_case_analysis 0 [get_pins */u_icg/SE]"

# The case's netlist with the gate under another instance name than u_icg
RENAMED = "shift_gate_renamed.v"


def run_case(variant, liberty=None, netlist=None):
    """Sections of the timer's output for one SDC variant, a name in the case or a path, by the name after 'gate:'."""
    sdc = variant if isinstance(variant, Path) else CASE / f"{variant}.sdc"
    environment = dict(os.environ, SHIFT_GATE_SDC=str(sdc))
    if liberty:
        environment["SHIFT_GATE_LIBERTY"] = str(liberty)
    if netlist:
        environment["SHIFT_GATE_NETLIST"] = str(CASE / netlist)
    print(f"shift gate: {sdc.name} on {netlist or 'shift_gate.v'} in the timer", flush=True)
    completed = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(CASE / "run.tcl")],
                               capture_output=True, text=True, timeout=60, env=environment)
    text = completed.stdout + completed.stderr
    print("\n".join(row for row in text.splitlines() if not row.startswith("Warning 1212")), flush=True)
    assert completed.returncode == 0
    assert "gate: done" in text and not re.search(r"^Error", text, re.M)
    sections = {}
    name = "start"
    for row in text.splitlines():
        if row.startswith("gate: "):
            name = row.split()[1]
            sections.setdefault(name, [])
            if name in ("untimed", "register"):
                sections[name].append(row)
            continue
        sections.setdefault(name, []).append(row)
    return text, sections


def untimed(sections):
    rows = sections["untimed"]
    assert len(rows) == 1, rows
    return int(rows[0].split()[-1])


def gate_cell(path):
    text = path.read_text()
    start = text.index(f"cell ({GATE})")
    return text[start:text.index("\n  cell (", start + 1)]


def timing_groups(cell, pin):
    """(timing_type, when, has a rise table, has a fall table) of each timing group of a pin."""
    body = cell[cell.index(f"pin ({pin})"):]
    body = body[:body.index("\n    pin (", 1)] if "\n    pin (" in body[1:] else body
    groups = []
    for part in body.split("timing () {")[1:]:
        kind = re.search(r"timing_type : (\w+);", part)
        condition = re.search(r'when : "([^"]*)";', part.split("cell_")[0])
        groups.append((kind.group(1) if kind else "combinational", condition.group(1) if condition else None,
                       "cell_rise" in part, "cell_fall" in part))
    return groups


def test_gate_passes_its_rising_edge_only_through_the_unconditional_arc():
    cell = gate_cell(LIBERTY)
    assert "clock_gating_integrated_cell : latch_posedge_precontrol;" in cell
    assert re.search(r'statetable \("CLK ENA SE", "IQ"\)', cell)
    gclk = cell[cell.index("pin (GCLK)"):cell.index("pin (CLK)")]
    assert 'state_function : "CLK & IQ";' in gclk and "\n      function :" not in gclk
    assert timing_groups(cell, "GCLK") == [
        ("combinational_fall", "(ENA) + (!ENA * SE)", False, True),
        ("combinational_fall", "(!ENA * !SE)", False, True),
        ("combinational", None, True, True),
    ]


def test_scan_enable_held_high_leaves_the_register_untimed():
    text, sections = run_case("release")
    assert untimed(sections) == 1
    disabled = "\n".join(sections["disabled"])
    assert "u_gate/u_icg CLK GCLK constant SE=1" in disabled
    assert "u_gate/u_icg CLK GCLK when: !ENA*!SE constant SE=1" in disabled
    assert "CLK GCLK when: ENA+(!ENA*SE)" not in disabled

    # Only the falling edge reaches the register, and no check starts from it
    arrival = [row for row in sections["arrival"] if row.startswith("(")]
    assert arrival and all(row.startswith("(clk v) r ---:---") for row in arrival)
    assert "No paths found." in sections["scan"]

    # The timer's own setup check names no register
    assert "u_reg" not in "\n".join(sections["setup"])


@pytest.mark.parametrize("variant, count, disabled", [
    ("functional", 0, None),
    ("scan_en_timed", 0, None),
    ("enable_held", 1, "u_gate/u_icg CLK GCLK constant ENA=1 SE=0"),
])
def test_either_gate_input_held_high_stops_the_rising_edge(variant, count, disabled):
    text, sections = run_case(variant)
    assert untimed(sections) == count
    lines = "\n".join(sections["disabled"])
    if disabled:
        assert disabled in lines
    else:
        assert "CLK GCLK" not in lines
        assert any(row.startswith("(clk ^) r ") for row in sections["arrival"])


def test_test_pin_held_low_times_the_register():
    text, sections = run_case("fixed")
    assert untimed(sections) == 0
    assert "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin u_gate/u_icg/SE." in text
    disabled = "\n".join(sections["disabled"])
    assert "scan_en u_reg$_DFF_P_/SE constant scan_en=1 SE=1" in disabled
    assert "CLK GCLK" not in disabled
    assert any(row.startswith("(clk ^) r ") for row in sections["arrival"])
    assert "No paths found." not in sections["scan"]


def test_shift_constraints_carry_the_lines_of_the_fixed_case():
    case = (CASE / "fixed.sdc").read_text().splitlines()
    shipped = SHIFT.read_text().splitlines()
    for row in ("set_case_analysis 1 [get_ports scan_en]", BY_CELL):
        assert row in case and row in shipped

    # No line of the shift constraints finds a gate by its instance name
    assert BY_NAME in (CASE / "by_name.sdc").read_text().splitlines()
    assert not [row for row in shipped if "u_icg" in row and not row.startswith("#")]


def shipped_gate_line():
    """The line of the shift constraints that holds the gates' test pins, below its heading."""
    rows = SHIFT.read_text().splitlines()
    start = rows.index("# Clock gates' test pins held low")
    commands = []
    for row in rows[start + 1:]:
        if not row:
            break
        if not row.startswith("#"):
            commands.append(row)
    assert len(commands) == 1, commands
    return commands[0]


def with_gate_line(folder, line):
    """The release 1.2 case's constraints with one line that holds the gates' test pins."""
    sdc = folder / "shipped.sdc"
    sdc.write_text((CASE / "release.sdc").read_text() + "\n# Clock gates' test pins held low\n" + line + "\n")
    return sdc


@pytest.mark.parametrize("netlist, gate", [(None, "u_gate/u_icg"), (RENAMED, "u_gate/u_cg")])
def test_test_pin_held_low_by_cell_times_a_gate_of_any_name(netlist, gate):
    text, sections = run_case("fixed", netlist=netlist)
    assert untimed(sections) == 0
    assert f"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin {gate}/SE." in text
    assert "not found" not in text
    assert "CLK GCLK" not in "\n".join(sections["disabled"])
    assert any(row.startswith("(clk ^) r ") for row in sections["arrival"])
    assert "No paths found." not in sections["scan"]


def test_test_pin_held_low_by_name_misses_a_gate_of_another_name():
    # The name finds the gate named u_icg
    text, sections = run_case("by_name")
    assert untimed(sections) == 0

    # It finds nothing else, with a warning only, and the register behind the gate goes untimed
    text, sections = run_case("by_name", netlist=RENAMED)
    assert untimed(sections) == 1
    assert "Warning 363: by_name.sdc line 20, pin '*/u_icg/SE' not found." in text
    disabled = "\n".join(sections["disabled"])
    assert "u_gate/u_cg CLK GCLK constant SE=1" in disabled
    assert "No paths found." in sections["scan"]


def test_shift_constraints_time_a_gate_of_another_name(tmp_path):
    text, sections = run_case(with_gate_line(tmp_path, shipped_gate_line()), netlist=RENAMED)
    assert untimed(sections) == 0
    assert "Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin u_gate/u_cg/SE." in text

    # The same constraints with the line of release 1.3 leave the register untimed
    text, sections = run_case(with_gate_line(tmp_path, BY_NAME), netlist=RENAMED)
    assert untimed(sections) == 1
    assert "pin '*/u_icg/SE' not found" in text


def test_gate_without_the_condition_on_its_falling_arc_is_timed(tmp_path):
    cell = gate_cell(LIBERTY)

    # Drop the condition from the first timing group of GCLK, the falling arc
    arc = cell.index("timing () {", cell.index("pin (GCLK)"))
    end = cell.index("cell_fall", arc)
    assert cell[arc:end].count(FALL_CONDITION) == 1
    changed = cell[:arc] + cell[arc:end].replace(FALL_CONDITION, "") + cell[end:]
    assert timing_groups(changed, "GCLK")[0] == ("combinational_fall", None, False, True)

    text = LIBERTY.read_text()
    start = text.index(f"cell ({GATE})")
    patched = tmp_path / LIBERTY.name
    patched.write_text(text[:start] + changed + text[start + len(cell):])
    text, sections = run_case("release", patched)
    assert untimed(sections) == 0
    assert "CLK GCLK constant" not in "\n".join(sections["disabled"])

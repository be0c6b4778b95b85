# Broken-layout cases for the layout checks

import importlib.util
import json
import os
import re
import subprocess
import sys
import warnings
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_layout.py"
BUILD = ROOT / "build" / "rcfe"
PLACED_NAME = "place.def"


def load_checker():
    spec = importlib.util.spec_from_file_location("check_layout", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


checker = load_checker()


def find_placed_def():
    chosen = os.environ.get("RCFE_PLACED_DEF")
    if chosen:
        return Path(chosen)
    if (BUILD / PLACED_NAME).is_file():
        return BUILD / PLACED_NAME
    found = sorted(BUILD.glob("*place*.def"), key=lambda path: path.stat().st_mtime, reverse=True)
    return found[0] if found else None


def settings_files():
    return sorted((ROOT / "flow").glob("*.tcl"))


def run_checks(def_path, only, work, extra=()):
    results_path = work / f"{only.replace(',', '_')}.json"
    command = [sys.executable, str(SCRIPT), "--only", only, "--json", str(results_path), *extra]
    if def_path is not None:
        command += ["--def", str(def_path)]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    results = json.loads(results_path.read_text()) if results_path.exists() else {}
    return completed, results


def check_line(stdout, name):
    match = re.search(rf"^CHECK {name} (\S+) (\S+) (PASS|FAIL)$", stdout, re.M)
    assert match, f"no CHECK line for {name}"
    return match.group(3)


def new_faults(before, after):
    return bool(set(after["faults"]) - set(before["faults"]))


def assert_caught(name, baseline, completed, results, worse=new_faults):
    assert check_line(completed.stdout, name) == "FAIL", f"{name} passes on the broken copy"
    assert completed.returncode != 0, "the script exits 0 on a failing check"
    before = baseline[name]
    after = results[name]
    if before["status"] == "PASS":
        return
    print(f"{name} already fails on the placed DEF ({before['figure']}), so the broken copy must do worse", flush=True)
    assert worse(before, after), f"{name} gives {after['figure']} on the broken copy, no worse than {before['figure']}"


# DEF text edits

def section_bounds(text, name):
    header = re.search(rf"^\s*{name} \d+ ;[ \t]*$", text, re.M)
    if header is None:
        raise AssertionError(f"the DEF has no {name} section")
    end = text.index(f"END {name}", header.end())
    return header, end


def rewrite_section(text, name, change):
    header, end = section_bounds(text, name)
    statements = re.findall(r"[^;]*;", text[header.end():end])
    kept = []
    for statement in statements:
        new = change(statement)
        if new is not None:
            kept.append(new)
    return text[:header.start()] + f"{name} {len(kept)} ;" + "".join(kept) + "\n" + text[end:]


def statement_name(statement):
    tokens = statement.split()
    return tokens[1] if len(tokens) > 1 and tokens[0] == "-" else None


def place(statement, x=None, y=None, orient=None):
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    assert match, f"no placement in '{statement.strip()[:80]}'"
    new_x = match.group(2) if x is None else str(int(x))
    new_y = match.group(3) if y is None else str(int(y))
    new_orient = match.group(4) if orient is None else orient
    return statement[:match.start()] + f"+ {match.group(1)} ( {new_x} {new_y} ) {new_orient}" + statement[match.end():]


def edit_components(text, edits):
    def change(statement):
        name = statement_name(statement)
        if name in edits:
            return edits[name](statement)
        return statement
    return rewrite_section(text, "COMPONENTS", change)


def write_copy(work, text):
    path = work / "broken.def"
    path.write_text(text)
    return path


# Shared inputs

@pytest.fixture(scope="module")
def original():
    path = find_placed_def()
    if path is None or not path.is_file():
        reason = f"no placed DEF under {BUILD.relative_to(ROOT)} (or RCFE_PLACED_DEF), so the broken-layout cases cannot run"
        warnings.warn(reason)
        pytest.skip(reason)
    print(f"placed DEF: {path}", flush=True)
    return path


@pytest.fixture(scope="module")
def text(original):
    return original.read_text()


@pytest.fixture(scope="module")
def design(original):
    options = checker.parse_arguments(["--def", str(original)])
    return checker.load(options)


@pytest.fixture(scope="module")
def baseline(original, tmp_path_factory):
    work = tmp_path_factory.mktemp("baseline")
    extra = []
    for path in settings_files():
        extra += ["--settings", str(path)]
    completed, results = run_checks(original, ",".join(checker.CHECKS), work, extra)
    assert results, "the checks wrote no results on the placed DEF"
    return results


# Unreadable input

def test_missing_def_fails_every_check(tmp_path):
    completed, results = run_checks(tmp_path / "absent.def", ",".join(checker.CHECKS), tmp_path)
    assert completed.returncode != 0
    for name in checker.CHECKS:
        assert check_line(completed.stdout, name) == "FAIL"


def test_settings_without_layers_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set place_density 0.70\n")
    completed, results = run_checks(None, "routing_layers", tmp_path, ["--settings", str(settings)])
    assert completed.returncode != 0
    assert check_line(completed.stdout, "routing_layers") == "FAIL"


def test_truncated_def_fails(original, text, tmp_path):
    path = write_copy(tmp_path, text[: len(text) * 3 // 5])
    completed, results = run_checks(path, "utilization,macros", tmp_path)
    assert completed.returncode != 0
    assert check_line(completed.stdout, "utilization") == "FAIL"
    assert check_line(completed.stdout, "macros") == "FAIL"


# Utilization

def test_utilization_catches_missing_cells(text, design, baseline, tmp_path):
    counted = [cell.name for cell in design.counted_cells()]
    removed = set(counted[::2])
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) in removed else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "utilization", tmp_path)

    target = (design.options.utilization_min + design.options.utilization_max) / 2

    def farther(before, after):
        return before["value"] is not None and abs(after["value"] - target) > abs(before["value"] - target)
    assert_caught("utilization", baseline, completed, results, farther)


# Keep-outs

def test_keepouts_catch_a_cell_in_the_strip(text, design, baseline, tmp_path):
    macro = next(macro for macro in design.macros if design.keepout_strip(macro))
    strip = design.keepout_strip(macro)
    cell = next(
        cell for cell in design.logic_cells()
        if not design.is_buffer(cell.master) and not design.is_inverter(cell.master) and cell.status != "UNPLACED"
    )
    box = design.box(cell)
    width = box[2] - box[0]
    x = strip[0] + max(0, (strip[2] - strip[0] - width) // 2)
    row_height = box[3] - box[1]
    y = design.core[1] + ((strip[1] + strip[3]) // 2 - design.core[1]) // row_height * row_height
    print(f"moving {cell.name} into the keep-out of {macro.name}", flush=True)
    broken = edit_components(text, {cell.name: lambda statement: place(statement, x, y)})
    completed, results = run_checks(write_copy(tmp_path, broken), "keepouts", tmp_path)
    assert_caught("keepouts", baseline, completed, results)


# Macros

def first_context(design):
    return next(macro for macro in design.macros if macro.master == "fakeregfile_64x64")


def test_macros_catch_r180(text, design, baseline, tmp_path):
    macro = first_context(design)
    broken = edit_components(text, {macro.name: lambda statement: place(statement, orient="S")})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


def test_macros_catch_a_macro_off_the_edge(text, design, baseline, tmp_path):
    macro = first_context(design)
    box = design.box(macro)
    north = (box[1] + box[3]) / 2 >= (design.core[1] + design.core[3]) / 2
    shift = 5 * design.units
    y = macro.y - shift if north else macro.y + shift
    broken = edit_components(text, {macro.name: lambda statement: place(statement, y=y)})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


def test_macros_catch_pins_facing_the_partner(text, design, baseline, tmp_path):
    macro = first_context(design)
    flipped = "FN" if macro.orient == "N" else "N"
    broken = edit_components(text, {macro.name: lambda statement: place(statement, orient=flipped)})
    completed, results = run_checks(write_copy(tmp_path, broken), "macros", tmp_path)
    assert_caught("macros", baseline, completed, results)


# Pins

def edit_port(text, name, change):
    def edit(statement):
        return change(statement) if statement_name(statement) == name else statement
    return rewrite_section(text, "PINS", edit)


def test_pins_catch_a_port_on_the_wrong_side(text, design, baseline, tmp_path):
    die = design.layout.die
    port = next(port for port in design.layout.ports.values() if checker.port_side(checker.unescape(port.name)) == "east" and port.placed)
    x = die[0] + (die[2] - port.x)
    print(f"moving {port.name} to the west edge", flush=True)
    broken = edit_port(text, port.name, lambda statement: place(statement, x=x))
    completed, results = run_checks(write_copy(tmp_path, broken), "pins", tmp_path)
    assert_caught("pins", baseline, completed, results)


def test_pins_catch_clk_away_from_the_centre(text, design, baseline, tmp_path):
    die = design.layout.die
    port = next(port for port in design.layout.ports.values() if checker.unescape(port.name) == "clk")
    y = die[1] + (die[3] - die[1]) // 20
    broken = edit_port(text, port.name, lambda statement: place(statement, y=y))
    completed, results = run_checks(write_copy(tmp_path, broken), "pins", tmp_path)
    assert_caught("pins", baseline, completed, results)


# Routing layers

def test_routing_layers_catch_m9(tmp_path):
    sources = settings_files()
    layered = [path for path in sources if re.search(r"set_routing_layers|MAX_ROUTING_LAYER", path.read_text())]
    assert layered, "no flow settings file sets the routing layers"
    extra = []
    for path in sources:
        extra += ["--settings", str(path)]
    completed, baseline = run_checks(None, "routing_layers", tmp_path, extra)

    broken = tmp_path / "broken"
    broken.mkdir()
    extra = []
    for path in sources:
        copy = broken / path.name
        copy.write_text(re.sub(r"\bM7\b", "M9", path.read_text()))
        extra += ["--settings", str(copy)]
    completed, results = run_checks(None, "routing_layers", broken, extra)

    def different(before, after):
        return after["value"] != before["value"]
    assert_caught("routing_layers", baseline, completed, results, different)


# Vt mix

def test_vt_mix_catches_an_slvt_swap(text, design, baseline, tmp_path):
    masters = design.library.macros
    swaps = {}
    for cell in design.logic_cells():
        stem, suffix = cell.master.rsplit("_", 1)
        if suffix in ("R", "L") and f"{stem}_SL" in masters:
            swaps[cell.name] = f"{stem}_SL"

    def swap(statement):
        name = statement_name(statement)
        if name not in swaps:
            return statement
        return re.sub(rf"(- {re.escape(name)}\s+)\S+", lambda match: match.group(1) + swaps[name], statement, count=1)
    broken = rewrite_section(text, "COMPONENTS", swap)
    completed, results = run_checks(write_copy(tmp_path, broken), "vt_mix", tmp_path)

    def higher(before, after):
        return before["value"] is not None and after["value"] > before["value"]
    assert_caught("vt_mix", baseline, completed, results, higher)


# Scan

def test_scan_catches_a_plain_flop(text, design, baseline, tmp_path):
    flop = next(cell for cell in design.cells if cell.master.startswith("SDFH"))
    plain = re.sub(r"^SDFHx\d", "DFFHQNx1", flop.master)
    print(f"renaming {flop.name} from {flop.master} to {plain}", flush=True)
    broken = edit_components(text, {flop.name: lambda statement: statement.replace(f" {flop.master} ", f" {plain} ", 1)})
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert_caught("scan", baseline, completed, results)


def test_scan_catches_crossed_outputs(text, design, baseline, tmp_path):
    names = {checker.unescape(name): name for name in design.layout.ports}
    first = names["scan_out[0]"]
    second = names["scan_out[1]"]
    header, end = section_bounds(text, "NETS")
    nets = text[header.end():end]
    nets = nets.replace(f"( PIN {first} )", "( PIN @first@ )").replace(f"( PIN {second} )", f"( PIN {first} )").replace("( PIN @first@ )", f"( PIN {second} )")
    broken = text[:header.end()] + nets + text[end:]
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert_caught("scan", baseline, completed, results)


def last_flop(design, port):
    connectivity = design.connectivity()
    net = design.layout.ports[port].net
    while net is not None:
        driver = connectivity.driver(net)
        assert driver and driver[0], f"{port} has no single driving cell"
        master = design.layout.components[driver[0]].master
        if design.library.is_flop(master):
            return driver[0]
        net = connectivity.input_net(driver[0])
    raise AssertionError(f"no flop drives {port}")


def test_scan_catches_the_synchronizer_at_a_chain_end(text, design, tmp_path):
    pattern = re.compile(design.options.reset_sync)
    first_stage = [cell.name for cell in design.cells if pattern.search(checker.unescape(cell.name))]
    assert first_stage, "the placed DEF has no reset synchronizer flop"
    names = {checker.unescape(name): name for name in design.layout.ports}
    last = last_flop(design, names["scan_out[0]"])
    assert last != first_stage[0], "the synchronizer already ends chain 0"

    # Swap the two instance names, so that the synchronizer ends chain 0
    print(f"swapping the names of {first_stage[0]} and {last}", flush=True)
    placeholder = "swapped_instance_name"
    broken = text
    for old, new in ((last, placeholder), (first_stage[0], last), (placeholder, first_stage[0])):
        broken = re.sub(rf"(?<=\s){re.escape(old)}(?=\s)", lambda match: new, broken)
    completed, results = run_checks(write_copy(tmp_path, broken), "scan", tmp_path)
    assert check_line(completed.stdout, "scan") == "FAIL"
    assert any("is the last flop of chain 0" in fault for fault in results["scan"]["faults"])


# Spares

def spare_groups(design):
    options = design.options
    spare_pattern = re.compile(options.spare_pattern)
    group_pattern = re.compile(options.spare_group)
    groups = {}
    for cell in design.cells:
        name = checker.unescape(cell.name)
        if spare_pattern.search(name):
            match = group_pattern.search(name)
            if match:
                groups.setdefault(match.group(1), []).append(cell)
    assert groups, "the placed DEF has no spare groups to break"
    return groups


def test_spares_catch_missing_groups(text, design, baseline, tmp_path):
    groups = spare_groups(design)
    centres = {}
    for name, cells in groups.items():
        boxes = [design.box(cell) for cell in cells]
        centres[name] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes), sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
    core = design.core
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    central = min(centres, key=lambda name: max(abs(centres[name][0] - middle[0]), abs(centres[name][1] - middle[1])))
    reach = 1.2 * design.options.spare_pitch * design.units
    removed = {
        cell.name
        for name, cells in groups.items()
        if max(abs(centres[name][0] - centres[central][0]), abs(centres[name][1] - centres[central][1])) <= reach
        for cell in cells
    }
    print(f"removing the spare groups around {central}, {len(removed)} cells", flush=True)
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) in removed else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "spares", tmp_path)
    assert_caught("spares", baseline, completed, results)


def test_spares_catch_a_group_short_of_a_cell(text, design, baseline, tmp_path):
    groups = spare_groups(design)
    name = sorted(groups)[len(groups) // 2]
    cell = groups[name][0]
    print(f"removing {cell.name} from group {name}", flush=True)
    broken = rewrite_section(text, "COMPONENTS", lambda statement: None if statement_name(statement) == cell.name else statement)
    completed, results = run_checks(write_copy(tmp_path, broken), "spares", tmp_path)
    assert_caught("spares", baseline, completed, results)


# Spare clock gate
# The placed DEF gets one ICG in front of every spare flop's CLK, enabled by
# its own TIELO cell and with SE on the spare flops' scan enable, unless the
# layout holds that gate already.

SPARE_GATE = "clock_gate_spares"


def append_statements(text, name, statements):
    header, end = section_bounds(text, name)
    count = int(header.group(0).split()[1]) + len(statements)
    body = text[header.end():end].rstrip("\n") + "\n" + "".join(f"    {statement}\n" for statement in statements)
    return text[:header.start()] + f"{name} {count} ;" + body + text[end:]


def move_pin(text, instance, pin, net):
    pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{pin}\s*\)")

    def change(statement):
        statement = pattern.sub("", statement)
        if statement_name(statement) == net:
            statement = statement.replace(f"- {net} ", f"- {net} ( {instance} {pin} ) ", 1)
        return statement
    return rewrite_section(text, "NETS", change)


def spare_flops(design):
    return [cell for cells in spare_groups(design).values() for cell in cells if cell.master.startswith("SDFH")]


def gate_spare_clocks(text, design):
    connectivity = design.connectivity()
    if SPARE_GATE in design.layout.components:
        print(f"the placed DEF holds {SPARE_GATE} already", flush=True)
        return text, connectivity.pin_net[(SPARE_GATE, "ENA")]
    flops = spare_flops(design)
    clock = connectivity.pin_net[(flops[0].name, "CLK")]
    scan_enable = connectivity.pin_net[(flops[0].name, "SE")]
    pins = {f"( {cell.name} CLK )" for cell in flops}
    print(f"gating {len(flops)} spare flops off {clock}, SE on {scan_enable}", flush=True)

    # Hang the gate on the clock and the scan enable
    def change(statement):
        name = statement_name(statement)
        if name == clock:
            statement = re.sub(r"\(\s*(\S+)\s+CLK\s*\)", lambda match: "" if match.group(0) in pins else match.group(0), statement)
            statement = statement.replace(f"- {clock} ", f"- {clock} ( {SPARE_GATE} CLK ) ", 1)
        elif name == scan_enable:
            statement = statement.replace(f"- {scan_enable} ", f"- {scan_enable} ( {SPARE_GATE} SE ) ", 1)
        return statement
    text = rewrite_section(text, "NETS", change)

    # Add the gate, its tie cell and their nets
    x, y = flops[0].x, flops[0].y
    text = append_statements(text, "COMPONENTS", [
        f"- {SPARE_GATE} ICGx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;",
        f"- {SPARE_GATE}_tie TIELOx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;",
    ])
    text = append_statements(text, "NETS", [
        f"- {SPARE_GATE}_enable ( {SPARE_GATE}_tie L ) ( {SPARE_GATE} ENA ) + USE SIGNAL ;",
        f"- clock_spares ( {SPARE_GATE} GCLK ) " + " ".join(sorted(pins)) + " + USE CLOCK ;",
    ])
    return text, f"{SPARE_GATE}_enable"


def live_net(design):
    connectivity = design.connectivity()
    for cell in design.cells:
        if cell.master.startswith("SDFH") and not checker.unescape(cell.name).startswith("spare_"):
            net = connectivity.pin_net.get((cell.name, "QN"))
            if net:
                return net
    raise AssertionError("the placed DEF has no functional flop output to use")


def test_spares_take_a_spare_gate_tied_low(text, design, baseline, tmp_path, monkeypatch):
    monkeypatch.delenv("SPARE_CLOCK_GATE", raising=False)
    gated, _ = gate_spare_clocks(text, design)
    path = write_copy(tmp_path, gated)
    completed, results = run_checks(path, "spares", tmp_path, ["--spare-clock-gate", SPARE_GATE])
    if baseline["spares"]["status"] == "PASS":
        assert check_line(completed.stdout, "spares") == "PASS", "spares refuses a spare gate whose enable is tied low"
    else:
        assert not new_faults(baseline["spares"], results["spares"]), "spares finds new faults at a spare gate whose enable is tied low"

    # Refuse the same gate when it is not named
    completed, results = run_checks(path, "spares", tmp_path)
    assert check_line(completed.stdout, "spares") == "FAIL", "spares takes a spare gate that is not named"
    assert completed.returncode != 0, "the script exits 0 on a failing check"


@pytest.mark.parametrize("fault", ["enable_on_a_live_net", "test_enable_off_scan_en"])
def test_spares_catch_a_spare_gate_that_can_open(text, design, baseline, tmp_path, fault):
    gated, tie_net = gate_spare_clocks(text, design)
    if fault == "enable_on_a_live_net":
        net = live_net(design)
        print(f"moving {SPARE_GATE}/ENA to {net}", flush=True)
        broken = move_pin(gated, SPARE_GATE, "ENA", net)
    else:
        print(f"moving {SPARE_GATE}/SE to {tie_net}", flush=True)
        broken = move_pin(gated, SPARE_GATE, "SE", tie_net)
    completed, results = run_checks(write_copy(tmp_path, broken), "spares", tmp_path, ["--spare-clock-gate", SPARE_GATE])
    assert_caught("spares", baseline, completed, results)


# Macro clocks

def test_macro_clocks_catch_an_ungated_pin(text, design, baseline, tmp_path):
    macro = first_context(design)
    pin = f"( {macro.name} rclk )"

    def move_pin(statement):
        if pin in statement:
            return statement.replace(pin, "")
        if re.search(r"\(\s*PIN\s+clk\s*\)", statement):
            return statement.replace(";", f" {pin} ;", 1) if statement.rstrip().endswith(";") else statement
        return statement

    print(f"hanging {macro.name}/rclk on the clk port net", flush=True)
    broken = rewrite_section(text, "NETS", move_pin)
    completed, results = run_checks(write_copy(tmp_path, broken), "macro_clocks", tmp_path)
    assert_caught("macro_clocks", baseline, completed, results)


# Die boundary on a small synthetic block
# The block is 20 x 10 um with one port on each side, a power stripe and a
# routed clock net that uses every kind of wiring item the checker reads.

TECH_LEF = """\
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.018 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PROPERTY LEF58_CORNERSPACING "
  CORNERSPACING CONVEXCORNER CORNERONLY 0.048
  WIDTH 0.0 SPACING 0.04 ;
  " ;
  WIDTH 0.024 ; # the layer width follows a quoted rule that also says WIDTH
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.024 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M5

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.009 -0.017 0.009 0.017 ;
  LAYER M4 ;
    RECT -0.02 -0.012 0.02 0.012 ;
  LAYER V3 ;
    RECT -0.009 -0.012 0.009 0.012 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.023 -0.012 0.023 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

END LIBRARY
"""

CELLS_LIB = """\
library (tiny) {
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      clocked_on : "CLK" ;
    }
  }
}
"""

CLOCK_WIRING = """\
      + ROUTED M4 TAPER ( 12 5004 ) ( 2000 * ) ( * 6000 0 )
      NEW M4 ( 2000 5004 ) VIA45 ( * 4000 ) MASK 2 ( 2400 * )
      NEW M5 ( 2400 4000 ) RECT ( -12 -30 12 30 )
      NEW M4 MASK 1 ( 3000 5004 ) ( 4000 * ) VIA45_PATCH
      NEW M4 ( 4000 5004 ) via4_5_gen N
      NEW M3 ( 3000 5004 ) VIA34
      NEW M5 ( 23 7000 ) VIA45"""

BLOCK_DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 core 2160 2160 N DO 100 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via4_5_gen + VIARULE M5_M4 + CUTSIZE 24 24 + LAYERS M4 V4 M5 + CUTSPACING 24 24 + ENCLOSURE 10 0 0 10 + ROWCOL 1 2 ;
    - VIA45_PATCH + RECT M4 ( -30 -12 ) ( 30 12 ) + RECT M5 ( -12 -30 ) ( 12 30 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( {clk_x} 5004 ) N ;
    - eq_out[0] + NET eq_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 19880 5100 ) N ;
    - axi_ready + NET axi_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 10008 9880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8844 120 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -3000 ) ( 60 3000 ) + FIXED ( 1000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( {stripe_x} {stripe_low} ) ( {stripe_x} 8000 )
      NEW M4 0 + SHAPE STRIPE ( 1000 3000 ) via4_5_gen DO 1 BY 3 STEP 0 2000 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) + USE CLOCK
{clock_wiring} ;
    - eq_out[0] ( PIN eq_out[0] ) + USE SIGNAL ;
    - axi_ready ( PIN axi_ready ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ABSTRACT_LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT {clk_rect} ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        POLYGON 0.94 2 1.06 2 1.06 8 0.94 8 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT {obstruction} ;
    LAYER M5 ;
      PATH 0.012 1 0.012 9 ;
  END
END tiny

END LIBRARY
"""

GOOD_CLOCK_RECT = "0 4.992 0.24 5.016"
GOOD_OBSTRUCTION = "0.3 0.3 19.7 9.7"


def write_block(folder, clk_x=120, stripe_x=1000, stripe_low=2000, clock_wiring=CLOCK_WIRING, clk_rect=GOOD_CLOCK_RECT, obstruction=GOOD_OBSTRUCTION):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "tech.lef").write_text(TECH_LEF)
    (folder / "cells.lib").write_text(CELLS_LIB)
    (folder / "block.def").write_text(BLOCK_DEF.format(clk_x=clk_x, stripe_x=stripe_x, stripe_low=stripe_low, clock_wiring=clock_wiring))
    (folder / "block.lef").write_text(ABSTRACT_LEF.format(clk_rect=clk_rect, obstruction=obstruction))
    return folder


def block_checks(folder, only, abstract=True):
    extra = ["--lef", str(folder / "tech.lef"), "--liberty", str(folder / "cells.lib")]
    if abstract:
        extra += ["--abstract", str(folder / "block.lef")]
    return run_checks(folder / "block.def", only, folder, extra)


def assert_block(folder, only, status, wanted=None):
    completed, results = block_checks(folder, only)
    assert check_line(completed.stdout, only) == status, f"{only} gives {check_line(completed.stdout, only)}, not {status}"
    assert (completed.returncode == 0) == (status == "PASS")
    if wanted:
        assert any(wanted in fault for fault in results[only]["faults"]), f"no fault says '{wanted}'"
    return results[only]


def test_block_passes_with_everything_inside(tmp_path):
    folder = write_block(tmp_path)
    completed, results = block_checks(folder, "pins,boundary")
    assert check_line(completed.stdout, "pins") == "PASS"
    assert check_line(completed.stdout, "boundary") == "PASS"
    assert completed.returncode == 0
    value = results["boundary"]["value"]
    assert value["def_shapes"] == 13, "the clock net holds 5 wires, 5 vias and a patch, the power net a stripe and a via array"
    assert value["abstract_shapes"] == 4


# Pins on the die edge

def test_pins_pass_a_port_set_in_by_half_its_depth(tmp_path):
    assert_block(write_block(tmp_path), "pins", "PASS")


@pytest.mark.parametrize("clk_x, overhang", [(0, "0.120"), (119, "0.001")])
def test_pins_catch_a_port_straddling_the_edge(tmp_path, clk_x, overhang):
    print(f"placing clk at x = {clk_x} DBU", flush=True)
    folder = write_block(tmp_path, clk_x=clk_x, clock_wiring=CLOCK_WIRING.replace("( 12 5004 )", f"( {clk_x} 5004 )"))
    assert_block(folder, "pins", "FAIL", f"reaches {overhang} um past the west die edge")


@pytest.mark.parametrize("clk_x, gap", [(121, "0.001"), (168, "0.048")])
def test_pins_catch_a_port_set_in_from_the_edge(tmp_path, clk_x, gap):
    print(f"placing clk at x = {clk_x} DBU", flush=True)
    assert_block(write_block(tmp_path, clk_x=clk_x), "pins", "FAIL", f"clk is {gap} um inside the west die edge")


# Routed wiring and the abstract

def test_boundary_passes_a_wire_ending_on_the_edge(tmp_path):
    assert_block(write_block(tmp_path), "boundary", "PASS")


@pytest.mark.parametrize("start, overhang", [(-108, "0.120"), (11, "0.001")])
def test_boundary_catches_a_wire_past_the_edge(tmp_path, start, overhang):
    wiring = CLOCK_WIRING.replace("( 12 5004 )", f"( {start} 5004 )")
    assert_block(write_block(tmp_path, clock_wiring=wiring), "boundary", "FAIL", f"net clk: wire M4 {start / 1000 - 0.012:.3f}")
    assert_block(tmp_path, "boundary", "FAIL", f"reaches {overhang} um past the west die edge")


def test_boundary_passes_a_special_wire_on_the_edge(tmp_path):
    assert_block(write_block(tmp_path, stripe_x=60, stripe_low=0), "boundary", "PASS")


@pytest.mark.parametrize("stripe_x, stripe_low", [(1000, -1), (59, 2000)])
def test_boundary_catches_a_special_wire_past_the_edge(tmp_path, stripe_x, stripe_low):
    assert_block(write_block(tmp_path, stripe_x=stripe_x, stripe_low=stripe_low), "boundary", "FAIL", "special net VDD: wire M5")


def test_boundary_passes_a_via_inside_the_edge(tmp_path):
    wiring = CLOCK_WIRING + "\n      NEW M4 ( 23 3000 ) VIA45"
    assert_block(write_block(tmp_path, clock_wiring=wiring), "boundary", "PASS")


@pytest.mark.parametrize("via, x", [("VIA45", 22), ("VIA45_PATCH", 29), ("via4_5_gen", 40)])
def test_boundary_catches_a_via_past_the_edge(tmp_path, via, x):
    print(f"placing {via} at x = {x} DBU", flush=True)
    wiring = CLOCK_WIRING + f"\n      NEW M4 ( {x} 3000 ) {via}"
    assert_block(write_block(tmp_path, clock_wiring=wiring), "boundary", "FAIL", f"net clk: via {via}")


def test_boundary_catches_an_abstract_pin_past_its_size(tmp_path):
    assert_block(write_block(tmp_path, clk_rect="-0.12 4.992 0.12 5.016"), "boundary", "FAIL", "PIN clk M4 RECT -0.120 4.992 0.120 5.016 reaches 0.120 um past the west edge")


def test_boundary_catches_an_abstract_obstruction_past_its_size(tmp_path):
    assert_block(write_block(tmp_path, obstruction="0.3 0.3 19.7 10.001"), "boundary", "FAIL", "OBS M4 RECT")


@pytest.mark.parametrize("line", [
    "NEW M4 ( 3000 5004 ) ( 4000 * ) VIA99",
    "NEW M4 ( 3000 5004 ( 4000 * )",
    "NEW M4 ( 3000 5004 ) RECT ( -12 -12 12 )",
    "NEW M4 ( 3000 5004 ) ( 4000 4000 )",
    "NEW M4 STYLE 1 ( 3000 5004 ) ( 4000 * )",
])
def test_boundary_fails_on_a_wire_line_it_cannot_read(tmp_path, line):
    print(f"adding '{line}'", flush=True)
    folder = write_block(tmp_path, clock_wiring=CLOCK_WIRING + "\n      " + line)
    result = assert_block(folder, "boundary", "FAIL")
    assert result["figure"] == "unread"
    assert re.search(r"block\.def:\d+: cannot read the wiring of net clk", result["faults"][0])


def test_boundary_fails_without_an_abstract(tmp_path):
    folder = write_block(tmp_path)
    completed, results = block_checks(folder, "boundary", abstract=False)
    assert check_line(completed.stdout, "boundary") == "FAIL"
    assert completed.returncode != 0
    assert "--abstract" in results["boundary"]["faults"][0]


def test_boundary_fails_on_an_unrouted_def(tmp_path):
    folder = write_block(tmp_path, clock_wiring="      + SOURCE NETLIST")
    result = assert_block(folder, "boundary", "FAIL")
    assert "no routed wiring" in result["faults"][0]

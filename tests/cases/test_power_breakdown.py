# Cases for the power breakdown

import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_breakdown.py"


def load_script():
    spec = importlib.util.spec_from_file_location("power_breakdown", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


power = load_script()
stream_window = power.stream_window

NETLIST = r"""
module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, gclk, en, tie0, n2, q0, q1, q2, q3, q4;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(n1));
  TIELOx1_ASAP7_75t_R _5_ (.L(tie0));
  ICGx1_ASAP7_75t_R \u_a/u_gate/u_icg  (.CLK(n1), .ENA(en), .SE(tie0), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_a/r[0]$_DFF_P_  (.CLK(gclk), .D(n2), .SE(tie0), .SI(tie0), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_b/s[0]$_DFFE_PP_  (.CLK(n1), .D(tie0), .SE(tie0), .SI(tie0), .QN(q1));
  SDFHx1_ASAP7_75t_R \u_b/s[1]$_DFFE_PP_  (.CLK(n1), .D(tie0), .SE(tie0), .SI(tie0), .QN(q2));
  SDFHx1_ASAP7_75t_R \u_b/s[2]$_DFFE_PP_  (.CLK(n1), .D(tie0), .SE(tie0), .SI(tie0), .QN(q3));
  SDFHx1_ASAP7_75t_R \u_b/s[3]$_DFFE_PP_  (.CLK(n1), .D(tie0), .SE(tie0), .SI(tie0), .QN(q4));
  INVx1_ASAP7_75t_SL _7_ (.A(d), .Y(n2));
  INVx1_ASAP7_75t_L _8_ (.A(q1), .Y(en));
  BUFx2_ASAP7_75t_R _9_ (.A(q0), .Y(q));
  FILLER_ASAP7_75t_R FILLER_1 ();
endmodule
"""

# 1,000 ps of clk at 10 ps a period, so 100 cycles and 200 toggles
NET_SAIF = r"""(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000)
(INSTANCE rcfe_tb
(INSTANCE dut
(NET
(clk (T0 500) (T1 500) (TX 0) (TC 200))
(d (T0 600) (T1 400) (TX 0) (TC 40))
(q (T0 700) (T1 300) (TX 0) (TC 10))
(n1 (T0 500) (T1 500) (TX 0) (TC 200))
(gclk (T0 900) (T1 100) (TX 0) (TC 20))
(en (T0 900) (T1 100) (TX 0) (TC 20))
(tie0 (T0 1000) (T1 0) (TX 0) (TC 0))
(n2 (T0 400) (T1 600) (TX 0) (TC 40))
(q0 (T0 300) (T1 700) (TX 0) (TC 10))
(q1 (T0 100) (T1 900) (TX 0) (TC 0))
(q2 (T0 100) (T1 900) (TX 0) (TC 0))
(q3 (T0 100) (T1 900) (TX 0) (TC 0))
(q4 (T0 0) (T1 600) (TX 400) (TC 0))
)
(INSTANCE u_a\/r\[0\]$_DFF_P_
(NET
(CLK (T0 900) (T1 100) (TX 0) (TC 20))
)
)
)
)
)
"""

# Clock pin energy of 0.3 fJ a transition at any slew
LIBERTY = r"""library (tiny_SEQ_TT) {
  capacitive_load_unit (1,ff);
  cell (SDFHx1_ASAP7_75t_R) {
    area : 0.3645;
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.476607;
      internal_power () {
        when : "(D * SE)";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ( \
            "0.2" \
          );
        }
        fall_power (passive_power_template_7x1) {
          index_1 ("5, 10, 20");
          values ( \
            "0.4, 0.4, 0.4" \
          );
        }
      }
      internal_power () {
        when : "(!D + !SE)";
        related_pg_pin : VDD;
        rise_power (scalar) {
          values ("0.2");
        }
        fall_power (scalar) {
          values ("0.4");
        }
      }
    }
    pin (D) {
      direction : input;
    }
  }
}
"""

# Quiet registers: 0.3 fJ at 2e11 transitions a second
QUIET_W = 6.0e-05
ROWS = {
    "clkbuf_0_clk": (2.0e-05, 3.0e-05, 1.0e-09),
    "_5_": (0.0, 0.0, 1.0e-09),
    "u_a/u_gate/u_icg": (1.0e-06, 2.0e-06, 1.0e-09),
    "u_a/r[0]$_DFF_P_": (2.0e-05, 1.0e-06, 1.0e-09),
    "u_b/s[0]$_DFFE_PP_": (QUIET_W, 0.0, 1.0e-09),
    "u_b/s[1]$_DFFE_PP_": (QUIET_W, 0.0, 1.0e-09),
    "u_b/s[2]$_DFFE_PP_": (QUIET_W, 0.0, 1.0e-09),
    "u_b/s[3]$_DFFE_PP_": (QUIET_W, 0.0, 1.0e-09),
    "_7_": (1.0e-07, 2.0e-07, 1.0e-09),
    "_8_": (1.0e-07, 2.0e-07, 1.0e-09),
    "_9_": (1.0e-07, 2.0e-07, 1.0e-09),
    "FILLER_1": (0.0, 0.0, 0.0),
}


def rows_text(rows):
    lines = ["     Internal    Switching      Leakage        Total",
             "        Power        Power        Power        Power (Watts)",
             "----------------------------------------------------"]
    for name, (internal, switching, leakage) in rows.items():
        escaped = name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")
        lines.append(f" {internal:.6e} {switching:.6e} {leakage:.6e} {internal + switching + leakage:.6e} {escaped}")
    return "\n".join(lines) + "\n"


LIMITS = """[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 4.0
"""

# Two windows of the tiny design: the stream, and the whole run at twice its rows
WINDOW_FACTS = {"cycles": 200, "period_ns": 0.01, "design_period_ns": 0.01, "seed": 1, "reset_cycle": 2,
                "start_cycle": 40, "configured_window_ns": [0.0, 1.0], "config": "grade.toml", "runs": 3,
                "windows": [{"name": "whole", "spans_ns": [[0.0, 2.0]]},
                            {"name": "stream", "spans_ns": [[0.0, 1.0]]}]}


def window_folder(folder, name):
    return folder / "power" / name


def write_case(folder):
    (folder / "power").mkdir(parents=True)
    (folder / "final.v").write_text(NETLIST)
    (folder / "limits.toml").write_text(LIMITS)
    liberty = folder / "tiny_SEQ_TT.lib"
    liberty.write_text(LIBERTY)
    (folder / "power" / "windows.json").write_text(json.dumps(WINDOW_FACTS))
    registers = [name for name in ROWS if "$_" in name]
    for window in WINDOW_FACTS["windows"]:
        power_dir = window_folder(folder, window["name"])
        power_dir.mkdir()
        scale = 2.0 if window["name"] == "whole" else 1.0
        toggles = re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {int(scale * int(match.group(1)))})", NET_SAIF)
        (power_dir / "activity_nets.saif").write_text(toggles)
        (power_dir / "instances.rpt").write_text(rows_text({name: tuple(scale * value for value in row)
                                                           for name, row in ROWS.items()}))
        (power_dir / "clock_pins.tsv").write_text("".join(f"{name}\tCLK\t12.0\t11.0\n" for name in registers))
        settings = [("corner", "typical"), ("liberty", str(liberty)), ("database", "final.odb"), ("spef", "final.spef"),
                    ("sdc", "rcfe_func.sdc"), ("saif", "activity.saif"), ("scope", "rcfe_tb/dut"),
                    ("unannotated_saif", "3"), ("unannotated", "0")]
        (power_dir / "settings.tsv").write_text("".join(f"{key}\t{value}\n" for key, value in settings))
        (power_dir / "activity_used.tsv").write_text("clkbuf_0_clk/A\t2.0e+11\t0.5\tclock\n")
    return folder


def run_report(folder, *extra):
    command = [sys.executable, str(SCRIPT), "report", "--top", "tiny", "--netlist", str(folder / "final.v"),
               "--power-dir", str(folder / "power"), "--limits", str(folder / "limits.toml"),
               "--out", str(folder / "power" / "breakdown"), *extra]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    return completed


# SAIF and rows

def test_saif_scopes_and_escapes():
    saif = power.parse_saif(NET_SAIF)
    nets = saif.scope(("rcfe_tb", "dut"))
    print(f"{len(nets)} nets, duration {saif.duration} at {saif.timescale_s} s", flush=True)
    assert nets["clk"]["TC"] == 200
    assert saif.density(nets["clk"]) == pytest.approx(2.0e11)
    assert saif.duty(nets["q4"]) == pytest.approx(0.6)
    macro = saif.scope(("rcfe_tb", "dut", "u_a/r[0]$_DFF_P_"))
    assert macro["CLK"]["TC"] == 20


@pytest.mark.parametrize("text, message", [
    (NET_SAIF.rsplit(")", 2)[0], "ends inside a group"),
    (NET_SAIF.replace("(TC 200)", "(TC many)"), "has TC 'many'"),
    (NET_SAIF.replace("(DURATION 1000)\n", ""), "DURATION"),
])
def test_saif_faults(text, message):
    with pytest.raises(power.PowerError, match=message) as caught:
        power.parse_saif(text)
    print(f"refused: {caught.value}", flush=True)


def test_power_rows_unescape_names():
    rows = power.parse_power_rows(rows_text(ROWS))
    print(f"{len(rows)} rows", flush=True)
    assert rows["u_a/r[0]$_DFF_P_"] == pytest.approx((2.0e-05, 1.0e-06, 1.0e-09))
    assert len(rows) == len(ROWS)


@pytest.mark.parametrize("damage, message", [
    (lambda text: text.replace(" 1.000000e-07 2.000000e-07", " 1.000000e-07 oops", 1), "not understood"),
    (lambda text: text.replace("3.000000e-05 1.000000e-09 5.000100e-05", "3.000000e-05 1.000000e-09 9.000000e-05"), "add up"),
    (lambda text: text.replace("-" * 52, ""), "no power rows"),
    (lambda text: text.replace(" 1.000000e-07 2.000000e-07", " 1.000000e-07 2.0.0", 1), "not understood"),
])
def test_power_row_faults(damage, message):
    text = damage(rows_text(ROWS))
    with pytest.raises(power.PowerError, match=message) as caught:
        power.parse_power_rows(text)
    print(f"refused: {caught.value}", flush=True)


# Window arithmetic

def run_saif(duration, counts):
    """A run's SAIF from one start: counts maps a net to (T0, T1, TX, TC)."""
    nets = "\n".join(f"({name} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))" for name, (t0, t1, tx, tc) in counts.items())
    return power.parse_saif(f"""(SAIFILE
(TIMESCALE 1 ps)
(DURATION {duration})
(INSTANCE rcfe_tb
(INSTANCE dut
(NET
{nets}
)
)
)
)
""")


# One simulation of 100 ps seen from starts at 0, 40 and 70 ps; clk has a period of 10 ps
RUNS = {
    0: run_saif(100, {"clk": (50, 50, 0, 20), "d": (20, 60, 20, 3)}),
    40: run_saif(60, {"clk": (30, 30, 0, 12), "d": (10, 50, 0, 2)}),
    70: run_saif(30, {"clk": (15, 15, 0, 6), "d": (0, 30, 0, 0)}),
}


def test_saif_subtraction():
    window = power.subtract_saif(RUNS[0], RUNS[40])
    nets = window.scope(power.DUT_SCOPE)
    print(f"window of {window.duration} ticks: {nets}", flush=True)
    assert window.duration == 40
    assert nets["clk"] == {"T0": 20, "T1": 20, "TX": 0, "TC": 8, "IG": 0}
    assert nets["d"] == {"T0": 10, "T1": 10, "TX": 20, "TC": 1, "IG": 0}
    assert window.header["DURATION"] == ["40"]

    # The window survives a write and a read
    again = power.parse_saif(power.format_saif(window))
    assert again.duration == 40 and again.scope(power.DUT_SCOPE) == nets


def test_saif_subtraction_fails_on_more_toggles_from_the_later_start():
    later = run_saif(60, {"clk": (30, 30, 0, 12), "d": (10, 50, 0, 4)})
    with pytest.raises(power.PowerError, match="rcfe_tb/dut/d has TC 3 from the earlier start and 4 from the later one") as caught:
        power.subtract_saif(RUNS[0], later)
    print(f"refused: {caught.value}", flush=True)


@pytest.mark.parametrize("later, message", [
    (run_saif(120, {"clk": (60, 60, 0, 24), "d": (20, 60, 40, 3)}), "ticks longer"),
    (run_saif(60, {"clk": (30, 30, 0, 12)}), "different nets"),
    (run_saif(60, {"clk": (30, 30, 0, 12), "d": (10, 40, 0, 2)}), "cover 50 ticks of 40"),
])
def test_saif_subtraction_faults(later, message):
    with pytest.raises(power.PowerError, match=message) as caught:
        power.subtract_saif(RUNS[0], later)
    print(f"refused: {caught.value}", flush=True)


def test_window_sums_its_spans():
    # Spans 0 to 40 and 70 to the end, as a window of two segments
    window = power.window_activity(RUNS, [(0, 40), (70, None)], "segments")
    nets = window.scope(power.DUT_SCOPE)
    print(f"window of {window.duration} ticks: {nets}", flush=True)
    assert window.duration == 70
    assert nets["clk"]["TC"] == 8 + 6 and nets["clk"]["T1"] == 20 + 15
    assert nets["d"]["TX"] == 20 and nets["d"]["TC"] == 1
    whole = power.window_activity(RUNS, [(0, 40), (40, 70), (70, None)], "whole")
    assert whole.scope(power.DUT_SCOPE) == {name: {**record, "IG": 0} for name, record in RUNS[0].scope(power.DUT_SCOPE).items()}
    assert power.net_unknown_share(whole) == pytest.approx(0.1)


# Workload log and the configured stream window

LOG = """info cycle 0: test workload, AXI clock on even clk edges, clk period 0.7405 ns
info cycle 15: rst_n released at cycle 13, axi_aresetn released, AXI clock rises on even edges
ok   cycle 28: main domain out of reset: STATUS bit 0 is 0
info cycle 32897: eq_valid first high after the run write, stream starts (R = 32896)
FIGURE cycles 71817
BENCH PASS
"""


def test_workload_facts():
    facts = power.workload_facts(LOG, 0.7405)
    print(facts, flush=True)
    assert facts == {"start_cycle": 32897, "reset_cycle": 28, "cycles": 71817}
    with pytest.raises(power.PowerError, match="clock period"):
        power.workload_facts(LOG, 0.6665)
    with pytest.raises(power.PowerError, match="stream start 0 times"):
        power.workload_facts(LOG.replace("stream starts", "stream begins"), 0.7405)
    with pytest.raises(power.PowerError, match="reset 0 times"):
        power.workload_facts(LOG.replace("main domain out of reset", "main domain free"), 0.7405)


def stream_case(tmp_path, from_ns, to_ns):
    config = tmp_path / "grade.toml"
    config.write_text(f"[power]\nfrom_ns = {from_ns}\nto_ns = {to_ns}\n")
    segments = stream_window.stream_segments(stream_window.workload_lines())
    return config, segments


def test_windows_match_the_configured_one(tmp_path):
    config, segments = stream_case(tmp_path, 24388.533, 27288.807)
    spans = power.window_spans({"start_cycle": 32897, "reset_cycle": 28}, 0.741, segments)
    print(spans, flush=True)
    assert spans["stream"] == [(24388.533, 27288.807)]
    assert spans["after-reset"] == [(20.748, None)]
    assert len(spans["data"]) == 3 and len(spans["wedges"]) == 2 and len(spans["swaps"]) == 4
    inside = sum(last - first for name in ("data", "wedges", "swaps") for first, last in spans[name])
    assert inside == pytest.approx(27288.807 - 24388.533)
    assert power.check_configured_window(config, spans["stream"][0], segments, 32897, 0.741) == (24388.533, 27288.807)


@pytest.mark.parametrize("from_ns, to_ns, period_ns", [
    (24388.533 + 0.741, 27288.807, 0.741),
    (24388.533, 27288.807 - 0.741, 0.741),
    (24388.533, 27288.807, 0.740),
])
def test_window_check_fails_on_a_moved_bound(tmp_path, from_ns, to_ns, period_ns):
    config, segments = stream_case(tmp_path, round(from_ns, 3), round(to_ns, 3))
    spans = power.window_spans({"start_cycle": 32897, "reset_cycle": 28}, period_ns, segments)
    with pytest.raises(power.PowerError, match="differs from") as caught:
        power.check_configured_window(config, spans["stream"][0], segments, 32897, period_ns)
    print(f"refused: {caught.value}", flush=True)


def test_ticks_of_a_bound():
    assert power.to_ticks(24388.533, 1e-12) == 24388533
    assert power.to_ticks(None, 1e-12) is None
    with pytest.raises(power.PowerError, match="whole number"):
        power.to_ticks(24388.5335, 1e-12)


# Pin activity

def test_pin_activity_splits_names_with_slash(tmp_path):
    netlist = power.parse_netlist_text(NETLIST, "tiny")
    saif = power.parse_saif(NET_SAIF)
    total, escaped, missing = power.write_pin_activity(saif, netlist, tmp_path)
    assert not missing
    rows = (tmp_path / "activity_escaped.tsv").read_text().splitlines()
    names = {row.split("\t")[0] for row in rows}
    assert "u_a/r[0]$_DFF_P_/CLK" in names and len(rows) == escaped
    clock_row = next(row for row in rows if row.startswith("u_a/u_gate/u_icg/GCLK\t"))
    assert float(clock_row.split("\t")[1]) == pytest.approx(2.0e10)

    # Read the pin SAIF back
    pins = power.parse_saif((tmp_path / "activity.saif").read_text())
    inverter = pins.scope(("rcfe_tb", "dut", "_7_"))
    assert inverter["A"]["TC"] == 40 and inverter["Y"]["TC"] == 40
    assert pins.scope(("rcfe_tb", "dut"))["clk"]["TC"] == 200
    assert not pins.scope(("rcfe_tb", "dut", "u_a/r[0]$_DFF_P_"))
    print(f"{total} pins, {escaped} by name", flush=True)


def test_simulator_command_needs_its_fields(monkeypatch):
    monkeypatch.setenv("SIM_ACTIVITY", "--activity {activity} --activity-scope {scope} --activity-from {start}")
    command = power.simulator_command("SIM_ACTIVITY", ("activity", "scope", "start"), activity="a.saif",
                                      scope="rcfe_tb.dut", start=24388533)
    assert command == ["--activity", "a.saif", "--activity-scope", "rcfe_tb.dut", "--activity-from", "24388533"]
    monkeypatch.setenv("SIM_ACTIVITY", "--activity {activity} --activity-scope {scope}")
    with pytest.raises(power.PowerError, match="must hold {start}"):
        power.simulator_command("SIM_ACTIVITY", ("activity", "scope", "start"), activity="a.saif", scope="rcfe_tb.dut",
                                start=0)
    monkeypatch.delenv("SIM_ACTIVITY")
    with pytest.raises(power.PowerError, match="is not set"):
        power.simulator_command("SIM_ACTIVITY", ("activity", "scope"), activity="a.saif", scope="rcfe_tb.dut")


# Clock tracing, units and groups

def test_clock_trace_and_units():
    netlist = power.parse_netlist_text(NETLIST, "tiny")
    connectivity = power.Connectivity(netlist)
    clock = power.trace_clock(netlist, connectivity)
    print(f"tree {sorted(clock['tree'])}, gates {clock['gates']}, sinks {clock['sinks']}", flush=True)
    assert clock["tree"] == {"clkbuf_0_clk"}
    assert clock["gates"] == {"u_a/u_gate/u_icg": None}
    assert clock["sinks"]["u_a/r[0]$_DFF_P_"] == "u_a/u_gate/u_icg"
    assert clock["sinks"]["u_b/s[2]$_DFFE_PP_"] is None

    units = power.assign_units(netlist, connectivity, {"clkbuf_0_clk": "clock tree"})
    assert units["_7_"] == "u_a"
    assert units["_8_"] == "u_a"
    assert units["_9_"] == "u_a"
    assert units["_5_"] == "u_b"
    assert "FILLER_1" not in units


def test_idle_groups():
    registers = [{"name": f"u_b/s[{bit}]$_DFFE_PP_", "group": power.register_group(f"u_b/s[{bit}]$_DFFE_PP_"),
                  "unit": "u_b", "q_share": 0.01 * bit, "clock_pin_w": 1e-6, "total_w": 2e-6} for bit in range(4)]
    registers += [{"name": f"u_c/t[{bit}]", "group": "u_c/t[*]", "unit": "u_c", "q_share": 0.5,
                   "clock_pin_w": 1e-6, "total_w": 2e-6} for bit in range(8)]
    registers += [{"name": "u_d/flag", "group": "u_d/flag", "unit": "u_d", "q_share": 0.0,
                   "clock_pin_w": 1e-6, "total_w": 2e-6}]
    found = power.idle_candidates(registers, 0.05, 4)
    print(found, flush=True)
    assert [candidate["group"] for candidate in found] == ["u_b/s[*]"]
    assert found[0]["bits"] == 4 and found[0]["enable_flops"] == 4
    assert found[0]["max_q_share"] == pytest.approx(0.03)
    assert not power.idle_candidates(registers, 0.02, 4)


# Liberty

def test_when_probability():
    duties = {"D": 0.5, "SE": 0.2, "QN": 0.9}
    assert power.when_probability("(D * SE)", duties) == pytest.approx(0.1)
    assert power.when_probability("(!D + !SE)", duties) == pytest.approx(0.9)
    assert power.when_probability("(D * !SE * QN) + (!D * SE)", duties) == pytest.approx(0.36 + 0.1 - 0.036)
    with pytest.raises(power.PowerError, match="no duty"):
        power.when_probability("(D * SI)", duties)


def test_clock_pin_model(tmp_path):
    path = tmp_path / "tiny_SEQ_TT.lib"
    path.write_text(LIBERTY)
    cells = power.read_liberty_cells(path, {"SDFHx1_ASAP7_75t_R"})
    model = power.ClockPinModel(cells["SDFHx1_ASAP7_75t_R"])
    energy = model.energy(12.0, 11.0, lambda when: power.when_probability(when, {"D": 0.5, "SE": 0.5}))
    print(f"clock pin {model.pin}, {energy:.3f} fJ a transition", flush=True)
    assert model.pin == "CLK"
    assert energy == pytest.approx(0.3)
    assert power.interpolate([5.0, 10.0], [1.0, 2.0], 20.0) == pytest.approx(4.0)


# Whole report

def stream_result(folder):
    return json.loads((window_folder(folder, "stream") / "power_breakdown.json").read_text())


def test_report_on_a_tiny_design(tmp_path):
    folder = write_case(tmp_path)
    completed = run_report(folder, "--reference-mw", "0.31")
    assert completed.returncode == 0
    result = stream_result(folder)
    assert result["parts"]["register clock pins"]["total_mw"] == pytest.approx(4 * QUIET_W * 1e3 + 0.006)
    assert result["clock_pin_check_median"] == pytest.approx(1.0, abs=1e-3)
    assert result["threshold_voltage"]["SLVT"]["counted_cells"] == 1
    assert [candidate["group"] for candidate in result["candidates"]] == ["u_b/s[*]"]
    gate = result["gates"][0]
    assert gate["registers"] == 1 and gate["open_share"] == pytest.approx(0.1)
    assert "Standard cells" in completed.stdout and "within 2%" in completed.stdout


def test_report_sums_each_window(tmp_path):
    folder = write_case(tmp_path)
    completed = run_report(folder)
    assert completed.returncode == 0
    summary = json.loads((folder / "power" / "breakdown.json").read_text())
    rows_mw = sum(sum(row) for row in ROWS.values()) * 1e3
    for name, scale in (("whole", 2.0), ("stream", 1.0)):
        window = summary["windows"][name]
        detail = json.loads(Path(window["json"]).read_text())
        print(f"{name}: {window['standard_cell_mw']:.6f} mW, classes {window['classes_mw']}", flush=True)
        assert window["standard_cell_mw"] == pytest.approx(scale * rows_mw)
        assert sum(window["classes_mw"].values()) == pytest.approx(window["standard_cell_mw"])
        assert sum(window["unit_groups_mw"].values()) == pytest.approx(window["standard_cell_mw"])
        parts = sum(entry["total_mw"] for label, entry in detail["parts"].items())
        assert parts == pytest.approx(window["standard_cell_mw"])
        assert detail["window"] == name
    assert summary["standard_cell_mw"] == summary["windows"]["stream"]["standard_cell_mw"]
    report = (folder / "power" / "breakdown.rpt").read_text()
    header = next(line for line in report.splitlines() if line.startswith("  window "))
    assert header.split()[1:] == ["whole", "stream"]
    assert "The stream window in detail" in report


def test_report_fails_outside_the_tolerance(tmp_path):
    folder = write_case(tmp_path)
    completed = run_report(folder, "--reference-mw", "0.30")
    assert completed.returncode == 1
    assert "outside 2%" in completed.stdout and "FAIL the stream window's standard cells" in completed.stdout


def test_report_fails_without_the_stream_window(tmp_path):
    folder = write_case(tmp_path)
    facts = dict(WINDOW_FACTS, windows=WINDOW_FACTS["windows"][:1])
    (folder / "power" / "windows.json").write_text(json.dumps(facts))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "has no stream window" in completed.stdout


def test_report_fails_on_an_unparsed_row(tmp_path):
    folder = write_case(tmp_path)
    rows = window_folder(folder, "stream") / "instances.rpt"
    rows.write_text(rows.read_text().replace("_9_\n", "_9_ trailing words\n"))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL power row" in completed.stdout


def test_report_fails_on_a_missing_file(tmp_path):
    folder = write_case(tmp_path)
    (window_folder(folder, "stream") / "clock_pins.tsv").unlink()
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL cannot read the clock pin slews" in completed.stdout


def test_report_fails_when_the_clock_pin_model_disagrees(tmp_path):
    folder = write_case(tmp_path)
    rows = dict(ROWS)
    for bit in range(4):
        rows[f"u_b/s[{bit}]$_DFFE_PP_"] = (2 * QUIET_W, 0.0, 1.0e-09)
    (window_folder(folder, "stream") / "instances.rpt").write_text(rows_text(rows))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "clock-pin model gives 0.500" in completed.stdout


def test_report_weighs_the_timers_own_clock_activity(tmp_path):
    folder = write_case(tmp_path)
    used = window_folder(folder, "stream") / "activity_used.tsv"
    used.write_text(used.read_text() + "u_a/u_gate/u_icg/GCLK\t4.0e+10\t0.1\tpropagated\n"
                    "u_a/r[0]$_DFF_P_/CLK\t4.0e+10\t0.1\tpropagated\n")
    completed = run_report(folder)
    assert completed.returncode == 0
    result = stream_result(folder)
    assert result["set_aside_pins"] == 2
    # Half of the gate's switching and of the register's clock-pin part
    assert result["set_aside_excess_mw"] == pytest.approx(0.5 * 2.0e-06 * 1e3 + 0.5 * 0.012)
    assert result["parts"]["register clock pins"]["total_mw"] == pytest.approx(4 * QUIET_W * 1e3 + 0.012)


def test_report_fails_when_a_logic_pin_keeps_other_activity(tmp_path):
    folder = write_case(tmp_path)
    used = window_folder(folder, "stream") / "activity_used.tsv"
    used.write_text(used.read_text() + "_7_/A\t1.0e+09\t0.5\tpropagated\n")
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL 1 pins off the clock network" in completed.stdout


def test_report_fails_on_unannotated_pins(tmp_path):
    folder = write_case(tmp_path)
    settings = window_folder(folder, "stream") / "settings.tsv"
    settings.write_text(settings.read_text().replace("unannotated\t0", "unannotated\t12"))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL 12 pins have no activity in the stream window" in completed.stdout

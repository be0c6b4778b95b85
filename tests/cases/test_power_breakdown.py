# Cases for the power breakdown

import importlib.util
import json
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


def write_case(folder):
    (folder / "power").mkdir(parents=True)
    (folder / "final.v").write_text(NETLIST)
    (folder / "nets.saif").write_text(NET_SAIF)
    liberty = folder / "tiny_SEQ_TT.lib"
    liberty.write_text(LIBERTY)
    (folder / "power" / "instances.rpt").write_text(rows_text(ROWS))
    registers = [name for name in ROWS if "$_" in name]
    (folder / "power" / "clock_pins.tsv").write_text("".join(f"{name}\tCLK\t12.0\t11.0\n" for name in registers))
    settings = [("corner", "typical"), ("liberty", str(liberty)), ("database", "final.odb"), ("spef", "final.spef"),
                ("sdc", "rcfe_func.sdc"), ("saif", "activity.saif"), ("scope", "rcfe_tb/dut"),
                ("unannotated_saif", "3"), ("unannotated", "0")]
    (folder / "power" / "settings.tsv").write_text("".join(f"{key}\t{value}\n" for key, value in settings))
    (folder / "power" / "activity_used.tsv").write_text("clkbuf_0_clk/A\t2.0e+11\t0.5\tclock\n")
    return folder


def run_report(folder, *extra):
    command = [sys.executable, str(SCRIPT), "report", "--top", "tiny", "--netlist", str(folder / "final.v"),
               "--power-dir", str(folder / "power"), "--saif", str(folder / "nets.saif"),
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
    monkeypatch.setenv("SIM_ACTIVITY", "--activity {activity} --activity-scope {scope}")
    command = power.simulator_command("SIM_ACTIVITY", ("activity", "scope"), activity="a.saif", scope="rcfe_tb.dut")
    assert command == ["--activity", "a.saif", "--activity-scope", "rcfe_tb.dut"]
    monkeypatch.setenv("SIM_ACTIVITY", "--activity {activity}")
    with pytest.raises(power.PowerError, match="must hold {scope}"):
        power.simulator_command("SIM_ACTIVITY", ("activity", "scope"), activity="a.saif", scope="rcfe_tb.dut")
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

def test_report_on_a_tiny_design(tmp_path):
    folder = write_case(tmp_path)
    completed = run_report(folder, "--reference-mw", "0.31")
    assert completed.returncode == 0
    result = json.loads((folder / "power" / "breakdown.json").read_text())
    assert result["parts"]["register clock pins"]["total_mw"] == pytest.approx(4 * QUIET_W * 1e3 + 0.006)
    assert result["clock_pin_check_median"] == pytest.approx(1.0, abs=1e-3)
    assert result["threshold_voltage"]["SLVT"]["counted_cells"] == 1
    assert [candidate["group"] for candidate in result["candidates"]] == ["u_b/s[*]"]
    gate = result["gates"][0]
    assert gate["registers"] == 1 and gate["open_share"] == pytest.approx(0.1)
    assert "Standard cells" in completed.stdout and "within 5%" in completed.stdout


def test_report_fails_on_an_unparsed_row(tmp_path):
    folder = write_case(tmp_path)
    rows = folder / "power" / "instances.rpt"
    rows.write_text(rows.read_text().replace("_9_\n", "_9_ trailing words\n"))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL power row" in completed.stdout


def test_report_fails_on_a_missing_file(tmp_path):
    folder = write_case(tmp_path)
    (folder / "power" / "clock_pins.tsv").unlink()
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL cannot read the clock pin slews" in completed.stdout


def test_report_fails_when_the_clock_pin_model_disagrees(tmp_path):
    folder = write_case(tmp_path)
    rows = dict(ROWS)
    for bit in range(4):
        rows[f"u_b/s[{bit}]$_DFFE_PP_"] = (2 * QUIET_W, 0.0, 1.0e-09)
    (folder / "power" / "instances.rpt").write_text(rows_text(rows))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "clock-pin model gives 0.500" in completed.stdout


def test_report_weighs_the_timers_own_clock_activity(tmp_path):
    folder = write_case(tmp_path)
    used = folder / "power" / "activity_used.tsv"
    used.write_text(used.read_text() + "u_a/u_gate/u_icg/GCLK\t4.0e+10\t0.1\tpropagated\n"
                    "u_a/r[0]$_DFF_P_/CLK\t4.0e+10\t0.1\tpropagated\n")
    completed = run_report(folder)
    assert completed.returncode == 0
    result = json.loads((folder / "power" / "breakdown.json").read_text())
    assert result["set_aside_pins"] == 2
    # Half of the gate's switching and of the register's clock-pin part
    assert result["set_aside_excess_mw"] == pytest.approx(0.5 * 2.0e-06 * 1e3 + 0.5 * 0.012)
    assert result["parts"]["register clock pins"]["total_mw"] == pytest.approx(4 * QUIET_W * 1e3 + 0.012)


def test_report_fails_when_a_logic_pin_keeps_other_activity(tmp_path):
    folder = write_case(tmp_path)
    used = folder / "power" / "activity_used.tsv"
    used.write_text(used.read_text() + "_7_/A\t1.0e+09\t0.5\tpropagated\n")
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL 1 pins off the clock network" in completed.stdout


def test_report_fails_on_unannotated_pins(tmp_path):
    folder = write_case(tmp_path)
    settings = folder / "power" / "settings.tsv"
    settings.write_text(settings.read_text().replace("unannotated\t0", "unannotated\t12"))
    completed = run_report(folder)
    assert completed.returncode == 1
    assert "FAIL 12 pins have no activity" in completed.stdout

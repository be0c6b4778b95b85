# Cases for the endpoint histogram

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "endpoint_histogram.py"

HEADER = ("mode\tcorner\tcheck\tgroup\tclock\tendpoint\tstartpoint\tslack_ps\tlaunch_ps\tcapture_ps\tcrpr_ps\t"
          "cells\tcell_ps\twire_ps\twire_um\tspan_um\tstart_x_um\tstart_y_um\tend_x_um\tend_y_um\tstart_cell\tend_cell")
STAGE_HEADER = ("mode\tcorner\tcheck\tgroup\trank\tendpoint\tslack_ps\tpin\tcell\tincr_ps\tarrival_ps\tfanout\t"
                "wire_um\tx_um\ty_um\tregion")

WORD = "u_fir_0/g_tap[5].u_tap/word[17]$_DFF_P_/D"
SUM = "u_fir_1/g_pair[2].even_sum_held[11]$_DFF_P_/D"
PHASE = "u_timing_loop/phase[10]$_DFFE_PP_/D"


def row(mode, corner, check, group, endpoint, start, slack, launch="240.0", capture="210.0"):
    return "\t".join([mode, corner, check, group, "clk", endpoint, start, slack, launch, capture, "10.7",
                      "16", "600.0", "14.2", "90.0", "60.0", "101.4", "44.7", "110.6", "83.3",
                      "SDFHx4_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_SL"])


def write_reports(folder, fail=True):
    folder.mkdir()
    for mode in ("func", "shift"):
        for corner in ("slow", "typical", "fast"):
            lines = [HEADER,
                     row(mode, corner, "setup", "clk", PHASE, "u_timing_loop/phase_error[0]$_DFF_P_/QN", "12.0"),
                     row(mode, corner, "hold", "clk", PHASE, "u_timing_loop/phase[10]$_DFFE_PP_/QN", "20.0"),
                     row(mode, corner, "setup", "outputs", "phy_gain_rd1[6]", "u_gain_loop_1/phy_gain[6]$_DFF_P_/QN",
                         "30.0", capture="-")]
            if mode == "func":
                lines += [row(mode, corner, check, "axi_clk", "u_regs/read_data[14]$_DFFE_PP_/D",
                              "u_capture/cap_ack$_DFFE_PP_/QN", "74.3") for check in ("setup", "hold")]
            if fail and (mode, corner) == ("func", "slow"):
                lines += [row(mode, corner, "setup", "clk", WORD, "u_context/lms_mu[0]$_DFFE_PP_/QN", "-66.2"),
                          row(mode, corner, "setup", "clk", SUM, "u_fir_1/group_odd_previous[1][3]$_DFF_P_/QN", "-25.0"),
                          row(mode, corner, "setup", "clk", PHASE.replace("10", "11"),
                              "u_timing_loop/phase_error[0]$_DFF_P_/QN", "-0.0")]
            (folder / f"{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")
    stages = [STAGE_HEADER,
              f"func\tslow\tsetup\tclk\t1\t{WORD}\t-66.2\tu_context/lms_mu[0]$_DFFE_PP_/QN\tSDFHx4_ASAP7_75t_SL\t54.2\t288.0\t6\t-\t101.39\t44.69\tcentre south",
              f"func\tslow\tsetup\tclk\t1\t{WORD}\t-66.2\t_52306_/CI\tFAx1_ASAP7_75t_L\t3.1\t291.1\t-\t40.5\t111.89\t81.67\tcentre north",
              f"func\tslow\tsetup\tclk\t1\t{WORD}\t-66.2\t_52306_/CON\tFAx1_ASAP7_75t_L\t47.6\t338.7\t2\t-\t111.89\t81.67\tcentre north",
              f"func\tslow\tsetup\tclk\t1\t{WORD}\t-66.2\t{WORD}\tSDFHx1_ASAP7_75t_SL\t0.6\t339.3\t-\t1.3\t110.56\t83.30\tcentre north"]
    (folder / "func_slow.stages.tsv").write_text("\n".join(stages) + "\n")
    return folder


def run(folder, *extra):
    output = folder.parent / "tables.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), "--endpoints", str(folder), "--output", str(output), *extra],
                            capture_output=True, text=True, timeout=60)
    return result, output


def line_with(text, needle):
    found = [line.split() for line in text.splitlines() if needle in line]
    assert len(found) == 1, f"{needle!r} on {len(found)} lines"
    return found[0]


def test_good_reports_give_the_tables(tmp_path):
    folder = write_reports(tmp_path / "fast")
    result, output = run(folder)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert line_with(text, "   func  slow    setup")[3:6] == ["3", "of", "4,"]
    assert line_with(text, "-70 to -60")[3:] == ["1", "1"]
    assert line_with(text, "-30 to -20")[3:] == ["1", "1"]
    assert line_with(text, "-10 to 0")[3:] == ["1", "1"]
    assert line_with(text, "-50 to -40")[3:] == ["0", "0"]
    assert line_with(text, "``u_timing_loop``")[1:3] == ["1", "-0.0"]
    assert line_with(text, "tap 5")[2:] == ["1,", "-66.2", "0"]
    assert line_with(text, "pair 2 (taps 4, 5)")[5:] == ["0", "1,", "-25.0"]
    assert line_with(text, "LMS step size from the context")[6:8] == ["1", "-66.2"]
    assert line_with(text, "``_52306_/CON``")[1:7] == ["FAx1", "LVT", "2", "3.1", "47.6", "40.5"]
    assert text.count("(scripts/endpoint_histogram.py)") == 6
    assert "3 failing" in result.stderr


def test_grades_are_compared(tmp_path):
    fast = write_reports(tmp_path / "fast")
    base = write_reports(tmp_path / "base", fail=False)
    result, output = run(fast, "--compare", str(base))
    assert result.returncode == 0, result.stderr
    assert line_with(output.read_text(), "``clk`` +12.0")[4:] == ["+12.0", "-66.2", "-78.2", "0", "3"]


def test_missing_report_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    (folder / "shift_fast.tsv").unlink()
    result, output = run(folder)
    assert result.returncode == 1
    assert "shift_fast.tsv: no such file" in result.stderr
    assert not output.exists()


def test_empty_report_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    (folder / "func_typical.tsv").write_text(HEADER + "\n")
    result, _ = run(folder)
    assert result.returncode == 1
    assert "no rows after the header" in result.stderr


def test_short_line_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    with (folder / "func_fast.tsv").open("a") as handle:
        handle.write("func\tfast\tsetup\tclk\tclk\tu_servo/x$_DFF_P_/D\n")
    result, _ = run(folder)
    assert result.returncode == 1
    assert "func_fast.tsv:7: 6 fields, expected 22" in result.stderr


def test_unreadable_slack_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    path = folder / "func_slow.tsv"
    path.write_text(path.read_text().replace("-25.0", "INF"))
    result, _ = run(folder)
    assert result.returncode == 1
    assert "func_slow.tsv:8: slack_ps is not a finite number: 'INF'" in result.stderr


def test_missing_group_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    path = folder / "func_typical.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "\taxi_clk\t" not in line))
    result, _ = run(folder)
    assert result.returncode == 1
    assert "func_typical.tsv: no setup endpoint of axi_clk" in result.stderr


def test_missing_what_if_fails(tmp_path):
    folder = write_reports(tmp_path / "fast")
    (tmp_path / "what_if").mkdir()
    result, _ = run(folder, "--what-if", str(tmp_path / "what_if"))
    assert result.returncode == 1
    assert "func_slow.summary.tsv: no such file" in result.stderr

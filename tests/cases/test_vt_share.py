import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "vt_share.py"

DEF = """VERSION 5.8 ;
DESIGN rcfe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - u_a SDFHx4_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
    - u_c AO21x1_ASAP7_75t_L + PLACED ( 200 0 ) N ;
    - u_d BUFx2_ASAP7_75t_R + PLACED ( 300 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 400 0 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 500 0 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 600 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 700 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
"""

VERILOG = """module rcfe (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;

 // register and logic
 SDFHx4_ASAP7_75t_SL \\u_a/q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1));
 INVx1_ASAP7_75t_SL u_b (.A(n1), .Y(n2));
 AO21x1_ASAP7_75t_L u_c (.A1(n2), .A2(n2), .B(n1), .Y(q));
 BUFx2_ASAP7_75t_R u_d (.A(n2));
 BUFx2_ASAP7_75t_R hold1 (.A(n1));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 DECAPx10_ASAP7_75t_L FILLER_0_2 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
 fakeram7_256x32 \\u_ram/u_macro  (.clk(clk));
 assign n3 = n2;
endmodule
"""

SHARES = ("SLVT        2  40.0%", "LVT         1  20.0%", "RVT         2  40.0%", "5 standard cells")


def run(tmp_path, name, text):
    path = tmp_path / name
    if text is not None:
        path.write_text(text)
    print(f"test: vt_share on {name}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    print(result.stdout)
    return result


def test_def_counts(tmp_path):
    result = run(tmp_path, "final.def", DEF)
    assert result.returncode == 0
    for line in SHARES:
        assert line in result.stdout
    assert "left out 3 (DECAP* 1, FILLER* 1, TAPCELL* 1)" in result.stdout
    assert "left out 1 without a threshold voltage (fakeram7_256x32 1)" in result.stdout


def test_verilog_counts(tmp_path):
    result = run(tmp_path, "final.v", VERILOG)
    assert result.returncode == 0
    for line in SHARES:
        assert line in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path, "final.def", None)
    assert result.returncode == 1
    assert "no such file" in result.stdout


def test_unread_def_line_fails(tmp_path):
    result = run(tmp_path, "final.def", DEF.replace("    - u_c AO21x1_ASAP7_75t_L", "    u_c AO21x1_ASAP7_75t_L"))
    assert result.returncode == 1
    assert "final.def:7: not a component" in result.stdout


def test_def_count_mismatch_fails(tmp_path):
    result = run(tmp_path, "final.def", DEF.replace("COMPONENTS 9 ;", "COMPONENTS 10 ;"))
    assert result.returncode == 1
    assert "COMPONENTS gives 10, the section holds 9" in result.stdout


def test_def_without_end_fails(tmp_path):
    result = run(tmp_path, "final.def", DEF.replace("END COMPONENTS\n", ""))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_unread_verilog_line_fails(tmp_path):
    result = run(tmp_path, "final.v", VERILOG.replace(" assign n3 = n2;", " always @(posedge clk) n3 <= n2;"))
    assert result.returncode == 1
    assert "final.v:20: not an instance or declaration" in result.stdout


def test_hierarchical_verilog_fails(tmp_path):
    result = run(tmp_path, "final.v", VERILOG + "module other (a);\n input a;\nendmodule\n")
    assert result.returncode == 1
    assert "2 modules" in result.stdout


def test_no_standard_cells_fails(tmp_path):
    text = "COMPONENTS 1 ;\n    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;\nEND COMPONENTS\n"
    result = run(tmp_path, "final.def", text)
    assert result.returncode == 1
    assert "no standard cells" in result.stdout

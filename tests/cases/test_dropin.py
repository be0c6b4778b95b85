# Drop-in check cases

import re
import subprocess
import sys
from pathlib import Path

import pytest


ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_dropin.py"

# Small block of 40 x 30 um
# It has one macro, two cells, eight signal pins and a VDD and VSS grid from
# M1 to M9, in which the M9 straps are also the supply pins.

BLOCK_DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
TRACKS X 12 DO 833 STEP 48 LAYER M4 ;
VIAS 3 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34 + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;
    - via7_8_544_1600_3_3_78_78 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 + ENCLOSURE 22 0 11 4 + ROWCOL 3 3 ;
    - via8_9_1600_1600_2_2_114_114 + RECT M8 ( -800 -800 ) ( 800 800 ) + RECT V8 ( -77 -77 ) ( 77 77 ) + RECT M9 ( -800 -800 ) ( 800 800 ) ;
END VIAS
COMPONENTS 3 ;
{components}
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -12840 ) ( 800 12840 )
        + LAYER M9 ( -13300 -12840 ) ( -11700 12840 )
        + FIXED ( 22500 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -12840 ) ( 800 12840 )
        + LAYER M9 ( -13300 -12840 ) ( -11700 12840 )
        + FIXED ( 25100 15000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15012 ) N ;
    - adc[0] + NET adc[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15492 ) N ;
    - adc[1] + NET adc[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15972 ) N ;
    - eq[0] + NET eq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 39880 15012 ) N ;
    - axi_ready + NET axi_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20004 29880 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20196 29880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20004 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20196 120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 37800 2160 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 2160 2160 ) VIA12
{vdd_lower}
      NEW M8 1600 + SHAPE STRIPE ( 2160 6000 ) ( 37840 6000 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 18500 ) ( 37840 18500 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 27840 )
      NEW M9 1600 + SHAPE STRIPE ( 22500 2160 ) ( 22500 27840 )
      NEW M8 0 + SHAPE STRIPE ( 10000 6000 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 10000 18500 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 22500 6000 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 22500 18500 ) via8_9_1600_1600_2_2_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 37800 2430 )
{vss_lower}
      NEW M8 1600 + SHAPE STRIPE ( 2160 8600 ) ( 37840 8600 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 21100 ) ( 37840 21100 )
      NEW M9 1600 + SHAPE STRIPE ( 12600 2160 ) ( 12600 27840 )
      NEW M9 1600 + SHAPE STRIPE ( 25100 2160 ) ( 25100 27840 )
      NEW M8 0 + SHAPE STRIPE ( 12600 8600 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 12600 21100 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 25100 8600 ) via8_9_1600_1600_2_2_114_114
      NEW M8 0 + SHAPE STRIPE ( 25100 21100 ) via8_9_1600_1600_2_2_114_114 ;
END SPECIALNETS
NETS 2 ;
{nets}
END NETS
END DESIGN
"""

SLOW = {
    "components": """\
    - u_ram fakeram7_256x32 + FIXED ( 4000 3000 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 15000 15120 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 16080 15120 ) FS ;""",
    "vdd_lower": """\
      NEW M5 120 + SHAPE STRIPE ( 5400 2160 ) ( 5400 27840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 5400 ) ( 37840 5400 )
      NEW M5 0 + SHAPE STRIPE ( 5400 5400 ) via5_6_120_288_1_2_58_322
      NEW M7 544 + SHAPE STRIPE ( 5400 2160 ) ( 5400 27840 )
      NEW M7 544 + SHAPE STRIPE ( 16200 2160 ) ( 16200 27840 )
      NEW M7 0 + SHAPE STRIPE ( 5400 6000 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 5400 18500 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 16200 6000 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 16200 18500 ) via7_8_544_1600_3_3_78_78""",
    "vss_lower": """\
      NEW M7 544 + SHAPE STRIPE ( 10800 2160 ) ( 10800 27840 )
      NEW M7 0 + SHAPE STRIPE ( 10800 8600 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 10800 21100 ) via7_8_544_1600_3_3_78_78""",
    "nets": """\
    - clk ( PIN clk ) ( u_buf A ) + USE CLOCK
      + ROUTED M4 ( 120 15012 ) ( 15000 * ) VIA34 ;
    - eq[0] ( PIN eq[0] ) ( u_and Y ) + USE SIGNAL
      + ROUTED M4 ( 16200 15012 ) ( 39880 * ) ;""",
}

# The faster grade's own placement, routing, macro place and grid below M8
FAST = {
    "components": """\
    - u_ram fakeram7_256x32 + FIXED ( 30000 3000 ) FN ;
    - u_buf BUFx4_ASAP7_75t_L + PLACED ( 12000 14850 ) FS ;
    - u_and AND2x4_ASAP7_75t_SL + PLACED ( 24080 15120 ) N ;""",
    "vdd_lower": """\
      NEW M5 120 + SHAPE STRIPE ( 8100 2160 ) ( 8100 27840 )
      NEW M5 120 + SHAPE STRIPE ( 13500 2160 ) ( 13500 27840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 8100 ) ( 37840 8100 )
      NEW M5 0 + SHAPE STRIPE ( 8100 8100 ) via5_6_120_288_1_2_58_322
      NEW M7 544 + SHAPE STRIPE ( 8100 2160 ) ( 8100 27840 )
      NEW M7 544 + SHAPE STRIPE ( 18900 2160 ) ( 18900 27840 )
      NEW M7 544 + SHAPE STRIPE ( 29700 2160 ) ( 29700 27840 )
      NEW M7 0 + SHAPE STRIPE ( 8100 6000 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 18900 6000 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 29700 18500 ) via7_8_544_1600_3_3_78_78""",
    "vss_lower": """\
      NEW M7 544 + SHAPE STRIPE ( 13500 2160 ) ( 13500 27840 )
      NEW M7 544 + SHAPE STRIPE ( 35100 2160 ) ( 35100 27840 )
      NEW M7 0 + SHAPE STRIPE ( 13500 8600 ) via7_8_544_1600_3_3_78_78
      NEW M7 0 + SHAPE STRIPE ( 35100 21100 ) via7_8_544_1600_3_3_78_78""",
    "nets": """\
    - clk ( PIN clk ) ( u_buf A ) + USE CLOCK
      + ROUTED M4 ( 120 15012 ) ( 6000 * ) VIA45 ( * 14850 ) ( 12000 * ) ;
    - eq[0] ( PIN eq[0] ) ( u_and Y ) + USE SIGNAL
      + ROUTED M2 ( 24200 15120 ) ( * 15012 ) VIA23 ( 39880 * ) ;""",
}

SLOW_DEF = BLOCK_DEF.format(**SLOW)
FAST_DEF = BLOCK_DEF.format(**FAST)


def changed(text, *edits):
    for old, new in edits:
        assert text.count(old) == 1, f"'{old}' is not found exactly once"
        text = text.replace(old, new)
    return text


def run_check(tmp_path, base_text, other_text):
    base = tmp_path / "base.def"
    other = tmp_path / "other.def"
    report = tmp_path / "reports" / "dropin.rpt"
    for path, text in ((base, base_text), (other, other_text)):
        if text is not None:
            path.write_text(text)
    command = [sys.executable, str(SCRIPT), "--base", str(base), "--other", str(other), "--report", str(report)]
    print("running:", " ".join(command), flush=True)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(completed.stdout, flush=True)
    if completed.stderr:
        print(completed.stderr, flush=True)
    assert report.is_file(), "no report written"
    assert report.read_text() == completed.stdout, "the report differs from the output"
    return completed


def verdict(completed):
    lines = [line for line in completed.stdout.splitlines() if line.startswith("CHECK dropin ")]
    assert len(lines) == 1, "no single CHECK dropin line"
    return lines[0]


def differences(completed):
    return [line for line in completed.stdout.splitlines() if line.startswith("DIFF ")]


def assert_fails(completed, *patterns):
    assert completed.returncode == 1, f"exit {completed.returncode}, not 1"
    assert verdict(completed).endswith(" FAIL")
    for pattern in patterns:
        assert re.search(pattern, completed.stdout, re.M), f"no line matches '{pattern}'"


# Layouts that drop in

def test_layout_against_itself_passes(tmp_path):
    completed = run_check(tmp_path, SLOW_DEF, SLOW_DEF)
    assert completed.returncode == 0
    assert verdict(completed) == "CHECK dropin 0_differences 0_differences PASS"
    assert "pins: 10 compared, 10 in the base, 10 in the other, 0 differences" in completed.stdout
    assert "pin order: west 3, north 2, east 1, south 2 pins on the edges of the base" in completed.stdout
    assert "VDD: 2 M8 and 2 M9 straps, 4 M8-M9 vias and 4 M7-M8 via landings in the base, 0 differences" in completed.stdout
    assert "VSS: 2 M8 and 2 M9 straps, 4 M8-M9 vias and 2 M7-M8 via landings in the base, 0 differences" in completed.stdout


def test_other_placement_routing_macros_and_lower_grid_pass(tmp_path):
    completed = run_check(tmp_path, SLOW_DEF, FAST_DEF)
    assert completed.returncode == 0
    assert verdict(completed).endswith(" PASS")
    assert not differences(completed)


# Changes the SoC would see

def test_moved_pin_fails(tmp_path):
    other = changed(FAST_DEF, ("FIXED ( 120 15492 )", "FIXED ( 120 15540 )"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF pin adc\[0\] port 1: placed base FIXED \(0\.120 15\.492\) N, other FIXED \(0\.120 15\.540\) N$")
    assert len(differences(completed)) == 1


@pytest.mark.parametrize("old, new, pattern", [
    ("( 2160 18500 ) ( 37840 18500 )", "( 2160 18548 ) ( 37840 18548 )", r"^DIFF VDD M8 strap 1\.600 wide STRIPE \(2\.160 18\.548\) \(37\.840 18\.548\): other only$"),
    ("( 25100 2160 ) ( 25100 27840 )", "( 25148 2160 ) ( 25148 27840 )", r"^DIFF VSS M9 strap 1\.600 wide STRIPE \(25\.148 2\.160\) \(25\.148 27\.840\): other only$"),
    ("NEW M8 1600 + SHAPE STRIPE ( 2160 8600 )", "NEW M8 1200 + SHAPE STRIPE ( 2160 8600 )", r"^DIFF VSS M8 strap 1\.200 wide"),
], ids=["m8_moved", "m9_moved", "m8_narrower"])
def test_changed_upper_strap_fails(tmp_path, old, new, pattern):
    completed = run_check(tmp_path, SLOW_DEF, changed(FAST_DEF, (old, new)))
    assert_fails(completed, pattern, r"^DIFF (VDD|VSS) M[89] strap .*: base only$")


def test_moved_m8_m9_via_fails(tmp_path):
    other = changed(FAST_DEF, ("( 22500 6000 ) via8_9", "( 22500 6048 ) via8_9"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF VDD via via8_9_1600_1600_2_2_114_114 at \(22\.500 6\.048\) N: other only$")


def test_m7_via_landing_past_the_m8_strap_fails(tmp_path):
    other = changed(FAST_DEF, ("( 29700 18500 ) via7_8", "( 29700 19250 ) via7_8"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF VDD M8 via landing outside the straps .*: other only$")


def test_changed_die_fails(tmp_path):
    other = changed(FAST_DEF, ("DIEAREA ( 0 0 ) ( 40000 30000 )", "DIEAREA ( 0 0 ) ( 40000 30240 )"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF die: base \(0\.000 0\.000\) \(40\.000 30\.000\) um, other \(0\.000 0\.000\) \(40\.000 30\.240\) um$")


def test_changed_units_fail(tmp_path):
    other = changed(FAST_DEF, ("UNITS DISTANCE MICRONS 1000", "UNITS DISTANCE MICRONS 2000"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF units: base 1000, other 2000 per um$")


def test_pin_on_another_layer_fails(tmp_path):
    other = changed(FAST_DEF, ("LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15972 )", "LAYER M6 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 15972 )"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF pin adc\[1\] port 1: layers base M4, other M6$")


def test_swapped_pin_order_fails(tmp_path):
    other = changed(FAST_DEF, ("FIXED ( 120 15492 )", "FIXED ( 120 X )"), ("FIXED ( 120 15972 )", "FIXED ( 120 15492 )"), ("FIXED ( 120 X )", "FIXED ( 120 15972 )"))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF west edge order: 2 of 3 places differ, first place 2 holds adc\[0\] in the base, adc\[1\] in the other$")


def test_changed_direction_and_missing_pin_fail(tmp_path):
    other = changed(FAST_DEF, ("PINS 10", "PINS 9"), ("NET eq[0] + DIRECTION OUTPUT", "NET eq[0] + DIRECTION INOUT"),
                    ("    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL\n      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20196 29880 ) N ;\n", ""))
    completed = run_check(tmp_path, SLOW_DEF, other)
    assert_fails(completed, r"^DIFF pin rst_n: base only$", r"^DIFF pin eq\[0\]: DIRECTION base OUTPUT, other INOUT$", r"^DIFF north edge: base 2 pins, other 1, base only rst_n$")


# Inputs that can't be compared

def cannot_compare(completed, reason):
    assert_fails(completed, r"^cannot compare: .*" + re.escape(reason))
    assert verdict(completed) == "CHECK dropin unread 0_differences FAIL"


@pytest.mark.parametrize("section", ["PINS", "SPECIALNETS"])
def test_missing_section_fails(tmp_path, section):
    other = re.sub(rf"^{section} \d+ ;\n.*?^END {section}\n", "", FAST_DEF, flags=re.S | re.M)
    assert other != FAST_DEF
    cannot_compare(run_check(tmp_path, SLOW_DEF, other), f"no {section} section")


def test_empty_section_fails(tmp_path):
    other = re.sub(r"^PINS \d+ ;\n.*?^END PINS\n", "PINS 0 ;\nEND PINS\n", FAST_DEF, flags=re.S | re.M)
    cannot_compare(run_check(tmp_path, SLOW_DEF, other), "PINS is empty")


def test_missing_supply_fails(tmp_path):
    other = changed(FAST_DEF, ("SPECIALNETS 2", "SPECIALNETS 1"))
    other = re.sub(r"^    - VSS \( PIN VSS \).*?;\n", "", other, flags=re.S | re.M)
    cannot_compare(run_check(tmp_path, SLOW_DEF, other), "SPECIALNETS has no VSS")


def test_supply_without_m9_straps_fails(tmp_path):
    other = re.sub(r"^      NEW M9 1600 .*\n", "", FAST_DEF, flags=re.M)
    cannot_compare(run_check(tmp_path, SLOW_DEF, other), "VDD has no M9 straps")


def test_missing_file_fails(tmp_path):
    cannot_compare(run_check(tmp_path, SLOW_DEF, None), "other.def not found")


@pytest.mark.parametrize("old, new, reason", [
    ("( 2160 18500 ) ( 37840 18500 )", "( 2160 18500 ) ( 37840 )", "a point is"),
    ("- clk + NET clk + DIRECTION", "- clk + NET clk + ANTENNAPINGATEAREA 1 + DIRECTION", "ANTENNAPINGATEAREA is not read"),
    ("( 22500 6000 ) via8_9_1600_1600_2_2_114_114", "( 22500 6000 ) VIA89", "VIA89 is not defined in VIAS"),
    ("+ FIXED ( 20196 120 ) N", "+ FIXED ( 20196 120 ) R0", "orientation R0"),
    ("PINS 10", "PINS 11", "PINS declares 11 entries, 10 read"),
    ("END DESIGN\n", "", "no END DESIGN"),
], ids=["short_point", "unknown_pin_option", "undefined_upper_via", "bad_orientation", "pin_count", "cut_short"])
def test_unreadable_layout_fails(tmp_path, old, new, reason):
    cannot_compare(run_check(tmp_path, SLOW_DEF, changed(FAST_DEF, (old, new))), reason)

r05: sign-off of the frozen RTL
===============================

The flow was run from commit a65c10a, with the RTL and outline frozen, the
scan outputs buffered, the shift-mode outputs constrained and the straps on
M5 to M9 twice as dense as in r04. The whole sign-off then ran on that
layout in both modes at the slow, typical and fast corners, and the
project's own checks ran on the same build.

Result
------

``SIGNOFF PASS``: 28 checks passed, 6 not applicable. Lines from the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  corners      11 of 11 items passed, 328 s
   PASS  macros       11 of 11 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  bench        15 of 15 items passed, 716 s
   PASS  routing      6 of 6 items passed, 783 s
   PASS  exceptions   3 of 3 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 868 s
   PASS  clocks       13 of 13 items passed, 868 s
   PASS  sdc          20 of 20 items passed, 869 s
   PASS  crossings    3 of 3 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 927 s
   PASS  power        3 of 3 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  gatesim      24 of 24 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1167 s
   PASS  mutants      2 of 2 items passed, 1177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_eq_samples_per_clock=2 bench_adc_to_eq_clocks=7 bench_adc_to_phase_clocks=10 bench_gate_to_context_clocks=4 bench_cycles=71817 synth_cells=36223 die_area_um2=18476 core_area_um2=17253 cell_area_um2=6181 wire_length_um=3.7599e+05 power_mw=75.978 period_ns=0.7405 setup_slack_ns=0.017527 hold_slack_ns=0.007252 timed_endpoints=26799 exceptions=11 excepted_endpoints=157 max_delays_ns=0.74
   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

=========================== ============== ==============
figure                      r04 (220b7a2)  r05 (a65c10a)
=========================== ============== ==============
setup slack, func SS        +22.0 ps       +17.5 ps
hold slack, func FF         +6.9 ps        +7.3 ps
static drop, worst rail     4.06%          1.00% (7.0 mV), VSS
power at the workload       76.1 mW        76.0 mW
clock skew / latency        n/a            27.8 ps / 284 ps
router violations           0              0
failed checks               5              0
=========================== ============== ==============

The drop fell by three quarters with twice as many straps on every layer
from M5 up; setup slack lost 4.5 ps to the M5 and M6 tracks that the
straps now take. Of the 76 mW, 66.8 mW is the macro power that the
specification assumes for the drop analysis (3 mW for each context macro and
4 mW for each capture macro, all at once), an estimate since the kit gives
these macros a typical view only.

Own checks on the same build
----------------------------

================== =====================================================
script             result
================== =====================================================
check_layout.py    9 passed, 0 failed: utilization 62.21%, SLVT 13.68%,
                   91 spare groups (2.4%) on a 15.3 um grid, every cell within
                   11.7 um of a group, 16 chains of 345 or 346 flops,
                   36 macro clock pins behind clock gates
scan_shift.py      16 passed, 0 failed (410 bits through every chain)
reset_x_check.py   18 passed, 0 failed (RTL and final netlist)
equivalence        final and synthesized netlists proved equal to the RTL
================== =====================================================

What was not checked
--------------------

The fakeregfile and fakeram macros have typical timing and power views only,
so every figure that rests on them is an estimate. The sign-off's DRC ran on
40 of the die's 200 windows, and asap7 has no device-level LVS. The static
drop is fed over the 15 M9 block pins of each supply, which stand for the
SoC's bumps; the SoC's own share of the drop is not part of this figure.
Two compare points of the RTL check rest on 20,000 random cycles rather than
a proof (the servo address-mark match registers). The metal-only revision B
has not been built.

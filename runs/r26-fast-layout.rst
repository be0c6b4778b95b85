r26: first layout of the 1.5 GHz grade
=======================================

The 1.5 GHz grade ``rcfe-fast`` was built by ``make fast`` from commit
ebb4eac, right after release 1.2's layout had been timed at its clock and
before the closure plan of :doc:`r22-closure-plan` was written. It is the
plan's baseline: revision B's patched sources, synthesized and laid out by
the unchanged flow with the grade's constraint file
(``constraints/grade_rcfe_fast.sdc``: 666.5 ps, every port budget scaled
with the period). The outline, pins, macro places, grid and clock-tree plan
are the 1.35 GHz part's. The 1.35 GHz part was built beside it from the
same commit, and its final DEF is byte for byte release 1.2's, so moving
the clock and the budgets into the grade's file changed nothing there.

This layout met timing in the flow and in sign-off, so none of the plan's
fixes was put in. The sign-off run of it ended ``SIGNOFF FAIL`` on two
checks that say nothing about the layout: ``record``, because
``runs/signoff.csv`` had no row for ``rcfe-fast`` yet, and ``exceptions``,
because the shift-mode constraint file was being edited in the working tree
while the run read it (a ``set_false_path`` without its reason at line 71,
which the committed file does not have). The other 27 checks passed.

Flow
----

The flow's own timing at each stage, with the scan flops, clock gates,
OCV derates and uncertainty in, at the slow corner for setup and the fast
corner for hold from the tree on:

========== ================== ================== ==================
stage      setup, 1.35 GHz    setup, 1.5 GHz     hold, 1.5 GHz
========== ================== ================== ==================
place      +17.4 ps           -39.8 ps           -7.8 ps (slow)
cts        n/a                +1.7 ps            +10.0 ps
groute     n/a                +12.5 ps           +15.0 ps
recover    n/a                +10.7 ps           +8.7 ps
route      +20.4 ps           +13.0 ps           +13.7 ps
final      +20.3 ps           +12.9 ps           +13.8 ps
========== ================== ================== ==================

.. code-block:: text

   flow: final_slow wns 12.9 ps, tns 0.0 ps, worst hold 26.8 ps
   flow: final_fast wns 153.6 ps, tns 0.0 ps, worst hold 13.8 ps
   recover: R 25370 cells, 55.7%
   recover: L 13964 cells, 30.7%
   recover: SL 6218 cells, 13.7%

Synthesis at 666.5 ps gave 36,701 cells (36,223 at 740.5 ps) with 13.3%
SLVT. The recovery stage changed 4,838 cells and gave 2,065 SLVT cells back
to LVT. The router's path report of the final layout reads +12.9 ps for
``clk`` setup at SS, the same figure as the flow's timing. On the 1.35 GHz
layout the two differ by 12.5 ps (:doc:`r24-router-report`).

Plan against outcome
--------------------

The plan timed the 1.35 GHz layout with the new clock and stacked its
fixes on it: SLVT on the failing paths and their registers, one drive
larger and a planned skew of up to 20 ps on 41 registers brought the worst
path from -66.2 ps to -8.0 ps with 3 endpoints failing, at 25.5% SLVT. It
left out what synthesis at the shorter period gives. The new synthesis
shortened the worst path of r22 (the LMS update into ``word[17]`` of
tap 5) by 108.5 ps of cells, and the flow's repair then closed the rest
with 13.6% SLVT and no planned skew. :doc:`r25-grade-paths` compares the
worst paths of both grades group by group.

Sign-off
--------

``signoff run signoff/rcfe_fast.toml -j 8`` on this layout:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 977 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=77.149 period_ns=0.6665 setup_slack_ns=0.022463 hold_slack_ns=0.01366 ...
   SIGNOFF FAIL rcfe-fast (not signed off): 27 passed; failed: exceptions, record; ...

====================================== ============================ ==========================
figure                                 target                       1.5 GHz, this run
====================================== ============================ ==========================
setup slack at SS                      0 ps                         +22.5 ps
hold slack at FF                       0 ps                         +13.7 ps
standard-cell power at the workload    11.0 mW                      10.29 mW
static drop, VDD and VSS               1.5% (block's share)         1.27%, 1.24%
``clk`` mean arrival at SS             270 ps                       235.7 ps
clock skew                             30 ps                        28.8 ps
latencies (samples, phase, context)    8, 11, 6 clocks              7, 10, 4
coverage, mutants and control mutants  90%, 85%, 70%                100%, 100%, 100%
====================================== ============================ ==========================

The standard-cell power is sign-off's 77.149 mW less the 66.861 mW of the
macros. ``make fast-power`` reads 10.316 mW (+0.3%) and gives the
breakdown below beside release 1.2's (``build/rcfe/power`` and
``build/fast/power``, typical corner, workload activity of each final
netlist):

============================ ========== ==========
part, mW                     1.35 GHz   1.5 GHz
============================ ========== ==========
clock tree cells             0.784      0.907
clock gates                  0.108      0.110
clock nets                   1.881      2.123
register clock pins          5.441      6.186
registers, other             0.184      0.207
combinational logic          0.728      0.782
standard cells               9.124      10.316
leakage                      0.064      0.113
============================ ========== ==========

The clock alone raises the power by 11.1%, to about 10.14 mW. Most of the
other 0.18 mW is in the registers' clock pins: the repair gave the fast
paths larger and faster registers (1,090 SLVT scan flops against 313, and
1,246 of drive 2 or 4 against 753), whose clock pins draw more on every
edge. The tree's ten more buffers and 529 um more wire, the four registers
that revision B adds and 0.05 mW more leakage make up the rest.

The own clock report gives a mean arrival of 241.5 ps at SS and a skew of
27.1 ps at SS and 24.2 ps at FF (``make fast-clock-report``), and the tree
built on three other placements kept its levels, its buffers within 4.2%
and its mean arrival within 4.0% (``make fast-clock-shape``). Both proofs
passed (``make fast-equiv``), as did the own layout, scan shift and reset
checks (``make fast-checks``) and the drop-in comparison with the 1.35 GHz
layout (``make dropin``).

Drop-in comparison
------------------

``make dropin`` read both final DEFs and found no difference:

.. code-block:: text

   pins: 275 compared, 275 in the base, 275 in the other, 0 differences
   pin order: west 67, north 117, east 56, south 33 pins on the edges of the base
   VDD: 7 M8 and 15 M9 straps, 105 M8-M9 vias and 119 M7-M8 via landings in the base, 0 differences
   VSS: 7 M8 and 15 M9 straps, 105 M8-M9 vias and 119 M7-M8 via landings in the base, 0 differences
   CHECK dropin 0_differences 0_differences PASS

To see it fail on a real layout, release 1.2's final DEF was compared with
two copies of itself, each with one line changed: one pin moved by one
track, and one VDD strap on M8 moved up by 0.5 um. Both failed, the first
with one difference and the second with 19 (the strap in each position and
17 M7-M8 via pads that the moved strap no longer covers):

.. code-block:: text

   DIFF pin adc_rd0_even[0] port 1: placed base FIXED (0.120 54.348) N, other FIXED (0.120 54.396) N
   CHECK dropin 1_differences 0_differences FAIL
   DIFF VDD M8 strap 1.600 wide STRIPE (7.960 85.760) (186.560 85.760): base only
   DIFF VDD M8 strap 1.600 wide STRIPE (7.960 86.260) (186.560 86.260): other only
   CHECK dropin 19_differences 0_differences FAIL

A VSS strap on M9 moved by one track failed the same way with two
differences. ``tests/cases/test_dropin.py`` repeats these cases on a small
hand-written block.

Not done in this run: the hand-off views were written but not checked,
because the view check was being changed for shift mode, and the run was
not a clean checkout. Run r27 builds every configuration again from a
clean checkout.

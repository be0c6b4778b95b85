r18: release 1.2 from a clean checkout
======================================

A fresh clone of commit dd2cff5 with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run.

Preparing the machine
---------------------

pytest was removed from the machine first, so that the build started
without it. ``make deps`` then ran as root: it updated Debian's package
lists, installed ``patch`` and installed the pinned Python packages of
``requirements.txt``, pytest 9.2.0 and the layout module 0.30.12. Nothing
else was installed by hand.

.. code-block:: text

   == machine before: pytest importable?
   ModuleNotFoundError: No module named 'pytest'
   == make deps
   deps exit 0
   pytest 9.2.0

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` built revision A from RTL to GDS,
its views and their timer check, the own checks and proofs, the power
breakdown and the clock report, then revision B by the metal-only change
with its views, view check, own checks and proofs, and the XOR, and ran the
sign-off command on both configurations, in 55 minutes. Revision A passed.
Revision B's sign-off run stopped at once with ``SIGNOFF ERROR``, because its
output folder still held files of a sign-off run of one of the stopped
builds below, which had been running when that build folder was removed.
The folder was removed again and the same command
(``signoff run signoff/rcfe_revb.toml -j 8 --record``) ran by hand on the
same build, and passed. The release bars were then run on the same build
with ``signoff run ... --release`` for each configuration.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision A's final DEF and netlist have the same SHA-256 as those of run
r16's build of commit f88b23a, and revision B's as those of r16's revision B.
Each ``record`` check of the first run wrote its figures to
``runs/signoff.csv``, which is committed from this run, and the release
runs compared against it.

Two earlier release builds stopped. The build of commit f88b23a stopped at
the view check of revision A: the shift-mode port paths differed from the
own constraints by up to 8.7 ps against a tolerance of 3 ps. The cause and
the tolerance of 10 ps for shift mode are in the integration notes (section
Constraints and views), and commit 92f9b52 changed only the check and its
test. The build of commit 92f9b52 stopped at the proof of revision B's
routed netlist, which ended ``INCONCLUSIVE`` without the synthesis stages
as hints (and with them, tried apart) from an arbitrary power-up; commit
dd2cff5 proves that netlist from reset (``tools/README.rst``). Each build
started again from a clean checkout and an empty build folder. The script
of each stopped build still ran the release bars on its partial build, and
one of those runs was still writing when the next build removed its folder,
which left the files that stopped revision B's first sign-off run above.
Revision A's layout was the same in all three builds.

Own checks
----------

================================== ======================== ========================
check                              revision A               revision B
================================== ======================== ========================
layout checks                      9 of 9 (placed DEF)      9 of 9 (final DEF; no
                                                            utilization, which is
                                                            judged before the tree)
pins and boundary, views step      3 of 3 (with spares)     3 of 3 (with spares)
SDC views timed alone              pass, 6 mode-corners     pass, 6 mode-corners
largest port difference, views     0.1 ps func, 8.7 ps      0.1 ps func, 7.5 ps
                                   shift                    shift
scan shift, 16 chains              16 of 16                 16 of 16
four-state reset, RTL and netlist  18 of 18                 18 of 18 (patched RTL)
equivalence, synthesized netlist   exit 0                   exit 0 (patched RTL)
equivalence, routed netlist        exit 0                   exit 0 from reset
                                                            (patched RTL)
power breakdown                    9.150 mW (script)        9.152 mW (script, r16
                                                            build of revision B)
clock report                       346 buffers, 236.4 ps,   the same tree
                                   31.7 ps SS, 23.6 ps FF
bench runs in the simulator        12 of 12 (CI)            16 of 16
patched model tests                n/a                      24 of 24
metal-only change                  n/a                      0 router violations,
                                                            6 and 22 spares
GDS XOR below V1                   n/a                      empty
================================== ======================== ========================

Figures
-------

=============================== ================ ================ ================
figure                          1.1, revision A  1.2, revision A  1.2, revision B
=============================== ================ ================ ================
setup slack, func SS            +31.0 ps         +27.2 ps         +27.2 ps
hold slack, func FF             +9.0 ps          +13.4 ps         +13.4 ps
clock arrival of clk, func SS   335.0 ps         231.2 ps         231.3 ps
clock arrival of clk, func TT   238.0 ps         170.8 ps         170.8 ps
clock arrival of clk, func FF   182.7 ps         136.9 ps         136.9 ps
clock skew                      13.1 ps          32.3 ps          32.3 ps
clock slew at TT                30.4 ps          36.2 ps          36.2 ps
static drop, worst rail         1.01% (7.0 mV)   1.06% (7.4 mV)   1.06% (7.4 mV)
power at the workload           77.5 mW          75.8 mW          75.8 mW
of it, assumed macro power      66.8 mW          66.8 mW          66.8 mW
standard cells                  10.62 mW         9.01 mW          9.01 mW
clock network (sign-off group)  4.10 mW          2.70 mW          2.70 mW
registers (sign-off group)      5.68 mW          5.58 mW          5.58 mW
logic (sign-off group)          0.84 mW          0.73 mW          0.73 mW
placed cells                    44,028           44,879           44,879
synthesized cells               36,223           36,223           35,835
cell area                       6,262 um2        6,244 um2        6,244 um2
wire length                     371,478 um       369,419 um       370,173 um
coverage, lines and branches    100%, 100%       100%, 100%       100%, 100%
mutants, all and control        28/30, 20/20     28/30, 20/20     28/30, 20/20
cells added, removed, moved     n/a              n/a              0, 0, 0
nets rerouted                   n/a              n/a              62
=============================== ================ ================ ================

The 1.1 figures are those of run r14. The mutation figures are those of the
release runs, with the design's bench alone; the macro pin monitor catches
the other two (mutants 7 and 21), as in 1.1. The standard cells draw 15.2%
less than in 1.1, and the clock arrives 104 ps earlier at the slow corner.
The clock skew, sign-off's spread of the clock arrival, rose from 13.1 to
32.3 ps with the new tree (:doc:`r16-power-tree`).

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of commit 92f9b52 with an empty home
folder and exited 0 after 50 minutes: ``make deps``, the model tests, the
twelve bench runs in the simulator, the sign-off command's function checks,
the flow to GDS, the early constraint run, the own checks and their 106
pytest cases, the equivalence proofs of revision A, the layout checks of
the sign-off command on revision A, and revision B's sixteen bench runs,
model tests, metal-only change, XOR and own checks. Commit dd2cff5 differs
from it in the proof of revision B's routed netlist, which CI does not run,
and in a comment of ``flow/recover.tcl``.

Not run
-------

The single-patch builds of ``eco/`` were not repeated for 1.2. The tree's
shape test (``make clock-shape``) is not part of ``make signoff``; it ran
on run r16's build and fails on two of three seeds
(:doc:`r16-power-tree`).

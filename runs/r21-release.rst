r21: release 1.2 from a clean checkout, with one leaf cell
==========================================================

A fresh clone of commit c22730d with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run. Commit c22730d holds the flow of
:doc:`r19-tree-leaves` (one leaf cell for the clock tree) and runs the
tree's shape test in ``make signoff``; the RTL, the netlist, the outline,
the macro places, the pins and the testbench are those of run r18.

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
breakdown, the clock report and the tree's shape test on three placer
seeds, then revision B by the metal-only change with its views, view check,
own checks and proofs, and the XOR, and ran the sign-off command on both
configurations, in 78 minutes (13:44 to 15:02 UTC). Both passed. The
release bars were then run on the same build with
``signoff run ... --release`` for each configuration.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision A's final DEF and netlist have the same SHA-256 as those of run
r19's build of commit a2a748d. Each ``record`` check of the first run wrote
its figures to ``runs/signoff.csv``, which is committed from this run, and
the release runs compared against it.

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
largest port difference, views     0.4 ps func, 3.1 ps      0.6 ps func, 3.6 ps
                                   shift                    shift
scan shift, 16 chains              16 of 16                 16 of 16
four-state reset, RTL and netlist  18 of 18                 18 of 18 (patched RTL)
equivalence, synthesized netlist   exit 0                   exit 0 (patched RTL)
equivalence, routed netlist        exit 0                   exit 0 from reset
                                                            (patched RTL)
power breakdown                    9.124 mW (script)        not run
clock report                       351 buffers, 233.8 ps,   the same tree
                                   31.6 ps SS, 29.5 ps FF
tree's shape, three seeds          3 of 3: 350, 352, 356    n/a
                                   buffers against 351
bench runs in the simulator        12 of 12 (CI)            16 of 16
patched model tests                n/a                      24 of 24
metal-only change                  n/a                      0 router violations,
                                                            6 and 22 spares
GDS XOR below V1                   n/a                      empty
================================== ======================== ========================

Figures
-------

=============================== ================ ================ ================ ================
figure                          1.1, revision A  r18, revision A  r21, revision A  r21, revision B
=============================== ================ ================ ================ ================
setup slack, func SS            +31.0 ps         +27.2 ps         +29.0 ps         +29.0 ps
hold slack, func FF             +9.0 ps          +13.4 ps         +9.4 ps          +9.4 ps
clock arrival of clk, func SS   335.0 ps         231.2 ps         226.8 ps         226.8 ps
clock arrival of clk, func TT   238.0 ps         170.8 ps         167.6 ps         167.6 ps
clock arrival of clk, func FF   182.7 ps         136.9 ps         134.8 ps         134.8 ps
clock skew                      13.1 ps          32.3 ps          30.2 ps          30.7 ps
clock slew at TT                30.4 ps          36.2 ps          36.6 ps          36.6 ps
static drop, worst rail         1.01% (7.0 mV)   1.06% (7.4 mV)   1.17% (8.2 mV)   1.17% (8.2 mV)
power at the workload           77.5 mW          75.8 mW          75.8 mW          75.8 mW
of it, assumed macro power      66.8 mW          66.8 mW          66.8 mW          66.8 mW
standard cells                  10.62 mW         9.01 mW          8.97 mW          8.97 mW
clock network (sign-off group)  4.10 mW          2.70 mW          2.68 mW          2.68 mW
registers (sign-off group)      5.68 mW          5.58 mW          5.57 mW          5.57 mW
logic (sign-off group)          0.84 mW          0.73 mW          0.72 mW          0.72 mW
placed cells                    44,028           44,879           44,819           44,819
synthesized cells               36,223           36,223           36,223           35,835
cell area                       6,262 um2        6,244 um2        6,245 um2        6,245 um2
wire length                     371,478 um       369,419 um       368,623 um       369,307 um
coverage, lines and branches    100%, 100%       100%, 100%       100%, 100%       100%, 100%
mutants, all and control        28/30, 20/20     28/30, 20/20     28/30, 20/20     28/30, 20/20
cells added, removed, moved     n/a              n/a              n/a              0, 0, 0
nets rerouted                   n/a              n/a              n/a              61
=============================== ================ ================ ================ ================

The 1.1 figures are those of run r14 and the r18 figures those of the first
tree of release 1.2. The mutation figures are those of the release runs,
with the design's bench alone; the macro pin monitor catches the other two
(mutants 7 and 21), as before. The standard cells draw 15.5% less than in
1.1 (8.97 against 10.62 mW), and the clock arrives 108 ps earlier at the
slow corner. The hold slack at FF fell from +13.4 to +9.4 ps, and the worst
hold paths are read in :doc:`r20-paths`.

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of commit c22730d with an empty home
folder and exited 0 after 40 minutes: ``make deps``, the model tests, the
twelve bench runs in the simulator, the sign-off command's function checks,
the flow to GDS, the early constraint run, the own checks and their 106
pytest cases, the equivalence proofs of revision A, the layout checks of the
sign-off command on revision A, and revision B's sixteen bench runs, model
tests, metal-only change, XOR and own checks. The commits after c22730d
change only records and documents.

Not run
-------

The single-patch builds of ``eco/`` were not repeated for 1.2. The power
breakdown script ran on revision A only; sign-off's power check ran on
both.

r27: release 1.3 from a clean checkout, three configurations
=============================================================

A fresh clone of commit 8fb46db with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run. Commit 8fb46db holds the 1.35 GHz
part of release 1.2 with its clock and port budgets moved into the speed
grade's constraint file, the 1.5 GHz grade ``rcfe-fast`` as a third
configuration, the drop-in comparison and the scan shift constraints that
time every register.

Preparing the machine
---------------------

pytest was removed from the machine first, so that the build started
without it. ``make deps`` then ran as root and installed ``patch`` and the
pinned Python packages of ``requirements.txt``. Nothing else was installed
by hand.

.. code-block:: text

   == commit 8fb46db Tool notes: the 1.5 GHz grade's steps and proofs, and why synthesis reads the grade's and the mode's constraint files joined
   ModuleNotFoundError: No module named 'pytest'
   == make deps
   deps exit 0
   pytest 9.2.0

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` built revision A from RTL to GDS
with its views, view check, own checks, proofs, power breakdown, clock
report and the tree's shape test, then revision B by the metal-only change
with its checks, proofs and the XOR, then the 1.5 GHz grade through the
same stages with the same checks and the drop-in comparison, and ran the
sign-off command on the three configurations, from 17:49 to 19:54 UTC (125 minutes).
All three passed. The release bars were then run on the same build with
``signoff run ... --release`` for each configuration.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == make signoff exit 0 at 19:54
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three release runs ended at 20:09, 20:28 and 20:43 UTC.

The final DEFs of revisions A and B are byte for byte those of run r21 and
the 1.5 GHz grade's that of run r26. Each ``record`` check of the first runs
wrote its figures to ``runs/signoff.csv``, which is committed from this run,
and the release runs compared against it. The count of exceptions is 12
in every configuration against 11 in run r21, because sign-off counts the
scan shift mode's case analysis on the clock gates' test pins as one.

``.ci/run`` ran on the same commit beside the build, in a fresh clone with
an empty ``HOME``, and passed in 63 minutes (165 pytest cases).

Own checks
----------

================================== ==================== ==================== ====================
check                              revision A           revision B           1.5 GHz grade
================================== ==================== ==================== ====================
layout checks                      9 of 9 (placed DEF)  9 of 9 (final DEF)   9 of 9 (placed DEF)
pins, spares and boundary, views   3 of 3               3 of 3               3 of 3
SDC views timed alone              pass, 6 mode-corners pass, 6 mode-corners pass, 6 mode-corners
largest port difference, views     0.4 ps func,         0.6 ps func,         2.3 ps func,
                                   1.5 ps shift         1.2 ps shift         0.7 ps shift
registers untimed, views and own   0 of 5,521           0 of 5,525           0 of 5,525
scan shift, 16 chains              16 of 16             16 of 16             16 of 16
four-state reset, RTL and netlist  18 of 18             18 of 18             18 of 18
equivalence, synthesized netlist   exit 0               exit 0               exit 0
equivalence, routed netlist        exit 0               exit 0 from reset    exit 0
power breakdown                    9.124 mW (script)    not run              10.316 mW (script)
tree's shape, three seeds          3 of 3: 350, 352,    the same tree        3 of 3: 356, 348,
                                   356 buffers (351)                         376 buffers (361)
bench runs in the simulator        12 of 12 (CI)        16 of 16             16 of 16 (revision
                                                                             B's)
GDS XOR below V1                   n/a                  empty                n/a
drop-in comparison                 n/a                  n/a                  0 differences
================================== ==================== ==================== ====================

Revision B and the 1.5 GHz grade run the same bench and sources, so the
bench runs, the patched model's 24 tests and the patched RTL's reset check
ran once for both.

Figures
-------

=============================== ================ ================ ================
figure                          revision A       revision B       1.5 GHz grade
=============================== ================ ================ ================
clock period in the SDC         740.5 ps         740.5 ps         666.5 ps
setup slack, func SS            +29.0 ps         +29.0 ps         +22.5 ps
hold slack, func FF             +9.4 ps          +9.4 ps          +13.7 ps
clock arrival of clk, func SS   226.8 ps         226.8 ps         235.7 ps
clock arrival of clk, func TT   167.6 ps         167.6 ps         173.2 ps
clock arrival of clk, func FF   134.8 ps         134.8 ps         137.8 ps
clock skew                      30.2 ps          30.7 ps          28.8 ps
clock slew at TT                36.6 ps          36.6 ps          38.2 ps
static drop, worst rail         1.17% (8.2 mV)   1.17% (8.2 mV)   1.27% (8.9 mV)
power at the workload           75.8 mW          75.8 mW          77.1 mW
of it, assumed macro power      66.8 mW          66.8 mW          66.9 mW
standard cells                  8.97 mW          8.97 mW          10.29 mW
placed cells                    44,819           44,819           45,843
synthesized cells               36,223           35,835           36,701
cell area                       6,245 um2        6,245 um2        6,354 um2
wire length                     368,623 um       369,307 um       377,246 um
coverage, lines and branches    100%, 100%       100%, 100%       100%, 100%
mutants, all and control        28/30, 20/20     28/30, 20/20     28/30, 100%
=============================== ================ ================ ================

The mutation figures are with the design's bench alone. Revision B's
respin added, removed, moved and resized no cell and rerouted 61 nets, as in
run r21.

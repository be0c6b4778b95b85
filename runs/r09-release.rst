r09: release 1.0 from a clean checkout
======================================

A fresh clone of commit 94474c1 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``, as a new user would: revision A from
RTL to GDS, revision B by the metal-only change on revision A's final
database, the own checks, the proofs and the XOR of both, and the sign-off
command on both configurations. It took 47 minutes on 15 cores and exited 0.
The release bars were then run on the same build with ``--release`` for each
configuration.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With ``--release`` on the same build, where nothing may be open and only
the design's own bench counts for coverage and mutants:

.. code-block:: text

   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks passed against the figures just written, and the
mutation check caught 28 of 30 with the design's bench alone in each, the
two survivors being the macro-wrapper mutants that the pin monitor catches
(7 and 21).

Each ``record`` check wrote its figures to ``runs/signoff.csv``, which is
committed from this run. Revision A's figures are those of r05 to the last
digit, because the flow repeats exactly at 8 threads.

Own checks
----------

================================== ======================== ========================
check                              revision A               revision B
================================== ======================== ========================
layout checks                      9 of 9 (placed DEF)      8 of 8 (final DEF; no
                                                            utilization, which is
                                                            judged before the tree)
scan shift, 16 chains              16 of 16                 16 of 16
four-state reset, RTL and netlist  18 of 18                 18 of 18 (patched RTL)
equivalence, synthesized netlist   exit 0                   exit 0 (patched RTL)
equivalence, routed netlist        exit 0                   exit 0 (patched RTL)
bench runs in the simulator        12 of 12 (CI)            16 of 16
GDS XOR below V1                   n/a                      empty
================================== ======================== ========================

The layout check reads 13.7% SLVT on revision A's placed DEF and 15.2% on
revision B's final DEF, which also holds the clock tree and hold buffers;
the cells are the same.

Figures
-------

=============================== ================ ================
figure                          revision A       revision B
=============================== ================ ================
setup slack, func SS            +17.5 ps         +17.5 ps
hold slack, func FF             +7.3 ps          +7.3 ps
clock skew                      27.8 ps          27.9 ps
static drop, worst rail         1.00% (7.0 mV)   1.00% (7.0 mV)
power at the workload           76.0 mW          76.0 mW
of it, assumed macro power      66.8 mW          66.8 mW
placed cells                    43,895           43,895
synthesized cells               36,223           35,835
wire length                     375,995 um       376,615 um
die area                        18,476 um2       18,476 um2
coverage, lines and branches    100%, 100%       100%, 100%
mutants, all and control        30/30, 20/20     30/30, 20/20
cells added, removed, moved     n/a              0, 0, 0
cells resized                   n/a              0
nets rerouted                   n/a              143
=============================== ================ ================

Revision B's synthesized count is that of the patched RTL's own synthesis,
the reference of its proofs; its layout holds revision A's cells. The
mutation figures count the extra benches. With the design's bench alone,
which binds at a release, they are 28 of 30 and 20 of 20.

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of 94474c1 with an empty home folder
and exited 0 after 36 minutes, and again on commit 87a7daf, which differs
from it only in run records, the README and the CI's install line, in
40 minutes: the model tests, the twelve bench runs in the
simulator, the sign-off command's function checks, the flow to GDS, the
early constraint run, the own checks and their 35 pytest cases (the GDS XOR
cases among them), the equivalence proofs, the layout checks of the sign-off
command on revision A, and revision B's sixteen bench runs, model tests,
metal-only change, XOR and own checks.

r14: release 1.1 from a clean checkout
======================================

A fresh clone of commit 3176c44 with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone.

Preparing the machine
---------------------

pytest was removed from the machine first, so that the build started
without it (``No module named 'pytest'``). ``make deps`` then ran as root:
it updated Debian's package lists, installed ``patch`` (which the machine
already had, at 2.8-2, and which came up as 2.8-2+deb13u1) and installed the
pinned Python packages of ``requirements.txt``, pytest 9.2.0 and the layout
module 0.30.12 (already present). Nothing else was installed by hand.

.. code-block:: text

   == machine before: pytest importable?
   ModuleNotFoundError: No module named 'pytest'
   == make deps
   Setting up patch (2.8-2+deb13u1) ...
   python3 -m pip install --quiet -r requirements.txt
   pytest 9.2.0 klayout 0.30.12

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` then built revision A from RTL to
GDS, its views with the plain SDC and their timer check, the own checks and
proofs, revision B by the metal-only change with its views, view check, own
checks and proofs, and the XOR, and ran the sign-off command on both
configurations. Its layouts are byte for byte those of the working builds
of commits 8fabbe1 (revision A) and dbbd84e (revision B): the final DEF and
netlist of each have the same SHA-256.

.. code-block:: text

   SIGNOFF PASS rcfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay outside the project's usual folder, where the sign-off
command finds no lock folder beside it, so the ``lock`` check of this run
was not applicable. The release bars were run on the same build from a
folder where the lock is found, with ``signoff run ... --release`` for each
configuration:

.. code-block:: text

   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``record`` check of the first run wrote its figures to
``runs/signoff.csv``, which is committed from this run, and the release
runs compared against it.

Own checks
----------

================================== ======================== ========================
check                              revision A               revision B
================================== ======================== ========================
layout checks                      9 of 9 (placed DEF)      9 of 9 (final DEF; no
                                                            utilization, which is
                                                            judged before the tree)
pins and boundary, views step      3 of 3 (with spares)     3 of 3 (with spares)
SDC views read alone               pass, 6 mode-corners     pass, 6 mode-corners
scan shift, 16 chains              16 of 16                 16 of 16
four-state reset, RTL and netlist  18 of 18                 18 of 18 (patched RTL)
equivalence, synthesized netlist   exit 0                   exit 0 (patched RTL)
equivalence, routed netlist        exit 0                   exit 0 (patched RTL)
bench runs in the simulator        12 of 12 (CI)            16 of 16
patched model tests                n/a                      24 of 24
metal-only change                  n/a                      0 router violations
GDS XOR below V1                   n/a                      empty
================================== ======================== ========================

Figures
-------

=============================== ================ ================ ================
figure                          1.0, revision A  1.1, revision A  1.1, revision B
=============================== ================ ================ ================
setup slack, func SS            +17.5 ps         +31.0 ps         +31.0
hold slack, func FF             +7.3 ps          +9.0 ps          +9.0
clock arrival of clk, func SS   276.9 ps         335.0 ps         335.1 ps
clock skew                      27.8 ps          13.1 ps          13.1 ps
static drop, worst rail         1.00% (7.0 mV)   1.01% (7.0 mV)   1.01% (7.0 mV)
power at the workload           76.0 mW          77.5 mW          77.5 mW
of it, assumed macro power      66.8 mW          66.8 mW          66.8 mW
placed cells                    43,895           44,028           44,028
synthesized cells               36,223           36,223           35,835
cell area                       6,181 um2        6,262 um2        6,262 um2
wire length                     375,995 um       371,478 um       372,103 um
coverage, lines and branches    100%, 100%       100%, 100%       100%, 100%
mutants, all and control        30/30, 20/20     30/30, 20/20     30/30, 20/20
cells added, removed, moved     n/a              n/a              0, 0, 0
nets rerouted                   n/a              n/a              65
=============================== ================ ================ ================

The 1.0 figures are those of run r09. The clock tree of the rebuilt layout
is deeper (:doc:`r11-paths`), so the clocks arrive later and the clock
power is higher, while the skew halved. The mutation figures count the extra
benches. With the design's bench alone, which binds at a release, they are
28 of 30 and 20 of 20 in both revisions, as in 1.0.

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of commit a392c6f, which differs
from 3176c44 only in run records and the integration notes, with an empty
home folder, and exited 0 after 37 minutes: ``make deps``, the model tests,
the twelve bench runs in the simulator, the sign-off command's function
checks, the flow to GDS, the early constraint run, the own checks and their
70 pytest cases, the equivalence proofs, the layout checks of the sign-off
command on revision A, and revision B's sixteen bench runs, model tests,
metal-only change (0 router violations), XOR and own checks.

Not run
-------

The single-patch builds of ``eco/`` were not repeated for 1.1.

r29: release 1.4 from a clean checkout, three configurations
=============================================================

A fresh clone of commit 26887a1 with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run. Commit 26887a1 holds release 1.3's
design with sign-off's power window over the workload's stream, the grid
stage after routing, the windowed power breakdown and the scan shift
constraints that find the clock gates by cell.

Preparing the machine
---------------------

pytest was removed from the machine first, so that the build started
without it. ``make deps`` then ran as root and installed ``patch`` and the
pinned Python packages of ``requirements.txt``. Nothing else was installed
by hand.

.. code-block:: text

   ModuleNotFoundError: No module named 'pytest'
   == make deps
   deps exit 0
   pytest 9.2.0

A first attempt at 23:15 UTC stopped in ``make deps``, because the
continuous-integration run that started beside it held the package
manager's lock (``Could not get lock /var/lib/dpkg/lock-frontend``). The
build was started again in a new clone once that run's install had ended.

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` built revision A from RTL to GDS
with its views, view check, own checks, proofs, power breakdown, clock
report and the tree's shape test, then revision B by the metal-only change
with its checks, proofs, the XOR and its power breakdown, then the 1.5 GHz
grade through the same stages with the same checks and the drop-in
comparison, and ran the sign-off command on the three configurations, from
23:16 to 01:26 UTC (130 minutes). All three passed. The
release bars were then run on the same build with ``signoff run ...
--release`` for each configuration.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == make signoff exit 0 at 01:26
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three release runs ended at 01:48, 02:06 and 02:23 UTC.

The final DEFs of all three configurations are byte for byte those that
the same commit built in this session's working build, on which record
r28 was measured. Each ``record`` check of the first runs wrote its figures
to ``runs/signoff.csv``, which is committed from this run, and the release
runs compared against it.

``.ci/run`` ran on the same commit beside the build, in a fresh clone with
an empty ``HOME``, and passed in 56 minutes (195 pytest cases).

Own checks
----------

================================== ==================== ==================== ====================
check                              revision A           revision B           1.5 GHz grade
================================== ==================== ==================== ====================
layout checks                      9 of 9 (placed DEF)  9 of 9 (final DEF)   9 of 9 (placed DEF)
pins, spares and boundary, views   3 of 3               3 of 3               3 of 3
SDC views timed alone              pass, 6 mode-corners pass, 6 mode-corners pass, 6 mode-corners
largest port difference, views     2.4 ps func,         1.2 ps func,         0.8 ps func,
                                   0.8 ps shift         1.4 ps shift         2.1 ps shift
registers untimed, views and own   0 of 5,521           0 of 5,521           0 of 5,525
scan shift, 16 chains              16 of 16             16 of 16             16 of 16
four-state reset, RTL and netlist  18 of 18             18 of 18             18 of 18
equivalence, synthesized netlist   exit 0               exit 0               exit 0
equivalence, routed netlist        exit 0               exit 0 from reset    exit 0
power breakdown, stream            22.504 mW (script)   22.506 mW (script)   26.032 mW (script)
stream window against settings     the same             the same             the same
tree's shape, three seeds          3 of 3: 350, 352,    the same tree        3 of 3: 356, 348,
                                   356 buffers (351)                         376 buffers (361)
GDS XOR below V1                   n/a                  empty                n/a
drop-in comparison                 n/a                  n/a                  0 differences
================================== ==================== ==================== ====================

The power breakdowns ran without a sign-off reference, as ``make signoff``
runs them. Their report step was run again on this build's files with the
sign-off figures of the table below as references: revisions A and B read
+1.90% and the 1.5 GHz grade +1.82% at the stream, inside 2%.

Figures
-------

=============================== ================ ================ ================
figure                          revision A       revision B       1.5 GHz grade
=============================== ================ ================ ================
clock period in the SDC         740.5 ps         740.5 ps         666.5 ps
setup slack, func SS            +28.5 ps         +28.5 ps         +22.1 ps
hold slack, func FF             +9.8 ps          +9.8 ps          +13.7 ps
clock arrival of clk, func SS   227.0 ps         227.0 ps         236.4 ps
clock arrival of clk, func TT   167.8 ps         167.8 ps         173.8 ps
clock arrival of clk, func FF   134.9 ps         134.9 ps         138.2 ps
clock skew                      29.2 ps          29.3 ps          29.5 ps
clock slew at TT                36.7 ps          36.7 ps          38.2 ps
static drop, VDD, stream        1.00% (7.0 mV)   1.00% (7.0 mV)   1.33% (9.3 mV)
static drop, VSS, stream        1.15% (8.1 mV)   1.15% (8.1 mV)   1.27% (8.9 mV)
power at the stream             88.8 mW          88.8 mW          92.3 mW
of it, macros                   66.7 mW          66.7 mW          66.7 mW
standard cells                  22.09 mW         22.09 mW         25.57 mW
placed cells                    44,819           44,819           45,843
synthesized cells               36,223           35,835           36,701
cell area                       6,245 um2        6,245 um2        6,354 um2
wire length                     368,512 um       369,203 um       377,095 um
coverage, lines and branches    100%, 100%       100%, 100%       100%, 100%
mutants, all and control        28/30, 20/20     28/30, 20/20     28/30, 100%
=============================== ================ ================ ================

The macros' figure is their Liberty power at the stream and the assumed
64 mW. The mutation figures are with the design's bench alone. Revision
B's respin added, removed, moved and resized no cell and rerouted 59 nets,
against 61 in run r27.

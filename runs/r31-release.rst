r31: release 1.5 from a clean checkout, four configurations
============================================================

A fresh clone of commit 28435c2 with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run. Commit 28435c2 holds release
1.4's three configurations and revision C with its tree plan of commit
240fa44 and the ``limits`` run's new vectors of commit d64ad45.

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

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` built revision A from RTL to GDS
with its views, view check, own checks, proofs, power breakdown, clock
report and the tree's shape test, then revision B by the metal-only change
with its checks, proofs, the XOR and its power breakdown, then the 1.5 GHz
grade and revision C through the same stages with the same checks, the
drop-in comparisons, revision C's bench runs, gate test, gate report and
candidate table, and ran the sign-off command on the four configurations,
from 17:03 to 18:54 UTC (111 minutes, with a continuous-integration run
beside it). All four passed. The release bars were then run on the same
build with ``signoff run ... --release`` for each configuration, one after
the other.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == make signoff exit 0 at 18:54
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four release runs ran from 19:04 to 19:43 UTC. The ``record``
check of the first runs wrote revision C's figures to
``runs/signoff.csv``, which is committed from this run; it found the
figures of the other three within 2% of run r29's rows and left them as
they were. The release runs compared against that file.

Layouts against release 1.4
---------------------------

Commit 26887a1, release 1.4's build, was built again on the same machine
(``make final``, ``make revb``, ``make fast`` in a clone of its own). The
release build's final DEF files of revisions A and B and the 1.5 GHz grade
are byte for byte those of that build (MD5 7a2ed4dd, e134429b and d93fe0d0),
so release 1.5 keeps release 1.4's three layouts. The sign-off figures of
the three (table below) equal r29's.

Revision C's final DEF (MD5 3748d496) is byte for byte the same in the
release build, in the working build on which record r30's trials were
made, and in the build of the continuous-integration run below.

Continuous integration
----------------------

``.ci/run`` ran on commit 28435c2 beside the build, in a fresh clone with
an empty ``HOME``, from 17:06 to 17:54 UTC (48 minutes), and passed with
221 pytest cases. Two earlier starts did not count. The first ran with an
emptied environment, which the machine's tools need, and was stopped by
hand in its first minute; a sign-off process of it outlived the stop and
wrote into the second start's build folder, so the second start failed
at its first sign-off run (``holds files that signoff did not write``).
The run that counts was made in a new clone.

Once the release was committed, ``.ci/run`` ran again on commit fe14d28,
which adds only records and documents, in a fresh clone with an empty
``HOME``, from 19:56 to 20:37 UTC (41 minutes), and passed with 221 pytest
cases.

Own checks
----------

``make signoff`` stops at the first own check that fails, and it ran to the
end. Figures of the checks:

================================== ============= ============= ============= ==============
check                              revision A    revision B    1.5 GHz grade revision C
================================== ============= ============= ============= ==============
SDC views timed alone              pass, 6       pass, 6       pass, 6       pass, 6
                                   mode-corners  mode-corners  mode-corners  mode-corners
largest port difference, views,    2.4, 0.8 ps   1.2, 1.4 ps   0.8, 2.1 ps   1.7, 1.8 ps
func and shift
registers untimed, views and own   0 of 5,521    0 of 5,521    0 of 5,525    0 of 5,531
equivalence, synthesized netlist   exit 0        exit 0        exit 0        exit 0
equivalence, routed netlist        exit 0        exit 0 from   exit 0        exit 0
                                                 reset
power breakdown, stream (script)   22.504 mW     22.506 mW     26.032 mW     19.583 mW
tree's shape, three seeds          pass          the same tree pass          pass, 7 levels
GDS XOR below V1                   n/a           empty         n/a           n/a
drop-in comparison                 n/a           n/a           0 differences 0 differences
revision C's gate test             n/a           n/a           n/a           9 cases pass
new gates' slacks                  n/a           n/a           n/a           none negative
================================== ============= ============= ============= ==============

Revision C's tree on the three seeds: 369, 401 and 394 buffers against the
build's 380, mean arrival 265.1, 269.1 and 250.8 ps against 251.5 ps, and
seven levels on all four placements (record r30, section The tree's shape
on other placements).

Figures
-------

=============================== ============ ============ ============ ============
figure                          revision A   revision B   1.5 GHz      revision C
=============================== ============ ============ ============ ============
clock period in the SDC         740.5 ps     740.5 ps     666.5 ps     740.5 ps
setup slack, func SS            +28.5 ps     +28.5 ps     +22.1 ps     +28.3 ps
hold slack, func FF             +9.8 ps      +9.8 ps      +13.7 ps     +9.6 ps
clock arrival of clk, func SS   227.0 ps     227.0 ps     236.4 ps     241.4 ps
clock arrival of clk, func TT   167.8 ps     167.8 ps     173.8 ps     178.0 ps
clock arrival of clk, func FF   134.9 ps     134.9 ps     138.2 ps     142.2 ps
clock skew                      29.2 ps      29.3 ps      29.5 ps      22.0 ps
clock slew at TT                36.7 ps      36.7 ps      38.2 ps      37.7 ps
static drop, VDD, stream        1.00%        1.00%        1.33%        1.04% (7.3 mV)
static drop, VSS, stream        1.15%        1.15%        1.27%        1.02% (7.1 mV)
power at the stream             88.8 mW      88.8 mW      92.3 mW      85.9 mW
of it, macros                   66.7 mW      66.7 mW      66.7 mW      66.7 mW
standard cells                  22.09 mW     22.09 mW     25.57 mW     19.26 mW
placed cells                    44,819       44,819       45,843       47,105
synthesized cells               36,223       35,835       36,701       37,514
cell area                       6,245 um2    6,245 um2    6,354 um2    6,496 um2
wire length                     368,512 um   369,203 um   377,095 um   389,231 um
coverage, lines and branches    100%, 100%   100%, 100%   100%, 100%   100%, 98.5%
mutants, all and control        28/30, 20/20 28/30, 20/20 28/30, 20/20 26/30, 20/20
=============================== ============ ============ ============ ============

The mutation figures are with the design's bench alone, which binds at a
release; with every bench revision C's check catches 27 of 30. Revision
C's power goal is 86.6 mW at the stream: it reads 85.947 mW, of which the
macros draw 66.688 mW. The macros' figure is their Liberty power at the
stream and the assumed 64 mW.

Revision C over the whole run
-----------------------------

The whole run's standard-cell power of revision C comes from a run of the
sign-off command's power and drop checks on the release build's database
(``signoff run ... --only power,ir``), with a configuration whose four
settings files are private copies of the project's with the ``[power]``
window's two lines taken out. It is not a sign-off run. It reads 70.375 mW
with 66.832 mW of macros, 3.54 mW of standard cells, and 0.99% of drop.

What was not run
----------------

- No run of revision C's whole-block proof against revision B: it got no
  answer in 1,800 s in record r30 and was not tried again.
- The extra tree placements of record r30 (seeds 5, 13 and 17) were run on
  the working build, not on the release build; its layout is the same.

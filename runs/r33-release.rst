r33: release 1.6 from a clean checkout, four configurations
============================================================

A fresh clone of commit 7f12ce8 with an empty build folder was built as a
new user would build it, on a machine prepared by the README's install
command alone. The clone lay beside the project's lock folder, so the
``lock`` check ran in every sign-off run. Commit 7f12ce8 holds the mends of
record r32 in every configuration, the spare grid's reach check, the x16
trunk buffer and revision C's staged clear with its best-of-four synthesis.
All four layouts are new.

Preparing the machine
---------------------

pytest was removed from the machine first, so that the build started
without it. ``make deps`` then ran as root. Nothing else was installed by
hand.

.. code-block:: text

   == 07:01 pytest removed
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
candidate table, and the edge cases on all three sources, and ran the
sign-off command on the four configurations, from 07:01 to 08:43 UTC (102
minutes, with a continuous-integration run beside it for 40 of them). All
four passed. The release bars were then run on the same build with
``signoff run ... --release`` for each configuration, one after the other.

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff exit 0 at 08:43
   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four release runs ran from 08:45 to 09:32 UTC.

The ``record`` check of the first runs wrote the figures of all four
configurations to ``runs/signoff.csv``, which is committed from this run,
and the release runs compared against that file.

The final DEF files of all four configurations (MD5 e3014537, e1f15b13,
1c3eb042 and 133bbdfa for revisions A and B, the 1.5 GHz grade and revision
C) are byte for byte those of the working build on which record r32's
trials were made and of the build of the continuous-integration run below.

Continuous integration
----------------------

``.ci/run`` ran on commit 7eac029, which adds the edge case
``rearm_at_capture_end`` to the build commit, in a fresh clone with an
empty ``HOME`` beside the release build, from 07:28 to 08:08 UTC (2,379 s),
and passed with 255 pytest cases.

Own checks
----------

``make signoff`` stops at the first own check that fails, and it ran to the
end. Figures of the checks:

================================== ============= ============= ============= ==============
check                              revision A    revision B    1.5 GHz grade revision C
================================== ============= ============= ============= ==============
SDC views timed alone              pass, 6       pass, 6       pass, 6       pass, 6
                                   mode-corners  mode-corners  mode-corners  mode-corners
largest port difference, views,    1.4, 1.9 ps   1.4, 0.4 ps   1.1, 0.5 ps   1.6, 1.3 ps
func and shift
registers untimed, views and own   0 of 5,574    0 of 5,574    0 of 5,578    0 of 5,584
layout checks (place)              9 pass,       n/a           9 pass,       9 pass,
                                   61.13%                      62.20%        64.35%
equivalence, synthesized netlist   exit 0        exit 0        exit 0        exit 0
equivalence, routed netlist        exit 0        exit 0 from   exit 0        exit 0
                                                 reset
power breakdown, stream (script)   22.767 mW     22.769 mW     26.001 mW     19.979 mW
power breakdown, whole (script)    9.513 mW      9.515 mW      10.736 mW     3.874 mW
tree's shape, three seeds          pass          the same tree pass          pass, 7 levels
GDS XOR below V1                   n/a           empty         n/a           n/a
drop-in comparison                 n/a           n/a           0 differences 0 differences
revision C's gate test             n/a           n/a           n/a           9 cases pass
new gates' slacks                  n/a           n/a           n/a           none negative
edge cases (ten, of 7f12ce8)       10 pass       10 pass       B's sources   10 pass
================================== ============= ============= ============= ==============

The trees at the tree stage, slow corner, on the build and the shape test's
three seeds:

=================== ======================== ======================== ========================
configuration       build                    seeds 3, 7, 11           levels
=================== ======================== ======================== ========================
revision A          366 buffers, 224.4 ps    354, 338, 349; 224.2,    6 on all four
                                             232.0, 223.3 ps
1.5 GHz grade       356 buffers, 221.9 ps    370, 356, 365; 221.8,    6 on all four
                                             222.3, 229.6 ps
revision C          442 buffers, 255.1 ps    462, 408, 404; 260.9,    7 on all four
                                             254.1, 262.1 ps
=================== ======================== ======================== ========================

Figures
-------

=============================== ============ ============ ============ ============
figure                          revision A   revision B   1.5 GHz      revision C
=============================== ============ ============ ============ ============
clock period in the SDC         740.5 ps     740.5 ps     666.5 ps     740.5 ps
setup slack, func SS            +28.7 ps     +28.7 ps     +20.0 ps     +23.5 ps
hold slack, func FF             +13.2 ps     +13.2 ps     +8.5 ps      +13.1 ps
clock arrival of clk, func SS   214.2 ps     214.2 ps     214.0 ps     245.8 ps
clock arrival of clk, func TT   159.6 ps     159.6 ps     160.3 ps     184.0 ps
clock arrival of clk, func FF   129.1 ps     129.1 ps     130.1 ps     149.1 ps
clock skew                      29.0 ps      29.0 ps      29.5 ps      28.9 ps
clock slew at TT                37.4 ps      37.4 ps      37.4 ps      39.3 ps
static drop, VDD, stream        1.02%        1.02%        1.57%        0.93%
static drop, VSS, stream        1.03%        1.03%        1.37%        1.01%
power at the stream             89.0 mW      89.0 mW      92.2 mW      86.3 mW
of it, macros                   66.7 mW      66.7 mW      66.7 mW      66.7 mW
standard cells                  22.32 mW     22.32 mW     25.52 mW     19.64 mW
placed cells                    43,432       43,432       44,639       47,193
synthesized cells               34,762       35,470       35,750       37,834
mutants, bench alone            27 of 30     27 of 30     27 of 30     26 of 30
lines, branches covered         100%, 100%   100%, 100%   100%, 100%   100%, 98.4%
=============================== ============ ============ ============ ============

Over the whole run
------------------

Sign-off takes power and drop over the stream. The whole-run figures come
from runs of its ``power`` and ``ir`` checks alone (``--only power,ir``,
each into a folder of its own) on the release build's databases, with the
``[power]`` window taken out of private copies of the settings and, for
revision C, of its limits file:

=============================== ============ ============ ============ ============
figure, whole run               revision A   revision B   1.5 GHz      revision C
=============================== ============ ============ ============ ============
power                           76.116 mW    76.118 mW    77.366 mW    70.600 mW
of it, macros                   66.832 mW    66.832 mW    66.861 mW    66.832 mW
standard cells                  9.284 mW     9.286 mW     10.505 mW    3.768 mW
limit                           9.1 mW       9.1 mW       11.0 mW      5.4 mW
static drop, VDD, VSS           0.91, 1.00%  0.91, 1.00%  1.03, 1.10%  0.91, 0.99%
=============================== ============ ============ ============ ============

Revisions A and B draw 0.18 and 0.19 mW over their limit. By the own
script's classes against record r28's figures of release 1.4's layout, the
clock network draws 0.22 mW more (2.992 against 2.771 mW), with the x16
trunk buffers of record r32, the register clock pins 0.10 mW more (5.573
against 5.475 mW), for 53 more registers, and leakage 0.03 mW more.

What failed or went unchecked
-----------------------------

- Revisions A and B miss the whole-run power limit (above).
- The 1.5 GHz grade's drop at the stream is 1.57% on VDD, over the block's
  1.5% share, beside an output port's buffer at the core's east edge
  (output159, at 187.4, 38.1 um).
- Revision C's own clock report reads 30.5 ps of skew at SS, over the 30 ps
  aim (sign-off: 28.9 ps); its tree has 442 buffers and 12,541 um of wire,
  and its SLVT share is 13.4% of its final cells, over the 12% aim.
- The own power script reads 2.01% above sign-off at the stream on
  revisions A and B (22.767 against 22.319 mW); the script's own check of
  that 2% runs only when it is given sign-off's figure, which ``make
  signoff`` does not give it.
- The router's path report was not run on these layouts, and revision C's
  whole-block proof against revision B was not tried again; its five unit
  proofs were run again on the sources of this release and passed.
- Revision B's whole-run drop and power come from its own partial run;
  its stream figures from its release runs.

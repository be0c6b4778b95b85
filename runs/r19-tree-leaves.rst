r19: one leaf cell for the clock tree
=====================================

Run r16's tree kept its depth and its arrival on other placements, but its
buffer count moved by +31.5% and -13.0% on two of three placer seeds
(:doc:`r16-power-tree`, section The tree's shape on other placements). This
run finds what set the count, changes the tree's leaf cells, rebuilds
revision A from the unchanged synthesized netlist (byte for byte that of
r16), repeats the shape test and the isolating builds, and reads the new
layout with a part of the sign-off command. It also records a reading of the
sign-off command's corrected flow notes against this flow.

What set the buffer count
-------------------------

The tree stage of r16 offered the builder three RVT leaf cells, ``BUFx4``,
``BUFx8`` and ``BUFx12``. A probe listed every clock net of the tree stage
with its driver, its cell and its sinks, on r16's build and on the
placement of seed 3.

=============================== ==================== ====================
leaves of the tree stage        r16 build            seed 3
=============================== ==================== ====================
leaf nets                       339                  448
RVT ``BUFx4`` leaves            169                  403
RVT ``BUFx8`` leaves            145                  20
RVT ``BUFx12`` leaves           1                    0
LVT cells named as leaves       24                   25
sinks a leaf, mean              16.3                 12.5
leaves of 28 sinks or more      67                   1
clock buffers                   346                  455
=============================== ==================== ====================

On the main ``clk`` net the build drove most leaves with ``BUFx8`` (104
of 124 RVT leaves) and seed 3 drove nearly all with ``BUFx4`` (217 of
218). Both fill a leaf up to the slew aim of 55 ps, so a ``BUFx8`` leaf
takes about 30 sinks and a ``BUFx4`` leaf about 14. The builder sizes
each leaf by its load and picked between the two sizes differently on each
placement, and that choice, not the placement itself, set the number of
leaves and so most of the count.

The change
----------

Commit a2a748d offers one leaf cell, RVT ``BUFx8``, in
``flow/settings.tcl``; nothing else in the flow changed. The trial ran
first with the tree step alone on the build's placement and on those of
seeds 3 and 11 (351, 350 and 356 buffers), and then as the whole flow.

The tree's shape on other placements
------------------------------------

``make clock-shape`` on the new build, the same three seeds as in r16,
figures of the tree stage at the slow corner on its wire estimates:

===================== ========== ========== ========== ==========
figure                build      seed 3     seed 7     seed 11
===================== ========== ========== ========== ==========
levels, most          6          6          6          6
levels, fewest        4          4          5          5
buffers               351        350        352        356
mean arrival, SS      235.8 ps   234.5 ps   245.9 ps   241.7 ps
skew, SS              28.1 ps    24.8 ps    30.6 ps    30.7 ps
===================== ========== ========== ========== ==========

The test passes on all three seeds: the same number of levels, the buffer
count within 1.5% and the mean arrival within 4.3% of the build's. Each
seed's tree has 311 to 319 RVT ``BUFx8`` leaves. ``make signoff`` now runs
the test.

The new layout against r16
--------------------------

=================================== ============== ==============
figure                              r16            r19
=================================== ============== ==============
clock buffers                       346            351
clock tree wire, tree stage         9,236 um       8,955 um
clock tree wire, routed             9,024 um       8,846 um
levels                              4 to 6         4 to 6
``clk`` mean arrival, SS (own)      236.4 ps       233.8 ps
``clk`` mean arrival, FF (own)      138.4 ps       137.8 ps
skew at the registers, SS (own)     31.7 ps        31.6 ps
skew at the registers, FF (own)     23.6 ps        29.5 ps
setup at SS, flow                   +18.3 ps       +20.3 ps
hold at FF, flow                    +11.9 ps       +10.8 ps
cells changed by the recovery       4,856          4,781
hold buffers in the final layout    3,428          3,460
final cells, SLVT, LVT, RVT         8.9, 26.6,     8.1, 26.6,
                                    64.5%          65.3%
standard cells, ``make power``      9.150 mW       9.124 mW
=================================== ============== ==============

The own figures come from ``make clock-report`` (no derates), and the
flow's from its extraction. The sign-off command then ran its ``power``,
``ir``, ``slack``, ``clocks`` and ``electrical`` checks on this build
(``signoff run signoff/rcfe.toml --only power,ir,slack,clocks,electrical``,
a partial run and no sign-off); all five passed:

=================================== ============== ==============
sign-off figure                     r16 (run r18)  r19 (partial)
=================================== ============== ==============
power at the workload               75.84 mW       75.81 mW
standard cells (less 66.83 mW)      9.01 mW        8.97 mW
setup slack, func SS                +27.2 ps       +29.0 ps
hold slack, func FF                 +13.4 ps       +9.4 ps
``clk`` arrival, SS, TT, FF         231.2, 170.8,  226.8, 167.6,
                                    136.9 ps       134.8 ps
clock skew                          32.3 ps        30.2 ps
clock slew                          36.2 ps        36.6 ps
static drop, worst rail             1.06% (7.4 mV) 1.17% (8.2 mV)
=================================== ============== ==============

The fast corner's skew at the registers rose from 23.6 to 29.5 ps and
stays within 30 ps; the slow corner's is 31.6 ps, still over the aim. The
worst paths of the new layout are read in :doc:`r20-paths`.

The gains, change by change
---------------------------

The two isolating builds of r16 were repeated on commit a2a748d, with the
same patches (``runs/r16-isolation/*.patch``, which apply to it
unchanged): the tree alone has release 1.1's grid and a recovery stage
that only copies its input, and the tree with the recovery has release
1.1's grid. ``make power`` ran on each final layout.

======================= ====== ========== ===== ===== ========== ====== ===== =====
build, power in mW      cells  tree cells clock clock register   other  logic SLVT
                                          nets  gates clock pins regs         share
======================= ====== ========== ===== ===== ========== ====== ===== =====
release 1.1 (run r14)   10.795 1.917      2.224 0.085 5.522      0.206  0.841 23.9%
tree alone              9.254  0.838      1.887 0.078 5.492      0.196  0.762 14.6%
tree and recovery       9.224  0.838      1.889 0.078 5.492      0.196  0.729 9.2%
tree, recovery and grid 9.124  0.784      1.881 0.108 5.441      0.184  0.728 8.1%
======================= ====== ========== ===== ===== ========== ====== ===== =====

The planned tree brought 1.54 mW of the 1.67 mW, the recovery 0.03 mW and
the grid's build a further 0.10 mW, which comes with its own placement and
tree (351 buffers against 375 in both builds with release 1.1's grid) more
than with the tracks. The tree alone reached +20.9 ps of setup and
+11.4 ps of hold at FF in the flow, and the tree with the recovery +20.0 ps
and +13.9 ps. The isolating builds were timed by the flow only, not signed
off.

The corrected flow notes
------------------------

The sign-off command's notes on closing a flow (``signoff help closing``,
sign-off 1.6d) were read again after their correction, and each item that
can touch this flow was checked against it.

- A block's timing views are written one corner a session:
  ``flow/timing_model.tcl`` loads one corner, and ``make views`` runs it
  once for the slow and once for the fast corner. In the fast view the
  clock to ``axi_bresp[1]`` arc starts at 194 ps and in the slow view at
  366 ps, so the fast view holds no slow delays.
- The views are written from the functional constraints, which give every
  input a ``BUFx2`` driver. A probe wrote the fast view once with those
  constraints and once with the same file less its ``set_driving_cell``
  line: the two views hold the same 51,294 numbers, because the model's
  clock arcs are tables over the slew at the ``clk`` pin and carry no
  driver. The views stay as they are.
- Every timing session of the flow, the path reports, the clock report and
  the power report loads one corner and reads the SPEF once for it, so no
  fast-corner figure is timed on slow parasitics.
- The project has no pending list, so there was no 'tool:' row to try
  again.

Not run
-------

This build's revision B and the whole sign-off of both revisions are in the
release build (:doc:`r21-release`). The isolating builds were not signed
off.

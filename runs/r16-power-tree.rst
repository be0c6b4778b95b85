r16: a planned clock tree, a recovery stage and a grid sized to its budget
==========================================================================

Release 1.1's standard cells drew 10.62 mW at the workload, 90% of it in
the clock network (:doc:`r15-power-breakdown`). This run rebuilt revision A
from the same netlist, outline, macro places and pins with three changes to
the flow, and made revision B again from it by the same metal-only change.
Its layouts were built at commit f88b23a. The release build of commit
dd2cff5 (run r18), whose flow files differ from those of f88b23a only in a
comment, repeats them, because the flow repeats exactly at 8 threads.

The clock tree
--------------

The tree stage now moves each clock gate to the middle of its sinks before
the tree is built, builds the root and trunk from LVT ``BUFx12`` and
``BUFx8`` and the leaves from RVT ``BUFx4`` to ``BUFx12`` on clusters of up
to 64 sinks over at most 30 um, and gives the builder no skew bound
(``doc/floorplan.rst``, section Clock). The placer also prices the
registers' clock pins, so the placement itself differs from 1.1's.

==================================== ============== ============== ==============
figure                               1.0            1.1            1.2
==================================== ============== ============== ==============
clock buffers                        368            531            346
levels, pin to register              5              6              4 to 6
clock wire, tree stage estimate      10,325 um      11,462 um      9,236 um
clock wire, routed                   n/a            11,481 um      9,024 um
``clk`` arrival, SS (sign-off)       276.9 ps       335.0 ps       231.2 ps
``clk`` arrival, TT (sign-off)       n/a            238.0 ps       170.8 ps
``clk`` arrival, FF (sign-off)       n/a            182.7 ps       136.9 ps
skew at the registers, SS            n/a            21.2 ps        31.7 ps
skew at the registers, FF            n/a            15.8 ps        23.6 ps
clock skew (sign-off figure)         27.8 ps        13.1 ps        32.3 ps
clock slew at TT (sign-off)          n/a            30.4 ps        36.2 ps
==================================== ============== ============== ==============

The arrivals are sign-off's mean arrival of ``clk`` at its registers in
functional mode. The skew at the registers is the spread of the late
arrival over every register clock pin of ``clk``, without derates, from
``make clock-report`` on the extracted layout. The 36 macro clock pins
arrive up to 1.1 ps after the latest register at SS and widen the spread
to 32.7 ps there and to 26.3 ps at FF. The 1.0 and 1.1 tree figures are
those of runs r09 and r14; the routed wire and the skew of 1.1 were
measured on the r14 layout with the same script.

A trial on release 1.1's placement showed where the buffers went: moving
the clock gates to their sinks alone took the tree from 531 to 372 buffers
and its arrival at the tree stage from 350-361 ps to 278-313 ps, and the
LVT trunk with larger clusters took it to 291 to 335 buffers, with
arrivals between 219 and 268 ps at the tree stage.

The clock gates stood up to 75 um from their registers in 1.1 (the LMS
gates at x = 170 um with their registers at x = 96 um, for example), so
each gated branch needed a long wire or a level of its own. With the gates
at their sinks and clusters that the slew aim fills, rather than about 12
registers each, the tree has 35% fewer buffers. Its trunk and branch
buffers are LVT, which takes about a fifth off each upper stage at the slow
corner, and the mean arrival falls by about 100 ps.

Skew misses its aim of 30 ps at the slow corner. Four attempts were made,
each on the placement of the trial build:

- A skew bound for the builder (``-max_skew`` of 22 to 27 ps) balanced the
  tree to 13 to 18 ps, but with delay buffers on whole branches: 356 to 588
  buffers in 7 or 8 levels and up to 326 ps of mean arrival, and the tree
  took another shape on each placement.
- Evening out the leaves by drive (an early leaf one drive down, a late one
  one drive up) raised the skew from 31 to 37 ps, because a smaller leaf
  speeds up its neighbours on the same parent and the latest sinks, the
  macros behind their own gates, share branches with the earliest.
- Slowing the buffers above the earliest register one step at a time, kept
  only if the spread over all sinks shrank, found no step that did, for the
  same reason.
- Moving the macros' clock gates one level up the tree, and the router's
  own repair of the routed tree, both widened the spread (to 45 ps and
  more) and were taken back.

The tree stage reads 26 to 30 ps on its wire estimates at the slow corner,
and the extracted layout 3 to 8 ps more. The fast corner stays within the
aim.

The tree's shape on other placements
------------------------------------

``make clock-shape`` places the same netlist with three other seeds of the
placer and builds the tree on each, and compares levels, buffers and mean
arrival at the slow corner with the build's.

===================== ========== ========== ========== ==========
figure                build      seed 3     seed 7     seed 11
===================== ========== ========== ========== ==========
levels, most          6          6          6          6
levels, fewest        4          4          5          5
buffers               346        455        321        301
mean arrival, SS      241.5 ps   245.5 ps   234.7 ps   243.6 ps
skew, SS              28.7 ps    26.7 ps    29.7 ps    26.3 ps
===================== ========== ========== ========== ==========

These are the tree stage's figures on its wire estimates. The tree keeps
its depth and its arrival within 4% on every seed, but the buffer count
does not hold: 455 (+31.5%) on seed 3 and 301 (-13.0%) on seed 11, so the
check fails on two of three seeds. The builder fills each leaf up to the
slew aim, and on seed 3 it made most leaves of 8 to 17 sinks, where a
third of the build's leaves take 23 to 32. Two more trials with a fixed cluster size
did not hold the count either: clusters of 24 gave 484 and 409 buffers on
the build's placement and on another seed, and clusters of 32 gave 315 and
424. What sets the leaf size on a given placement was not found.

Threshold-voltage and size recovery
-----------------------------------

A new stage between the repair on global routes and detailed routing moves
cells one drive smaller, then SLVT to LVT, then LVT to RVT, in bands of
slack, and takes back each change after which the worst setup or hold
slack at the cell's pins or at the drivers of its inputs falls under +20 ps
or +8 ps on the global-route wires (``doc/floorplan.rst``, section
Threshold-voltage and size recovery). The repair on global routes now aims
at +15 ps of setup and 15 ps of hold to give it room.

The stage took 37,838 cells. Of them 1,798 went one drive smaller
(2,785 changes taken back), 1,843 from SLVT to LVT (3,432 taken back) and
1,764 from LVT to RVT (10,796 taken back), 4,856 cells in all
(``build/rcfe/reports/recover_changes.tsv`` lists each with its masters and
slacks). Legalizing and rerouting the changed nets put no end under the
floor, so no change was taken back at the end.

===================================== ================= =================
figure                                before the stage  after the stage
===================================== ================= =================
worst setup, global-route wires       +19.7 ps          +19.6 ps
worst hold, global-route wires        +10.6 ps          +8.0 ps
SLVT share of the cells               13.1%             9.0%
===================================== ================= =================

After detailed routing the router's repair on extracted wires
(``tools/hooks/route_end.tcl``) kept one round, with +18.4 ps of setup and
+11.9 ps of hold. The final layout has +18.3 ps of setup at SS and +11.9 ps
of hold at FF in the flow's extraction, and +27.2 ps and +13.4 ps in
sign-off. Its SLVT share is 8.9% of the final cells (4,012 of 44,879),
with 26.6% LVT and 64.5% RVT.

Two trial versions of the stage lost slack that their checks did not see.
The first judged a change by the slack at the cell's outputs only, and the
worst path of the trial build fell from +17.1 to +1.7 ps with no changed
cell on it. The nets of that path had larger loads, because cells hanging
off them had changed. The second also judged the cell's data inputs and
left the registers alone, whose clock pins load the tree, and lost the
same. The stage now also judges the slack at the drivers of the cell's
inputs, and on the same build its worst slack stayed at +17.0 ps.

The grid
--------

The cell band between the macro rows now has M6 straps at 10.8 um
instead of 5.4 um. The M5 straps keep 5.4 um over the macro columns, their
pin keep-outs and the narrow pockets of cells between the columns, and go
to 10.8 um only outside them (``doc/floorplan.rst``, section Power grid).

Three trial grids came first. With M5 and M6 at 10.8 um everywhere and a
fine M6 over each macro alone, the drop was 5.06% on VDD and 5.82% on VSS,
because the M7 straps at 10.8 um do not all cross an 8.36 um macro and its
short M6 straps had no other way out. With the fine M6 rows added, the
macros' own M6 clashed with them and left the M4 rails of four context
macros unconnected (sign-off's grid check failed). With the rows and M5 at
10.8 um outside the macro columns and keep-outs, the drop was 1.58% on
VSS, at the cells of the pocket between two context column pairs
(x = 79.6 um, y = 87.5 um), over the block's share of 1.5%. Taking the
pockets into the fine M5 brought it to 1.06%.

=============================== =================== ===================
figure                          1.1 grid, same flow 1.2
=============================== =================== ===================
M5 strap length                 9,001 um            8,809 um
M6 strap length                 6,063 um            5,282 um
global-route edges over         40 (41 tracks)      61 (62 tracks)
capacity, first route
the same after repair           16 (17 tracks)      22 (22 tracks)
setup slack after the repair    +20.2 ps            +21.6 ps
on global routes
static drop, VDD and VSS        n/a                 0.93%, 1.06%
=============================== =================== ===================

The grid gives back 781 um of M6 strap and 192 um of M5 strap, about 23
M6 tracks over the core's width and 7 M5 tracks over its height, at
5.5 and 3.5 tracks a strap. The global route of the new layout has more
edges over their adjusted capacity, all with free tracks, and 1.4 ps more setup slack after
the repair. The grid also changes the placement, so these differences mix
the tracks with a new placement, and no gain at global route can be put on
the tracks alone. The drop is sign-off's, at the workload with the assumed
macro power, and stays within the block's 1.5% on both rails.

The gains, change by change
---------------------------

Two more builds isolate the changes. Each is the release commit with one
file or two replaced (``runs/r16-isolation/*.patch``, which apply to commit
dd2cff5): the tree alone has
release 1.1's grid and a recovery stage that only copies its input, and the
tree with the recovery has release 1.1's grid. The power breakdown ran on
each final layout (``make power``).

======================= ====== ========== ===== ===== ========== ====== ===== =====
build, power in mW      cells  tree cells clock clock register   other  logic SLVT
                                          nets  gates clock pins regs         share
======================= ====== ========== ===== ===== ========== ====== ===== =====
release 1.1 (run r14)   10.795 1.917      2.224 0.085 5.522      0.206  0.841 23.9%
tree alone              9.258  0.791      1.896 0.104 5.487      0.198  0.784 17.7%
tree and recovery       9.216  0.791      1.898 0.104 5.487      0.198  0.739 10.5%
tree, recovery and grid 9.150  0.758      1.901 0.125 5.440      0.189  0.737 8.9%
======================= ====== ========== ===== ===== ========== ====== ===== =====

Cells is the standard cells' total by ``make power``.

The planned tree brought 1.54 mW of the 1.65 mW, most of it in the tree
cells' own internal power (1.92 to 0.79 mW) and the rest in the clock
wire. The recovery brought 0.04 mW, from the logic's leakage and
switching, because leakage is 1.5% of the power at the typical corner.
The grid's build differs by a further 0.07 mW, which comes with its own
placement and tree (346 buffers against 319) more than with the tracks.
Sign-off gives 9.01 mW for the final layout (75.84 mW less 66.83 mW of
assumed macro power), 15.2% below release 1.1's 10.62 mW. The script reads
1.6% above sign-off on both layouts.

The tree alone reached +23.7 ps of setup and +9.7 ps of hold at FF in the
flow, and the tree with the recovery +17.8 ps and +11.3 ps.

The register clock pins draw 5.4 mW in every build, because only an RTL
gate can stop them. The gate candidates of :doc:`r15-power-breakdown` hold
4.8 mW of it.

Not checked
-----------

The isolating builds were timed by the flow only, not signed off.

Floorplan, clocking and power
=============================

``rcfe`` is laid out as one flat block, long west to east, because its data
flows that way: ADC samples enter at the west edge, the equalizer runs along
two bands, one per reader, and the equalized samples, servo results and loop
controls leave or turn back at the east end. This page derives the outline
and gives the placement, clock, power, spare-cell and scan plans that the
flow scripts under ``flow/`` carry out.

Outline
-------

The outline was fixed at RTL freeze from the synthesized area at ``TAPS`` =
18 and a starting utilization of 63%. Utilization is the area of the standard
cells (spares and taps included) over the core area less the macros and their
keep-outs, after placement and before the clock tree.

================================================ ============
item                                             value
================================================ ============
synthesized standard-cell area                   4,960 um2
flops, each 0.073 um2 larger as a scan flop      5,339
placement growth (repair and port buffers)       6%
spare cells and taps                             2.0% and 0.4%
placed standard-cell estimate                    5,808 um2
standard-cell area at 63%                        9,219 um2
macros, pin keep-outs and halos                  8,037 um2
core area                                        17,253 um2
core, 2:1                                        185.76 x 92.88 um
die, with a 2.16 um core margin                  190.08 x 97.20 um
================================================ ============

The macros take 5,150 um2 (16 context macros of 8.36 x 28 um and 4 capture
macros of 8.36 x 42 um). Each has a 4 um keep-out along its pin edge and a
0.54 um halo. The outline is passed to the flow as ``DIE`` in the
``Makefile``, so later RTL changes do not move it. The placed utilization is
measured by ``scripts/check_layout.py`` on every run (see ``runs/``).

The synthesized netlist has 36,223 cells. After placement the block holds
44,602 standard cells with the spares, taps and end caps, and the final
layout 47,340 with the clock tree and the hold buffers, of which 3,445 are
taps and end caps. About 44,600 placed cells is the block's planned size, as
corrected from trial synthesis at ``TAPS`` = 18, and the limits allow twice
it (90,000 cells). The first estimate of 83,000 placed cells was not reached
with ``TAPS`` at the top of its accepted range, and no logic was added to
reach it.

Macro and region placement
--------------------------

The macros stand flush with the long core edges in back-to-back pairs, R0
beside MY, so that the M4 pins of each pair face outward into a channel that
it shares with the next pair. A north macro's origin sits on the M4 track
grid, up to one track (48 nm) below the core edge, because its pins need the
track grid.

============== ================= =====================================================
macros         edge              position and reason
============== ================= =====================================================
capture 0, 1   north, west end   near the ADC pins whose samples they record
capture 2, 3   south, west end   the same
context 0-5    north             over reader 0's band, macro *i* above taps 3i to 3i+2
context 6-11   south             under reader 1's band, in the same order
context 12, 13 north, east end   loop states, next to the loops
context 14, 15 south, east end   settings (14) and the reserved macro (15)
============== ================= =====================================================

Only the macros are fixed. The standard cells are placed by the
timing-driven global placer with no regions or bounds, so the placement of
the logic follows from the macros, the pins and the timing. In revision A
each reader's band runs with its highest tap at the west and tap 0 at the
east, so that the carry-save chain flows east into the merge adder. The
recoders sit in the west third, and the ADC port registers between 34 and
90 um from the west edge in the middle band. The reader sum, the
phase detector, the loop filter and the servo detector fill the east end.
The gain and offset loops, the timing loop's transport register and all PHY
code registers were placed there as well, beside the loop-state macros 12
and 13 that they load from. The ``phy_`` outputs therefore cross the block
from the east end to their west pins, about 170 um. In release 1.0 they met
their 370 ps budget with 84 ps of slack at the slow corner by the flow's
extraction and 108 ps in sign-off (run r06). Because the placer chose these places, the distances
here are results of the run and not a rule that the flow enforces.

Pins
----

============ ===================================================================
side         ports
============ ===================================================================
west         ``clk`` at the centre, ``adc_*``, ``phy_*``
east         ``fmt_*``, ``eq_*``, ``servo_*``
north        ``axi_*``, ``clk_axi_phase``, ``rst_n``
south        ``scan_*``
============ ===================================================================

``flow/floorplan.py`` orders the pins by bus and bit from the port list and
writes their positions. Each pin is a shape of 0.240 by 0.024 um, on M4 on
the west and east edges and on M5 on the north and south edges, whose outer
edge lies on the die boundary, so that no pin metal and no wire reaches into
an abutting block. The own layout check holds every pin, wire and abstract
shape inside the die. ``make checks`` writes the order as placed to
``build/rcfe/pin_order.tsv``, which is part of the hand-off.

Routing layers
--------------

Signals route on M2 to M7 and the clock nets on M4 to M7. M1 holds only
cell internals and rails, so that a metal-only change never needs it. M8 and
M9 carry power only.

Clock
-----

The clock enters at the west centre, at mid-height, and the registers fill
the whole core, so the tree is planned from that pin towards the middle of
the block. The root buffer stands beside the ``clk`` pin, at (2.3, 48.3) um,
and drives a trunk on M5 to M7 into the core. The trunk and the branch buffers are LVT
``BUFx8``, ``BUFx12`` and ``BUFx16f``, which take about a fifth off each
upper stage compared with RVT. ``BUFx16f`` lets one level above the leaves
reach every cluster of the dense filter rows, which ``BUFx12`` alone did not
on every placement. The leaf buffers, which are most of the tree, stay RVT,
because a leaf's delay hardly changes the insertion delay but its internal
power is paid on every edge. They are all ``BUFx8``: offered ``BUFx4``,
``BUFx8`` and ``BUFx12``, the builder drove about 14 sinks a leaf with
``BUFx4`` on one placement and about 30 with ``BUFx8`` on another, and its
buffer count moved by a third between placer seeds; with one leaf cell it
stays within 1.5% (``runs/r19-tree-leaves.rst``). The clock
nets route on M4 to M7. The 11 nets of the upper levels get the builder's
rule of double spacing, and the leaf nets keep the default rule.

=============================== ===============================================
item                            plan
=============================== ===============================================
root                            LVT ``BUFx12`` beside the ``clk`` pin
trunk and branches              LVT ``BUFx8``, ``BUFx12`` and ``BUFx16f`` on M5 and M6
leaves                          RVT ``BUFx8``
sink clusters                   up to 64 sinks, at most 30 um across (22 um
                                in revision C)
slew aim at the registers       55 ps at the slow corner (60 ps bar at typical);
                                75 ps in revision C
clock gates                     moved to the middle of their sinks
late gated leaves               LVT ``BUFx8``
levels                          5 to 7 from the pin to a register
=============================== ===============================================

The 62 clock gates are sinks of this one tree: the tap and stage gates of the
five tap groups of each reader, one gate for each reader's LMS, one for the
servo detector, a read and a write gate on each context macro, one gate on
each capture macro, the divider's gate, and behind it the AXI port's request
gate and the register port's bank copy gate. The placer puts a gate beside its
enable logic, which left some up to 75 um from the registers that they clock,
so each gate is moved to the middle of its sinks before the tree is built,
and the branch behind it needs no levels of its own. The macros' clock pins
therefore hang on the register tree behind their gates, and ``axi_clk`` comes
out of the divider's gate as one more branch.

Clusters of up to 64 sinks over 30 um halve the leaves of the builder's
default, whose leaves aimed at 37.5 ps and drove 12 registers on average.
No skew bound is given to the builder, because with one it balances whole
branches with delay buffers, which raised the tree to between 356 and 588
buffers in 7 or 8 levels in trials, with a shape that changed with each
placement. Its own tree leaves about 30 ps between the earliest registers
and the latest sinks, which are the macros behind their own gates and the
registers that share branches with them (``runs/r16-power-tree.rst``).

A gated branch takes the gate and then a leaf buffer, one stage more than
an ungated register, and the builder hangs only some gates a level higher,
so the latest registers sit behind gates. After the tree is built,
``flow/clock_leaves.tcl`` puts on LVT every leaf behind a gate whose
registers arrive after the latest ungated register. In the 1.5 GHz grade
and revision C a register that a gate drives directly counts as gated; in
revision A it counts as ungated, which sets a later reference and moves
fewer leaves, because the larger set left revision A's repairs with more
SLVT cells and its whole-run power over its limit (record r35). The gates
are shut for most of the workload, so this costs little power. The request and bank copy
gates stand behind the divider's gate, and the builder either sizes such a
gate up to drive its leaves or leaves it small with a buffer behind it, one
level more, from placement to placement. They are held at one size before
the tree is built (``clock_gate_sizes`` in ``flow/settings.tcl``), so that
the tree has the same levels on every placement (record r34).

The placer prices the registers' clock pins, so that registers that share a
clock line up and the leaf nets are short. ``make clock-report`` reports
the tree's buffers, levels, wire, arrivals, skew and slew after the tree
stage and in the final layout (``flow/clock_report.tcl``, in
``build/rcfe/reports/clock_*.rpt``), without the derates of the
constraints, which sign-off adds on top. Skew there is the spread of the
late arrival over every register clock pin of ``clk``, and the macros'
clock pins are counted apart.

Threshold-voltage and size recovery
-----------------------------------

Repair picks the fastest cell that closes a path and never goes back, so
after the last repair many cells are faster than their paths need. The
``recover`` stage (``flow/recover.tcl``) sits between the repair on global
routes and detailed routing. There the wires of every path are known from
the global route, and a cell can still change its footprint, because the
router places no wire until the next stage. After detailed routing only
footprint-equal swaps would be possible, and each would have to be timed
on extracted wires that the swap itself does not change, which gains less
and risks more.

The stage times both corners of the layout flow, slow and fast, on the
functional constraints with ``scan_en`` free, which also times the shift
paths. It takes every cell but the clock tree, the clock gates, the
registers and the spares, and moves them in three passes: one drive
smaller, then SLVT to LVT, then LVT to RVT. Each pass changes cells in bands
of slack from 300 ps down to the floor, every cell of a band at once, and
takes a change back where the worst setup or hold slack at the cell's pins
or at the drivers of its inputs then falls under its floor, or where its
output edge grows past 100 ps and past its old edge. The floors are +20 ps
of setup and +8 ps of hold on global-route wires. The registers keep their
cells because their clock pins load the tree, which no check at a data pin
judges. The drivers of the inputs count because a larger input load slows
every path through its driver, which the cell's own pins don't show.

After the passes the stage legalizes, routes the changed nets again, takes
back any change on an end that the new routes put under the floor, and
mends hold and any edge or load over its limit. It writes every change,
with the cell's master and slack before and after, to
``build/rcfe/reports/recover_changes.tsv``, and its log gives the share of
each threshold voltage.

Timing figures
--------------

The flow closes to its own timing: the router's timer on the flow's
extraction, with the functional constraints and ``scan_en`` left free. On
release 1.2's layout this gives +20.3 ps of ``clk`` setup at the slow
corner (run r24), the figure that OpenROAD's timer, which sign-off uses,
gives on the same extraction with ``scan_en`` held or free. Sign-off reads
+29.0 ps on its own extraction, and both timers give that figure there, so
the 8.7 ps between the two is extraction alone and stays as margin. Leaving
``scan_en`` free also lets the repair build its buffer tree and mend hold on
the shift paths.

``make paths`` reads each mode's constraints as they stand, with
``scan_en`` held at 0. There the router's model of inputs that switch
together adds 41.2 ps to three carry cells of tap 5, a term that sign-off
does not model (``runs/r24-router-report.rst``), and the 1.35 GHz layout
reads +7.8 ps. That figure is not a target. On the 1.5 GHz layout the
path report and the flow's timing agree at +12.9 ps.

Power grid
----------

================= ========= ========= ============================================
layer             width um  pitch um  use
================= ========= ========= ============================================
M1, M2            0.018     row       rails under every row
M5                0.12      5.4       vertical straps over the macro columns, their
                                      pin keep-outs and the cell pockets between
M5                0.12      10.8      vertical straps at the west and east ends
M5, over macros   0.12      2.16      on each macro's M4 rails
M6                0.288     5.4       horizontal straps over the macro rows and
                                      one strap pair beside each
M5                0.12      one pair  vertical straps between the last 10.8 um
                                      strap and the core's east edge, added on the
                                      routed layout
M6                0.288     5.4       horizontal straps over the cell band, half
                                      of them added on the routed layout
M7                0.544     10.8      vertical straps
M8                1.6       12.5      horizontal mesh
M9                1.6       12.5      vertical mesh and block pins
================= ========= ========= ============================================

Each pitch holds one VDD and one VSS strap. The M9 straps are the block
pins, 15 for each supply, and stand for the SoC's bumps over the block. The
vias between M6 and M7 and between M8 and M9 use wider cut pitches than the
defaults, because the default pitches break the kit's via spacing rules.

The pitches are set by the static drop. Its limit is 3% per rail, of which
the block takes 1.5% (see Integration notes, section Power). The macros draw
most of the current. Each context macro is taken at 3 mW during a swap and
each capture macro at 4 mW while it writes, 64 mW of the 76 mW of the block.
A context macro draws its share through a footprint 8.36 um wide, narrower
than one coarse pitch. With M5 and M6 at 10.8 um everywhere, M7 at 21.6 um
and M8 and M9 at 25 um, the drop was 4.06% (28.4 mV) on VDD and 3.99% on
VSS, with the worst tiles over the context macros at 21 to 28 mV and the
cell band between them at 7 to 13 mV.

Release 1.1 halved every pitch from M5 up, which gave a drop of 1.01% but
took signal tracks on M5 and M6 over the whole core. The grid now keeps the
fine pitch where the macros draw their current. Over each macro a grid of
its own picks up the M4 rails with M5 straps at 2.16 um. The core's M5
straps keep 5.4 um over the macro columns, their pin keep-outs and half a
coarse pitch beside them, which takes in the narrow pockets of cells between
the column pairs, and the M6 straps keep 5.4 um along the north and south
macro rows and one pitch beside them. Together they carry each macro's
current to the M7 straps, which do not all cross an 8.36 um macro. The cell
band between the rows, where the cells draw about 10 mW, takes the first
grid's M6 pitch of 10.8 um, and so do the M5 straps at the west and east
ends. The M7 to M9 pitches stay, because M8 and M9 carry no signals, the M9
straps are the feed points, and M7 is the least used signal layer. The drop
at the workload is 1.17% on VDD and 1.11% on VSS (run r21), within the
block's share, at the cells of the east end of the cell band
(x = 185.8 um, y = 56.4 um). Run r16's layout, with another clock tree,
read 1.06% on VSS and 0.93% on VDD. A trial with M5 at 10.8 um in the pockets read 1.58%, at the
cells of a pocket between two context column pairs.

Those figures were taken over the whole workload run, in which the
datapath is idle for all but about 4,000 of its 71,817 clocks. Over the
stream of samples, the block's operating point, the standard cells draw
22.5 mW instead of 9.0 mW, and the drop of that grid was 1.51% on VDD and
1.80% on VSS, over the block's share, at the rail ends east of the last
coarse M5 strap, which ran 10.3 um to the core's edge unfed. The grid stage
(``flow/grid.tcl``) therefore builds the grid again on the routed layout with
more strap sets: an M5 pair two thirds of the way from the last coarse strap
to the core's east edge, the fine M6 pitch through the cell band, and at the
east edge, which lies 7.6 um beyond the last M7 strap, an M7 pair 2.2 um
and an M5 pair 1.2 um from the edge. Without the last two, the 1.5 GHz
grade's drop at the stream was 1.36% on VDD and 1.68% on VSS at the east
edge, and with them 1.05% and 1.16% on the same placement (record r34).
It cuts the new straps around the clock wires, so that no clock route
changes, routes the signal nets that touch them again (755 in the 1.35 GHz
layout, 866 in the 1.5 GHz one), and leaves the cells, the placement, M1
and the M8 and M9 straps as they are, so that it is a metal-only change of
the layout before it. The drop figures of each configuration are in the
table of section Speed grades.

Spare cells
-----------

Identical spare groups stand on a grid of about 15 um, finer than the 25 um
limit. Each group holds one NAND2, NOR2, AOI21, OAI21, AO22, XOR2, inverter
and buffer, two scan flops and its own tie cell, so that every spare input is
tied by a routed wire that a metal-only change can cut. A grid point that
lands on a macro moves sideways into the nearest channel. The grid is refined
until the 2% share is met and every cell site lies within 12.5 um, half the
limit, of a group. The spare flops
take ``clk`` from the free-running tree and join the nearest scan chain. The
91 groups take 2.4% of the placed standard-cell area. ``make views`` writes
the spare-cell map (``spare_map.tsv``: group, instance, master and position)
beside the pin order for the hand-off.

Scan
----

Every flop is swapped for a scan flop after the floorplan, and after the
first global placement the flops are stitched into 16 chains of 345 or 346
flops, by location, west to east, south before north. No chain ends on the
reset synchronizer's first stage. ``scan_en`` gets its own buffer tree.
``scripts/scan_shift.py`` traces every chain in the final netlist and shifts
a pattern through all of them at 100 MHz.

Speed grades
------------

The block is built in two speed grades by the same flow stages and
settings: the 1.35 GHz part (740.5 ps in the SDC) and the 1.5 GHz grade
``rcfe-fast`` (666.5 ps). The grade's constraint file
(``constraints/grade_rcfe.sdc`` or ``constraints/grade_rcfe_fast.sdc``) gives
the clock period and the port budgets, and the make variable ``GRADE``
picks it for synthesis, every layout stage, the views and the reports. The
1.5 GHz grade carries revision B's function, so ``make fast`` builds the
patched sources of ``build/revb/src`` into ``build/fast`` with that grade.

The 1.5 GHz grade takes the 1.35 GHz part's place in the SoC floorplan. Its
outline, pins, pin order and M8 and M9 straps must therefore be the same,
and ``make dropin`` (``scripts/check_dropin.py``) compares them between the
two final DEFs and fails on any difference. Inside the outline the macro
places, the cell regions, the grid from M5 to M7 and the clock tree's plan
were kept as well, because the first layout at 1.5 GHz met timing with them
and none of the fixes of the closure plan was needed
(``runs/r22-closure-plan.rst``, ``runs/r26-fast-layout.rst``). Synthesis at
the shorter period gives a larger netlist with more SLVT, and the repair
adds cells where the paths need them.

=================================== ================ ================
item                                1.35 GHz         1.5 GHz
=================================== ================ ================
synthesized cells                   34,847           35,444
placed cells, utilization           43,576, 61.2%    44,361, 62.3%
final cells (no fill, decap, tap)   43,951           44,918
SLVT, LVT, RVT of the final cells   8.6, 27.0, 64.5% 13.8, 30.5, 55.7%
clock buffers, routed tree wire     362, 9,189 um    355, 9,029 um
spare cells                         2.5%, 91 groups  2.4%, 91 groups
static drop at the stream, VDD, VSS 1.14%, 1.11%     1.04%, 1.01%
=================================== ================ ================

The figures are those of the release build of run r35. Both grades have
the M7 and M5 strap pair at the east edge of the core (section Power grid),
which took the 1.5 GHz grade's worst drop at the stream, beside an output
port's buffer at that edge, from 1.57% on VDD in release 1.6 back under the
block's 1.5% share (record r34).

Revision C
----------

Revision C is laid out again on all layers in revision A's outline, with
revision A's macro places, pins, pin order and M8 and M9 straps, so that it
takes the 1.35 GHz part's place in the SoC (``make revc-dropin`` compares
them). Its settings are in ``flow/revc.tcl``, which the layout stages read
before their own scripts. The strap sets that the grid stage adds to the
released layouts, the M5 pair by the east core edge and the fine M6 pitch
through the cell band, are built at the floorplan instead, so the router
works around them once and the grid stage is skipped. The straps are whole,
without the gaps that the grid stage cuts around clock wires.

The clock tree follows the plan of section Clock with about twice as many
gates, since revision C gates the filters' pipeline, the tap words one tap
a gate and most registers that hold their value for long stretches. A
gate's branch can't share leaf clusters with other sinks, so the tree needs
more buffers and wire than revision A's, and one gate a filter serves the
whole pipeline to keep that growth down. The builder sizes each gate by
its load on each placement, either up to drive the next level directly or
small with a buffer behind it. No gate of revision C is held at one size:
the three sizes that release 1.5's placement gave (the AXI request gate
and the filters' two run gates) gave the present netlist eight levels on
one placement of the shape test and seven on the others, and without them
the tree has seven levels on the build and on every placement of the shape
test (record r35).

Behind its gates the leaves reach the slew aim long before the 64 sinks
that a cluster may hold: at 55 ps they drove about 10 registers each, and
every leaf needs an upper net to reach it. Revision C aims its leaves at
75 ps at the slow corner and keeps its clusters within 22 um
(``clock_slew_aim`` and ``clock_cluster_diameter`` in ``flow/revc.tcl``),
which fills the gated leaves and keeps the leaf nets short. Its clock pins
then see 46.6 ps at the typical corner in sign-off, under the 60 ps bar
(record r37).

=================================== ================ ================
item                                revision A       revision C
=================================== ================ ================
synthesized cells                   34,847           37,803
placed cells, utilization           43,576, 61.2%    46,934, 64.8%
final cells (no fill, decap, tap)   43,951           47,494
SLVT, LVT, RVT of the final cells   8.6, 27.0, 64.5% 11.5, 30.3, 58.2%
clock gates                         62               121
clock buffers, routed tree wire     362, 9,189 um    357, 11,709 um
levels, pin to register             4 to 6           6 to 7
skew at SS and FF (own report)      28.5, 24.9 ps    22.1, 18.4 ps
static drop at the stream, VDD, VSS 1.14%, 1.11%     0.95%, 1.01%
=================================== ================ ================

The figures are those of the release builds of runs r35 (revision A,
whose layout release 1.8 keeps) and r37 (revision C). Revision C's
synthesis takes the longest search and keeps the best of four draws
(``SYNTH_SEARCH=long`` and ``SYNTH_TRIES=4`` in its make), which brought
its starting utilization under the layout check's 65% after the register
port change of record r34 (record r35). The seventh level is the branch of
the AXI request gate, which stands behind the clock divider's gate, and
the branches of gates that the builder leaves small with a buffer behind
them. The tree passes the shape test of section Clock on three seeds, with
skew at the tree stage from 21.3 to 28.0 ps over those placements, against
20.3 ps on the build.

The spare flops keep their clocks on the tree. ``flow/revc.tcl`` can put
them behind one clock gate with its enable tied low (``spare_clocks
gated``), which saves 0.30 mW at the stream, but the timer then sees the
chain paths behind that gate unclocked in both modes, and a metal change
that uses a spare flop must move its clock to a leaf of the functional
tree.

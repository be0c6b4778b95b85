r06: worst paths and clock figures of revision A
================================================

The worst paths, the clock figures and the routing congestion of the
signed-off layout were reported without changing it. The layout is the build
of commit a65c10a that r05 signed off, read as its final database and the
flow's own extraction (``final.odb``, ``final.spef``). The checkout used for
the reports, bd72442, is later than a65c10a, but its flow scripts,
constraints, tool hooks and RTL are byte for byte those of a65c10a, as the
content stamps of the build confirm.

``flow/report_paths.tcl`` runs in the router once per mode and corner
(``REPORT_MODE`` func or shift, ``REPORT_CORNER`` slow, typical or fast). It
reads each mode's constraints as they stand, so ``scan_en`` is held at 0 in
func mode and at 1 in shift mode, as in sign-off. For each clock it writes
the five worst setup and hold paths in full with every stage's delay, the
same paths as JSON, and a stage table with the place of every cell in the
database. It also writes ``report_clock_skew`` and ``report_clock_latency``
for each corner. The results are in ``build/rcfe/reports/paths/``, named
``MODE_CORNER.setup.rpt``, ``.hold.rpt``, ``.setup.stages`` and so on.

Setup, func mode, slow corner
-----------------------------

All five worst ``clk`` paths start at ``u_context/slicer_level[0]``, a
setting that changes only at a context load, and end in the timing loop's
error registers. Start and ends lie at the east end in the south half, about
180 um from the west edge and 8 to 20 um from context macro 15.

======================================== ========= ====== ============ ============
endpoint                                 slack ps  cells  in cells ps  in wires ps
======================================== ========= ====== ============ ============
``u_timing_loop/frequency_error[3]``     +12.7     17     668.7        3.0
``u_timing_loop/phase_error[8]``         +12.9     17     670.8        2.6
``u_timing_loop/phase_error[5]``         +13.7     18     667.0        3.0
``u_timing_loop/frequency_error[7]``     +15.0     16     664.7        3.2
``u_timing_loop/phase_error[13]``        +16.5     18     667.6        3.0
======================================== ========= ====== ============ ============

The cell time includes 72 to 75 ps of clock to output. These paths are limited
by logic depth. The slicer compares both samples of the reader-sum register
against the level, the decisions select the Mueller and Müller terms, and the
sum goes through the ``kp`` or ``ki`` shift into the register. That is 16 to
18 gates of 10 to 50 ps each, with no wire longer than 5 um. The clock costs
15.6 ps more. The start hangs on ``clkbuf_leaf_149_clk`` and the end on
``clkbuf_leaf_158_clk``, both below ``clkbuf_leaf_8_clk``, and after 31.6 ps
of CRPR the launch is still 15.6 ps later than the capture:

.. code-block:: text

     17   10.9   33.0   68.9  293.8 ^ clkbuf_leaf_149_clk/Y (BUFx8_ASAP7_75t_R)
                 33.1    1.1  295.0 ^ u_context/slicer_level[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
     20   10.3   31.1   57.7  987.4 ^ clkbuf_leaf_158_clk/Y (BUFx8_ASAP7_75t_R)
                        31.6  997.8   clock reconvergence pessimism
                             966.7   data arrival time
                              12.7   slack (MET)

The five worst ``axi_clk`` paths run from the capture unit's read data, at the
west end 5 um from capture macro 2, into ``u_regs/read_data`` in the centre,
16 to 19 um from context macro 1 or 7. They are ``clk`` to ``axi_clk``
crossings with one ``clk`` period. A long wire across the die limits them.
On ``cap_rdata[12]`` a 46 um and a 92 um net take 48 ps of wire delay.
The inverter and the buffer that drive them take 80 and 91 ps at slews of
138 and 143 ps, and the gate at the far end takes 103 ps.

============================================ ======== ===== ======== ========
path                                         slack ps cells wires ps longest
============================================ ======== ===== ======== ========
``cap_rdata[12]`` to ``read_data[12]``       +158.5   5     48.1     92 um
``cap_rdata[15]`` to ``read_data[15]``       +164.4   5     18.4     58 um
``cap_rdata[8]`` to ``read_data[8]``         +187.4   5     51.7     93 um
``cap_rdata[29]`` to ``read_data[29]``       +190.4   5     17.5     71 um
``cap_ack`` to ``read_data[16]``             +194.1   10    6.9      11 um
============================================ ======== ===== ======== ========

No macro's clock to output is among the worst paths at the slow corner.

Hold, func mode, fast corner
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 9 25 26

   * - path
     - slack ps
     - place
     - limit
   * - ``u_fir_1/group_odd[2][5]`` to ``g_pair[5].odd_sum_held[3]/SI``
     - +7.5
     - centre, south, 15 um from context 9
     - chain stitch with no cell (30 ps clock to output), capture clock
       23.2 ps later, CRPR 14.8 ps
   * - ``u_fir_0/group_odd[2][13]`` to ``g_tap[10].u_tap/triple[5]/SI``
     - +8.1
     - centre, north, 10 um from context 4
     - chain stitch with one hold buffer (14 ps), capture clock 24.1 ps
       later, CRPR 7.2 ps
   * - ``axi_wdata[20]`` to ``u_axi/request_wdata[20]``
     - +8.7
     - pin at x 106 um on the north edge, register at the east end beside
       context 0
     - 0 ps minimum input delay against a reference register whose clock
       arrives 24.5 ps before the capture clock, no CRPR
   * - ``axi_wdata[5]`` to ``u_axi/request_wdata[5]``
     - +8.9
     - the same
     - the same
   * - ``axi_wdata[24]`` to ``u_axi/request_wdata[24]``
     - +9.2
     - the same
     - the same

The ``clk`` hold paths are scan stitches inside the reader bands, where a
flop's QN drives the next flop's SI directly. The clock tree's skew between
neighbouring leaf buffers sets their slack, since no logic sits between the
flops. The repair on global-route wires padded every end to 10 ps (worst hold
+10.1 ps at that stage), and extraction then took the first path to +7.5 ps.
Sign-off finds the first four ``clk`` paths in the same order. The AXI
input paths have about 40 ps of cells and wires and no hold buffer.

Shift mode
----------

=========== ============ ============ =========================================================
check       corner       slack ps     path
=========== ============ ============ =========================================================
setup       slow         +6,588.7     ``u_context/read_enable[0]`` to ``scan_out[11]``
hold        fast         +7.5         ``u_fir_1/group_odd[2][5]`` to ``g_pair[5].odd_sum_held[3]/SI``
=========== ============ ============ =========================================================

Setup is worst at the slow corner (+6,707.3 ps typical, +6,780.3 ps fast).
The start is the last flop of chain 11 at the north edge beside context macro
0, and its output crosses the die to the south pin through two inverters and
the port buffer, about 100 um of wire. The 3 ns output budget limits it. Hold
is worst at the fast corner (+12.1 ps typical, +19.9 ps slow). It is the same
stitch as in func mode, because the SI hold check is timed in both modes.

Clocks
------

Latency is the earliest early and the latest late arrival at a register clock
pin, with the 5% derates and no CRPR. Setup and hold skew are those of
``report_clock_skew``, with uncertainty and CRPR.

======= ========= =============== ========= ========== ==========
corner  clock     latency ps      spread ps setup skew hold skew
======= ========= =============== ========= ========== ==========
slow    clk       238.6 to 312.3  73.7      121.1      -65.9
slow    axi_clk   256.5 to 308.3  51.8      36.3       -22.2
typical clk       165.5 to 223.9  58.5      93.6       -51.9
typical axi_clk   180.9 to 218.2  37.3      33.4       -18.1
fast    clk       124.7 to 176.3  51.6      78.5       -47.9
fast    axi_clk   139.5 to 169.1  29.6      32.0       -16.3
======= ========= =============== ========= ========== ==========

About 27 ps of the slow ``clk`` spread is the derates alone. The ``clk``
setup skew comes from the clock-gating checks. Its target is the clock pin of
a tap group's gate (``u_fir_0/g_group[2].u_tap_gate/u_icg/CLK``), which sits
one level up in the tree, so it is not a skew between two registers. The
slow and fast figures equal those of the final stage's own clock reports.
The 27.8 ps skew and 284 ps latency of r05 are sign-off's own measures, and
284 ps is its mean arrival of ``axi_clk`` at the slow corner, which lies
within the range above.

Congestion
----------

The route log counts 56 gcell edges over their capacity less the 25%
adjustment after the first global route, and 20 after the repair on
global-route wires and the incremental route, every one with free tracks
left. The detailed router then finished with no violation.

The congestion report lists 18 gcells (0.57 um) with 20 tracks over, all of
them horizontal edges in the middle band between the north and south macro
rows, 43.3 to 54.7 um from the south edge, around the clock entry height of
48.6 um.

=============== ======= ============ =====================================================
x um            gcells  tracks over  near
=============== ======= ============ =====================================================
84.9 to 86.1    5       6            between contexts 3 (north) and 9 (south), 4 um from
                                     the clock trunk buffer ``clkbuf_1_0__f_clk``
112.3 to 112.9  3       3            the channel between contexts 2 and 1 (north) and 8 and
                                     7 (south)
117.4 to 118.6  4       4            in line with the pin keep-outs of contexts 1 and 7
123.1 to 123.7  6       7            between contexts 1 (north) and 7 (south)
=============== ======= ============ =====================================================

The report gives the router's two-dimensional grid and names no layer, so
its capacity counts the horizontal layers M2, M4 and M6 together. The
detailed wires of the final layout show which layer is full. Across 13 of the
18 edges M6 carries 7 to 9 wires on its 9 tracks, while M4 carries 5 to 9 of
about 12 and M2 2 to 10 of about 16. One edge lies on an M6
strap pair and carries no M6 wire. The nets through these edges include the
PHY code outputs (``phy_gain_rd0``, ``phy_gain_rd1``, ``phy_offset_rd1``,
``phy_phase_code``), which run from their registers at the east end to the
west pins, and clock nets of the trunk and the leaves.

Against sign-off
----------------

====================================== ================ ==============
figure                                 this record      r05 sign-off
====================================== ================ ==============
setup, func, slow, worst               +12.7 ps         +17.5 ps
``frequency_error[3]``                 +12.7 ps         +18.0 ps
``phase_error[8]``                     +12.9 ps         +17.5 ps
``axi_clk`` setup, ``cap_rdata[12]``   +158.5 ps        +195.6 ps
hold, func, fast, worst                +7.5 ps          +7.3 ps
``axi_clk`` hold, fast, worst          +8.7 ps          +13.1 ps
``axi_wdata[20]`` hold, fast           +8.7 ps          +29.7 ps
shift setup, ``scan_out[11]``, slow    +6,588.7 ps      +6,618.9 ps
====================================== ================ ==============

The same five ``clk`` paths are the worst in both, in a different order.
Sign-off extracts its own parasitics from the DEF, with its own via
resistances on every cut layer. On ``frequency_error[3]`` its data path is
6.1 ps faster and its capture clock 2.6 ps later, against a launch clock
3.3 ps later, 0.3 ps more CRPR and 0.4 ps more setup time, so 5.3 ps more
slack. The wire values differ most on long
nets. On ``cap_rdata[12]`` sign-off sees 98 ps of slew where this extraction
gives 138 to 143 ps, and the path gains 25 ps of data time and 12 ps of setup
time. Hold differs by 0.2 ps on the same path. Both of its clocks are 2.0 ps
later in sign-off, which cancels.

The port paths also differ in how their reference is timed. The constraints
time each port against the clock of a register near the mean arrival. The
router and sign-off pick different registers (``u_axi/request_wdata[0]`` and
``u_regs/sam_pattern[2]`` for the AXI inputs), but their clocks arrive within
1 ps of each other. The treatment differs. On ``scan_out[11]`` the router
takes the reference's early arrival, 251.5 ps, and gives 30.2 ps of CRPR
back, while sign-off takes 300.1 ps with no CRPR. That is 18.4 ps of the
30.2 ps, and sign-off's faster data path is the other 11.8 ps. On the AXI
inputs the router gives no CRPR between the reference clock and the capture
clock, although both pass the divider's gate, whose output differs by 19.4 ps
between early and late. That is most of the 21 ps that sign-off finds in
addition on ``axi_wdata[20]``, so its worst ``axi_clk`` hold is a register
path. Every figure here meets with margin, and none of this changes the
sign-off verdict.

What was not checked
--------------------

The layer of the congested edges is inferred from the final routes, since the
global router's report names none. Path-based analysis is not available in
the router, so every slack here is graph-based. The macros
have typical timing views only, and every path through them rests on an
estimate. The region of each cell comes from the stage tables, which give
the cell's centre, and a third of the die width is taken as west, centre or
east.

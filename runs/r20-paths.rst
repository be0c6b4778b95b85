r20: worst paths of both revisions with one leaf cell
=====================================================

The layout of :doc:`r19-tree-leaves` differs from run r16's only in the
clock tree's leaf cells (RVT ``BUFx8`` for every leaf instead of a choice of
``BUFx4``, ``BUFx8`` and ``BUFx12``) and in what the placement, the repairs,
the recovery and the router then did differently on it. This record
compares the worst path of every group with run r16's layouts, for both
revisions, and gives the cause of every move of more than about 3 ps.

The new figures come from the release build of run r21, whose revision A
has the same final DEF and netlist (SHA-256) as the r19 build; revision B
is run r21's. The r16 figures of revision A come from its layout rebuilt
on this machine from commit 28acea1, whose flow is that of r16; its path
reports give every group's worst slack exactly as :doc:`r17-paths` read on
r16's layout. Those of revision B come from :doc:`r17-paths`.
``flow/report_paths.tcl`` ran once per mode and corner on each layout
(``make paths``; for revision B the same script with the build folder
pointed at its final database and SPEF). Where a group's worst path in one
layout is not the worst in the other, both paths were timed in both layouts
by a short session of the router that reads the layout in the same order
and writes the same stage list for a given start and end.

Worst slack of every group
--------------------------

Figures are in ps, from the path reports of each layout.

=============================== ========= ========= ======= ========= ========= ======= =================================
group                           A r16     A r21     A diff  B r16     B r21     B diff  cause
=============================== ========= ========= ======= ========= ========= ======= =================================
func slow setup ``clk``         -0.6      +7.8      +8.4    -0.7      +7.6      +8.3    cells of the old worst, new CRPR
func slow setup ``axi_clk``     +159.1    +148.3    -10.8   +111.8    +124.0    +12.2   recovery and repair, change in B
func typical setup ``clk``      +142.7    +135.4    -7.3    +142.7    +135.3    -7.4    launching register's leaf
func typical setup ``axi_clk``  +333.0    +335.0    +2.0    +318.3    +321.2    +2.9
func fast setup ``clk``         +187.6    +180.7    -6.9    +187.6    +180.6    -7.0    launching register's leaf
func fast setup ``axi_clk``     +416.3    +429.5    +13.2   +416.5    +420.9    +4.4    clock and wire, change in B
func slow hold ``clk``          +26.2     +30.6     +4.4    +26.2     +30.6     +4.4    hold buffer, larger start flop
func slow hold ``axi_clk``      +40.3     +41.6     +1.3    +39.7     +41.6     +1.9
func typical hold ``clk``       +20.1     +20.7     +0.6    +20.1     +20.7     +0.6
func typical hold ``axi_clk``   +23.3     +24.1     +0.8    +23.3     +24.1     +0.8
func fast hold ``clk``          +14.3     +10.8     -3.5    +14.3     +10.8     -3.5    scan input, capture clock
func fast hold ``axi_clk``      +11.9     +12.4     +0.5    +11.8     +12.4     +0.6
shift slow setup ``clk``        +6,596.4  +6,634.7  +38.3   +6,596.2  +6,634.7  +38.5   clock and cells to ``scan_out``
shift typical setup ``clk``     +6,744.2  +6,750.3  +6.1    +6,744.0  +6,750.3  +6.3    as above
shift fast setup ``clk``        +6,803.4  +6,818.0  +14.6   +6,803.3  +6,818.0  +14.7   as above
shift slow hold ``clk``         +26.2     +30.6     +4.4    +26.2     +30.6     +4.4    as func mode
shift typical hold ``clk``      +20.1     +20.7     +0.6    +20.1     +20.7     +0.6
shift fast hold ``clk``         +9.6      +13.0     +3.4    +9.6      +13.0     +3.4    new endpoint, faster start flop
=============================== ========= ========= ======= ========= ========= ======= =================================

Every group meets its limit in both revisions, in the router's path report
too: the worst ``clk`` setup path at the slow corner, which missed by 0.6 ps
in r16's revision A and 0.7 ps in its revision B under the router's model of
simultaneous input switching, now has +7.8 and +7.6 ps. The flow's own
timing gives +20.3 ps and sign-off +29.0 ps (runs r19 and r21).

In the tables, "clock" is the launch arrival less the capture (or
reference) arrival, and "CRPR" the common-path credit, as in
:doc:`r17-paths`. "Cells" includes the start's clock to output.

Setup, func mode, slow corner, ``clk``
--------------------------------------

====================================================== ======= ======= ===== ======= ======= =======
path, layout                                           clock   CRPR    cells wires   slack
====================================================== ======= ======= ===== ======= ======= =======
``u_lms_0/lms_delta[17]`` to ``word[17]``, r16         40.8    12.3    672.3 5.5     -0.6
the same, r21                                          38.4    10.7    653.6 5.9     +17.6
``u_context/lms_mu[0]`` to ``word[17]``, r16           19.6    22.3    668.9 18.5    +21.1
the same, r21                                          25.6    10.7    668.0 14.2    +7.8
====================================================== ======= ======= ===== ======= ======= =======

``word[17]`` is ``u_fir_0/g_tap[5].u_tap/word[17]``, the end of the LMS
update of tap 5 (:doc:`r17-paths`). The old worst path gained 18.7 ps in its
cells and 2.4 ps of clock. The new worst path ends at the same register
from another start: its cells and wires are within 4.3 ps of r16's, but its
launching register, ``u_context/lms_mu[0]``, and the capturing register now
share less of the tree, so the common-path credit fell from 22.3 to
10.7 ps, and the launch comes 6.0 ps later against the capture. The router's model of simultaneous switching still adds time
to the three carry cells at the end of both paths while ``scan_en`` is held
(47.6, 54.1 and 41.2 ps on the new worst path, against 41.7, 41.5 and
26.0 ps that r17 read on the old one with the model off).

Setup, func mode, ``axi_clk``
-----------------------------

================================================ ======= ======= ======= ======= =======
path, layout                                     clock   CRPR    cells   wires   slack
================================================ ======= ======= ======= ======= =======
``cap_ack`` to ``read_data[17]``, slow, r16      24.7    12.3    492.8   25.5    +159.1
the same, slow, r21                              19.3    22.0    509.1   12.7    +166.7
``cap_ack`` to ``read_data[14]``, slow, r16      23.8    12.3    503.9   11.0    +178.4
the same, slow, r21                              17.8    22.0    546.0   10.0    +148.3
``cap_rdata[15]`` to ``read_data[15]``, fast r16 26.0    6.6     213.2   60.5    +416.3
the same, fast, r21                              5.3     5.8     199.9   45.8    +464.9
``cap_rdata[12]`` to ``read_data[12]``, fast r16 28.1    6.6     189.7   51.7    +440.0
the same, fast, r21                              11.4    5.8     195.4   71.3    +429.5
================================================ ======= ======= ======= ======= =======

``cap_ack`` fans out through a tree of cells to most bits of
``read_data`` (:doc:`r17-paths`). On the new layout the repair on global
routes gave the AND3 ``_69499_`` of the path into ``read_data[14]`` the
``AND3x1`` LVT cell where r16 had ``AND3x2`` LVT, with a ``BUFx3``
(``rebuffer10533``, 58.8 ps) after it, and the recovery then moved the AND3
to RVT (its setup slack on global-route wires from +204.9 to +149.7 ps,
``recover_changes.tsv``). Together they cost 42.1 ps in the cells; the
recovery judges only its floor of +20 ps. The clock gave 6.0 ps and the
CRPR 9.7 ps back, because ``cap_ack`` and ``read_data`` now share more of
the tree.

At the fast corner the ``axi_clk`` branch at the ``read_data`` registers
arrives 6 to 8 ps later and the ``cap_rdata`` registers 11 to 13 ps
earlier than in r16, which gives these crossings 17 to 21 ps of clock.
The wires of the path from ``cap_rdata[12]`` took 19.6 ps more, so
``read_data[12]`` is now the worst at +429.5 ps, 13.2 ps above r16's worst.

Setup, func mode, typical and fast corners, ``clk``
---------------------------------------------------

================================== ======= ======= ======= ======= =======
path, corner, layout               launch  ref.    cells   wires   slack
================================== ======= ======= ======= ======= =======
``phy_gain_rd1[6]``, typical, r16  174.6   159.5   128.7   53.4    +159.9
``phy_gain_rd1[6]``, typical, r21  185.5   154.7   128.6   61.3    +135.4
``phy_gain_rd1[5]``, typical, r16  176.1   159.5   123.2   74.6    +142.7
``phy_gain_rd1[5]``, typical, r21  184.1   154.7   129.0   55.8    +141.8
``phy_gain_rd1[6]``, fast, r16     139.6   128.5   87.8    51.5    +204.7
``phy_gain_rd1[6]``, fast, r21     148.5   122.4   88.7    58.8    +180.7
================================== ======= ======= ======= ======= =======

These are the PHY gain outputs, from ``u_gain_loop_1`` at the east end to
pins on the west edge. "Launch" is the arrival at the launching register
and "ref." the reference register's, from which the output budget counts.
The launching registers ``phy_gain[5]`` and ``phy_gain[6]`` now arrive 8 to
11 ps later than in r16, and the reference register is
picked anew in each layout and arrives 4.8 ps (typical) and 6.1 ps (fast)
earlier, so the clock costs 15.7 and 15.1 ps more. ``phy_gain_rd1[6]``'s
port wire also took 7.9 ps more, while ``phy_gain_rd1[5]``'s gave 18.8 ps
back, so ``phy_gain_rd1[6]`` is the worst in both corners.

Hold
----

================================================= ======= ======= ======= =======
path, layout                                      clock   CRPR    start   slack
================================================= ======= ======= ======= =======
``g_tap[8].u_tap/word[18]`` to
``g_pair[4].odd_sum_held[13]/SI``, slow, r16      -25.2   23.6    50.5    +26.2
the same, slow, r21                               -34.1   23.4    98.4    +61.3
``group_even[1][3]`` to
``g_pair[6].even_carry_held[6]/SI``, slow, r16    -36.0   35.2    73.6    +58.5
the same, slow, r21                               -40.6   40.1    51.9    +30.6
the same, fast, r16 (shift mode)                  -20.5   19.7    39.2    +26.8
the same, fast, r21 (shift mode)                  -22.5   22.0    28.1    +13.0
================================================= ======= ======= ======= =======

Registers without a block name are in ``u_fir_1``, and "start" is the
data path, here the start's clock to output plus any hold buffer. At the
slow corner the capture register of r16's worst stitch now comes 34.1 ps
after its launch instead of 25.2 ps, and the hold repair put a hold buffer
on it, which gives it 47.9 ps more data delay. The new worst stitch starts
at ``u_fir_1/group_even[1][3]``, which the repair on global routes took
from ``SDFHx2`` to ``SDFHx4`` (SLVT in both), where r16 kept ``SDFHx2``:
its clock to output fell by 21.7 ps at the slow corner and 11.1 ps at the
fast corner. In shift mode at the fast corner it is now the worst hold path, at
+13.0 ps; r16's worst there, ``scan_in[4]`` to
``u_fir_1/select_even[15]/SI``, has +24.9 ps.

At the fast corner in func mode the worst ``clk`` hold path is now a chain
input, ``scan_in[15]`` to ``u_timing_loop/context_phase[22]/SI``, at
+10.8 ps (r16: +21.6 ps). The scan inputs count from the reference register
at the mean arrival; the input's arrival fell by 4.4 ps, the required time
at the capturing register rose by 4.7 ps, and the path has two hold buffers
in both layouts. r16's worst, the stitch ``u_fir_0/sample_odd[4]`` to
``sample_odd[5]/SI``, has +14.3 ps in both layouts.

Shift mode setup
----------------

The worst shift setup path ends at ``scan_out[11]`` from
``u_context/read_enable[0]`` in both layouts. At the slow corner its cells
took 25.5 ps less (345.5 to 320.0 ps) and its clock figure 11.9 ps less,
against a new reference register. At the typical corner the cells gave
15.3 ps and the clock took 10.5 ps, and at the fast corner the cells gave
9.6 ps, the clock 3.4 ps and the wires 2.4 ps. The 3 ns budget leaves over 6.6 ns of slack.

Revision B against revision A
-----------------------------

================================ ========= ========= =======
group                            A r21     B r21     diff
================================ ========= ========= =======
func slow setup ``axi_clk``      +148.3    +124.0    -24.3
func typical setup ``axi_clk``   +335.0    +321.2    -13.8
func fast setup ``axi_clk``      +429.5    +420.9    -8.6
================================ ========= ========= =======

Every other group of revision B is within 0.2 ps of revision A. The three
``axi_clk`` setup groups moved because B's worst path ends at
``read_data[7]``, the register that the change rewires, as in r16's
revision B. The change's AO22 (``spare_8_3_ao22x1_4``) follows the AO332
``_69596_``, and its NOR2 on ``cap_ack`` raises that register's clock to
output:

======================================== ======= ======= ======= =======
path into ``read_data[7]``               clock   cells   wires   slack
======================================== ======= ======= ======= =======
revision A, slow                         17.5    483.0   11.6    +197.0
revision B, slow                         17.3    555.3   12.0    +124.0
revision A, typical                      11.1    321.9   12.0    +369.3
revision B, typical                      11.0    369.6   12.5    +321.2
revision A, fast (from ``cap_rdata[7]``) 9.8     199.0   56.3    +449.2
revision B, fast                         9.7     226.9   56.7    +420.9
======================================== ======= ======= ======= =======

At the slow corner the AO22 takes 53.3 ps, ``_69596_`` 9.6 ps more with the
AO22 as its load, and ``cap_ack``'s clock to output 6.5 ps more (83.9 to
90.4 ps). Revision B's path into ``read_data[7]`` at the slow corner has
+124.0 ps against +111.8 ps in r16's revision B, with 4.4 ps less in its
cells; r16's revision B was not rebuilt for this record, so the rest of the
difference was not split.

What was not checked
--------------------

Why the router models simultaneous switching on the carry cells of the
``word[17]`` paths only while ``scan_en`` is held was not found; nothing
in the flow was changed for it. Only the endpoints named above were timed
across the layouts. Every slack is graph-based, from the flow's extraction.
The macros have typical timing views only, so every path through them is an
estimate.

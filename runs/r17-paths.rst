r17: worst paths of both revisions, release 1.1 against 1.2
===========================================================

Release 1.2 rebuilds revision A from the same synthesized netlist, outline,
macro places and pins as release 1.1, with three changes to the flow. The
clock tree is planned (gates at the middle of their sinks, an LVT root and
trunk, RVT leaves on clusters of up to 64 sinks, no skew bound, and a placer
that prices the registers' clock pins), a recovery stage after the repair on
global routes moves non-register cells to smaller drives and higher
threshold voltages, and the grid is sized to its drop budget (Floorplan,
clocking and power, sections Clock, Threshold-voltage and size recovery and
Power grid). Revision B is made again from the new revision A by the same
metal-only change. This record compares the worst paths of both revisions
in both releases and gives the cause of every move of more than about 3 ps.

The 1.1 figures come from the release 1.1 layouts (run r14) and the 1.2
figures from the release 1.2 layouts (run r16), each read as the final
database and the flow's own extraction. ``flow/report_paths.tcl`` ran once
per mode and corner on each of the four layouts (``make paths``). Where the
worst path of a group in one release is not among the five worst of the
other, its endpoint was timed in the other layout by a short session of the
router that reads the layout in the same order (database, the mode's
constraints as they stand, extraction) and runs ``report_checks -to
ENDPOINT -format full_clock_expanded``, once alone and once with ``-from``
the same start. On the 72 worst paths that these sessions share with the
path reports, they give the same slack.

What the new run changed
------------------------

======================================= ================= ========================
figure                                  1.1               1.2
======================================= ================= ========================
clock buffers                           531               346
delay at the ``clk`` port, slow corner  12.7 ps           5.1 ps
repair aim on global routes, setup      0 ps              +15 ps
repair aim on global routes, hold       10 ps             15 ps
repair on extracted wires after routing none              +10 ps setup, 8 ps hold
cells changed by the recovery           none              4,856
hold buffers in the final layout        2,387             3,428
final cells, SLVT, LVT, RVT             23.9, 20.3, 55.9% 8.9, 26.6, 64.5%
======================================= ================= ========================

The clocks arrive about 100 ps earlier at the slow corner, 65 to 72 ps at
the typical and 44 to 51 ps at the fast corner (see Clocks below). The
recovery took paths with spare slack down towards its floors of +20 ps of
setup and +8 ps of hold on global-route wires, which moved most setup
groups down. The higher hold aim and a tree that puts most scan neighbours
on one leaf moved every hold group up.

Revision B of 1.2 differs from revision A on 38 nets and adds 24, none of
them a port net (41 and 24 in 1.1).

Worst slack of every group
--------------------------

Figures are in ps, from the path reports of each layout.

=============================== ========= ========= ======= ========= ========= ======= ===================================
group                           A 1.1     A 1.2     A diff  B 1.1     B 1.2     B diff  cause
=============================== ========= ========= ======= ========= ========= ======= ===================================
func slow setup ``clk``         +26.2     -0.6      -26.8   +26.2     -0.7      -26.9   simultaneous switching, thresholds
func slow setup ``axi_clk``     +177.4    +159.1    -18.3   +158.5    +111.8    -46.7   recovery, metal-only change in B
func typical setup ``clk``      +153.3    +142.7    -10.6   +153.2    +142.7    -10.5   port wire, thresholds, clock
func typical setup ``axi_clk``  +356.4    +333.0    -23.4   +341.3    +318.3    -23.0   route on M2 and M4, change in B
func fast setup ``clk``         +194.2    +187.6    -6.6    +194.1    +187.6    -6.5    port wire, thresholds, clock
func fast setup ``axi_clk``     +448.7    +416.3    -32.4   +436.7    +416.5    -20.2   route on M2 and M4
func slow hold ``clk``          +17.6     +26.2     +8.6    +17.6     +26.2     +8.6    scan neighbours on one leaf
func slow hold ``axi_clk``      +27.9     +40.3     +12.4   +28.0     +39.7     +11.7   ``axi_clk`` branch
func typical hold ``clk``       +12.7     +20.1     +7.4    +12.7     +20.1     +7.4    scan neighbours on one leaf
func typical hold ``axi_clk``   +17.2     +23.3     +6.1    +17.2     +23.3     +6.1    reference clock, hold buffers
func fast hold ``clk``          +9.2      +14.3     +5.1    +9.3      +14.3     +5.0    hold aim
func fast hold ``axi_clk``      +7.9      +11.9     +4.0    +8.0      +11.8     +3.8    reference clock, hold aim
shift slow setup ``clk``        +6,577.0  +6,596.4  +19.4   +6,576.7  +6,596.2  +19.5   clock and reference
shift typical setup ``clk``     +6,722.5  +6,744.2  +21.7   +6,722.3  +6,744.0  +21.7   clock and reference
shift fast setup ``clk``        +6,802.6  +6,803.4  +0.8    +6,802.5  +6,803.3  +0.8
shift slow hold ``clk``         +17.6     +26.2     +8.6    +17.6     +26.2     +8.6    as func mode
shift typical hold ``clk``      +12.7     +20.1     +7.4    +12.7     +20.1     +7.4    as func mode
shift fast hold ``clk``         +9.2      +9.6      +0.4    +9.3      +9.6      +0.3    new endpoint, see Shift mode
=============================== ========= ========= ======= ========= ========= ======= ===================================

Every group but one meets its limit. The exception is the worst ``clk``
setup path at the slow corner of 1.2, which misses by 0.6 ps in revision A
and 0.7 ps in revision B only in the router's model of simultaneous input
switching. Without that model the path has +39.0 ps (next section). The
flow's own timing gives +18.3 ps for this group and sign-off gives
+27.2 ps (run r16).

In the tables below, "clock" is the launch arrival less the capture (or
reference) arrival, with the CRPR credited to the slack, so a larger figure
costs setup slack and gives hold slack. "Cells" includes the start's clock
to output, and "setup" and "hold" are the library times of the end.

Setup, func mode, slow corner, ``clk``
--------------------------------------

Both revisions have the same paths here.

================================================================== ========= ========= =======
path                                                               1.1       1.2       diff
================================================================== ========= ========= =======
``u_lms_0/lms_delta[17]`` to ``u_fir_0/g_tap[5].u_tap/word[17]``   +74.3     -0.6      -74.9
``u_fir_1/g_tap[10].u_tap/triple[11]`` to
``u_fir_1/g_pair[5].even_sum_held[12]``                            +113.7    +18.3     -95.4
``u_servo/mark_even`` to ``u_servo/u_gray/sum[8]``                 +26.2     +34.0     +7.8
================================================================== ========= ========= =======

======================================== ======= ======= ======= ======= =======
path, release                            clock   cells   wires   setup   slack
======================================== ======= ======= ======= ======= =======
``word[17]``, 1.1                        23.8    598.2   8.0     14.3    +74.3
``word[17]``, 1.2                        28.5    672.4   5.4     12.7    -0.6
``even_sum_held[12]``, 1.1               37.4    523.7   3.6     40.1    +113.7
``even_sum_held[12]``, 1.2               37.7    621.7   2.8     38.0    +18.3
``sum[8]``, 1.1                          10.2    644.1   5.4     32.7    +26.2
``sum[8]``, 1.2                          9.1     636.4   4.4     34.6    +34.0
======================================== ======= ======= ======= ======= =======

The path into ``word[17]`` is the LMS update of tap 5, and it ends in a
carry chain of two full adders and a majority gate. The router's timer
models inputs of a cell that switch at the same time, and while
``scan_en`` is held low, as the mode's constraints hold it, it adds 8.9,
13.3 and 15.0 ps to these three cells. Timed with that model off, the path
has +39.0 ps. With ``scan_en`` left free, as the flow times it, the router
gives +37.3 ps, and OpenSTA gives +39.1 ps on the same netlist, extraction
and constraints with ``scan_en`` held or free.

.. code-block:: text

   simultaneous switching modelled (the path report)
        2    2.1   84.8   50.6  761.1 ^ _52306_/CON (FAx1_ASAP7_75t_L)
        1    1.5   20.9   54.8  815.9 ^ _52315_/Y (MAJx2_ASAP7_75t_L)
        1    1.5   66.7   41.0  856.9 v _52316_/CON (FAx1_ASAP7_75t_L)
                                 -0.6   slack (VIOLATED)
   not modelled
        2    2.1   81.6   41.7  752.0 ^ _52306_/CON (FAx1_ASAP7_75t_L)
        1    1.5   20.0   41.5  793.6 ^ _52315_/Y (MAJx2_ASAP7_75t_L)
        1    1.5   64.1   26.0  819.5 v _52316_/CON (FAx1_ASAP7_75t_L)
                                 39.0   slack (MET)

Because the repair and the recovery time with ``scan_en`` free, neither saw
the miss. The recovery moved two NOR2 and an AO332 of this path from SLVT
to LVT and an AND4 from x2 to x1, which took its slack from +64.4 to
+26.7 ps on global-route wires. The rest of the 74.9 ps lies in the other
cells and the clock. In 1.1 every cell of the path was SLVT, and in 1.2
eleven of its 16 are LVT. The launch and capture branches now part after
the first branch buffer, so the CRPR fell from 24.4 to 12.3 ps and the
clock costs 4.7 ps more.

The same model moves other groups by up to 12.5 ps in both releases. For
example, ``axi_clk`` setup at the slow corner has +189.7 ps (1.1) and
+165.1 ps (1.2) without it, against +177.4 and +159.1 ps in the reports.
It decides a sign nowhere else.

Without the model, the worst path of the group in 1.2 is ``triple[11]`` to
``even_sum_held[12]`` in ``u_fir_1``, at +18.3 ps (+18.6 ps with the model
off). Its clock is the same as in 1.1 within 0.3 ps, and all of the loss is
in its cells. In 1.1 five of its cells were SLVT. In 1.2 none is, and the
recovery changed only the first inverter (``_55968_``, SLVT to LVT, from
+34.4 to +23.4 ps on global-route wires):

.. code-block:: text

   release 1.1
       12    7.9   86.7   45.6  475.2 ^ _55968_/Y (INVx1_ASAP7_75t_SL)
        6    4.2   38.3   20.0  497.3 v rebuffer1981/Y (INVx2_ASAP7_75t_SL)
        1    1.5   49.2   53.7  674.4 v _59331_/SN (FAx1_ASAP7_75t_SL)
   release 1.2
       11    6.5   72.2   53.3  406.5 v _55968_/Y (INVx1_ASAP7_75t_L)
        1    1.6   60.5   69.4  616.7 v _59331_/SN (FAx1_ASAP7_75t_L)

The old worst path, ``mark_even`` to ``sum[8]``, gained 7.8 ps from
7.7 ps less cell delay.

Setup, func mode, typical and fast corners, ``clk``
---------------------------------------------------

These are the PHY code outputs, from registers at the east end to pins on
the west edge.

============================================ ========= ========= =======
path                                         1.1       1.2       diff
============================================ ========= ========= =======
``phy_gain_rd1[5]``, typical                 +178.6    +142.7    -35.9
``phy_phase_code[1]``, typical               +153.3    +155.6    +2.3
``phy_gain_rd1[5]``, fast                    +220.3    +187.6    -32.7
``phy_phase_code[1]``, fast                  +194.2    +200.5    +6.3
============================================ ========= ========= =======

=================================== ======= ======= ========= =======
path, corner, release               clock   cells   port wire slack
=================================== ======= ======= ========= =======
``phy_gain_rd1[5]``, typical, 1.1   19.8    104.2   45.9      +178.6
``phy_gain_rd1[5]``, typical, 1.2   8.0     123.3   74.5      +142.7
``phy_phase_code[1]``, typical, 1.1 19.7    103.9   71.7      +153.3
``phy_phase_code[1]``, typical, 1.2 9.0     128.0   56.0      +155.6
``phy_gain_rd1[5]``, fast, 1.1      11.2    72.3    44.7      +220.3
``phy_gain_rd1[5]``, fast, 1.2      6.1     82.8    72.0      +187.6
=================================== ======= ======= ========= =======

Three things moved:

- The clock figure fell by 5 to 12 ps. The port budgets count from a
  reference register near the mean clock arrival, and with the earlier
  clock the derates on the launch and reference branches cost less. The
  reference is ``u_fir_0/g_tap[13].u_tap/staged_word[10]`` at the typical
  corner, 3.7 ps after the mean arrival, where 1.1's sat 0.2 ps before it.
- The cells are slower. Both launching registers are RVT instead of LVT
  (64.0 against 48.8 ps clock to output for ``phy_gain[5]`` at the typical
  corner), and the recovery moved the inverter after each from LVT to RVT.
- The port net of ``phy_gain_rd1[5]`` is 190.8 um long instead of
  172.4 um, with 160 um on M6 in both, and carries 27.7 fF of coupling
  capacitance instead of 13.4 fF and 3.18 kOhm instead of 2.30 kOhm. Its
  wire delay rose from 45.0 to 74.1 ps at the typical corner.
  ``phy_phase_code[1]`` went the other way, from 71.7 to 56.0 ps.

.. code-block:: text

   release 1.1
        1   34.3  101.6   35.7  356.4 ^ output177/Y (BUFx3_ASAP7_75t_L)
                 158.2   45.0  401.4 ^ phy_gain_rd1[5] (out)
   release 1.2
        1   48.5  140.8   40.3  299.8 ^ output177/Y (BUFx3_ASAP7_75t_L)
                 245.0   74.1  373.9 ^ phy_gain_rd1[5] (out)

Over all 38 PHY port nets the mean coupling capacitance moved only from
17.1 to 17.9 fF, so the wider M6 pitch in the cell band did not load the
port nets as a whole.

Setup, func mode, ``axi_clk``
-----------------------------

These are the ``clk`` to ``axi_clk`` crossings into ``u_regs/read_data``.

==================================================== ========= ========= =======
path                                                 1.1       1.2       diff
==================================================== ========= ========= =======
``u_capture/cap_ack`` to ``read_data[17]``, slow     +207.9    +159.1    -48.8
``u_capture/busy`` to ``read_data[5]``, slow         +177.4    +200.3    +22.9
``cap_rdata[15]`` to ``read_data[15]``, typical      +381.2    +333.0    -48.2
``cap_rdata[12]`` to ``read_data[12]``, typical      +356.4    +352.1    -4.3
``cap_rdata[15]`` to ``read_data[15]``, fast         +458.5    +416.3    -42.2
``cap_rdata[12]`` to ``read_data[12]``, fast         +448.7    +440.0    -8.7
==================================================== ========= ========= =======

==================================== ======= ======= ======= ======= =======
path, corner, release                clock   cells   wires   setup   slack
==================================== ======= ======= ======= ======= =======
``read_data[17]``, slow, 1.1         29.5    439.7   9.9     31.6    +207.9
``read_data[17]``, slow, 1.2         12.4    493.1   25.2    28.6    +159.1
``read_data[15]``, typical, 1.1      20.5    266.6   41.0    9.2     +381.2
``read_data[15]``, typical, 1.2      20.7    294.4   62.3    8.1     +333.0
``read_data[15]``, fast, 1.1         17.0    193.5   40.2    9.3     +458.5
``read_data[15]``, fast, 1.2         19.5    213.2   60.5    9.0     +416.3
==================================== ======= ======= ======= ======= =======

``cap_ack`` fans out through a tree of nine cells to most bits of
``read_data``. The tree's cells had 138 to 235 ps on global-route wires, and the
recovery changed five cells of the tree: two INVx2 to INVx1, the AND2
``_69495_`` and the OA211 ``_69527_`` from SLVT to RVT and the AO21
``_69526_`` from LVT to RVT. ``cap_ack`` also sits at x 113 um, 16 um west
of most of the logic that it drives, where 1.1 had it beside that logic.
The cells cost 53.4 ps and the wires 15.3 ps more, and the earlier clock
gives 17.1 ps back:

.. code-block:: text

   release 1.1
        5    3.4   28.4   24.7 1223.1 ^ _69495_/Y (AND2x2_ASAP7_75t_SL)
   release 1.2
        5    7.4   62.8   55.8 1136.8 ^ _69495_/Y (AND2x2_ASAP7_75t_R)
                  63.2    2.7 1139.5 ^ rebuffer2612/A (INVx1_ASAP7_75t_R)

``read_data[15]`` crosses the die from ``cap_rdata[15]`` at x 8 um. In 1.2
its BUFx3 drives a net of 106.8 um that runs 61.8 um on M2 and 26.7 um on M4
in short pieces along y 46 um, with 4.80 kOhm. In 1.1 a BUFx4 drove
129.5 um with 54.6 um on M5 and M6 and 3.41 kOhm, and both nets carry about
24 fF. The first inverter also stands 29 um north of the register instead of
beside it, so the register and the inverter drive 32 and 28 um of wire:

.. code-block:: text

   release 1.1
        1   24.5   57.2   54.5 1144.1 v rebuffer1292/Y (BUFx4_ASAP7_75t_R)
                 120.3   37.3 1181.3 v _69653_/C2 (AO332x1_ASAP7_75t_R)
   release 1.2
        1   24.7   70.7   46.1 1111.8 v rebuffer8311/Y (BUFx3_ASAP7_75t_R)
                 167.1   53.9 1165.7 v _69653_/C2 (AO332x1_ASAP7_75t_R)

Of the old worst paths, ``busy`` to ``read_data[5]`` gained 20.3 ps in its
cells, and ``read_data[12]`` lost 13.5 ps of wire at the typical corner and
took 11.1 ps back in setup time.

Hold
----

The scan chains are stitched by place after the first global placement, so
every chain has new neighbours in 1.2, and none of the worst stitches of one
release exists in the other.

========================================================================= =========== ======== ========
path                                                                      group       1.1      1.2
========================================================================= =========== ======== ========
``g_tap[12].u_tap/word[18]`` to ``group_odd_previous[2][15]/SI``, slow    ``clk``     +17.6    +97.9
``g_tap[8].u_tap/word[18]`` to ``g_pair[4].odd_sum_held[13]/SI``, slow    ``clk``     +70.2    +26.2
the first of these, typical                                               ``clk``     +12.7    +61.1
``g_tap[14].u_tap/word[11]`` to ``g_pair[7].odd_sum_held[6]/SI``, typical ``clk``     +28.5    +20.1
``group_odd[0][16]`` to ``u_lms_1/error_even[1]/SI``, fast                ``clk``     +9.2     +44.8
``u_fir_0/sample_odd[4]`` to ``sample_odd[5]/SI``, fast                   ``clk``     +19.9    +14.3
into ``u_axi/request_wdata[11]/SI``, slow                                 ``axi_clk`` +27.9    +57.4
into ``u_axi/request_wdata[14]/SI``, slow                                 ``axi_clk`` +55.4    +40.3
``axi_wdata[4]`` to ``request_wdata[4]``, typical                         ``axi_clk`` +17.2    +27.1
``axi_awaddr[5]`` to ``awaddr_q[5]``, typical                             ``axi_clk`` +29.3    +23.3
``axi_wdata[4]`` to ``request_wdata[4]``, fast                            ``axi_clk`` +7.9     +15.6
``axi_awaddr[5]`` to ``awaddr_q[5]``, fast                                ``axi_clk`` +14.7    +11.9
========================================================================= =========== ======== ========

Registers without a block name are in ``u_fir_1``. For a stitch, the figure
in the other release is the worst path into the same endpoint, which comes
from another chain neighbour there.

================================================ ======= ======= ======= =======
path, release                                    clock   data    hold    slack
================================================ ======= ======= ======= =======
worst ``clk`` stitch, slow, 1.1                  -22.7   56.7    8.4     +17.6
worst ``clk`` stitch, slow, 1.2                  -1.6    50.6    14.8    +26.2
worst ``clk`` stitch, typical, 1.1               -13.6   40.5    6.2     +12.7
worst ``clk`` stitch, typical, 1.2               +2.2    33.9    8.1     +20.1
worst ``axi_clk`` stitch, slow, 1.1              -34.5   86.5    16.1    +27.9
worst ``axi_clk`` stitch, slow, 1.2              -6.9    75.0    19.8    +40.3
``axi_wdata[4]``, fast, 1.1                      -24.3   48.0    7.8     +7.9
``axi_wdata[4]``, fast, 1.2                      -20.9   52.4    7.9     +15.6
``axi_awaddr[5]``, fast, 1.1                     -25.1   55.0    7.2     +14.7
``axi_awaddr[5]``, fast, 1.2                     -20.5   48.6    8.3     +11.9
================================================ ======= ======= ======= =======

At the slow and typical corners the worst hold paths are stitches with no
cell between the flops, so the clock decides them. In 1.1 the capture flop
of the worst stitch hung three buffers below the point where the two
branches part, and the launching flop two buffers and its tap gate below
it, so capture came 22.7 ps after launch at the slow corner. In 1.2 the
launching flop hangs behind ``u_fir_1/g_group[2].u_tap_gate`` with one leaf
and the capture flop on another leaf of the same buffer, and the two
arrive within 1.6 ps. The ``axi_clk`` stitches gained in the same way,
because the divider's gate now stands among its sinks and its branch
arrives 6.9 ps after the launching ``clk`` flop instead of 34.5 ps.

At the fast corner, where hold is repaired, the repair now pads hold to
15 ps on global routes instead of 10 ps. The five worst ``clk`` paths lie
between 14.3 and 14.5 ps, against 9.2 and 9.8 ps in 1.1, and the layout
holds 1,041 more hold buffers.

The AXI inputs count from the reference register at the mean arrival of
``axi_clk``. In 1.2 the ``u_axi`` registers arrive 20.9 ps after that
reference at the fast corner instead of 24.3 ps, which gives every AXI input
3 to 7 ps of hold. ``axi_wdata[4]``, which had no hold buffer, also gained
2.1 ps of wire and is no longer the worst. ``axi_awaddr[5]`` has two hold
buffers in both releases, but the second is now a BUFx3 (10.7 ps) instead
of a BUFx4 (16.0 ps), so it became the worst input at +11.9 ps.

Shift mode
----------

=================================================== ======= ======= ======= =========
path, corner, release                               clock   cells   wires   slack
=================================================== ======= ======= ======= =========
``write_enable[0]`` to ``scan_out[11]``, slow, 1.1  37.6    352.7   10.8    +6,577.0
``read_enable[0]`` to ``scan_out[11]``, slow, 1.2   22.3    345.5   13.7    +6,596.4
the same, typical, 1.1                              21.8    222.9   10.8    +6,722.5
the same, typical, 1.2                              0.7     219.4   13.7    +6,744.2
the same, fast, 1.1                                 14.9    149.6   10.9    +6,802.6
the same, fast, 1.2                                 12.6    148.3   13.7    +6,803.4
=================================================== ======= ======= ======= =========

The end is the last flop of chain 11 in ``u_context`` in both releases,
``write_enable[0]`` in 1.1 and ``read_enable[0]`` in 1.2, and revision B
differs from A by 0.3 ps at most. The data path differs by 4.3 ps at most.
The rest is the clock, as in 1.1, because the 3 ns output budget counts
from a reference register that is picked anew in every layout, mode and
corner:

======= ========================================== ============== ==============
corner  reference, 1.2                             offset, 1.1    offset, 1.2
======= ========================================== ============== ==============
slow    ``u_fir_0/g_pair[8].even_sum_held[0]``     -7.5 ps        -6.0 ps
typical ``u_fir_1/g_tap[14].u_tap/triple[0]``      +2.4 ps        +9.2 ps
fast    ``u_fir_1/g_pair[8].even_carry_held[4]``   -1.2 ps        -5.8 ps
======= ========================================== ============== ==============

The offset is the reference's arrival less the mean arrival of ``clk`` on
the extracted layout, midway between early and late. The clock figure fell
by 15.3 ps at the slow corner and 21.1 ps at the typical corner. The
reference gives 1.5 and 6.8 ps of this, and the rest comes from the earlier
clock, on whose unshared branches the derates cost less.

Hold in shift mode equals hold in func mode at the slow and typical
corners. At the fast corner the worst path is now a chain input,
``scan_in[4]`` to ``u_fir_1/select_even[15]/SI``, at +9.6 ps in shift mode
and +19.4 ps in func mode. The scan inputs are timed in both modes, but
against each mode's own reference register, and shift mode's arrives
5.8 ps before the mean at the fast corner where func mode's arrives 5.1 ps
after it. The flow repairs hold against the func mode reference, so the
scan inputs keep about 10 ps less hold in shift mode.

Revision B against revision A in 1.2
------------------------------------

================================ ========= ========= =======
group                            A 1.2     B 1.2     diff
================================ ========= ========= =======
func slow setup ``axi_clk``      +159.1    +111.8    -47.3
func typical setup ``axi_clk``   +333.0    +318.3    -14.7
func slow hold ``axi_clk``       +40.3     +39.7     -0.6
================================ ========= ========= =======

Every other group of revision B is within 0.2 ps of revision A. The two
``axi_clk`` setup groups moved because B's worst path is ``cap_ack`` to
``read_data[7]``, the register that the change rewires. The change's last
gate, the AO22 ``read_next``, takes ``spare_8_3_ao22x1_4`` beside the
register, and on this path it follows the AO332 ``_69596_``, which the
``cap_ack`` tree drives. The change's ``capture_done`` NOR2
(``spare_7_3_nor2x1_1``) also hangs on ``cap_ack`` itself, which raises its
clock to output from 81.0 to 87.5 ps and costs every ``cap_ack`` path of B
about 9 ps:

======================================== ======= ======= ======= ======= =======
path into ``read_data[7]``, slow         clock   cells   wires   setup   slack
======================================== ======= ======= ======= ======= =======
revision A, 1.2                          11.3    487.9   6.3     27.7    +185.2
revision B, 1.2                          10.9    559.7   7.0     29.0    +111.8
revision B, 1.1                          27.5    488.3   7.3     37.0    +158.5
======================================== ======= ======= ======= ======= =======

.. code-block:: text

   release 1.1, revision B
        2    3.4   30.9   84.9 1189.7 v u_capture/cap_ack$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
       23   15.3   59.5   37.1 1427.5 ^ rebuffer2894/Y (BUFx3_ASAP7_75t_SL)
        1    3.1   55.4   75.6 1599.5 ^ spare_8_4_ao22x1_4/Y (AO22x1_ASAP7_75t_R)
   release 1.2, revision B
        2    2.9   29.3   87.5 1067.1 v u_capture/cap_ack$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
       44   28.5  100.5   72.0 1401.0 ^ rebuffer2852/Y (BUFx5_ASAP7_75t_R)
        1    1.2   30.0   53.4 1546.2 ^ spare_8_3_ao22x1_4/Y (AO22x1_ASAP7_75t_R)

From the clock pin of ``cap_ack`` to the output of the fan-out buffer the
path takes 421.4 ps in B of 1.2 and 322.7 ps in B of 1.1. This is the tree
that the recovery slowed in revision A (see Setup, func mode, ``axi_clk``),
where it judged the slack without the change's gates. The spare beside the
register gives 22.2 ps and 8.0 ps of setup time back against 1.1, where it
stood 14 um north. At the fast corner B's path into ``read_data[7]`` has
+427.8 ps and is not B's worst, so B equals A there.

Clocks
------

Latency is the earliest early and the latest late arrival at a register or
macro clock pin, with the 5% derates and no CRPR, from
``report_clock_latency`` in func mode. Revision B's figures are A's within
0.8 ps.

======= ========= ================ ================ ========== ==========
corner  clock     1.1 ps           1.2 ps           spread 1.1 spread 1.2
======= ========= ================ ================ ========== ==========
slow    clk       300.9 to 365.9   196.3 to 266.1   65.0       69.8
slow    axi_clk   310.1 to 363.6   213.9 to 257.2   53.5       43.3
typical clk       215.9 to 262.0   143.8 to 197.0   46.1       53.2
typical axi_clk   218.5 to 257.2   155.0 to 187.0   38.7       32.0
fast    clk       165.0 to 203.3   113.6 to 159.5   38.3       45.9
fast    axi_clk   166.0 to 196.7   121.9 to 147.8   30.7       25.9
======= ========= ================ ================ ========== ==========

The spread of ``clk`` grew by 5 to 8 ps, and its latest sink at the slow
corner is now a capture macro behind its own gate
(``u_capture/g_buffer[3].u_ram/u_macro``). The root buffer stands 2.2 um
from the ``clk`` pin, so the port's driving cell takes 5.1 ps instead of
12.7 ps at the slow corner.

What was not checked
--------------------

Why the router models simultaneous switching on the three cells of the
``word[17]`` path only while ``scan_en`` is held low was not found.
Another held port (``scan_in[0]``) does not bring it on. The flow's repair,
recovery and reports all time with ``scan_en`` free and cannot see it.
Nothing in the flow was changed for this record.

Only the endpoints named above were timed across the layouts, and the other
paths of each top five were read from one release at a time. Every slack is
graph-based. The route of the ``read_data[15]`` crossing on M2 and M4 and
the neighbours of the ``phy_gain_rd1[5]`` port net were not looked into,
and neither were the congestion figures along y 46 um. The path script picks
the reference register of the port budgets when it reads the constraints,
before the extraction, as in 1.1. The sign-off command was not run for this
record. Its figures above are those of run r16. The macros have typical
timing views only, so every path through them is an estimate.

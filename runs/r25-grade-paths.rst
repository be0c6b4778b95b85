r25: worst paths of the 1.35 and 1.5 GHz grades side by side
=============================================================

``rcfe`` is built in two speed grades by the same flow stages. The 1.35 GHz
part is revision A laid out at 740.5 ps, and the 1.5 GHz grade ``rcfe-fast``
is revision B's function, synthesized from the patched sources and laid out
at 666.5 ps with every port budget scaled with the period. This record puts
the worst setup and hold path of every path group of the two final layouts
side by side, gives the cause of every difference of more than about 3 ps,
and counts the final cells of both grades by threshold voltage. No layout
was changed for it.

Layouts and method
------------------

======== ================ ========== ======================= ============================================
grade    build folder     function   grade file              final DEF, netlist, database, SPEF (SHA-256)
======== ================ ========== ======================= ============================================
1.35 GHz ``build/rcfe``   revision A ``grade_rcfe.sdc``      439e005047ad, 0504beb962b2, e639ccbfe61b,
                                                             1c7786dfdb8b
1.5 GHz  ``build/fast``   revision B ``grade_rcfe_fast.sdc`` 9aa0617e73e3, 78b223eb82a6, c480076265e0,
                                                             80041bd784e4
======== ================ ========== ======================= ============================================

The 1.35 GHz files have the SHA-256 that :doc:`r22-closure-plan` lists
for the release 1.2 build. The stage stamps of the two builds name the same
flow scripts, hooks and functional constraints, and differ only in the RTL
(``rtl/`` against ``build/revb/src/rtl/``) and in the grade's constraint
file.

The path tables come from the router's path reports of each layout
(``flow/report_paths.tcl``, one session per mode and corner, in
``build/rcfe/reports/paths/`` and ``build/fast/reports/paths/``). The script
was run again from an export of commit 20a16b8, in a scratch build folder
outside the checkout that held copies of both final databases and SPEF
files, with the grade set to ``rcfe`` and to ``rcfe_fast``. 117 of the 120 report files came out
byte for byte the same. The other three are the 1.35 GHz layout's shift-mode
clock latency reports, which in ``build/rcfe`` were written from a shift-mode
constraint file that differs from the commit's, and their latest macro clock
arrival differs by 0.1 ps. The tables use the commit's.

The path reports group paths by the capturing clock only, so every port
path falls into ``clk`` or ``axi_clk``. The port groups were timed by a
short session of the router that reads the layout in the same order as the
path script and adds two groups, ``inputs`` from every input but ``clk`` and
``outputs`` to every output, as :doc:`r22-closure-plan` does. The same
sessions timed each grade's worst path in the other layout, and the
1.35 GHz layout under the 1.5 GHz constraints, which splits every setup
difference into a part from the grade's numbers and a part from the new
layout. Every slack is graph-based, from the flow's extraction, with the
router's model of simultaneous input switching on.

Worst slack of every group
--------------------------

Figures are in ps. "A layout, 666.5" is the 1.35 GHz layout timed with the
1.5 GHz grade's constraints, and "diff" is the 1.5 GHz figure less the
1.35 GHz one.

============================== ======== =============== ======== ====== ============================================
group                          1.35 GHz A layout, 666.5 1.5 GHz  diff   cause
============================== ======== =============== ======== ====== ============================================
func slow setup ``clk``        +7.8     -66.2           +12.9    +5.1   period, SLVT logic, hold buffer on new worst
func typical setup ``clk``     +135.4   +98.4           +113.5   -21.9  budget, port nets routed and buffered anew
func fast setup ``clk``        +180.7   +143.7          +153.6   -27.1  as typical
func slow setup ``axi_clk``    +148.3   +74.3           +53.8    -94.5  period, RVT ``cap_ack`` x1, AO332 far east
func typical setup ``axi_clk`` +335.0   +261.0          +236.3   -98.7  period, main reset buffer tree
func fast setup ``axi_clk``    +429.5   +355.5          +321.4   -108.1 period, main reset buffer tree
func slow setup inputs         +191.4   +150.4          +127.9   -63.5  budget, later reference, larger input buffer
func typical setup inputs      +257.3   +216.3          +205.1   -52.2  as slow
func fast setup inputs         +291.6   +250.6          +240.0   -51.6  as slow
func slow setup outputs        +49.4    +12.4           +46.9    -2.5   budget, ``phy_gain_rd1[6]`` buffered
func typical setup outputs     +135.4   +98.4           +113.5   -21.9  as ``clk``
func fast setup outputs        +180.7   +143.7          +153.6   -27.1  as ``clk``
func slow hold ``clk``         +30.6    +30.6           +26.8    -3.8   new chain neighbours
func typical hold ``clk``      +20.7    +20.7           +19.6    -1.1
func fast hold ``clk``         +10.8    +10.8           +13.9    +3.1   scan inputs gained hold buffers
func slow hold ``axi_clk``     +41.6    +41.6           +40.7    -0.9
func typical hold ``axi_clk``  +24.2    +24.2           +21.8    -2.4
func fast hold ``axi_clk``     +12.4    +12.4           +13.8    +1.4
func slow hold inputs          +34.0    +34.0           +41.9    +7.9   scan inputs, AXI input leads
func typical hold inputs       +22.6    +22.6           +21.8    -0.8
func fast hold inputs          +10.8    +10.8           +13.8    +3.0   as ``clk``
func slow hold outputs         +101.5   +101.5          +95.7    -5.8   later reference register
func typical hold outputs      +63.2    +63.2           +61.3    -1.9
func fast hold outputs         +44.0    +44.0           +46.1    +2.1
shift slow setup ``clk``       +6,634.7 +6,634.7        +6,660.6 +25.9  another chain end, faster cells
shift typical setup ``clk``    +6,750.3 +6,750.3        +6,751.7 +1.4
shift fast setup ``clk``       +6,818.0 +6,818.0        +6,823.3 +5.3   another chain end, faster cells
shift slow setup inputs        +6,743.2 +6,743.2        +6,701.8 -41.4  hold buffers, later reference
shift typical setup inputs     +6,819.4 +6,819.4        +6,810.2 -9.2   hold buffers, later reference
shift fast setup inputs        +6,859.3 +6,859.3        +6,854.0 -5.3   hold buffers, later reference
shift slow setup outputs       +6,634.7 +6,634.7        +6,660.6 +25.9  as ``clk``
shift typical setup outputs    +6,750.3 +6,750.3        +6,751.7 +1.4
shift fast setup outputs       +6,818.0 +6,818.0        +6,823.3 +5.3   as ``clk``
shift slow hold ``clk``        +30.6    +30.6           +26.8    -3.8   as func mode
shift typical hold ``clk``     +20.7    +20.7           +19.6    -1.1
shift fast hold ``clk``        +13.0    +13.0           +13.9    +0.9
shift slow hold inputs         +33.1    +33.1           +50.6    +17.5  another chain input
shift typical hold inputs      +22.6    +22.6           +23.4    +0.8
shift fast hold inputs         +15.4    +15.4           +19.3    +3.9   another chain input
shift slow hold outputs        +111.7   +111.7          +99.5    -12.2  later reference register
shift typical hold outputs     +81.1    +81.1           +81.6    +0.5
shift fast hold outputs        +48.3    +48.3           +51.7    +3.4   another chain end
============================== ======== =============== ======== ====== ============================================

Every group meets its limit in both grades. The period takes 74.0 ps from
every setup path between registers, and from the ``clk`` to ``axi_clk``
crossings, which get one ``clk`` period in both grades. The port budgets
shrink with the period, so the inputs keep 41.0 ps less (369.5 ps of the
period against 410.5 ps) and the PHY outputs 37.0 ps less. Hold and shift
mode do not depend on the grade's numbers, so each difference there comes
from the layout alone. In ``clk`` setup at the slow corner the 1.5 GHz layout gains 79.1 ps,
more than the period takes, and on the AXI read paths it loses a further
20 to 34 ps.

In the tables below, "stages" counts the cells after the start, with the
hold buffers among them in parentheses, and "cells" includes the start's
clock to output. "Launch" and "capture" are the clock arrivals at the
launching and capturing register, early or late as the check takes them.
For an input, "launch" is the arrival at the port, which holds the
reference register's arrival and the input delay. For an output, "capture"
is the reference register's arrival, from which the output budget counts.
An end marked ``/SI`` is a scan stitch, and registers are named without the
synthesis suffix.

Setup, func mode
----------------

=========== ======= ===== ============================= =================================== ====== ===== ===== ====== ======= ======
group       corner  grade start                         end                                 stages cells wires launch capture slack
=========== ======= ===== ============================= =================================== ====== ===== ===== ====== ======= ======
``clk``     slow    1.35  ``u_context/lms_mu[0]``       ``u_fir_0/g_tap[5].u_tap/word[17]`` 16     668.0 14.2  233.8  208.2   +7.8
``clk``     slow    1.5   ``u_reader_sum/eq_odd[4]``    ``u_timing_loop/phase_error[16]``   18 (1) 598.2 5.1   253.2  213.9   +12.9
``clk``     typical 1.35  ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 2      128.6 61.3  185.5  154.7   +135.4
``clk``     typical 1.5   ``u_gain_loop_1/phy_gain[2]`` ``phy_gain_rd1[2]``                 2      107.1 71.3  189.3  162.5   +113.5
``clk``     fast    1.35  ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 2      88.7  58.8  148.5  122.4   +180.7
``clk``     fast    1.5   ``u_gain_loop_1/phy_gain[2]`` ``phy_gain_rd1[2]``                 2      75.5  68.4  151.3  127.4   +153.6
``axi_clk`` slow    1.35  ``u_capture/cap_ack``         ``u_regs/read_data[14]``            10     546.0 10.0  240.4  222.6   +148.3
``axi_clk`` slow    1.5   ``u_capture/cap_ack``         ``u_regs/read_data[4]``             8      538.2 9.0   248.9  216.0   +53.8
``axi_clk`` typical 1.35  ``u_capture/cap_rdata[8]``    ``u_regs/read_data[8]``             6      324.1 40.3  181.1  164.4   +335.0
``axi_clk`` typical 1.5   ``u_rst_sync/sync_q[1]``      ``u_regs/read_data[0]``             8      335.5 47.5  182.6  160.0   +236.3
``axi_clk`` fast    1.35  ``u_capture/cap_rdata[12]``   ``u_regs/read_data[12]``            4      195.4 71.3  141.4  130.0   +429.5
``axi_clk`` fast    1.5   ``u_rst_sync/sync_q[1]``      ``u_regs/read_data[0]``             8      251.0 48.4  144.9  126.7   +321.4
inputs      slow    1.35  ``clk_axi_phase``             ``u_clk_div/phase_q``               4 (3)  139.2 0.4   579.7  205.7   +191.4
inputs      slow    1.5   ``clk_axi_phase``             ``u_clk_div/phase_q``               4 (3)  152.3 0.4   557.7  211.0   +127.9
inputs      typical 1.35  ``fmt_read_gate``             ``u_context/read_gate``             5 (4)  85.6  0.5   513.8  155.9   +257.3
inputs      typical 1.5   ``clk_axi_phase``             ``u_clk_div/phase_q``               4 (3)  97.8  0.5   487.6  155.8   +205.1
inputs      fast    1.35  ``clk_axi_phase``             ``u_clk_div/phase_q``               4 (3)  59.7  0.4   475.2  123.1   +291.6
inputs      fast    1.5   ``clk_axi_phase``             ``u_clk_div/phase_q``               4 (3)  64.9  0.5   447.6  124.4   +240.0
outputs     slow    1.35  ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 2      204.7 62.9  251.4  209.2   +49.4
outputs     slow    1.5   ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 4      205.8 35.0  255.2  221.3   +46.9
outputs     typical 1.35  ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 2      128.6 61.3  185.5  154.7   +135.4
outputs     typical 1.5   ``u_gain_loop_1/phy_gain[2]`` ``phy_gain_rd1[2]``                 2      107.1 71.3  189.3  162.5   +113.5
outputs     fast    1.35  ``u_gain_loop_1/phy_gain[6]`` ``phy_gain_rd1[6]``                 2      88.7  58.8  148.5  122.4   +180.7
outputs     fast    1.5   ``u_gain_loop_1/phy_gain[2]`` ``phy_gain_rd1[2]``                 2      75.5  68.4  151.3  127.4   +153.6
=========== ======= ===== ============================= =================================== ====== ===== ===== ====== ======= ======

``clk`` at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ======= ======= ====== ======= =======
path, layout                                 clock   CRPR    cells  wires   slack
============================================ ======= ======= ====== ======= =======
``word[17]``, 1.35 GHz layout at 666.5 ps    25.6    10.7    668.0  14.2    -66.2
``word[17]``, 1.5 GHz layout                 22.7    16.2    559.5  9.1     +50.1
``phase_error[16]``, 1.35 GHz at 666.5 ps    42.7    24.3    616.0  4.9     -24.1
``phase_error[16]``, 1.5 GHz layout          39.3    26.1    598.2  5.1     +12.9
============================================ ======= ======= ====== ======= =======

"Clock" is the launch arrival less the capture arrival, as in
:doc:`r20-paths`. The 1.35 GHz grade's worst path, the LMS update of tap 5
from ``u_context/lms_mu[0]`` into ``u_fir_0/g_tap[5].u_tap/word[17]``, would
miss by 66.2 ps at 666.5 ps. In the 1.5 GHz layout it has +50.1 ps, because
its cells take 108.5 ps less. Twelve of its 17 cells are SLVT against 10,
and synthesis at the shorter period gave it other logic, which ends in one
``FAx1`` (41.0 ps) where the 1.35 GHz netlist ends in the ``FAx1``, ``MAJx2``
and ``FAx1`` that take 142.9 ps under the router's switching model.

The new worst path runs from the reader sum's ``u_reader_sum/eq_odd[4]`` to
the phase detector's ``u_timing_loop/phase_error[16]``. The 1.5 GHz layout
makes its logic 33.4 ps faster (16 of its 17 logic cells are SLVT, against 7
of 16) and its start register 21.9 ps faster, an ``SDFHx4`` instead of an
``SDFHx2``. It gives 37.5 ps of that back at the start, where the hold
repair put the RVT ``BUFx2`` ``hold13472`` right behind the register.
That buffer carries this path and the short path to
``u_servo/sample_odd[4]``, which has +26.2 ps of hold at the fast corner
with the buffer's 15.1 ps. The end takes a falling edge, with 15.2 ps of
setup time against 29.3 ps for the rising edge in the 1.35 GHz layout.

.. code-block:: text

   1.35 GHz layout
        5    5.0   42.3   70.6  321.2 v u_reader_sum/eq_odd[4]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       13   12.5   52.5   31.9  353.3 ^ _43337_/Y (INVx3_ASAP7_75t_SL)
   1.5 GHz layout
        3    2.0   19.1   48.7  301.9 v u_reader_sum/eq_odd[4]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        2    2.4   19.9   37.5  339.5 v hold13472/Y (BUFx2_ASAP7_75t_R)
       11    8.7   48.4   26.8  366.4 ^ _43677_/Y (INVx2_ASAP7_75t_SL)

Sign-off gives this path +24.8 ps, and its own worst at the slow corner is
``u_context/lms_mu[3]`` to ``u_fir_1/g_tap[7].u_tap/word[3]`` at +22.5 ps,
which the path report reads as +15.9 ps.

``axi_clk``
~~~~~~~~~~~

These are the ``clk`` to ``axi_clk`` crossings into ``u_regs/read_data``.
At the slow corner the 1.5 GHz layout's worst path is ``cap_ack`` to
``read_data[4]``, which has +140.8 ps in the 1.35 GHz layout at 666.5 ps
and +53.8 ps in its own. ``u_capture/cap_ack`` is an RVT ``SDFHx1`` that
drives six loads (119.2 ps), where the 1.35 GHz layout has an ``SDFHx4``
followed by an inverter (80.2 ps). The AO332 ``_70433_`` of bit 4's read mux
stands at x 149 um among its other inputs, which come from x 147 to 156 um,
and drives 32 um of wire back west to the next gate at x 118 um (132.8 ps).
The clock costs 13.4 ps more and the CRPR gives 11.9 ps less. The
1.35 GHz layout's worst, ``read_data[14]``, has +89.0 ps in the 1.5 GHz
layout.

At the typical and fast corners the worst path is the read-back of the main
reset, STATUS bit 0, from ``u_rst_sync/sync_q[1]`` into ``read_data[0]``. It
has +337.6 ps (typical) in the 1.35 GHz layout at 666.5 ps, where the read
mux takes the reset from the first buffer of the reset net at x 137 um. In
the 1.5 GHz layout the mux hangs on the fourth buffer of another tree, which
runs from the synchronizer at (108, 86) um through ``load_slew6292`` at x
139 um to ``rebuffer233`` and ``rebuffer236`` at x 172 um and back to the mux
at x 153 um. This costs 37.1 ps of wire and 51.5 ps in the cells. The time
column counts from the first ``clk`` edge, and the launch edge lies one
period later in both grades.

.. code-block:: text

   1.35 GHz layout
        2   11.9   50.2   59.4  979.6 v u_rst_sync/sync_q[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
       10   15.1   37.4   38.5 1024.7 v rebuffer231/Y (BUFx3_ASAP7_75t_L)
   1.5 GHz layout
        2    1.9   12.6   33.3  882.4 v u_rst_sync/sync_q[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        4   19.5   48.7   26.6  909.1 v rebuffer4348/Y (BUFx3_ASAP7_75t_L)
        9   20.5   51.3   42.9  968.7 v load_slew6292/Y (BUFx3_ASAP7_75t_L)
       17   22.0   30.1   34.8 1013.0 v rebuffer233/Y (BUFx6f_ASAP7_75t_L)
        9   28.2   53.0   30.3 1044.2 v rebuffer236/Y (BUFx4f_ASAP7_75t_L)

Ports
~~~~~

The worst outputs are the PHY gain codes of reader 1, from ``u_gain_loop_1``
at the east end to pins on the west edge, and they are also the ``clk``
group's worst paths at the typical and fast corners. In the 1.5 GHz layout
the repair cut the port net of ``phy_gain_rd1[6]`` with SLVT inverters at x
98 and x 2 um and a buffer at the pin, so its wires take 35.0 ps instead of
62.9 ps at the slow corner. ``phy_gain_rd1[2]`` became the worst at the
typical and fast corners. Its output buffer stands beside the register at x
176 um instead of at x 161 um, so the port net is longer and its wire takes
71.3 ps instead of 49.2 ps at the typical corner. The buffer is SLVT there
and gives 12.4 ps back, and the reference register arrives 7.8 ps later.

The worst input is ``clk_axi_phase`` into ``u_clk_div/phase_q``, behind three
hold buffers in both layouts. Beyond the 41.0 ps of its budget it loses
22.5 ps at the slow corner: the reference register arrives 10.6 ps later
(256.7 against 246.1 ps), the input buffer ``input99`` is a ``BUFx4``
(40.3 ps) instead of a ``BUFx2`` (29.2 ps), and the end's setup time is
3.5 ps higher, while the capture clock gives 5.3 ps back.

Hold, func mode
---------------

=========== ======= ===== ==================================== =========================================== ====== ===== ===== ====== ======= ======
group       corner  grade start                                end                                         stages cells wires launch capture slack
=========== ======= ===== ==================================== =========================================== ====== ===== ===== ====== ======= ======
``clk``     slow    1.35  ``u_fir_1/group_even[1][3]``         ``u_fir_1/g_pair[6].even_carry_held[6]/SI`` 0      51.9  0.5   202.4  243.0   +30.6
``clk``     slow    1.5   ``u_fir_1/g_tap[13].u_tap/word[16]`` ``u_fir_1/g_pair[6].odd_carry_held[14]/SI`` 0      48.8  0.2   225.2  246.4   +26.8
``clk``     typical 1.35  ``u_fir_0/g_tap[3].u_tap/word[12]``  ``u_fir_0/g_tap[3].u_tap/word[14]/SI``      0      39.7  0.1   158.4  185.1   +20.7
``clk``     typical 1.5   ``u_fir_1/g_tap[13].u_tap/word[16]`` ``u_fir_1/g_pair[6].odd_carry_held[14]/SI`` 0      34.8  0.2   163.1  177.8   +19.6
``clk``     fast    1.35  ``scan_in[15]``                      ``u_timing_loop/context_phase[22]/SI``      2 (2)  36.1  5.9   132.6  146.0   +10.8
``clk``     fast    1.5   ``u_fir_1/group_odd[1][12]``         ``u_context/bank_rdata[28]/SI``             0      29.4  0.2   123.6  142.9   +13.9
``axi_clk`` slow    1.35  ``u_regs/sam_pattern[13]``           ``u_regs/sam_window[1]/SI``                 0      67.3  0.2   221.8  261.2   +41.6
``axi_clk`` slow    1.5   ``u_axi/request_write``              ``u_axi/araddr_q[13]/SI``                   0      53.0  0.7   211.8  246.8   +40.7
``axi_clk`` typical 1.35  ``axi_araddr[13]``                   ``u_axi/araddr_q[13]``                      4 (2)  66.4  0.2   165.7  192.5   +24.2
``axi_clk`` typical 1.5   ``axi_awaddr[12]``                   ``u_axi/awaddr_q[12]``                      3 (1)  52.9  0.5   162.0  179.7   +21.8
``axi_clk`` fast    1.35  ``axi_araddr[13]``                   ``u_axi/araddr_q[13]``                      4 (2)  46.9  0.3   133.7  154.9   +12.4
``axi_clk`` fast    1.5   ``axi_awaddr[12]``                   ``u_axi/awaddr_q[12]``                      3 (1)  37.6  0.5   128.4  142.0   +13.8
inputs      slow    1.35  ``scan_in[2]``                       ``u_fir_1/group_even[4][2]/SI``             2 (2)  61.4  5.0   228.1  238.9   +34.0
inputs      slow    1.5   ``axi_awaddr[12]``                   ``u_axi/awaddr_q[12]``                      3 (1)  81.4  0.5   220.8  246.0   +41.9
inputs      typical 1.35  ``scan_in[2]``                       ``u_fir_1/group_even[4][2]/SI``             2 (2)  41.0  4.9   166.4  171.9   +22.6
inputs      typical 1.5   ``axi_awaddr[12]``                   ``u_axi/awaddr_q[12]``                      3 (1)  52.9  0.5   162.0  179.7   +21.8
inputs      fast    1.35  ``scan_in[15]``                      ``u_timing_loop/context_phase[22]/SI``      2 (2)  36.1  5.9   132.6  146.0   +10.8
inputs      fast    1.5   ``axi_awaddr[12]``                   ``u_axi/awaddr_q[12]``                      3 (1)  37.6  0.5   128.4  142.0   +13.8
outputs     slow    1.35  ``u_reader_sum/eq_sample_odd[8]``    ``eq_sample_odd[8]``                        2      134.7 0.6   209.6  246.1   +101.5
outputs     slow    1.5   ``u_servo/servo_valid``              ``servo_valid``                             2      133.7 0.5   216.0  256.7   +95.7
outputs     typical 1.35  ``u_reader_sum/eq_sample_odd[8]``    ``eq_sample_odd[8]``                        2      89.0  0.6   155.8  181.7   +63.2
outputs     typical 1.5   ``u_servo/servo_valid``              ``servo_valid``                             2      88.4  0.5   161.0  187.9   +61.3
outputs     fast    1.35  ``u_servo/servo_valid``              ``servo_valid``                             2      66.5  0.8   122.2  143.3   +44.0
outputs     fast    1.5   ``u_axi/axi_arready``                ``axi_arready``                             2      63.1  0.8   122.7  146.7   +46.1
=========== ======= ===== ==================================== =========================================== ====== ===== ===== ====== ======= ======

The scan chains are stitched by place after the first global placement,
so the stitches of one layout mostly do not exist in the other. At the slow
corner the worst stitch of the 1.35 GHz layout has 52.4 ps of data against
a clock difference of 0.5 ps once the CRPR is taken off. The 1.5 GHz worst
starts at an SLVT ``SDFHx1`` and has 49.0 ps against -2.1 ps, with a hold
time 3.0 ps longer at its end. In the 1.5 GHz layout the end
``even_carry_held[6]/SI`` follows ``u_context/write_enable[11]`` at
+77.4 ps, and in the 1.35 GHz layout the end ``odd_carry_held[14]/SI``
follows ``even_carry_held[14]`` at +102.7 ps.

At the fast corner the 1.35 GHz layout's worst hold path is the chain
input ``scan_in[15]`` behind two hold buffers. In the 1.5 GHz layout that
chain starts elsewhere, the worst chain input is ``scan_in[8]`` at +17.8 ps
behind four hold buffers, and a stitch leads at +13.9 ps, the path that
sign-off also gives as its worst (+13.7 ps). At the slow corner the worst
chain input has +44.6 ps (``scan_in[3]``), so the AXI input
``axi_awaddr[12]`` leads the ``inputs`` group with one hold buffer, where the
1.35 GHz layout has two and +53.9 ps.

The output hold requirement is the reference register's late arrival,
which is 10.6 ps later at the slow corner in the 1.5 GHz layout.
``servo_valid`` also takes 9.8 ps less in its cells and launches 14.0 ps
later, which leaves it 7.1 ps below its 1.35 GHz figure and 5.8 ps below
the 1.35 GHz worst.

Shift mode
----------

======= ======= ===== ============================== ========================================== ====== ===== ===== ======= ======= ========
group   corner  grade start                          end                                        stages cells wires launch  capture slack
======= ======= ===== ============================== ========================================== ====== ===== ===== ======= ======= ========
``clk`` slow    1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      320.0 11.2  231.0   208.3   +6,634.7
``clk`` slow    1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      296.0 8.1   257.1   227.4   +6,660.6
``clk`` typical 1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      204.1 11.3  174.5   154.7   +6,750.3
``clk`` typical 1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      191.5 8.1   189.0   155.2   +6,751.7
``clk`` fast    1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      138.7 11.3  142.8   127.0   +6,818.0
``clk`` fast    1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      130.5 8.2   150.4   128.9   +6,823.3
inputs  slow    1.35  ``scan_in[3]``                 ``u_fir_0/g_pair[6].even_sum_held[19]/SI`` 2      132.3 10.2  3,254.9 205.4   +6,743.2
inputs  slow    1.5   ``scan_in[15]``                ``u_offset_loop_1/context_offset[10]/SI``  4 (2)  190.4 7.8   3,272.0 216.5   +6,701.8
inputs  typical 1.35  ``scan_in[3]``                 ``u_fir_0/g_pair[6].even_sum_held[19]/SI`` 2      84.8  10.3  3,187.6 150.7   +6,819.4
inputs  typical 1.5   ``scan_in[15]``                ``u_offset_loop_1/context_offset[10]/SI``  4 (2)  122.5 7.9   3,184.2 162.4   +6,810.2
inputs  fast    1.35  ``scan_in[3]``                 ``u_fir_0/g_pair[6].even_sum_held[19]/SI`` 2      57.5  10.3  3,153.7 120.4   +6,859.3
inputs  fast    1.5   ``scan_in[15]``                ``u_offset_loop_1/context_offset[10]/SI``  4 (2)  83.2  8.0   3,153.0 131.1   +6,854.0
outputs slow    1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      320.0 11.2  231.0   208.3   +6,634.7
outputs slow    1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      296.0 8.1   257.1   227.4   +6,660.6
outputs typical 1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      204.1 11.3  174.5   154.7   +6,750.3
outputs typical 1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      191.5 8.1   189.0   155.2   +6,751.7
outputs fast    1.35  ``u_context/read_enable[0]``   ``scan_out[11]``                           3      138.7 11.3  142.8   127.0   +6,818.0
outputs fast    1.5   ``u_context/write_address[0]`` ``scan_out[10]``                           3      130.5 8.2   150.4   128.9   +6,823.3
======= ======= ===== ============================== ========================================== ====== ===== ===== ======= ======= ========

======= ======= ===== =========================================== ============================================= ====== ===== ===== ====== ======= ======
group   corner  grade start                                       end                                           stages cells wires launch capture slack
======= ======= ===== =========================================== ============================================= ====== ===== ===== ====== ======= ======
``clk`` slow    1.35  ``u_fir_1/group_even[1][3]``                ``u_fir_1/g_pair[6].even_carry_held[6]/SI``   0      51.9  0.5   202.4  243.0   +30.6
``clk`` slow    1.5   ``u_fir_1/g_tap[13].u_tap/word[16]``        ``u_fir_1/g_pair[6].odd_carry_held[14]/SI``   0      48.8  0.2   225.2  246.4   +26.8
``clk`` typical 1.35  ``u_fir_0/g_tap[3].u_tap/word[12]``         ``u_fir_0/g_tap[3].u_tap/word[14]/SI``        0      39.7  0.1   158.4  185.1   +20.7
``clk`` typical 1.5   ``u_fir_1/g_tap[13].u_tap/word[16]``        ``u_fir_1/g_pair[6].odd_carry_held[14]/SI``   0      34.8  0.2   163.1  177.8   +19.6
``clk`` fast    1.35  ``u_fir_1/group_even[1][3]``                ``u_fir_1/g_pair[6].even_carry_held[6]/SI``   0      28.1  0.5   117.6  140.1   +13.0
``clk`` fast    1.5   ``u_fir_1/group_odd[1][12]``                ``u_context/bank_rdata[28]/SI``               0      29.4  0.2   123.6  142.9   +13.9
inputs  slow    1.35  ``scan_in[2]``                              ``u_fir_1/group_even[4][2]/SI``               2 (2)  61.4  5.0   227.2  238.9   +33.1
inputs  slow    1.5   ``scan_in[3]``                              ``u_fir_0/g_tap[17].u_tap/staged_word[9]/SI`` 1 (1)  47.3  12.1  256.7  248.0   +50.6
inputs  typical 1.35  ``scan_in[2]``                              ``u_fir_1/group_even[4][2]/SI``               2 (2)  41.0  4.9   166.4  171.9   +22.6
inputs  typical 1.5   ``scan_in[3]``                              ``u_fir_0/g_tap[17].u_tap/staged_word[9]/SI`` 1 (1)  32.6  11.8  172.7  178.5   +23.4
inputs  fast    1.35  ``scan_in[15]``                             ``u_timing_loop/context_phase[22]/SI``        2 (2)  36.1  5.9   137.2  146.0   +15.4
inputs  fast    1.5   ``scan_in[8]``                              ``u_fir_1/g_tap[6].u_tap/staged_word[0]/SI``  4 (4)  45.6  0.3   131.3  142.6   +19.3
outputs slow    1.35  ``u_fir_0/g_tap[12].u_tap/word[16]``        ``scan_out[3]``                               1      132.1 11.5  211.4  245.9   +111.7
outputs slow    1.5   ``u_servo/u_burst/in_phase[9]``             ``scan_out[14]``                              1      135.4 3.9   222.1  264.0   +99.5
outputs typical 1.35  ``u_fir_1/g_tap[15].u_tap/staged_word[11]`` ``scan_out[0]``                               1      111.2 1.9   150.1  181.7   +81.1
outputs typical 1.5   ``u_servo/u_burst/in_phase[9]``             ``scan_out[14]``                              1      91.8  3.9   165.6  178.9   +81.6
outputs fast    1.35  ``u_fir_0/g_tap[12].u_tap/word[16]``        ``scan_out[3]``                               1      64.0  11.4  124.7  149.7   +48.3
outputs fast    1.5   ``u_servo/u_burst/in_phase[9]``             ``scan_out[14]``                              1      66.3  3.9   133.3  149.4   +51.7
======= ======= ===== =========================================== ============================================= ====== ===== ===== ====== ======= ======

The worst setup path of the ``clk`` group is also that of the outputs
group, from the last flop of a chain to its ``scan_out`` pin against the
3 ns budget. In the
1.5 GHz layout chain 11 ends at ``u_context/read_enable[12]`` with
+6,707.1 ps, and chain 10 at ``u_context/write_address[0]`` leads. Against
the 1.35 GHz worst at the slow corner its cells take 24.0 ps less, mostly
in the second inverter and the port buffer, its wire 3.1 ps less and its
CRPR 5.5 ps more, while its clock costs 7.0 ps more.

The worst chain input of the 1.5 GHz layout, ``scan_in[15]``, passes two
hold buffers (76.6 ps at the slow corner) after its two inverters, where the
1.35 GHz worst has none. The shift-mode reference register arrives 18.1 ps
later (264.0 against 245.9 ps), which delays every chain input, the capture
clock gives 11.1 ps back, and the sharp edge behind the hold buffer lowers
the setup time at ``SI`` from 42.8 to 22.5 ps. The same reference register
raises the output hold requirement by 18.1 ps, which costs the worst chain
end 12.2 ps at the slow corner. In input hold it works the other way, and
the slow corner's worst chain input (``scan_in[3]``, one hold buffer) has
17.5 ps more than the 1.35 GHz worst. The chain inputs and ends at the fast
corner move by 3.9 and 3.4 ps with other hold buffers, clocks and wires.
Every shift figure keeps over 6.6 ns of setup and at least 13.0 ps of
hold.

Revision B's function
---------------------

None of the worst paths of the 1.5 GHz layout passes through a register
that revision B adds or changes. At the slow corner they have these
slacks:

=========================================== ================================ ============
end                                         1.35 GHz layout at 666.5 ps      1.5 GHz
=========================================== ================================ ============
``u_timing_loop/update_en``                 +92.5                            +117.6
``u_regs/read_data[7]``                     +123.0                           +124.0
``u_regs/swap_overrun``                     none (revision B only)           +285.0
=========================================== ================================ ============

So the changed function sets no worst slack of any group. What it changed
elsewhere in synthesis and placement was not separated from the effect of
the shorter period.

Clocks
------

Latency is the earliest early and the latest late arrival at a register or
macro clock pin, with the 5% derates and no CRPR, from the path reports in
func mode. The tree figures come from ``make clock-report`` (no derates)
and sign-off.

======= =========== ================= ================= ========== ==========
corner  clock       1.35 GHz ps       1.5 GHz ps        spread     spread
                                                        1.35 GHz   1.5 GHz
======= =========== ================= ================= ========== ==========
slow    ``clk``     192.5 to 263.9    206.7 to 271.5    71.3       64.8
slow    ``axi_clk`` 220.0 to 261.9    211.3 to 256.1    41.9       44.7
typical ``clk``     139.6 to 198.2    149.0 to 200.7    58.7       51.8
typical ``axi_clk`` 162.0 to 193.7    155.2 to 186.8    31.7       31.7
fast    ``clk``     108.9 to 161.9    116.5 to 161.6    53.0       45.1
fast    ``axi_clk`` 129.9 to 156.0    122.7 to 148.5    26.0       25.8
======= =========== ================= ================= ========== ==========

=================================== ================== ==================
tree figure                         1.35 GHz           1.5 GHz
=================================== ================== ==================
clock buffers                       351                361
levels                              4 to 6             5 to 6
``clk`` mean arrival, SS (own)      233.8 ps           241.5 ps
skew at the registers, SS, FF (own) 31.6, 29.5 ps      27.1, 24.2 ps
clock skew, sign-off                30.2 ps (r21)      28.8 ps
=================================== ================== ==================

At the slow corner the 1.5 GHz tree reaches its registers 13.5 ps later at
the earliest and 7.7 ps later on the mean. The reference registers of the
port budgets, picked near the mean arrival in each layout, arrive 10.6 ps
later in func mode and 18.1 ps later in shift mode, which is the later
reference of the port groups.

Threshold voltages
------------------

``scripts/vt_share.py`` reads the ``COMPONENTS`` section of a final DEF, or
the instances of a flat netlist, leaves out the fill, decap and tap cells
(masters ``FILLER*``, ``DECAP*`` and ``TAPCELL*``, the tap cells including
the end caps) and the 20 macros, which carry no threshold tag, and counts
every other instance by the suffix of its master (``_SL``, ``_L``, ``_R``).
It stops with ``FAIL`` on a missing file, a line that it can't read, a
``COMPONENTS`` count that does not match the section, or a netlist of more
than one module. ``final.def`` and ``final.v`` give the same counts in both
builds.

=================================== ================== ==================
cells                               1.35 GHz           1.5 GHz
=================================== ================== ==================
SLVT                                3,650 (8.1%)       6,218 (13.6%)
LVT                                 11,914 (26.6%)     13,964 (30.5%)
RVT                                 29,255 (65.3%)     25,661 (56.0%)
standard cells                      44,819             45,843
SLVT of the scan flops (``SDFH*``)  313 of 5,521       1,090 of 5,525
hold buffers (``hold*``)            3,460              3,358
clock buffers (``clkbuf*``)         351                361
fill, decap and tap cells left out  40,767             41,325
=================================== ================== ==================

.. code-block:: text

   vt_share: reading build/fast/final.def
   vt_share: 87,188 instances
   vt_share: left out 41,325 (DECAP* 16,746, FILLER* 21,134, TAPCELL* 3,445)
   vt_share: left out 20 without a threshold voltage (fakeram7_256x32 4, fakeregfile_64x64 16)
   vt_share: SLVT    6,218  13.6%
   vt_share: LVT    13,964  30.5%
   vt_share: RVT    25,661  56.0%
   vt_share: 45,843 standard cells

The 1.35 GHz shares equal those of :doc:`r19-tree-leaves`, and both stay
far under the 32% limit. The last four rows were counted by master and
instance name from the same section, and the scan flops include the 182
spare flops. The 1.5 GHz layout has 1,024 more cells, four of them the
registers that revision B adds. The log of the recovery stage gives 8.2%
and 13.7% SLVT, counted before the router's last repair.

Sign-off
--------

=============================== ===================== ==========================
figure                          1.35 GHz (run r21)    1.5 GHz (sign-off report)
=============================== ===================== ==========================
setup slack, func SS            +29.0 ps              +22.5 ps
hold slack, func FF             +9.4 ps               +13.7 ps
path report, ``clk`` setup, SS  +7.8 ps               +12.9 ps
path report, ``clk`` hold, FF   +10.8 ps              +13.9 ps
=============================== ===================== ==========================

The 1.5 GHz figures are those of ``build/signoff/rcfe-fast/report.json``
(sign-off 1.6d), which no numbered run records. Its ``slack`` and
``clocks`` checks pass, and its verdict is ``FAIL`` on two checks that are
not timing. Its ``exceptions`` check finds no written reason for the false
path at line 71 of the shift-mode constraints, and its ``record`` check
ends in an error because ``runs/signoff.csv`` has no row for
``rcfe-fast``.

What was checked and what was not
---------------------------------

``tests/cases/test_vt_share.py`` runs the script on a small DEF and
netlist and on six bad inputs, and all nine cases pass. It was run once
against a copy of the script that skips a component line it can't read,
and ``test_unread_def_line_fails`` failed there. The script itself fails on
a copy of the 1.5 GHz ``final.def`` with one component line broken:

.. code-block:: text

   vt_share: reading bad_final.def
   vt_share: FAIL bad_final.def:40000: not a component: 'PHY_EDGE_ROW_1_9_east_west_Right_2357 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 150606 2430 ) S ;'

The sign-off command was not run for this record, and nothing in the flow,
the constraints or either build folder was changed. Only the worst path of
each group and the endpoints named above were timed across the layouts, and
the scan stitches were compared by endpoint only. Why the repair left
``cap_ack`` at ``SDFHx1`` and why the reset net's tree took its shape were
not looked into, and the hold buffer behind ``eq_odd[4]`` was not traced
back to the stage that placed it. The router's switching model was left
on, as in the path reports. The port-group sessions are not part of the
flow, and the runs index does not list this record yet. The macros have
typical timing views only, so every path through them is an estimate. The checkout stood at commit 7e39b08 when this record was
written, and the timing ran from commit 20a16b8, whose path script,
settings and constraints the later commit does not change.

r11: worst paths of both revisions after the pin change
=======================================================

The layout of release 1.1 differs from that of release 1.0 in its port shapes.
Release 1.0 centred every port shape on the die edge, so 0.12 um of each
shape lay outside the die. The floorplan now sets each shape in by half its
depth, at the same place along its edge, on the same layer and in the same
order, so every pin centre moved 0.12 um inward. Revision A was placed,
clocked and routed again by the unchanged flow, and revision B was made again
from the new revision A by the same metal-only change. This record compares
the worst paths of both revisions in both releases and gives the cause of
every move of more than about 3 ps.

The 1.0 figures are those of the layouts that run r09 (release 1.0 from a
clean checkout) built from commit 94474c1. The 1.1 figures are from the build
of commits 8fabbe1 (revision A) and dbbd84e (revision B), read as the final
database and the flow's own extraction (``final.odb``, ``final.spef``). The
release build will repeat them, because the flow repeats exactly at 8 threads
and these layouts were built at 8 threads. Their build stamps show the same
synthesized netlist and every flow script, constraint file, tool hook and RTL
file equal to those of 1.0, except ``flow/floorplan.py`` and, for revision B,
``flow/eco.tcl`` and ``flow/eco_final.tcl``.

``flow/report_paths.tcl`` ran in the router once per mode and corner on each
of the four layouts, as in r06 (worst paths and clock figures of revision A).
Where the worst path of a group in one release is not among the five worst
of the other, its endpoint was timed in the other layout by a short session
of the router that reads the layout in the same order (database, the mode's
constraints as they stand, extraction) and runs ``report_checks -to
ENDPOINT -format full_clock_expanded``, with ``-from`` where the same start
was wanted. On the 23 paths that this session shares with the path reports,
it gives the same slack to 0.1 ps.

What the new run changed
------------------------

Moving the pins by 0.12 um gave the placer a different start. Its log
already differs at the first reported iteration (a wirelength of 250,568 um
against 251,544 um at iteration 20), and every later stage then worked on a
different layout. The clock tree builder made a deeper tree from the new
placement, and the repair chose other sizes and threshold voltages.

==================================================== ================= =================
figure                                               1.0               1.1
==================================================== ================= =================
clock buffers                                        368               531
levels of the clock tree                             5                 6
tree latency at the clock tree stage                 270.7 to 299.9 ps 349.9 to 360.8 ps
tree skew at the clock tree stage                    29.2 ps           10.9 ps
clock tree wire                                      10,325 um         11,462 um
place of the root buffer ``clkbuf_0_clk``            (2.54, 48.33) um  (7.78, 34.83) um
wire from the ``clk`` pin to the root buffer         2.7 um            21.4 um
delay at the ``clk`` port, slow corner               5.2 ps            12.7 ps
cells resized by the repair before detailed routing  9,106             10,672
of them to another threshold voltage                 6,478             7,353
SLVT share at placement                              13.7%             13.2%
SLVT share of the final cells                        15.2%             23.9%
==================================================== ================= =================

Both SLVT shares stay below the specification's 32%. The clocks arrive 54 to
62 ps later than in 1.0 at the slow corner and 27 to 50 ps later at the
others (see Clocks below). A register-to-register path sees only the
difference between its launch and capture branches, so most of this shift
cancels there. A port path is timed against the clock of a reference
register, which shifts with the tree, so it cancels there too.

Revision B of 1.1 has the cells and wires of revision A except where the
change reroutes. Its DEF wiring differs from revision A's on 41 nets, none of
them a port net. In 1.0 the two revisions differed on 218 nets, 154 of them
port nets (35 of them with a new length). The change's router reworked those port
nets while their shapes reached past the die, and it reworks none now that
the shapes lie inside. That rework is the one place where the pin shapes
themselves moved a worst path.

Worst slack of every group
--------------------------

Figures are in ps, from the path reports of each layout. The groups with a
cause moved by more than about 3 ps in at least one revision and are
explained in the sections below.

=============================== ========= ========= ======= ========= ========= ======= ============================
group                           A 1.0     A 1.1     A diff  B 1.0     B 1.1     B diff  cause
=============================== ========= ========= ======= ========= ========= ======= ============================
func slow setup ``clk``         +12.7     +26.2     +13.5   +12.7     +26.2     +13.5   cell sizes and thresholds
func slow setup ``axi_clk``     +158.5    +177.4    +18.9   +159.1    +158.5    -0.6    placement, buffering, spares
func typical setup ``clk``      +160.6    +153.3    -7.3    +160.5    +153.2    -7.3    port wires, reference clock
func typical setup ``axi_clk``  +336.3    +356.4    +20.1   +336.7    +341.3    +4.6    placement, spares
func fast setup ``clk``         +185.7    +194.2    +8.5    +186.1    +194.1    +8.0    port wires, reference clock
func fast setup ``axi_clk``     +432.6    +448.7    +16.1   +432.8    +436.7    +3.9    placement, spares
func slow hold ``clk``          +19.9     +17.6     -2.3    +19.9     +17.6     -2.3
func slow hold ``axi_clk``      +33.0     +27.9     -5.1    +29.5     +28.0     -1.5    scan order, hold buffers
func typical hold ``clk``       +12.1     +12.7     +0.6    +11.9     +12.7     +0.8
func typical hold ``axi_clk``   +18.0     +17.2     -0.8    +14.4     +17.2     +2.8    port rework in B of 1.0
func fast hold ``clk``          +7.5      +9.2      +1.7    +7.5      +9.3      +1.8
func fast hold ``axi_clk``      +8.7      +7.9      -0.8    +6.3      +8.0      +1.7
shift slow setup ``clk``        +6,588.7  +6,577.0  -11.7   +6,589.2  +6,576.7  -12.5   reference clock
shift typical setup ``clk``     +6,707.3  +6,722.5  +15.2   +6,707.4  +6,722.3  +14.9   reference clock
shift fast setup ``clk``        +6,780.3  +6,802.6  +22.3   +6,780.5  +6,802.5  +22.0   reference clock
=============================== ========= ========= ======= ========= ========= ======= ============================

Shift mode hold equals func mode ``clk`` hold at each corner, because the SI
check is timed in both modes. Every group still meets its limit. The worst
setup slack at the slow corner rose from +12.7 ps to +26.2 ps in both
revisions, and the worst hold slack at the fast corner is +7.9 ps in
revision A and +8.0 ps in revision B, against +7.5 ps and +6.3 ps in 1.0.

In the tables below, "clock" is the launch arrival less the capture (or
reference) arrival less the CRPR, so a larger figure costs setup slack and
gives hold slack. "Cells" includes the start's clock to output, and "setup"
is the library setup time of the end.

Setup, func mode, slow corner, ``clk``
--------------------------------------

Both revisions have the same paths here. The ``slicer_level`` paths that were
worst in 1.0 gained about 40 ps, and the servo's Gray-code sum became the
worst path after losing 29 ps.

============================================================ ========= ========= =======
path                                                         1.0       1.1       diff
============================================================ ========= ========= =======
``u_context/slicer_level[0]`` to ``frequency_error[3]``      +12.7     +54.5     +41.8
worst path into ``u_timing_loop/frequency_error[3]``         +12.7     +49.5     +36.8
worst path into ``u_timing_loop/phase_error[8]``             +12.9     +52.0     +39.1
``u_servo/mark_even`` to ``u_servo/u_gray/sum[8]``           +55.6     +26.2     -29.4
worst path into ``u_servo/u_gray/sum[8]``                    +41.6     +26.2     -15.4
============================================================ ========= ========= =======

============================ ======= ======= ======= ======= =======
path, release                clock   setup   cells   wires   slack
============================ ======= ======= ======= ======= =======
``frequency_error[3]``, 1.0  +15.7   18.4    668.7   2.8     +12.7
``frequency_error[3]``, 1.1  +18.4   21.9    621.0   2.9     +54.5
``sum[8]``, 1.0              +9.1    18.7    628.7   6.1     +55.6
``sum[8]``, 1.1              +10.2   32.7    644.6   5.1     +26.2
============================ ======= ======= ======= ======= =======

The cause is logic, in the sense of which cells the repair chose. Both paths
run through nearly the same gates in nearly the same places (about 5 um
further north in 1.1), and their clocks move by 1 to 3 ps. On the
``slicer_level`` path the repair of the new run gave ``_43378_`` and the last
four gates their SLVT versions and the start register a double drive, which
saves 47.7 ps of cell delay:

.. code-block:: text

   release 1.0
        4    2.6   32.0   44.4  863.6 v _44156_/Y (AO22x1_ASAP7_75t_L)
        1    0.5   15.4   33.7  897.4 v _44170_/Y (AO22x1_ASAP7_75t_L)
   release 1.1
        4    2.4   28.8   35.0  895.0 v _44156_/Y (AO22x1_ASAP7_75t_SL)
        1    0.5   16.4   26.5  921.6 v _44170_/Y (AO22x1_ASAP7_75t_SL)

On the servo path the repair went the other way. The inverter that fans the
``mark_even`` output out to 22 loads is an INVx2 instead of an INVx3 (slew
84 ps against 58 ps, 13.9 ps slower), the last XOR is RVT instead of LVT, and
the end register is RVT instead of LVT and now sees a rising D, so its setup
time is 32.7 ps instead of 18.7 ps:

.. code-block:: text

   release 1.0
       22   17.3   57.5   34.0  408.7 v _69048_/Y (INVx3_ASAP7_75t_SL)
                   20.6    0.0  940.6 v u_servo/u_gray/sum[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                         -18.7  996.2   library setup time
   release 1.1
       22   15.0   84.4   47.9  468.5 ^ _69048_/Y (INVx2_ASAP7_75t_SL)
                   21.3    0.0 1004.1 ^ u_servo/u_gray/sum[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                         -32.7 1030.2   library setup time

The later clock does not reach these slacks. The launch and capture arrivals
of ``frequency_error[3]`` moved from 295.0 and 247.7 ps to 353.5 and
309.6 ps, and the CRPR fell from 31.6 to 25.5 ps, which costs 2.7 ps net.
Here the cause is simply that the placement, the tree and the repair were
redone from a changed floorplan.

Setup, func mode, ``axi_clk``
-----------------------------

These are the ``clk`` to ``axi_clk`` crossings into ``u_regs/read_data``.

=================================================== ====== ========= ========= =======
path                                                rev.   1.0       1.1       diff
=================================================== ====== ========= ========= =======
``cap_rdata[12]`` to ``read_data[12]``, slow        A      +158.5    +186.9    +28.4
``cap_rdata[12]`` to ``read_data[12]``, typical     A      +336.3    +356.4    +20.1
``cap_rdata[12]`` to ``read_data[12]``, fast        A      +432.6    +448.7    +16.1
``busy`` to ``read_data[5]``, slow                  A      +267.8    +177.4    -90.4
worst path into ``read_data[7]``, slow              B      +173.9    +158.5    -15.4
worst path into ``read_data[7]``, typical           B      +352.0    +341.3    -10.7
``cap_rdata[7]`` to ``read_data[7]``, fast          B      +453.7    +436.7    -17.0
=================================================== ====== ========= ========= =======

Revision B's figures on ``read_data[12]`` and ``read_data[5]`` are revision
A's within 0.7 ps.

``read_data[12]`` gained by placement. The launching register
``u_capture/cap_rdata[12]`` sits at (7.07, 47.66) um instead of (7.80, 29.84)
um, in line with ``read_data[12]`` at y 47.4 um, so the path crosses the die
straight. At the slow corner it has one cell less, 16.6 ps less cell delay
and 8.5 ps less wire delay (39.6 ps against 48.1 ps), and its clock and setup
time give 3.3 ps more.

``read_data[5]`` lost 90 ps at its first net. The output of
``u_capture/busy`` now has 64.8 um of wire instead of 4.3 um, with a scan
stitch to the spare flop ``spare_7_3_sdfhx1_8`` among its loads, and the
repair left an RVT inverter where 1.0 had an SLVT one:

.. code-block:: text

   release 1.0
        5    5.2   49.6   90.5 1128.6 v u_capture/busy$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
        4    9.9  110.9   59.5 1188.2 ^ rebuffer1378/Y (INVx1_ASAP7_75t_SL)
   release 1.1
        6   18.8  114.9  120.3 1223.0 v u_capture/busy$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
        3    9.5  161.1  110.0 1333.8 ^ rebuffer1400/Y (INVx1_ASAP7_75t_R)

The cells cost 95.8 ps more, and the clock gives 7.5 ps of it back with
20.7 ps more CRPR. Revision A's worst ``axi_clk`` path at the slow corner is
therefore ``busy`` to ``read_data[5]`` (+177.4 ps).

In revision B, ``read_data[7]`` is the register that the change rewires. In
1.1 the change's last AO22 took the spare ``spare_8_4_ao22x1_4`` at (125.25,
62.23) um, 14 um north of the register, where in 1.0 it took
``spare_8_3_ao22x1_4`` beside it. The change picks the free spare nearest to
the mean place of the cells that each gate joins, and those cells moved with
the new placement. The longer wires slow the AO332 before the spare and the
spare's output, whose slew raises the setup time from 18.0 to 37.0 ps at the
slow corner:

.. code-block:: text

   release 1.0
        1    0.7   18.8   45.6 1540.3 v spare_8_3_ao22x1_4/Y (AO22x1_ASAP7_75t_R)
                         -18.0 1714.2   library setup time
   release 1.1
        1    3.1   55.4   75.6 1599.5 ^ spare_8_4_ao22x1_4/Y (AO22x1_ASAP7_75t_R)
                         -37.0 1758.9   library setup time

At the fast corner the crossing from ``cap_rdata[7]`` also has 10.8 ps more
wire delay, because its repair buffer now sits at x 21.8 um instead of
39.9 um and drives 103 um of wire. This makes ``read_data[7]`` revision B's
worst ``axi_clk`` path at every corner in 1.1, which is why B's worst slack
moved by -0.6, +4.6 and +3.9 ps where A's rose by 16 to 20 ps.

Setup, func mode, typical and fast corners, ``clk``
---------------------------------------------------

These are the PHY code outputs. The registers are at the east end (x 170 to
174 um) and the pins on the west edge, so a BUFx3 or BUFx4 port buffer drives
150 to 200 um of wire.

=============================== ====== ========= ========= =======
path                            rev.   1.0       1.1       diff
=============================== ====== ========= ========= =======
``phy_gain_rd1[2]``, typical    A      +160.6    +174.1    +13.5
``phy_phase_code[1]``, typical  A      +171.1    +153.3    -17.8
``phy_phase_code[5]``, typical  A      +174.2    +185.8    +11.6
``phy_phase_code[5]``, typical  B      +160.5    +185.7    +25.2
``phy_gain_rd1[2]``, fast       A      +185.7    +218.1    +32.4
``phy_phase_code[1]``, fast     A      +198.9    +194.2    -4.7
=============================== ====== ========= ========= =======

Revision B's figures on ``phy_gain_rd1[2]`` and ``phy_phase_code[1]`` are
revision A's within 0.5 ps.

=================================== ======= ======= ========= ========== =======
path, corner, release               clock   cells   port wire net length slack
=================================== ======= ======= ========= ========== =======
``phy_gain_rd1[2]``, typical, 1.0   +15.7   96.2    75.7      198.3 um   +160.6
``phy_gain_rd1[2]``, typical, 1.1   +19.8   112.1   41.8      171.8 um   +174.1
``phy_phase_code[1]``, typical, 1.0 +15.7   104.0   55.8      161.8 um   +171.1
``phy_phase_code[1]``, typical, 1.1 +19.7   103.9   70.0      174.5 um   +153.3
``phy_gain_rd1[2]``, fast, 1.0      +19.7   69.9    72.8      198.3 um   +185.7
``phy_gain_rd1[2]``, fast, 1.1      +11.3   77.4    40.9      171.8 um   +218.1
``phy_phase_code[1]``, fast, 1.0    +19.7   73.8    54.1      161.8 um   +198.9
``phy_phase_code[1]``, fast, 1.1    +11.2   73.8    67.5      174.5 um   +194.2
=================================== ======= ======= ========= ========== =======

The port wire is the delay from the port buffer's output to the pin. The pin
itself moved by 0.12 um (x 0.00 to 0.12 um), which is less than 0.1% of these
nets and well under a picosecond of delay. The moves come from three other
places:

- The route of the port net. In 1.0 ``phy_gain_rd1[2]`` stepped between M5,
  M6 and M7 along the congested middle band, with 20 um of M7 in 198.3 um.
  In 1.1 it runs 160.4 of its 171.8 um on M6, and its wire delay fell by
  33.9 ps at the typical corner. ``phy_phase_code[1]`` went the other way,
  from 161.8 um to 174.5 um with 26.5 um of M4 and M7, and lost 14.2 ps.
- The port buffer and the cells before it. On ``phy_gain_rd1[2]`` the buffer
  is a BUFx3 LVT instead of a BUFx4 SLVT, and the inverter before it now sits
  9 um from the register, for 15.9 ps more cell delay at the typical corner.
  ``phy_phase_code[1]`` keeps its BUFx3 SLVT, 2.7 um further east.
- The reference clock. The constraints time each port against the clock of
  a register near the mean clock arrival, picked anew in every layout and
  corner. It is ``spare_0_0_sdfhx1_8`` (typical) and ``spare_2_3_sdfhx1_8``
  (fast) in 1.0, and ``u_fir_0/g_tap[8].u_tap/triple[0]`` (typical) and
  ``u_capture/cap_rdata[12]`` (fast) in 1.1. The clock figure of the PHY
  paths rose by 4 ps at the typical corner and fell by 8.4 ps at the fast
  corner, so ``phy_phase_code[1]`` lost 17.8 ps at the typical corner but
  only 4.7 ps at the fast one.

The pin shapes did matter in revision B of 1.0. There the change's router
reworked ``phy_phase_code[5]`` from 167.7 um to 175.3 um, which raised its
wire delay from 50.6 to 63.6 ps and made it B's worst typical path at
+160.5 ps, 13.7 ps below revision A. In 1.1 no port net is reworked, so B's
port paths equal A's and B's worst typical path is ``phy_phase_code[1]``, as
in A.

Hold, ``axi_clk``
-----------------

================================================== ====== ======= ======= ======= =======
path                                               rev.   corner  1.0     1.1     diff
================================================== ====== ======= ======= ======= =======
``axi_wdata[2]`` to ``request_wdata[2]``           A      slow    +33.0   +55.8   +22.8
worst path into ``request_wdata[11]/SI``           A      slow    +79.9   +27.9   -52.0
``axi_wdata[15]`` to ``request_wdata[15]``         B      typical +14.4   +22.7   +8.3
``axi_wdata[15]`` to ``request_wdata[15]``         A      typical +19.9   +22.7   +2.8
``axi_wdata[4]`` to ``request_wdata[4]``           A      typical +40.1   +17.2   -22.9
================================================== ====== ======= ======= ======= =======

The registers are in ``u_axi``. Revision B's figures on ``request_wdata[11]``
and ``[4]`` are revision A's within 1 ps. On ``request_wdata[2]`` revision B
has +36.6 ps in 1.0 and +55.8 ps in 1.1.

At the slow corner revision A's worst ``axi_clk`` hold path is now a scan
stitch from a ``clk`` register into an ``axi_clk`` register. The chains are
stitched by place after the first global placement, so they follow the new
placement. In 1.0 the flop before ``request_wdata[11]`` in its chain was
``u_fir_0/g_pair[2].even_carry_held[3]``, an RVT flop with 94.8 ps of clock
to output. In 1.1 it is ``u_fir_0/group_odd[0][11]``, an SLVT flop with
52.3 ps, and both stitches have one hold buffer:

.. code-block:: text

   release 1.0
        2    2.6   52.6   94.8  337.1 v u_fir_0/g_pair[2].even_carry_held[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    0.5   11.7   38.4  375.6 v hold9218/Y (BUFx2_ASAP7_75t_R)
   release 1.1
        2    2.6   36.2   52.3  363.9 v u_fir_0/group_odd[0][11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        1    0.5   10.9   33.9  398.0 v hold9728/Y (BUFx2_ASAP7_75t_R)

The old worst path, ``axi_wdata[2]``, gained 22.8 ps mostly from a hold
buffer at its end (``hold11396``, 25.6 ps) that the new run added. Its port
net keeps the same length (52.1 and 52.3 um).

The AXI write-data inputs also show the rework of revision B in 1.0. The
change reworked the port net of ``axi_wdata[15]``, which then carried 6.9 fF
instead of 8.9 fF and drove 3.0 ps faster, and its hold slack at the typical
corner fell from +19.9 ps (A) to +14.4 ps (B). In 1.1 both revisions have
+22.7 ps there, and the worst typical path in both is ``axi_wdata[4]``
(+17.2 ps), which lost the hold buffer that it had in 1.0.

Shift mode setup
----------------

===================================================== ========= ========= =======
path                                                  1.0       1.1       diff
===================================================== ========= ========= =======
last flop of chain 11 to ``scan_out[11]``, slow       +6,588.7  +6,577.0  -11.7
the same, typical                                     +6,707.3  +6,722.5  +15.2
the same, fast                                        +6,780.3  +6,802.6  +22.3
===================================================== ========= ========= =======

Revision B differs from A by 0.5 ps at most. The last flop of chain 11 is
``u_context/read_enable[0]`` in 1.0 and ``u_context/write_enable[0]`` in 1.1,
both at x 141.9 um by the north edge, and each drives two inverters and the
same port buffer to the south pin. The data path is 3.6 to 6.3 ps faster in
1.1. The rest is the clock, because the 3 ns output budget counts from the
reference register, which is a different one in every layout and corner:

======= ================================================ ======= ======= =======
corner  reference, 1.1 (1.0)                             clock   clock   slack
                                                         1.0     1.1     from it
======= ================================================ ======= ======= =======
slow    clock pin of capture macro 1                     +19.3   +37.6   -18.3
        (``u_fir_0/g_tap[4].u_tap/word[0]``)
typical ``u_fir_1/g_tap[5].u_tap/word[14]``              +32.6   +21.8   +10.8
        (``u_fir_0/g_pair[7].even_carry_held[2]``)
fast    ``u_fir_1/g_pair[1].even_carry_held[4]``         +33.9   +14.9   +19.0
        (``spare_4_4_sdfhx1_8``)
======= ================================================ ======= ======= =======

At the slow corner the launch branch and the reference branch now share two
buffers of the tree instead of three, and the CRPR fell from 30.2 to 15.7 ps.
The reference there is the clock pin of ``u_capture/g_buffer[1].u_ram/u_macro``,
not a register's.

Groups within 3 ps
------------------

Hold at the fast and typical corners and ``clk`` hold at the slow corner
moved by 2.3 ps or less in revision A, although the worst endpoints changed
with the new scan order and hold buffers. ``clk`` hold at the fast corner is
now ``u_fir_1/group_odd[0][16]`` into ``u_lms_1/error_even[1]/SI``
(+9.2 ps, against +35.2 ps in 1.0 from another chain neighbour), and the
stitch into ``u_fir_1/g_pair[5].odd_sum_held[3]/SI`` that was worst in 1.0
has +15.8 ps. ``axi_clk`` hold at the fast corner is ``axi_wdata[4]``
(+7.9 ps) instead of ``axi_wdata[20]`` (+8.7 ps in 1.0, +10.7 ps in 1.1).

Clocks
------

Latency is the earliest early and the latest late arrival at a register or
macro clock pin, with the 5% derates and no CRPR, from
``report_clock_latency``. Revision B's figures are A's within 0.8 ps.

======= ========= ================ ================ ========== ==========
corner  clock     1.0 ps           1.1 ps           spread 1.0 spread 1.1
======= ========= ================ ================ ========== ==========
slow    clk       238.6 to 312.3   300.9 to 365.9   73.7       65.0
slow    axi_clk   256.5 to 308.3   310.1 to 363.6   51.8       53.4
typical clk       165.5 to 223.9   215.9 to 262.0   58.5       46.1
typical axi_clk   180.9 to 218.2   218.5 to 257.2   37.3       38.6
fast    clk       124.7 to 176.3   165.0 to 203.3   51.6       38.3
fast    axi_clk   139.5 to 169.1   166.0 to 196.7   29.6       30.7
======= ========= ================ ================ ========== ==========

The later arrival comes from the sixth level of the tree and from its root.
The root buffer now sits 19 um from the ``clk`` pin, its input net carries
3.5 fF instead of 1.4 fF, and the driving cell that the constraints set on
the port takes 12.7 ps instead of 5.2 ps at the slow corner. Up to the input
of the second buffer the late clock takes 71.9 ps instead of 54.1 ps:

.. code-block:: text

   release 1.0
        1    1.4   16.1    5.2    5.2 ^ clk (in)
   release 1.1
        1    3.5   31.5   12.7   12.7 ^ clk (in)

The root is common to every sink, so it cancels on every path in this
record.

What was not checked
--------------------

Only the endpoints named above were timed across the layouts. The other
paths of each top five were read from one release at a time. Path-based
analysis is not available in the router, so every slack is graph-based. Why
the tree builder made six levels and set the root buffer 19 um from the pin
was not looked into, and neither were the setup and hold skew figures of
``report_clock_skew``. The path script picks the reference register of the
port budgets when it reads the constraints, before the extraction, so the
pick can differ from sign-off's. In 1.1's shift mode at the slow corner the
pick is a macro's clock pin. Neither was changed for this record. The
sign-off command was not run on the 1.1 layouts for this record, so its own
extraction may rank the paths differently, as r06 found for 1.0. The macros
have typical timing views only, so every path through them is an estimate.
The congestion of the 1.1 routes was not read beyond the port nets above.

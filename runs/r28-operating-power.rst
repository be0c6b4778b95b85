r28: power and drop at the operating workload
=============================================

The block's operating point is the stream of samples: both readers'
equalizers and LMS updates, the timing, gain and offset loops and the servo
detector, with the context engine swapping taps between data sectors and
servo wedges. The workload run (``+test=workload +axi_phase=0``) holds about
4,000 such clocks among its 71,817. The rest is firmware writing, reading
back and setting up the context bank while the datapath is stopped. Release
1.3's power and drop were taken over the whole run, so they described a
mostly idle block. Sign-off now takes power, and with it the static drop,
over the stream only. Over the stream the drop broke the block's 1.5%
share in all three configurations, and a grid stage on the routed layouts
closes it.

The window
----------

The stream runs from the first sample line of the first data sector to the
end of the last line of the last one, lines 16 to 3929 of the vectors that
``model/gen_vectors.py`` places for the workload. It holds three data
sectors (2,754 clocks), two wedges (1,000) and the four swap gaps between
them (160). The testbench drives stream line L at the falling clock edge
32,897 + L, and it rounds each half of ``+period_ns`` to the picosecond, so
its clock is 0.741 ns at 1.35 GHz and 0.666 ns at 1.5 GHz.

============== ============================ ============================
grade          ``[power]`` window, ns       settings
============== ============================ ============================
1.35 GHz       24,388.533 to 27,288.807     ``signoff/grade_rcfe.toml``
1.5 GHz        21,920.058 to 24,526.782     ``signoff/grade_rcfe_fast.toml``
============== ============================ ============================

``scripts/stream_window.py`` derives the bounds, and
``tests/cases/test_power_window.py`` checks the configured ones against the
generator's positions and against the stream's start in the workload run in
the simulator, for revisions A and B at 0.7405 ns and the 1.5 GHz grade at
0.6665 ns. Run on a copy of the settings whose 1.5 GHz lower bound was moved
one clock earlier, the test failed:

.. code-block:: text

   E         Left contains one more item: "from_ns = 21919.392 ns is stream line 15.00, outside the stream, where the stream's bound is 21920.058 ns"
   FAILED tests/cases/test_power_window.py::test_configured_window[rcfe-fast] - ...
   1 failed, 10 passed in 3.71s

Sign-off's power run reports the window it counted, for example
``activity is counted from 21920.1 to 24526.8 ns of the run's 47830.8``.

Power by window
---------------

``make power`` (and ``make revb-power``, ``make fast-power``) now runs the
workload at the build's own clock, once from the start and once from every
window boundary, and takes each window as the difference of two runs. The
router's timer prices each window at the typical corner. The runs start
with every register and memory word at 0, as sign-off's own activity run
does, so no net is unknown in any window. Release 1.2's script started
from X and left 18% of net time unknown over the whole run. With the cell
registers drawn at random and the macro models still from X, 4.6% stayed
unknown after 20 us, on the capture macros' read data and on reads of
unwritten context rows, so a window after reset alone could not bring the
share under 1%.

Standard-cell power in mW from ``make power`` of release run r29, and
sign-off's figure, its power less the macros' (Liberty plus the assumed
power), over the whole run from partial runs of this record with the window
taken out and over the stream from r29.

============================= ====== =========== ====== ====== ====== ====== ===============================
configuration                 whole  after reset stream data   wedges swaps  sign-off, whole / stream
============================= ====== =========== ====== ====== ====== ====== ===============================
revision A                    9.166  9.165       22.504 24.594 18.003 15.348 8.976 / 22.085
revision B                    9.167  9.166       22.506 24.595 18.005 15.347 8.977 / 22.087
1.5 GHz grade                 10.496 10.495      26.032 28.469 20.777 17.717 10.293 / 25.566
============================= ====== =========== ====== ====== ====== ====== ===============================

At the stream the script reads 1.90% (A), 1.90% (B) and 1.82% (1.5 GHz)
above sign-off, inside the 2% that its report checks when it is given
sign-off's figure. About 0.6 points of that are the AXI clock's tree, where
the timer sets the SAIF aside and propagates ``clk``'s activity through the
divider. With the SAIF's activity there the differences are 1.34%, 1.34%
and 1.28%. Over the whole run the
new layouts read 8.976 mW (revision A) and 10.293 mW (1.5 GHz) in
sign-off, against 8.97 mW and 10.29 mW of release 1.3 and the limits of
9.1 mW and 11.0 mW, which were set on the whole run. The stream draws 2.5
times the whole run's power in both grades.

By class, revision A (the 1.5 GHz grade in brackets), in mW:

======================== ============= =============== =============== ============= =============
class                    whole         stream          data            wedges        swaps
======================== ============= =============== =============== ============= =============
clock network            2.771 (3.151) 3.691 (4.177)   4.036 (4.564)   2.853 (3.235) 2.870 (3.263)
register clock pins      5.475 (6.246) 6.735 (7.746)   7.291 (8.408)   5.522 (6.292) 5.529 (6.314)
register internal        0.097 (0.107) 1.526 (1.795)   1.656 (1.947)   1.234 (1.452) 0.983 (1.153)
combinational switching  0.756 (0.874) 10.492 (12.209) 11.551 (13.446) 8.328 (9.683) 5.900 (6.871)
leakage                  0.067 (0.118) 0.060 (0.105)   0.059 (0.105)   0.066 (0.115) 0.066 (0.115)
======================== ============= =============== =============== ============= =============

By unit, revision A (the 1.5 GHz grade in brackets), in mW. The filters
hold their LMS updates.

======================== ============= ============= ============== ============= =============
unit                     whole         stream        data           wedges        swaps
======================== ============= ============= ============== ============= =============
filter 0                 2.281 (2.635) 8.192 (9.615) 9.177 (10.779) 6.010 (7.035) 5.119 (5.987)
filter 1                 2.277 (2.594) 7.770 (8.911) 8.619 (9.896)  5.900 (6.737) 4.977 (5.701)
timing loop              0.283 (0.324) 0.584 (0.701) 0.618 (0.742)  0.540 (0.646) 0.399 (0.472)
gain and offset loops    0.275 (0.313) 0.594 (0.716) 0.602 (0.728)  0.604 (0.724) 0.510 (0.609)
servo detector           0.055 (0.060) 0.220 (0.245) 0.072 (0.076)  0.641 (0.726) 0.086 (0.094)
context engine           0.484 (0.565) 0.580 (0.652) 0.644 (0.717)  0.441 (0.511) 0.428 (0.494)
capture                  0.137 (0.155) 0.163 (0.173) 0.162 (0.174)  0.165 (0.173) 0.160 (0.168)
register port            0.274 (0.312) 0.264 (0.301) 0.265 (0.301)  0.262 (0.300) 0.258 (0.296)
clock tree               2.646 (3.019) 3.430 (3.904) 3.730 (4.244)  2.717 (3.094) 2.723 (3.106)
other                    0.454 (0.518) 0.709 (0.816) 0.705 (0.812)  0.722 (0.832) 0.687 (0.790)
======================== ============= ============= ============== ============= =============

"Other" holds the reader sum and slicer, the clock divider, the reset
synchronizer and the spare cells (0.298 mW). Revision B's units are
revision A's within a few microwatts.

The macros draw what their Liberty gives at each window's activity, and the
drop analysis takes the specification's assumption on top:

================================ ====== ====== ====== ====== ====== =========
macros, revision A (mW)          whole  stream data   wedges swaps  assumed
================================ ====== ====== ====== ====== ====== =========
16 x ``fakeregfile_64x64``       2.319  2.172  2.062  2.277  3.409  48.0
4 x ``fakeram7_256x32``          0.516  0.516  0.516  0.516  0.516  16.0
================================ ====== ====== ====== ====== ====== =========

The assumption, 3 mW a context macro during a swap and 4 mW a capture macro
while it writes, is taken for every macro in every window, so it holds
64 mW of the drop analysis's 88.8 mW at the stream. The Liberty power of
the context macros rises by half in the swaps, where the banks are read and
written.

Drop at the stream
------------------

Over the stream, release 1.3's layouts broke the block's 1.5% share on both
rails of every configuration, though all stayed under the 3% limit:

============= ==== ===================================================== =====================================================
configuration rail release 1.3 layout, worst place                       grid stage, worst place
============= ==== ===================================================== =====================================================
revision A    VDD  1.51% (10.58 mV), cells at x = 187.4, y = 41.3 um     1.00% (6.99 mV), leaf buffer at x = 40.2, y = 52.7 um
revision A    VSS  1.80% (12.60 mV), cells at x = 186.9, y = 41.6 um     1.15% (8.07 mV), cells at x = 185.7, y = 56.7 um
revision B    both 1.51%, 1.80%, as revision A                           1.00%, 1.15%, as revision A
1.5 GHz grade VDD  1.58% (11.05 mV), cells at x = 8.7, y = 40.8 um       1.33% (9.33 mV), the same place
1.5 GHz grade VSS  1.59% (11.12 mV), leaf buffer at x = 8.7, y = 41.0 um 1.27% (8.92 mV), the same place
============= ==== ===================================================== =====================================================

The grid stage's figures are those of the release run r29. Over the whole
run the new layouts read 0.92% (VDD) and 1.00% (VSS) for revision A and
1.14% and 1.06% for the 1.5 GHz grade, against release 1.3's 1.17% and
1.11%, and 1.27% and 1.24%.

At the stream the standard cells draw 22.5 mW against 9.0 mW over the whole
run, and the cells stand mostly in the band between the macro rows. There
the grid had M5 and M6 straps at 10.8 um only, and the rails east of the
last coarse M5 strap (x = 177.7 um) ran 10.3 um to the core's edge with no
strap at their end. Revision A's worst tiles were those rail ends at
y = 24 to 57 um (9 to 12.6 mV), and the 1.5 GHz grade's the west end of the
band beside the first clock leaf buffers (11.1 mV).

The grid stage (``flow/grid.tcl``, after detailed routing) rips up the
power grid and builds it again with two more strap sets from
``flow/pdn.tcl``: an M5 pair two thirds of the way from the last coarse
strap to the core's east edge (x = 184.5 um), so that the one-sided run to
the edge drops about as much as the span between the straps, and the fine
M6 pitch of 5.4 um through the cell band, which the macro rows already had.
The stage checks that every earlier supply shape is built again (30 M6
straps grow to reach the new M5 pair), cuts the new straps around the
clock nets' wires, leaves out the vias over them with the rest of their
stack and any new piece that no via joins, finds the signal nets whose
wires touch the new shapes, and routes those again with every other net
held. Cells, placement, M1, the clock routes, the pins and the M8 and M9
straps stay, and ``make dropin`` still passes.

The first form of the stage routed the touched clock nets again too, 19 of
them, among them the trunk. Revision A's clock then arrived 5.2 ps later
at the slow corner, its skew at the fast corner grew from 29.5 to 33.0 ps,
and the 1.5 GHz grade's skew at the slow corner from 27.1 to 30.7 ps, over
the 30 ps aim. Its drop in partial sign-off runs was 1.00% and 1.02%
(revision A) and 1.32% and 1.27% (1.5 GHz). Cutting the straps around the
clock wires keeps every clock route:

======================================= ============= ============= =============
stage form                              clock nets    signal nets   gaps, vias
                                        routed again  routed again  left out
======================================= ============= ============= =============
first form, revision A                  19            852           none
first form, 1.5 GHz grade               not counted   960           none
clock wires kept, revision A            0             755           18, 123
clock wires kept, 1.5 GHz grade         0             866           24, 200
======================================= ============= ============= =============

Candidates were compared in the router's own drop estimate
(``make drop-what-if``, ``flow/drop_what_if.tcl``) with sign-off's power by
instance at the stream. The estimate reads about a tenth more than sign-off
but ranks the candidates the same:

======================================= ============= =============
grid                                    revision A    1.5 GHz grade
======================================= ============= =============
release 1.3's, estimate                 1.68%, 1.90%  1.76%, 1.88%
east M5 pair only, estimate             1.47%, 1.35%  1.76%, 1.88%
east M5 pair and band M6, estimate      1.24%, 1.35%  1.50%, 1.53%
the same, clock wires kept, estimate    1.25%, 1.35%  1.50%, 1.54%
release 1.3's, sign-off                 1.51%, 1.80%  1.58%, 1.59%
clock wires kept, sign-off (r29)        1.00%, 1.15%  1.33%, 1.27%
======================================= ============= =============

The east pair alone does nothing for the 1.5 GHz grade, whose worst place
is at the west end of the band, so both sets went in for all three
configurations.

The change was judged at global route. In revision A the global route
left 1 gcell edge over its adjusted capacity, with free tracks (51 at the
route stage), and in the 1.5 GHz grade none (87 at the route stage). The
router cleared 186 and 201 violations to 0 in six iterations. Setup at the
slow corner on the global route's estimates read +13.0 ps for revision A
and -7.0 ps for the 1.5 GHz grade, against +12.6 and +6.9 ps at the route
stage, and extraction of the routed layout gave it back:

============================== ============== ============== ============== ==============
timing                         A, release 1.3 A, grid stage  1.5, rel. 1.3  1.5, grid stage
============================== ============== ============== ============== ==============
flow, setup at SS              +20.3 ps       +19.9 ps       +12.9 ps       +12.6 ps
flow, hold at FF               +10.8 ps       +10.7 ps       +13.8 ps       +13.9 ps
sign-off, setup (r29)          +29.0 ps       +28.5 ps       +22.5 ps       +22.1 ps
sign-off, hold (r29)           +9.4 ps        +9.8 ps        +13.7 ps       +13.7 ps
clock skew at SS, own          31.6 ps        30.3 ps        27.1 ps        27.6 ps
clock skew, sign-off (r29)     30.2 ps        29.2 ps        28.8 ps        29.5 ps
clock skew at FF, own          29.5 ps        29.5 ps        24.2 ps        24.6 ps
============================== ============== ============== ============== ==============

Revision B is made by the same metal-only change on the new revision A, and
its XOR against revision A still finds the 20 layers below V1 identical.
Against release 1.3's layouts the new revision A and the new 1.5 GHz grade
differ in M2 to M7 and V1 to V6 only (``scripts/gds_xor.py``), so both
1.35 GHz layouts stay metal-only changes of the revision A that release 1.3
holds.

The whole-run figures come from partial sign-off runs (``--only
power,ir``) on this session's build of the same commit, with the
``[power]`` window taken out of the settings. The final DEFs of that build
are byte for byte those of r29.

Power-recovery candidates at the stream
---------------------------------------

These replace release 1.2's list, which ``runs/r15-power-breakdown.rst``
keeps as the idle run's. They are drawn from the windowed activity of
``make power`` on release 1.3's layouts, which have the same cells,
placement and clock tree as this release's. The grid stage moves the
stream's standard-cell power by 0.1%. No RTL was changed.

Idle register groups
~~~~~~~~~~~~~~~~~~~~

These are the groups of four bits or more whose outputs change on at most
5% of the clocks of the stream, of the data sectors or of the wedges. The
change shares are given for the stream, the data sectors and the wedges, in
that order, and the clock-pin power in uW over the stream and over the
whole run. Every group below is clocked on every edge of its clock today
(the register port's on every ``axi_clk`` edge). Where the RTL has an
enable, it is a multiplexer in front of the flop.

========================================= ==== ========================================== =============== ======== ======= ==========
group                                     bits enable in the RTL                          changes (%)     A stream A whole 1.5 stream
========================================= ==== ========================================== =============== ======== ======= ==========
``u_capture/cap_rdata[*]``                32   read_ready                                 0.0 / 0.0 / 0.0 52.2     52.2    58.0
``u_context/bank_rdata[*]``               32   bank_read_ready                            0.0 / 0.0 / 0.0 52.2     48.7    58.0
``u_capture/capture_word[*]``             31   capture_start | busy                       0.0 / 0.0 / 0.0 50.6     50.6    56.2
``u_axi/request_wdata[*]``                32   idle (high while idle)                     0.0 / 0.0 / 0.0 39.6     37.1    43.9
``u_regs/read_data[*]``                   32   read selects, bank_done, capture_read_done 0.0 / 0.0 / 0.0 39.2     36.7    43.6
``u_servo/servo_result[*]``               24   word_pending                               0.2 / 0.0 / 0.9 37.5     37.5    41.7
``u_timing_loop/context_frequency[*]``    24   ctx_rvalid                                 0.1 / 0.0 / 0.2 36.4     36.5    40.5
``u_timing_loop/context_phase[*]``        24   ctx_rvalid                                 0.1 / 0.0 / 0.2 36.2     37.4    40.4
``u_context/write_enable[*]``             16   none (cleared every clock)                 0.2 / 0.0 / 0.4 26.1     26.1    29.0
``u_context/read_enable[*]``              16   none (cleared every clock)                 0.2 / 0.0 / 0.4 26.1     26.1    29.0
``u_offset_loop_0/context_offset[*]``     16   ctx_rvalid                                 0.1 / 0.0 / 0.2 24.8     25.8    27.6
``u_offset_loop_1/context_offset[*]``     16   ctx_rvalid                                 0.1 / 0.0 / 0.2 24.7     25.8    27.5
``u_gain_loop_1/context_gain[*]``         16   ctx_rvalid                                 0.1 / 0.0 / 0.1 24.7     25.0    27.4
``u_gain_loop_0/context_gain[*]``         16   ctx_rvalid                                 0.1 / 0.0 / 0.1 24.4     24.6    27.2
``u_regs/sam_pattern[*]``                 16   write strobe                               0.0 / 0.0 / 0.0 19.9     19.9    22.4
``u_regs/sam_window[*]``                  16   write strobe                               0.0 / 0.0 / 0.0 19.6     19.6    21.8
``u_context/slicer_level[*]``             9    restore step                               0.0 / 0.0 / 0.0 18.1     17.3    30.1
``u_axi/araddr_q[*]``                     14   idle (high while idle)                     0.0 / 0.0 / 0.0 17.3     16.3    19.8
``u_axi/awaddr_q[*]``                     14   idle (high while idle)                     0.0 / 0.0 / 0.0 17.3     16.2    19.5
``u_capture/ram_address[*]``              10   capture_start | busy | read_start          0.0 / 0.0 / 0.0 16.3     16.3    18.1
``u_context/byte_mask[*]``                8    save_now | bank_start & bank_write         0.0 / 0.0 / 0.1 14.0     13.5    17.3
``u_context/gain_target[*]``              7    restore step                               0.1 / 0.0 / 0.2 12.4     12.3    13.0
``u_gain_loop_1/phy_gain[*]``             8    none                                       4.5 / 5.2 / 3.2 12.2     12.8    13.8
``u_timing_loop/phase_code_transport[*]`` 8    none                                       1.8 / 1.8 / 1.8 12.0     12.6    13.4
``u_timing_loop/phy_phase_code[*]``       8    none                                       1.8 / 1.8 / 1.8 12.0     12.6    14.1
``u_gain_loop_0/phy_gain[*]``             8    none                                       5.5 / 6.7 / 3.2 12.0     12.3    14.0
``u_context/lms_mu[*]``                   4    restore step                               0.0 / 0.0 / 0.0 11.9     11.6    13.2
``u_offset_loop_0/phy_offset[*]``         7    none                                       3.0 / 4.1 / 0.2 11.1     11.9    12.8
``u_context/bank_read_word[*]``           5    bank_start                                 0.0 / 0.0 / 0.0 10.2     9.1     12.3
``u_context/read_address[*]``             6    swap_start | bank_start                    0.1 / 0.0 / 0.2 9.7      9.0     10.7
``u_context/write_address[*]``            6    save_now | bank_start & bank_write         0.1 / 0.0 / 0.2 9.2      9.1     10.2
``u_context/save_row[*]``                 5    swap_start                                 0.1 / 0.0 / 0.2 8.0      8.0     8.9
``u_context/save_address[*]``             5    swap_start                                 0.1 / 0.0 / 0.1 7.9      8.0     8.8
``u_context/gain_shift[*]``               4    restore step                               0.1 / 0.0 / 0.2 7.5      7.8     8.9
``u_regs/burst_quads[*]``                 6    write strobe                               0.0 / 0.0 / 0.0 7.4      7.4     8.2
``u_regs/data_source[*]``                 6    write strobe, zone clear                   0.0 / 0.0 / 0.0 7.4      7.4     8.2
``u_regs/servo_source[*]``                6    write strobe, zone clear                   0.0 / 0.0 / 0.0 7.4      7.4     8.2
``u_context/offset_shift[*]``             4    restore step                               0.1 / 0.0 / 0.2 6.9      7.2     7.6
``u_context/head_last[*]``                4    none                                       0.0 / 0.0 / 0.0 6.5      6.4     7.2
``u_context/swap_head[*]``                4    swap_start                                 0.0 / 0.0 / 0.0 6.5      6.4     7.2
``u_reader_sum/gap_count[*]``             4    restore_strobe | gap_count != 0            0.8 / 0.0 / 1.6 6.5      6.5     7.2
``u_context/kp[*]``                       4    restore step                               0.1 / 0.0 / 0.2 6.4      6.4     7.1
``u_context/ki[*]``                       4    restore step                               0.1 / 0.0 / 0.2 6.4      6.2     7.1
``u_regs/gray_samples[*]``                4    write strobe                               0.0 / 0.0 / 0.0 5.0      5.0     5.5
``u_regs/sam_mismatch[*]``                4    write strobe                               0.0 / 0.0 / 0.0 4.9      4.9     5.5
``u_regs/head[*]``                        4    write strobe                               0.0 / 0.0 / 0.0 4.9      4.8     5.5
``u_axi/request_wstrb[*]``                4    idle (high while idle)                     0.0 / 0.0 / 0.0 4.9      4.9     5.4
========================================= ==== ========================================== =============== ======== ======= ==========

Together these 47 groups draw 835 uW of clock-pin power at the stream in
revision A and 943 uW in the 1.5 GHz grade. They draw about the same over
the whole run, because they are clocked on every edge either way. The
report of ``make power`` lists the groups of each window
(``build/rcfe/power/power_breakdown.rpt``, section RTL clock gating
candidates).

Some registers already sit behind gates and are idle in one stretch only.
The open share of the gate and the change share are given for the stream,
the data sectors and the wedges, and the power is clock-pin power in uW.

======================================= ==== ===================== =================== ========= ==========
group                                   bits gate open (%)         changes (%)         A stream  1.5 stream
======================================= ==== ===================== =================== ========= ==========
``u_fir_0/g_tap[*].u_tap/word[*]``      378  70.3 / 99.2 / 0.2     38.6 / 54.4 / 0.2   424.9     505.6
``u_fir_1/g_tap[*].u_tap/word[*]``      378  70.3 / 99.2 / 0.2     37.9 / 53.5 / 0.2   423.4     502.3
``u_fir_0/g_tap[*].u_tap/triple[*]``    216  70.3 / 99.2 / 0.2     4.1 / 5.7 / 0.2     241.6     289.6
``u_fir_1/g_tap[*].u_tap/triple[*]``    216  70.3 / 99.2 / 0.2     3.3 / 4.6 / 0.2     241.5     286.3
``u_lms_*/lms_delta[*]``, both          108  70.2 / 99.3 / 0.0     35.8 / 50.7 / 0.0   124.2     144.1
``u_servo``, 13 groups                  144  25.5 / 0.0 / 99.4     25.0 / 0.0 / 97.1   57.5      64.9
======================================= ==== ===================== =================== ========= ==========

These gates already close where their groups are idle. Only the tap triples
offer more: they share the tap clock with the words but change on at most
5.7% of the data clocks.

Logic unused in a stretch
~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ============== ====== ====== ==============================================
logic                              stretch        A mW   1.5 mW use of its results
================================== ============== ====== ====== ==============================================
servo detector (``u_servo``)       data sectors   0.072  0.076  none: its gate is closed, but the result
                                                                register and the mark compare switch
LMS of both readers                wedges         0.615  0.636  none: the servo settings turn adaptation off,
                                                                yet the sign lines and the gradient logic
                                                                switch with the samples
tap adaptation in the filters      wedges         0.004  0.005  none, and nothing switches: the tap gates are
                                                                closed and the deltas held
timing loop                        wedges         0.540  0.646  used: the servo settings enable it, and its
                                                                phase code drives the PHY in the wedge
gain and offset loops              wedges         0.604  0.723  used, as the timing loop
capture (``u_capture``)            whole workload 0.162  0.173  none: the workload arms no capture
register port (``u_regs``,         stream         0.264  0.300  none: no AXI access during the stream
``u_axi``)
filter datapath, reader sum and    outside the    4.16   4.76   none while the engine is stopped (92.2% of
loop registers (54 groups)         stream                       the run), clock pins over the whole run
spare flops                        every window   0.297  0.331  none until a metal change uses them
================================== ============== ====== ====== ==============================================

The LMS figure is the whole of ``u_lms_0`` and ``u_lms_1`` in the wedges:
0.333 mW of logic, 0.170 mW of register outputs and 0.109 mW of clock pins
in revision A. The filters also run through the swap gaps, whose outputs
the reader sum drops, at 10.1 mW for both filters. Their pipeline must carry
the new samples for the first valid pair after the swap, so that stretch
offers nothing.

Candidates
~~~~~~~~~~

Savings are at the stream, in mW, for revision A and the 1.5 GHz grade. A
new clock gate that stays closed costs about 2 uW at either clock (the
filters' stage gates draw 1.9 uW each), and that cost is taken off. The
clock nets that feed the removed clock pins would save about another
0.4 uW a bit, which is not counted. The timing risk names the worst paths
of ``runs/r25-grade-paths.rst`` that the enable or the moved clock would
touch.

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 12 32

   * - no.
     - registers or logic
     - RTL change
     - saving A / 1.5 (mW)
     - risk to timing
   * - 1
     - capture word, macro address and read data (73 bits)
     - one ``rcfe_clock_gate`` for ``capture_word`` and ``ram_address`` on ``capture_start | busy | read_start``, one for ``cap_rdata`` on ``read_ready``
     - 0.115 / 0.128
     - low: the enables come from registers and the ``servo_gate`` input, and every input has over 120 ps of setup slack in both grades
   * - 2
     - capture word's sample inputs
     - AND the samples into ``capture_word`` with ``arm``
     - about 0.02
     - low
   * - 3
     - loop context staging (112 bits)
     - gates on ``ctx_rvalid`` in the timing, gain and offset loops, as the filters' stage gates have
     - 0.16 / 0.18
     - medium: ``u_timing_loop/context_phase[22]/SI`` ends the 1.35 GHz grade's worst fast hold path (+10.8 ps from ``scan_in[15]``), and a gated clock moves its capture edge
   * - 4
     - context settings without ``lms_mu`` (32 bits)
     - a gate on the restore step (``swap_busy``, step 2, ``swap_restore``)
     - 0.056 / 0.072
     - low
   * - 5
     - context bank port (71 bits)
     - gates on ``bank_read_ready``, ``bank_start``, ``save_now`` and ``swap_start``
     - 0.11 / 0.125
     - medium at 1.5 GHz: ``u_context/bank_rdata[28]/SI`` ends that grade's worst fast hold path (+13.9 ps)
   * - 6
     - ``read_enable``, ``write_enable``, ``head_last`` (36 bits)
     - enables written for them (a start or a nonzero value), then a gate
     - 0.055 / 0.061
     - low: their only listed paths are shift-mode paths to ``scan_out`` with 6.6 ns of slack
   * - 7
     - ``u_servo/servo_result`` (24 bits)
     - a gate on ``word_pending``
     - 0.035 / 0.040
     - low
   * - 8
     - servo detector inputs in data sectors
     - AND ``eq_even``, ``eq_odd`` and the pair flags into the detector with its gate enable
     - about 0.02
     - neutral if the AND replaces the detector's loads on ``u_reader_sum/eq_odd[4]``, the start of the 1.5 GHz grade's worst setup path
   * - 9
     - register port settings (62 bits)
     - gates on the write strobes
     - 0.072 / 0.080
     - low: ``sam_pattern[13]`` to ``sam_window[1]/SI`` has +41.6 ps of hold at 1.35 GHz
   * - 10
     - AXI request registers (64 bits)
     - take them on ``idle`` and a valid request, not on ``idle`` alone, then gate
     - 0.075 / 0.085
     - medium: ``axi_araddr[13]`` to ``araddr_q[13]`` (+12.4 ps at 1.35 GHz) and ``axi_awaddr[12]`` to ``awaddr_q[12]`` (+13.8 ps at 1.5 GHz) are the worst ``axi_clk`` hold paths at the fast corner
   * - 11
     - tap triples (432 bits)
     - a second gate a tap group, on ``restore_strobe`` or an update whose step carries across bit 11, foreseen from ``word[10:mu]`` and the delta's sign rather than taken from the adder
     - 0.35 / 0.41 (estimate)
     - medium: the enable needs the step decode of ``u_context/lms_mu``, which starts the 1.35 GHz grade's worst setup path (+7.8 ps), but only a few levels of it against the path's 16
   * - 12
     - tap words (756 bits)
     - a gate a tap on ``restore_strobe | lms_update & delta != 0``, 36 gates in place of 10
     - 0.19 to 0.29 / 0.22 to 0.34 (estimate)
     - medium: the enable is two levels from registers, but it moves the capture clock of ``u_fir_0/g_tap[5].u_tap/word[17]``, the 1.35 GHz grade's worst setup end
   * - 13
     - LMS sign lines and error registers in wedges (66 bits and the gradient logic)
     - a gate on ``lms_enable | swap_busy``, so that the lines refill during the swap
     - 0.15 / 0.16 (estimate)
     - low for timing. The lines (14 and 15 clocks) must be full at the first qualified pair after a load, which the testbench and the model must show
   * - 14
     - ``u_regs/read_data`` (32 bits)
     - a gate on its load conditions
     - 0.037 / 0.042
     - high at 1.5 GHz: ``read_data`` ends every worst ``axi_clk`` setup path (``cap_ack`` to ``read_data[4]``, +53.8 ps), and the enable is the read multiplexer's select cone
   * - 15
     - ``u_context/lms_mu`` (4 bits)
     - a gate on the restore step
     - 0.010 / 0.011
     - high: the start of the 1.35 GHz grade's worst setup path
   * - 16
     - PHY code transport registers (39 bits)
     - none that fits, because they have no enable
     - at most 0.06 / 0.07
     - high: ``phy_gain_rd1[6]`` and ``[2]`` end the worst output paths of both grades

Candidates 1 to 13 would save 1.41 to 1.51 mW in revision A (6.3% to 6.7%
of the stream) and 1.60 to 1.72 mW in the 1.5 GHz grade (6.2% to 6.6%).
Candidates 1 to 10 and 13, which keep away from the filters' taps, give
about 0.87 mW and 0.97 mW of that. Rows 14 to 16 are not recommended.

Outside the stream, the filters' pipeline, the reader sum and the loop
registers are clocked on every edge while the engine is stopped, 92.2% of
the workload run. Their 54 groups draw 4.16 mW of clock-pin power over the
whole run in revision A and 4.76 mW in the 1.5 GHz grade. A gate on
``running`` would save about 3.8 and 4.4 mW over the whole run and nothing
at the stream. It must open one or two clocks before ``running`` rises,
because ``valid_2`` takes ``running`` at the edge where the select
registers take the first sample, and it would move the clocks of both ends
of the 1.5 GHz grade's worst setup path (``u_reader_sum/eq_odd[4]`` to
``u_timing_loop/phase_error[16]``).

The 1,058 spare cells hold flops whose clock pins draw 0.297 mW (0.331 mW
at 1.5 GHz) in every window, 1.3% of the stream. That is a layout matter:
the spare flops' clocks can be tied off and joined by the metal change that
uses them.

Estimates and what was not checked
----------------------------------

- The saving of a new gate is the clock-pin power of its registers from
  the timer's rows, scaled by the share of clocks on which its enable would
  be low. Candidates 2, 8 and 13 take the power of the unit's logic and
  register outputs in the stretch instead, scaled by the stretch's share of
  the stream's clocks. No candidate was built, so none is measured.
- A gate that stays closed is taken to cost 2 uW. The per-tap gates of
  candidate 12 open on about half of the data clocks and are taken to cost
  about 7.5 uW each, from the 12 uW of a tap gate that is open on 70% of
  the stream.
- The SAIF gives toggle counts, not cycles, so the open share of the
  per-tap gates (candidate 12) is bounded by the toggles of tap word bits 6
  and 7 under the data sectors' ``lms_mu`` of 6. The open share of the
  triple gates (candidate 11) is taken as at most four times the largest
  change share of a triple bit.
- The timing risks are judged from the worst paths in
  ``runs/r25-grade-paths.rst`` only. The slack of each new gate's enable and
  the hold of the registers whose clocks it moves are not checked.
- The savings hold for this workload's settings, in which the servo context
  turns the LMS off and the loops on, and no capture is armed.
- The macros' power and the drop rest on the specification's assumed macro
  power, because the kit gives the macros a typical view only.
- The drop estimate of ``make drop-what-if`` gives M8 and M9 the sheet
  resistance of M7, since the kit's LEF gives them none. It is a means of
  comparing grids, not a figure of the block.

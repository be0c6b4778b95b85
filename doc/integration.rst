Integration notes
=================

``rcfe`` is one hard block with the PHY abutted on its west side, the
formatter to the east, the AXI4-Lite interconnect to the north and the scan
pins to the south. It has one clock input and two resets. Ports and
registers are defined in :doc:`interface`, and their behaviour in
:doc:`specification`.

Clocks
------

``clk`` (1.35 GHz) enters at the west centre and is the only clock input.
The block is constrained at 740.5 ps, so that its divided clock is exactly
1,481 ps. The 1.5 GHz grade is constrained at 666.5 ps and 1,333 ps (see
Speed grades below). The AXI4-Lite port and the register file run on ``axi_clk``, which
a clock gate inside the block makes from ``clk`` at half its rate. Your AXI
clock must therefore be ``clk`` divided by two from the same source, with
each of its rising edges on a rising edge of ``clk``.

The block takes the phase of your AXI clock at ``clk_axi_phase``. Launch it
from a register on ``clk``, high in the ``clk`` cycle that starts at each
rising edge of your AXI clock and low in the other cycle. The block registers
it at the boundary like every other port, and that register enables the
divider's clock gate, which then passes exactly the next rising edge of
``clk``. That edge is the next rising edge of your AXI clock, so ``axi_clk``
rises together with it and every path between the two is synchronous and
timed. No asynchronous crossing exists between the block and the SoC.

Keep ``clk_axi_phase`` following your AXI clock whenever ``clk`` runs. Keep
``clk`` and ``clk_axi_phase`` running while either reset is asserted,
because both resets act synchronously. With ``clk_axi_phase`` held low the
register domain gets no clock, and with it held high ``axi_clk`` runs at the
full ``clk`` rate, which is not timed.

Resets
------

``rst_n`` resets the main domain (datapath, loops, servo detector, context
engine and capture). You can assert and release it at any time relative to
``clk``. The block takes it through a two-flop synchronizer, so the main
domain enters reset two to three ``clk`` edges after ``rst_n`` falls and
leaves it two to three edges after it rises. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least three ``clk``
cycles.

``axi_aresetn`` resets the register domain. It is synchronous to your AXI
clock, so you must assert and release it from a register on that clock. It
is timed as an AXI input.

The effect of each reset alone, and what the first access after it sees,
are given in :doc:`specification`, section Clocks and resets. The main reset
discards the state adapted since the last swap. Before you assert either
reset on purpose, clear ``CONTROL.run`` and wait until ``STATUS.running``
reads 0, so that the engine saves the running state first.

A transfer to the context or capture window is not accepted while the main
domain is in reset. Register accesses are answered as usual, except a read
that waits behind a held window write. An access accepted before either
reset is still performed. At power-up, hold both resets low together for at
least four AXI clock cycles, so that the register domain has cleared its
requests before the main domain leaves reset. If the processor that controls
``rst_n`` issued a window access while the main domain is in reset, it would
wait for a release that only it can give.
Firmware must therefore read ``STATUS.main_reset`` as 0 before it touches a
window, and must not touch a window between asserting ``rst_n`` and reading
``main_reset`` as 0 again. If anything else can assert ``rst_n`` (a
watchdog, for example), that source must also release it without help from
the processor.

Ports and timing budgets
------------------------

Every port is registered at the boundary, and the port registers are held
near the mean arrival of their clock. The budget of a port is the part of
its clock period that the SoC may use outside the block. For an input it
runs from your launching edge to the pin, and for an output from the pin to
your capturing edge, setup included. Every minimum delay is 0 ps. Both are
measured against the mean clock arrival at the block's port registers, which
the block's Liberty view gives, and you must balance the clock of your
interface registers against it. Every port is timed with a
BUFx2_ASAP7_75t_R driving it and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 44 12 16 28

   * - ports
     - side
     - clock
     - budget outside the block
   * - ``clk``
     - west centre
     -
     - main clock input
   * - ``adc_rd0_even``, ``adc_rd0_odd``, ``adc_rd1_even``, ``adc_rd1_odd``
     - west
     - ``clk``
     - input 300 ps
   * - ``phy_phase_code``, ``phy_gain_rd0``, ``phy_gain_rd1``, ``phy_offset_rd0``, ``phy_offset_rd1``
     - west
     - ``clk``
     - output 370 ps
   * - ``fmt_servo_gate``, ``fmt_read_gate``
     - east
     - ``clk``
     - input 330 ps
   * - ``eq_sample_even``, ``eq_sample_odd``, ``eq_valid``
     - east
     - ``clk``
     - output 330 ps
   * - ``servo_result``, ``servo_valid``
     - east
     - ``clk``
     - output 330 ps
   * - ``axi_`` ports and ``axi_aresetn``
     - north
     - ``axi_clk``
     - input and output 800 ps of 1,481 ps
   * - ``clk_axi_phase``
     - north
     - ``clk``
     - input 330 ps
   * - ``rst_n``
     - north
     - none
     - asynchronous, synchronized inside; the wire to the first synchronizer stage is held to 740 ps
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk`` in shift mode
     - input and output 3 ns of 10 ns
   * - ``scan_en``
     - south
     - static
     - held at 0 in functional mode and at 1 in shift mode

The budgets of the functional ports hold at 1.35 GHz. The scan data ports
take their budgets in shift mode at 100 MHz. In functional mode they keep
hold checks with a 0 ps delay, because the scan flops still sample
``scan_in`` there.

Constraints and views
---------------------

The block is timed in two modes, functional and scan shift, each with its
own constraint file in ``constraints/``. These files count every port budget
from the clock arrival at a reference register, the register whose arrival is
nearest the mean arrival of the port's clock, late for setup and early for
hold. They find that register on the layout when they are read after the
clock tree. That needs Tcl and a helper of the block's sign-off tools, so
these files serve only the block's own flow and sign-off.

The hand-off views hold the same two modes as plain SDC, one view for each
mode and corner, for the routed netlist ``rcfe.v`` and the parasitics
``rcfe.spef`` of the same revision. Read a view with the kit's standard-cell
Liberty of its corner and the macros' typical Liberty
(``fakeregfile_64x64.lib`` and ``fakeram7_256x32.lib``). The header of each
view names its corner and every Liberty file it was made with.

============================ ============ ========= =================================================
view                         mode         corner    standard-cell Liberty (RVT, LVT and SLVT)
============================ ============ ========= =================================================
``rcfe_func_slow.sdc``       functional   slow      ``asap7sc7p5t_*_SS_nldm_*``
``rcfe_func_typical.sdc``    functional   typical   ``asap7sc7p5t_*_TT_nldm_*``
``rcfe_func_fast.sdc``       functional   fast      ``asap7sc7p5t_*_FF_nldm_*``
``rcfe_shift_slow.sdc``      scan shift   slow      ``asap7sc7p5t_*_SS_nldm_*``
``rcfe_shift_typical.sdc``   scan shift   typical   ``asap7sc7p5t_*_TT_nldm_*``
``rcfe_shift_fast.sdc``      scan shift   fast      ``asap7sc7p5t_*_FF_nldm_*``
============================ ============ ========= =================================================

The views have the same clocks, uncertainties, derates, case analysis,
drivers, loads, budgets and exceptions as the block's own files, with the
reason of each exception, and every clock is propagated. The reference
register is carried by virtual clocks, two for each clock of the mode, and
every budget is written against one of them
(``set_input_delay -clock clk_inputs -max 300``). A virtual clock has the
period, waveform and uncertainty of its clock, and a source latency taken
from the reference register at the view's corner.

======================= ============================================ ============================================
virtual clock           early latency                                late latency
======================= ============================================ ============================================
``clk_inputs``          early arrival at the reference register      late arrival at the reference register
``clk_outputs``         late arrival                                 early arrival
``axi_clk_inputs``      early arrival plus the gate output's spread  late arrival less the gate output's spread
``axi_clk_outputs``     late arrival                                 early arrival
======================= ============================================ ============================================

The output clocks hold the two arrivals the other way round, because a timer
takes the early latency of a capturing clock for setup and its late latency
for hold. For the inputs of ``axi_clk``, the block's own runs give back the
pessimism of the tree ahead of the divider's clock gate
(``u_clk_div/u_gate/u_icg/GCLK``) as a common path. That credit is the late
less the early arrival at the gate output, and ``axi_clk_inputs`` carries it
in its latency, so its early latency can exceed its late one. The latencies
are source latencies, because ``set_max_delay -ignore_clock_latency`` on
``rst_n`` drops a network latency but keeps a source latency, as the bound
in the block's own runs keeps the reference register's arrival.

The arrivals of revision A's final layout of release 1.2 (run r21) are given
below, in ps after the clock edge at the ``clk`` port, with the derates of
the constraints. Every layout since has its own in the headers of its
views; sign-off's mean arrival of ``clk`` at the slow corner is 212.4 ps on
release 1.7's revision A (run r35). Revision B's own figures are in the
headers of its views. The
planned clock tree of release 1.2 brings ``clk`` to its registers 109 ps
earlier at the slow corner than release 1.1 did (334.9 ps), 71 ps earlier
at the typical corner (237.4 ps) and 48 ps earlier at the fast corner
(181.9 ps), so your tree has that much less to balance against.

=========================================== =============== =============== ===============
arrival                                     slow            typical         fast
=========================================== =============== =============== ===============
``clk``, mean at its registers              225.6           166.4           133.5
``clk`` reference, functional, early, late  205.6, 245.6    152.5, 180.4    122.8, 144.2
``clk`` reference, scan shift, early, late  208.0, 244.3    152.8, 180.9    122.9, 144.8
``axi_clk``, mean at its registers          240.8           178.0           143.2
``axi_clk`` reference, early, late          221.3, 260.3    163.9, 192.1    132.0, 154.4
``axi_clk`` at the gate output, early, late 170.8, 200.3    127.4, 148.9    103.6, 120.8
=========================================== =============== =============== ===============

When you time the block alone with the view of a corner, every port and the
bound on ``rst_n`` get the slack of the block's own runs, and paths from
register to register are timed exactly as there. The latencies count from
the edge at the ``clk`` port. If you give ``clk`` a source latency for your
clock tree, add the same amount to both latencies of each virtual clock.

In your own timing of the SoC, the propagated clocks carry the arrival of
your clock tree at the ``clk`` pin into the block, and the ports are timed
through your interface registers. Balance the clock of those registers
against the arrival at the ``clk`` pin plus the mean arrival at the block's
registers from the table, as the budgets above assume.

In scan shift mode ``scan_en`` is held at 1, and the test pins (``SE``) of
the 60 clock gates are held at 0. The constraints find them by the kit's
clock gate cell (``ICG*_ASAP7_75t_*``), whatever the instance is called. OpenSTA passes no rising edge
through the kit's clock gate while it sees the test pin or the enable at 1,
because it drops the gate's only rising arc whenever the condition of one of
the gate's falling arcs is true. With the test pins at 0 and the enables
unknown, it keeps that arc, which an open gate uses too, and every register
and macro of the block is timed on ``clk`` in this mode.
OpenSTA warns on each of the 60 pins that the value differs from the one
that ``scan_en`` gives it (Warning 1521). The warning is expected. The
sign-off command reads the gate as open with its test pin at 1, and a
session set up as its own gives the same setup, hold, gating and
pulse-width slack with the line as without it (run r23).

Release 1.2's scan shift views hold only ``scan_en``, and OpenSTA leaves
2,414 of the 5,521 registers and all 20 macros untimed with them. If you
time with those views, add this line after the case analysis on
``scan_en``:

.. code-block:: text

   set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"] -filter "lib_pin_name == SE"]

If you time the block inside your SoC in a shift mode of your own that holds
``scan_en`` at 1, hold the same pins at 0, with the block's instance path in
front of the pattern.

``scripts/check_views.py`` shows that the views agree with the block's own
constraints. For every mode and corner it reads the view of that corner with
only the netlist and parasitics of the views folder and the Liberty that the
view names in OpenSTA, and then the block's own constraints on the same
netlist and parasitics. It compares the worst setup and hold slack of each
path group, that is register to register, input to register, register to
output and input to output for each pair of launching and capturing clocks,
and the bound on ``rst_n``. It fails on a view that needs Tcl or another
file, on a view of another corner, on a timer error, on a group that only
one of the two sessions has, on any difference between register paths and
on a port path that differs by more than 5 ps. The tolerance allows for the
choice of the reference register, which the router's session that measures
the arrivals and the timer each make from their own list of registers; the
registers nearest the mean arrival differ by up to 4.5 ps in their late
arrival on revision C's tree (record r37). It
also counts, in both sessions, the registers and macros whose clock pin no
clock reaches with the edge that the register acts on, and fails if one
session leaves any of them untimed. A register behind a gate that passes
only the falling edge still has a clock, so the timer's own setup check
does not list it.

======================= ============================ ============================
largest port difference functional                   scan shift
======================= ============================ ============================
slow                    0.1 ps                       0.3 ps
typical                 0.4 ps                       1.1 ps
fast                    0.2 ps                       1.5 ps
======================= ============================ ============================

These are revision A's views of release 1.2 in run r23, the scan shift
views written again with the gates' test pins held low from the arrivals of
run r21. The check passes on them, and every register and macro is timed
with the views and with the block's own constraints at every corner. It
fails on release 1.2's own scan shift views, which leave 2,414 registers and
20 macros untimed at every corner. On release 1.1's layout (run r14) it
failed on that release's views, one for each mode, which count every budget
from the clock's edge where the clock is defined. Taken as the view of every
corner, they differed at every corner, by up to 357 ps on the ports of
``clk`` at the slow corner.

The macros have typical views only, so every path through a context or
capture macro is an estimate at the slow and fast corners.

Bringing the block up
---------------------

The context memories are not reset, so firmware must write every context
that a swap can restore before it sets ``run``. Context *c* is 32 words at
0x2000 + 128·c, in the row layout of :doc:`specification`, section Context
engine. Its taps, the start values of its loops and its settings (words 28
and 29) all come from firmware.

1. Start ``clk`` and ``clk_axi_phase``, then release ``rst_n`` and
   ``axi_aresetn``.
2. Read ``STATUS`` until ``main_reset`` is 0.
3. Write the data context (2h) and the servo context (2h + 1) of every head
   *h* in use, and any zone defaults (contexts 32 to 63).
4. Write ``SERVO_SAM``, ``SERVO_WINDOW`` and ``SERVO_FORMAT`` where the
   defaults do not suit the servo format.
5. Write ``HEAD``, then ``DATA_SOURCE`` and ``SERVO_SOURCE`` (0 selects the
   head's own contexts).
6. Set ``CONTROL.run``.

The engine then restores the mode that ``fmt_servo_gate`` asks for, without
a save. ``STATUS.running`` reads 1 and ``eq_valid`` rises after the swap
gap. From then on the engine swaps at every edge of the servo gate and saves
the running state into the head's own context for the mode it leaves.

Write ``HEAD`` when the drive switches heads. The next swap restores the new
head's context without saving, so the state that the old head adapted since
its last swap is dropped. A write to the running context's taps or loop
states is overwritten at the next save. To change a context that is in use,
stage it as a zone default instead.

To stop the block, clear ``CONTROL.run``. The engine saves the running state,
then ``STATUS.running`` and ``eq_valid`` fall.

Staging a zone default
----------------------

A zone default gives the current head a start context for a new zone
without touching its own contexts.

1. Write the whole default into a context from 32 to 63 that no source
   register selects.
2. Write ``DATA_SOURCE`` or ``SERVO_SOURCE`` with ``zone`` set and
   ``index`` equal to the context less 32, in one write.

The next restore in that mode loads the default, and at its load the engine
clears the ``zone`` bit, so the register reads back as the head's own
context once the default has been used. The state adapted from the default
is saved into the head's own context at the next swap. The engine never
writes a zone default, so you can select it again for another head. Write
the default completely before you select it, because a restore can start at
any edge of the servo gate.

Capture
-------

The capture unit records the raw samples of both readers over one wedge
(1,024 words, 2,048 samples a reader) for firmware.

1. Write 1 to ``CAPTURE.arm``. ``CAPTURE`` reads 1 until the capture
   starts.
2. The capture starts at the next rising edge of the servo gate's port
   register and writes one word per clock.
3. Read ``STATUS`` until ``capture_done`` is 1, then read word *a* at
   0x4000 + 4·a.

Poll ``capture_done`` before you read the window. A read during a capture is
held until the capture ends, up to about 760 ns, and stalls the
interconnect for that time.

======== =========================================
bits     contents of a capture word
======== =========================================
[6:0]    reader 0, even sample
[13:7]   reader 0, odd sample
[20:14]  reader 1, even sample
[27:21]  reader 1, odd sample
[28]     servo gate
[29]     read gate
[30]     mode (1 in servo mode)
[31]     0
======== =========================================

Power
-----

The block's grid has M1 and M2 rails along the rows, straps on M5 to M7 and
a mesh on M8 and M9 at a 12.5 um pitch, with 15 M9 pins for each supply
(:doc:`floorplan` gives the pitches). Its M9 pins stand for your bump grid
over the block, and you must feed every one of them. Signals inside the
block use M2 to M7, and M8 and M9 carry power only.

The static drop limit is 3% per rail. The block's drop is analysed with its
M9 pins as ideal supplies, and drops at the two levels add, so the limit is
divided between them. The block takes 1.5% (10.5 mV at 0.7 V) and leaves
1.5% for your grid from the bumps to its M9 pins. The split is even
because your grid carries the block's whole current to the M9 pins over
paths as long as the block's own, and the block's grid is sized to hold its
half with the macros at their assumed power. Size your grid for the block
while it reads, not for the workload run as a whole: over the stream of
samples the block draws 88.6 mW at 1.35 GHz and 91.7 mW at 1.5 GHz, against
75.9 mW and 77.1 mW over the whole run, most of which is firmware traffic
with the datapath stopped. The block's own drop over the stream is 1.14% on
VDD and 1.11% on VSS at 1.35 GHz, and 1.04% and 1.01% at 1.5 GHz, within
the block's 1.5% share in both grades (run r35). These are the sign-off
figures, which take power over the stream only.

The drop analysis assumes 3 mW for each context macro during a swap and
4 mW for each capture macro while it writes, on top of the Liberty power.
These are estimates, because the kit gives these macros a typical view only,
and every block figure that rests on their timing or power is an estimate
too. Use the same figures in your own analysis. Every macro clock pin is
gated by its port's access enable, so an idle macro draws no clock power.

The testbench counts the rising edges at every macro clock pin. Its workload
run prints them, one ``macro activity:`` line for each macro and one for the
run's length, when you run ``make sim TEST="+test=workload +axi_phase=0"``.

=============== ========== =========== ============
context macros  read edges write edges clocks
=============== ========== =========== ============
0 to 13         156        159         71,817
14              156        132         71,817
15              128        128         71,817
=============== ========== =========== ============

Firmware writes the whole bank, reads it back and then writes two contexts
for the latency measurements, which accounts for 128 reads of every macro and
132 writes of macros 0 to 14 (128 of macro 15). The rest are 28 restores and
27 saves. A swap therefore clocks the read port of macros 0 to 14 once and the
write port of macros 0 to 13 at most once, in two of its four clocks. The
capture macros take no edge in the workload run, because it arms no capture.
A capture writes one capture macro at a time, each on 256 consecutive clocks.

Scan
----

Every flop is a scan flop in one of 16 chains of nearly equal length, from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by placement
within regions and invert where the stitch needs it, because the kit's scan
flop has an inverted output only. Take the order and inversions of each
chain from the netlist of the revision you test. Shift at up to 100 MHz with
``scan_en`` high. ``scan_en`` opens every clock gate, the divider's
included, so the register domain shifts on ``clk``. Hold ``scan_en`` low in
functional operation.

Speed grades
------------

The block comes in two speed grades with the same pins, outline and M8 and
M9 straps, so either fits the same place in your floorplan
(``make dropin`` compares them). The 1.5 GHz grade ``rcfe-fast`` carries
revision B's function (section Revision B below) and the same latencies in
clocks. Its hand-off views are built the same way into
``build/fast/views``. Only the clock period and the port budgets differ.
Each grade's budgets are the 1.35 GHz part's scaled with the period, and
the uncertainty (22 ps setup, 8 ps hold), derates, drivers and loads are
the same.

========================================= ============== ==============
item                                      1.35 GHz       1.5 GHz
========================================= ============== ==============
``clk`` period in the SDC                 740.5 ps       666.5 ps
``axi_clk`` period                        1,481 ps       1,333 ps
ADC inputs                                300 ps         270 ps
PHY outputs                               370 ps         333 ps
formatter and ``clk_axi_phase`` inputs    330 ps         297 ps
equalized samples and servo results       330 ps         297 ps
AXI4-Lite inputs and outputs              800 ps         720 ps
``rst_n`` wire to the synchronizer        740 ps         666 ps
scan ports in shift mode (10 ns)          3 ns           3 ns
========================================= ============== ==============

The worst port slack of each group in the block's own runs, in ps, at the
slow corner for setup and the fast corner for hold (the view check's
reports, 1.35 GHz of run r21, 1.5 GHz of run r26). The layouts of release
1.7 have their own in ``reports/views/views_check.rpt`` of each build
folder; their view check passes:

========================================= ============== ==============
ports                                     1.35 GHz       1.5 GHz
========================================= ============== ==============
``clk`` inputs, setup                     +192.0         +129.8
``clk`` outputs, setup                    +74.9          +70.3
AXI inputs, setup                         +404.0         +373.1
AXI outputs, setup                        +425.0         +359.9
``rst_n`` bound                           +430.2         +345.1
``clk`` inputs, hold                      +11.2          +15.0
``clk`` outputs, hold                     +58.7          +58.2
AXI inputs, hold                          +29.5          +27.6
AXI outputs, hold                         +55.7          +52.6
========================================= ============== ==============

Each grade has a tree on a placement of its own, so balance your interface
registers against that grade's own arrivals. In release 1.7 sign-off's mean
arrival of ``clk`` at the slow corner is 222.1 ps at 1.5 GHz and 212.4 ps at
1.35 GHz (run r35); the table gives the layouts of releases 1.2 and 1.3, in
ps after the edge at the ``clk`` port with the constraints' derates, and
each layout's views carry its own:

=========================================== =============== =============== ===============
arrival, 1.35 GHz (r21) and 1.5 GHz (r26)   slow            typical         fast
=========================================== =============== =============== ===============
``clk``, mean at its registers              225.6, 235.1    166.4, 172.5    133.5, 137.0
``clk`` reference, functional, early        205.6, 217.5    152.5, 159.4    122.8, 126.4
``clk`` reference, functional, late         245.6, 252.6    180.4, 185.5    144.2, 147.5
``axi_clk``, mean at its registers          240.8, 234.8    178.0, 171.9    143.2, 136.1
=========================================== =============== =============== ===============

The standard cells of the 1.5 GHz grade draw 25.04 mW over the workload's
stream against 21.92 mW at 1.35 GHz (sign-off, typical corner), and the
block draws 91.7 mW with the macros' assumed power against 88.6 mW. Over
the whole workload run the figures are 10.22 mW and 9.02 mW. Its static
drop over the stream is 1.04% on VDD and 1.01% on VSS (run r35), within the
block's 1.5% share.

Revision B
----------

Revision B is a metal-only respin of revision A. It adds the loop hold after
a restore into data mode and the sticky ``STATUS.swap_overrun`` flag, as
:doc:`specification` describes in its section Revision B. Firmware must work
with either revision: in revision A bit 7 of ``STATUS`` reads 0, and a write
of 1 to it does nothing.

Both revisions have the same pins, pin order, outline, placement, clock tree,
port budgets and power assumptions, and the same device layers and M1. Each
change is made with spare cells that revision A already holds, rewired on
M2 to M7 and the vias between them: the loop hold takes 6 spare cells and the
flag 22. Revision B's masks therefore differ from revision A's on V1 to V6
and M2 to M7 only. The list of masks that changed, from the XOR of the two
GDS files, is in the run record of the change.

The hand-off views of each revision come from ``make views`` (revision A,
``build/rcfe/views``) and ``make revb-views`` (revision B,
``build/revb/views``): the routed database and DEF, GDS, LEF, Liberty at the
slow and fast corners, the netlist, SPEF, the plain SDC of both modes
(section Constraints and views), the pin order and the spare-cell map.
Revision B adds ``eco_spares.tsv``, which names the spare cell of each gate
of each change. Take the scan chain order from the netlist of the revision
you test, because the spare flops that revision B uses stay in their
chains.

The macros have a typical view only. Every figure that rests on their timing
(the paths through the context and capture macros at the slow and fast
corners) or their power (the drop analysis and the block's power) is an
estimate in both revisions.

Revision C
----------

Revision C has revision B's function at 1.35 GHz with the same pins, pin
order, outline, port budgets and M8 and M9 straps, so it takes the same
place in your floorplan, and firmware sees revision B (:doc:`specification`,
section Revision C). It is a new layout on all layers, so its masks differ
from revision A's on every layer. Take its hand-off views from ``make
revc-views`` (``build/revc/views``), and take scan patterns and the chain
order from its own netlist: the chain registers of the filters hold other
carry-save words than revision B's whenever a tap's coefficient is zero, and
the spare cells and chains are placed anew.

Over the workload's stream its standard cells draw 19.47 mW against
revision B's 21.92 mW (sign-off, typical corner), and the block 86.16 mW
with the macros' assumed power against 88.61 mW. While the engine is
stopped and the ADC inputs hold still, the filters' pipeline and the loops
are not clocked, so over the whole workload run the standard cells draw
3.67 mW against 9.03 mW. Its static drop over the stream is 1.03% on VDD
and 1.02% on VSS, within the block's 1.5% share. Its clock arrives at the
registers at 236.4 ps at SS, 175.8 ps at TT and 141.6 ps at FF (sign-off's
mean), later than revision A's 212.4, 158.9 and 128.7 ps; its SDC views
carry its own arrivals in their virtual clocks, as revision A's carry
theirs (run r35).

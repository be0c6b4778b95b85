r15: where release 1.1's power goes
===================================

Sign-off gave release 1.1's revision A 77.45 mW at the workload, of which
66.83 mW is the specification's assumed macro power, so the standard cells
draw 10.62 mW. ``make power`` breaks that down on the same layout (run r14's
build, commit 3176c44) without a new run of the flow.

How it is measured
------------------

``scripts/power_breakdown.py`` runs the testbench's workload run
(``+test=workload +axi_phase=0``, 71,817 ``clk`` cycles in 53,216 ns) on the
final netlist in the simulator, which writes the activity of the design's
nets as SAIF. The script spreads each net's activity to the cell pins on it,
because the kit's cell models keep the simulator from recording them, and
``flow/power_report.tcl`` then prices every instance in the router's timer
at the typical corner, with the Liberty of all three threshold voltages, the
macros' Liberty, the functional constraints and the flow's own extraction
(``final.spef``). Pins of instances whose names hold ``/``, which the SAIF
reader can't match, are set one by one, so no pin is left without activity.

The script's total is 10.795 mW against sign-off's 10.62 mW (+1.6%). Its
timer groups are clock 4.227, sequential 5.728 and combinational 0.841 mW,
against sign-off's 4.10, 5.68 and 0.84 mW. The difference lies in the clock
group, and two causes were found: the flow's extraction, which is not
sign-off's own at the typical corner, and 221 pins of ``axi_clk``'s tree
where the timer keeps its own activity of the generated clock
(2.03e9 edges a second against 1.35e9 in the SAIF, about 0.12 mW). The
netlist starts from X, so 18% of net time is unknown, where sign-off runs
the netlist in two states.

The breakdown
-------------

================================ ======= ======== ========= ======= ======== ======
part (mW)                        cells   internal switching leakage total    share
================================ ======= ======== ========= ======= ======== ======
clock tree cells                 531     1.917    0         0.000   1.917    17.8%
clock gates                      60      0.082    0         0.004   0.085    0.8%
clock nets (wire and pin loads)  n/a     0        2.224     0       2.224    20.6%
register clock pins              5,521   5.522    0         0       5.522    51.2%
registers, other                 5,521   0.101    0.074     0.031   0.206    1.9%
combinational logic              37,916  0.262    0.455     0.123   0.841    7.8%
standard cells                           7.884    2.753     0.157   10.795
================================ ======= ======== ========= ======= ======== ======

The clock network, the first four rows, takes 9.75 mW (90%). A register's
clock-pin part is the internal power that Liberty gives its clock pin, over
its when states weighed by the duties of its other pins. On the registers
whose other pins never toggle it comes to 0.999 of the timer's figure.

================ ======= ====== ========= ==========================
flavour          cells   share  power mW  leakage mW
================ ======= ====== ========= ==========================
RVT              24,601  55.9%  8.665     0.003
LVT              8,919   20.3%  0.906     0.012
SLVT             10,508  23.9%  1.225     0.142 (90% of the leakage)
================ ======= ====== ========= ==========================

By unit the clock tree takes 4.12 mW, each reader's filter (``u_fir_0``,
``u_fir_1``) 2.28 and 2.26 mW, the context engine 0.51 mW, the spare
flops 0.30 mW and the timing loop 0.28 mW. Every other unit is under
0.2 mW.

Of the 5,521 registers, 2,414 sit behind a clock gate and draw 0.33 mW at
their clock pins, and 3,107, the spare flops among them, run free and draw
5.19 mW. A gate is open on the share of ``clk`` cycles on which its output
toggles (the enable's time at 1 agrees): the filters' tap gates 3.9%, their
stage gates 0.0%, the LMS gates 3.8%, the servo gate 2.0%, the context
macros' gates 0.2%, the capture gates 0.0% and the divider's gate 50%.

Expected gains
--------------

The clock network is where the power is, and the tree is the part of it
that the layout can change without the RTL.

====================================== ============================================= ============
change                                 what it acts on                               expected
====================================== ============================================= ============
planned tree (fewer, smaller leaves)   tree cells 1.92 mW, clock nets 2.22 mW        -1.2 to -1.5
recovery (drive and threshold voltage) leakage 0.16 mW, logic and register power     -0.1 to -0.2
grid sized to its budget               signal tracks on M5 and M6, hence wire        about 0
====================================== ============================================= ============

The tree's 531 buffers drive clusters of 12 registers on average, with a
slew aim of 37.5 ps. Clusters of up to 64 sinks and fewer levels should
halve the tree cells' internal power and cut the clock wire. The register
clock pins, 5.5 mW, stay as they are unless the RTL gates them. Leakage is
1.5% of the total at the typical corner, so the recovery is worth little in
power, and its purpose is the threshold-voltage mix.

Candidates for RTL clock gates
------------------------------

This list is drawn from the whole workload run, in which the datapath is
idle for all but about 4,000 of 71,817 cycles, and so describes the idle
block. Record r28 (``runs/r28-operating-power.rst``) replaces it with a list
drawn from the workload's stream, the block's operating point.

A candidate is a register bus of at least four free-running bits whose
clock pins toggle on every cycle while each output changes on at most 5% of
the workload's cycles. The SAIF can't show whether D equals Q, so the
output's changes stand for an enable. The workload streams data for only
about 4,000 of its 71,817 cycles, so the list describes this workload more
than normal streaming. It holds 77 groups with 2,851 bits and 4.77 mW of
clock-pin power. The largest are the filters' held sums and carries
(``u_fir_*/g_pair[*].{even,odd}_sum_held``, 188 bits and 0.31 mW each;
``*_carry_held``, 170 bits and 0.28 mW each) and the group and select
registers of each filter (95 and 19 bits). These are left for the next
all-layer revision, because a gate needs an RTL change.

Not checked
-----------

The activity is that of one workload run with the testbench's seed. The
script's parasitics are the flow's, not sign-off's.

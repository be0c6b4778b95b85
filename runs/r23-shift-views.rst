r23: shift-mode views that time every register
===============================================

In scan shift mode the block's constraints hold ``scan_en`` at 1, so that
every clock gate is open and every scan flop takes its ``SI`` pin. The view
check of release 1.2 reported 3,592 unconstrained endpoints in this mode
with the views and with the own constraints alike. Counted by clock pin,
OpenSTA left 2,414 of the 5,521 registers and all 20 macros untimed: every
register and macro behind one of the 60 clock gates. The 3,592 endpoints are
the pins that lost their check or their only launch with them: 2,409
``SI`` and 1,011 ``D`` pins, 128 data pins of the capture macros and 44
outputs (39 AXI outputs and 5 scan outputs).

This run finds the cause on a one-gate case, changes the scan shift
constraints, and reads the views of release 1.2's revision A again. No
layout was built. The layout, netlist, SPEF and clock arrival reports are
those of run r21.

Cause
-----

The case in ``tests/cases/shift_gate`` is one ``ICGx1_ASAP7_75t_R`` with
one ``SDFHx1_ASAP7_75t_R`` behind it, read with the kit's sequential
Liberty at SS. The gate's Liberty (``clock_gating_integrated_cell :
latch_posedge_precontrol``) models the latch by a statetable, and ``GCLK``
has a ``state_function`` and no ``function``. Three timing groups go from
``CLK`` to ``GCLK``:

========================== ========================= ===========================
timing type                condition                 tables
========================== ========================= ===========================
``combinational_fall``     ``(ENA) + (!ENA * SE)``   fall only
``combinational_fall``     ``(!ENA * !SE)``          fall only
combinational              none                      rise and fall
========================== ========================= ===========================

OpenSTA takes the group without a condition for the default of the other
two and disables it as soon as one of their conditions is true under case
analysis. With ``SE`` at 1 the first condition is true, so the only arc
that carries a rising edge goes, and the register sees the falling edge of
``clk`` alone. From the case with ``scan_en`` held at 1:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 14.51:15.36
   ...
   u_gate/u_icg CLK GCLK constant SE=1              (report_disabled_edges)
   (clk v) r ---:--- f 5013.69:5015.84              (report_arrival at the register's CLK)
   No paths found.                                  (report_checks -to the register's SI)

``check_setup -verbose`` lists only the scan output as unconstrained, and
no unclocked pin, because a clock does reach the register.
``report_clock_properties`` shows ``clk`` alone in every variant. The
variants differ in one group of lines each:

=============================================== ==================
lines that differ                               registers untimed
=============================================== ==================
``scan_en`` held at 1 (release 1.2)             1
``scan_en`` held at 0 (functional mode)         0
``scan_en`` timed as a scan input               0
``scan_en`` at 0, the gate's ``ENA`` held at 1  1
``scan_en`` at 1, the gate's ``SE`` held at 0   0
``scan_en`` at 1, Liberty without the condition 0
=============================================== ==================

The clock, its uncertainty, the derates, the held functional input and the
scan port delays are the same in every variant and untime nothing. Either
gate input held at 1 stops the rising edge. In the block no enable is
constant in shift mode, and functional mode holds ``scan_en`` at 0, which
is why functional mode reaches every register. The sign-off command reads
its own copy of the sequential Liberty with the condition of the first
falling arc removed, so its shift-mode timing has reached every register
all along (5,541 clock pins clocked in run r21).

Fix
---

``constraints/rcfe_shift.sdc`` now also holds the gates' test pins at 0
(``set_case_analysis 0 [get_pins */u_icg/SE]``), after ``scan_en`` at 1.
The scan flops still take ``SI``. With ``SE`` at 0 and ``ENA`` unknown, no
condition is true and the rising arc stays. OpenSTA warns on each of the
60 pins:

.. code-block:: text

   Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin u_context/g_bank[0].u_ram/u_read_gate/u_icg/SE.

The views carry the line as plain SDC, so ``scripts/sdc_views.py`` is
unchanged. Two other fixes were tried and dropped:

- Timing ``scan_en`` as a scan input (3,000 ps, 0 ps minimum) instead of
  holding it also times every register, but the hold of ``scan_en`` to the
  spare flops next to the south edge fails at the fast corner, by 4.8 ps
  with the own constraints and 3.4 ps with the view
  (``spare_6_0_sdfhx1_8/SE``). The flow leaves ``scan_en`` without a delay,
  so hold repair never saw these paths, and the pin would stop being static.
- A generated clock on a gate's output gets no latency in OpenSTA, because
  no rising edge reaches the pin: 0.00 ps at ``GCLK`` in the case, against
  14.51 ps through the gate.

Holding ``scan_en`` only at the flops' ``SE`` pins is not possible in plain
SDC, since no object query tells those pins from the gates' ``SE`` pins.

``scripts/check_views.py`` now counts, in every session, the clock pins of
registers and macros that no clock reaches with the register's active edge
(``scripts/untimed_registers.tcl``), and fails if either session leaves one
untimed. The minimal case runs the same procedure.

Registers reached
-----------------

Revision A of release 1.2, OpenSTA with the kit's Liberty, hand-off netlist
and SPEF. The views of both forms were written with ``scripts/sdc_views.py``
from the clock arrival reports of run r21. Those written with the release
constraints give every slack of run r21's view check.

====== ======== ============================= =============================
mode   corner   before, view and own          after, view and own
====== ======== ============================= =============================
func   every    0 registers, 0 macros          0 registers, 0 macros
shift  slow     2,414 registers, 20 macros     0 registers, 0 macros
shift  typical  2,414 registers, 20 macros     0 registers, 0 macros
shift  fast     2,414 registers, 20 macros     0 registers, 0 macros
====== ======== ============================= =============================

The untimed registers were 972 in each filter, 158 in the servo detector,
54 in each LMS block, and the 204 registers of the AXI clock domain behind
the divider's gate. Unconstrained endpoints in shift mode fell from 3,592 to
0 at every corner. The check fails on release 1.2's scan shift views:

.. code-block:: text

   check: shift slow: 2414 of 5521 registers untimed, 20 of 20 macros untimed with the view, the first u_axi/araddr_q[10]$_DFFE_PP_/CLK
   check: FAIL 6 failures, differences from the own constraints or registers that no clock reaches

and passes on the views written with the new constraints.

Port tolerance
--------------

With every register reached, OpenSTA takes the own constraints' reference
register from the same list as the router's session, and the shift-mode
port differences fall to those of the functional mode. The tolerance is now
3 ps in both modes.

====== ======== =============== ===============
mode   corner   before          after
====== ======== =============== ===============
func   slow     0.1 ps          0.1 ps
func   typical  0.4 ps          0.4 ps
func   fast     0.2 ps          0.2 ps
shift  slow     3.1 ps          0.3 ps
shift  typical  2.6 ps          1.1 ps
shift  fast     2.6 ps          1.5 ps
====== ======== =============== ===============

The remaining difference is the choice among registers close to the mean.
At the typical corner the router's session takes
``u_fir_0/group_even[0][18]`` (152.8 and 180.9 ps) and OpenSTA
``u_fir_0/g_tap[7].u_tap/word[2]`` (153.7 and 179.8 ps), and at the fast
corner ``u_fir_0/f_odd[1]`` (122.9 and 144.8 ps) against
``u_fir_1/g_pair[2].even_sum_held[21]`` (121.4 and 146.2 ps).

Shift-mode setup and hold in the flow and in sign-off
-----------------------------------------------------

The router's session already times every register in shift mode. With the
new constraints its clock arrival reports at the slow and fast corners are
byte for byte those of run r21, and its path reports give the figures of
run r20: setup +6,634.7, +6,750.3 and +6,818.0 ps and hold +30.6, +20.7 and
+13.0 ps at the slow, typical and fast corners. It gives no warning for the
new line.

The sign-off command was not run. An OpenROAD session set up as its
shift-mode session (its Liberty copies, its extracted SPEF, the release
layout, propagated clocks, gating checks on) gives the same figures with
both constraint files:

====== =============================== ============= =============
corner check                           before        after
====== =============================== ============= =============
SS     setup, worst                    +6,673.5 ps   +6,673.5 ps
SS     hold, worst                     +29.9 ps      +29.9 ps
SS     gate enable setup, hold         +9,378.4 ps,  the same
                                       +154.4 ps
SS     pulse width                     +4,929.5 ps   the same
FF     setup, worst                    +6,833.9 ps   +6,833.9 ps
FF     hold, worst                     +9.7 ps       +9.7 ps
FF     gate enable setup, hold         +9,653.9 ps,  the same
                                       +65.0 ps
FF     pulse width                     +4,962.4 ps   the same
====== =============================== ============= =============

Every one of the 5,541 register and macro clock pins is clocked in both,
and ``check_setup`` reports nothing. The setup and hold of run r21's
sign-off (+6,673.5 and +29.9 ps at SS, +6,833.9 and +9.7 ps at FF) are
these. In this session the only difference is the 60 warnings above.

Not checked
-----------

The sign-off command was not run, and its typical corner was not timed in
the session above. The router's clock arrival was run again at the slow and
fast corners only. Revision B's views were neither written again nor
checked. The views were read in OpenSTA only, and the constraints also in
OpenROAD and the router's session.

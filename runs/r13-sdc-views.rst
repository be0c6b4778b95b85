r13: SDC views that read alone
==============================

The SDC files among release 1.0's hand-off views were copies of
``constraints/``. They source the sign-off command's helper by its install
path and expand its result with Tcl (``set clk_outside [at_mean_arrival
clk]``, then ``set_input_delay {*}$clk_outside -max 300 ...``), so an SoC
timer without the helper, or without ``{*}``, can't read them. The
constraint files stay as they are for the block's own flow and sign-off, and
the views are now written from them as plain SDC.

How the views are made
----------------------

``flow/clock_arrival.tcl`` opens the final layout at one corner with its
extraction and the mode's constraints, and writes the mean arrival of each
clock at its registers and at its source. ``make views`` runs it for both
modes at the slow, typical and fast corners, and ``scripts/sdc_views.py``
then writes ``rcfe_func.sdc`` and ``rcfe_shift.sdc`` into the views. Every
line of the constraints has its counterpart, every budget is a number
against its clock (``set_input_delay -clock clk -max 300 [get_ports {...}]``),
clocks are propagated, and the header names the generator and gives the
arrivals that the block's own runs count the budgets from. Revision A's
functional view of the release build:

.. code-block:: text

   #   clock     at                                  slow  typical     fast
   #   clk       registers                          334.9    237.4    181.9
   #   clk       port clk                             0.0      0.0      0.0
   #   axi_clk   registers                          336.9    237.6    181.1
   #   axi_clk   pin u_clk_div/u_gate/u_icg/GCLK    281.0    197.4    149.6

   set_input_delay -clock clk -max 300 [get_ports {adc_rd0_even[*] adc_rd0_odd[*] adc_rd1_even[*] adc_rd1_odd[*]}]

``doc/integration.rst`` (section Constraints and views) gives the same
arrivals and what an integrator adds to the budgets.

Reading them in the timer
-------------------------

``scripts/check_views.py`` (``make view-check`` and ``make
revb-view-check``, both part of ``make signoff``) opens one OpenSTA session
for each mode and corner that reads the kit's Liberty of that corner and,
from the views folder alone, ``rcfe.v``, ``rcfe.spef`` and the mode's view.
A second session reads the block's own constraints on the same netlist and
SPEF. The script fails on a view line that needs Tcl or another file, on a
timer error, and on any difference in the register-to-register slack. On
release 1.0's views it fails before any timer runs:

.. code-block:: text

   check: .../views/rcfe_func.sdc:77: expands a list with {*} in {*}$axi_outside
   check: .../views/rcfe_func.sdc:77: uses a Tcl variable in $axi_outputs
   check: FAIL 42 lines of the views are no plain SDC

Worst slack of revision A's release build in ps, view against own
constraints (the flow's extraction, ``final.spef``):

====== ======= ====== ======== ========= ========= ========== ============
mode   corner  check  clock    view      own       internal   mean arrival
====== ======= ====== ======== ========= ========= ========== ============
func   slow    setup  clk      -242.2    +26.7     +26.7      334.9
func   slow    hold   clk      -262.0    +17.6     +17.6
func   slow    setup  axi_clk  +189.4    +189.4    +189.4     55.9 past the gate
func   slow    hold   axi_clk  -249.4    +27.9     +27.9
func   typical setup  clk      -78.1     +175.1    +176.9     237.4
func   typical hold   clk      -189.7    +12.7     +12.7
func   fast    setup  clk      +13.4     +208.1    +222.6     181.9
func   fast    hold   clk      -150.3    +9.3      +9.3
shift  slow    setup  clk      +6256.7   +6614.1   +9294.7    335.0
shift  slow    hold   clk      -262.0    +19.1     +19.1
====== ======= ====== ======== ========= ========= ========== ============

The register-to-register slack (column internal) is the same with both at
every mode, corner and clock. Every difference lies on port paths and is the
clock-arrival reference. The view counts a budget from the clock's edge at
the ``clk`` port (``axi_clk``: at the gate's output), and the own
constraints from the arrival at a reference register beside the mean, late
for setup and early for hold. At the slow corner the input setup slack of
``clk`` is 357.0 ps higher with the view and the output setup slack 357.0 ps
lower. The input hold slack is 312.7 ps lower and the output hold slack
312.7 ps higher. These are the mean arrival of 334.9 ps plus and minus
22.1 ps, which is the 5% clock derate and the reference register's offset
from the mean. The other corners and ``axi_clk`` (32 to 56 ps past its
gate) follow the same rule, and the ``rst_n`` bound moves with the inputs.
The negative view slacks above are port paths timed from the port's edge,
and they vanish once the arrival is added as the integration notes say.

Both sessions leave the same 3,592 endpoints of shift mode untimed, most of
them data pins of the filter's tap registers. None is left in functional
mode.

Revision B's views were read the same way in the release build and gave the
same pattern (:doc:`r14-release`).

Not checked
-----------

The views were read in OpenSTA only, which runs Tcl, so the check that no
line needs Tcl is the script's own scan of the text. No other timer was run.
The sign-off command extracts its own parasitics, so its slack differs by a
few ps from these figures, which use the hand-off SPEF.

r07: revision B by metal-only change
====================================

Revision B was built from revision A's final database of r05 (commit
a65c10a's layout, rebuilt unchanged from later commits) by the ECO stage,
``make revb``, on commit dbe52d4. Both patches of ``eco/`` were applied.

Nets and spares
---------------

``flow/eco.tcl`` reads each change gate by gate from ``eco/*.tcl``. Every
source is a register output (the QN pin, since the kit's scan flop has no Q)
or the old D net of a rewired register, so each net was found by the
register's instance name. For each gate the script took the free spare of
the needed kind nearest to the mean place of the registers and earlier
gates that it connects to. Gates that drive a rewired D pin are pulled to
that register too.

==================== ================================== =============================
change               rewired pin                        spare cells
==================== ================================== =============================
loop hold            ``u_timing_loop/update_en`` D      2 INV, 1 NOR2, 2 AO22, 1 SDFH
swap-overrun flag    ``u_regs/read_data[7]`` D          4 INV, 8 NOR2, 1 XOR2, 1 AOI21,
                                                        1 NAND2, 4 AO22, 3 SDFH
==================== ================================== =============================

The loop hold uses 6 spare cells and the flag 22, both under the limit of 30
that the script enforces. The cells sit in spare groups 9_3 to 12_3 beside the
timing loop and the context engine, and in groups 7_3 to 10_6 around the
register block; the farthest gate lies 20 um from its goal (``no_window``,
whose inputs come from the context window and the capture unit).
``build/revb/eco_spares.tsv`` lists every gate with its instance and place,
and ``make revb-views`` copies it into the views.

The change touched 60 nets: 24 new gate outputs, the 4 spare flops' chain
nets, the QN nets of the registers that the gates read, the two old D nets
and the tie nets of the used groups. The 44 nets that are new or lost a pin
were routed anew (20 of them had wires to drop), and the 16 nets that only
gained a pin kept their wires and took a new branch. No cell was added, removed, moved or resized; the four spare
flops stay on their ``clk`` leaves and scan chains.

Routing
-------

The router ran with the spares and tie cells on the changed nets freed and
every other net held. It closed the changed nets in the first iterations and
then left eight unchanged port nets open (``scan_en``, ``scan_in[0]``,
``[1]``, ``[2]``, ``[5]``, ``[8]``, ``[12]`` and ``scan_out[0]``'s net), whose
pins reach past the die edge. Their wiring was put back from revision A's DEF
by ``scripts/eco_splice.py``, and the checks of the spliced layout found
nothing:

.. code-block:: text

   eco: 8 unchanged nets take their base wiring back: scan_en, scan_in[0], ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The diagnosis above was wrong in its detail. Seven of the eight nets had
lost all of their wire in the detailed route and were reported open at
their far cell pins, well inside the die, and only the tie on
``scan_out[0]``'s net lay at the edge. Run r12 (:doc:`r12-eco-router`)
traced them to held port wires past the die, which the router reworked,
and removed the splice once the port shapes lay inside the die.

Slack of the changed paths
--------------------------

From the flow's own extraction at the slow corner, setup and hold, before
and after the change:

===================================== ============ =========== ============ ===========
endpoint                              setup before setup after hold before  hold after
===================================== ============ =========== ============ ===========
``u_timing_loop/update_en`` D         +107.1 ps    +29.0 ps    +91.5 ps     +148.1 ps
``u_regs/read_data[7]`` D             +239.0 ps    +173.9 ps   +81.4 ps     +102.4 ps
``restore_hold`` (spare_9_3 flop)     n/a          +484.4 ps   n/a          +71.2 ps
``servo_gate_last`` (spare_12_3 flop) n/a          +555.6 ps   n/a          +95.3 ps
``status_write_last`` (spare_9_4)     n/a          +478.9 ps   n/a          +104.9 ps
``swap_overrun`` (spare_9_5 flop)     n/a          +280.3 ps   n/a          +23.4 ps
===================================== ============ =========== ============ ===========

``update_en`` lost 78 ps to one AO22 of the RVT spares and 7 um of wire, as
the plan's margin of 80 ps allowed. The block's worst setup slack stayed at
+12.7 ps (the ``slicer_level`` paths of r06) and its worst hold at the fast
corner fell from +7.5 ps to +6.3 ps (``axi_wdata[15]`` into its port register,
a path that the change does not touch but whose neighbours' wires moved).

XOR
---

``make xor`` compared the two GDS files on every layer of the kit's layer
map: the 20 layers below V1 that hold shapes, the device layers and M1
among them, are identical, and the masks that differ are M2 to M7 and V1 to
V6. M8, M9, V7 and V8 (the power mesh) are unchanged.

.. code-block:: text

   XOR 19/0 below same 0 0.0000 M1 drawing (15.6 s)
   XOR 21/0 above differs 158 0.0512 V1 drawing (12.7 s)
   layers below V1 that differ: none
   gds_xor: PASS 20 layers below V1 identical, respin masks: M2 drawing 20/0,
   V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing
   40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0, V6
   drawing 65/0, M7 drawing 70/0 (78 s)

Own checks
----------

On revision B's final layout and netlist: the layout checks other than
utilization (8 of 8), the scan shift through all 16 chains (5,521 flops),
the four-state reset check of the patched RTL and the netlist (18 of 18),
the equivalence proofs of the patched RTL's synthesized netlist and of the
routed netlist (both exit 0), and the sixteen runs of the patched bench and
the patched model's 24 tests all passed. Each patch alone also passed its
bench runs and model tests, and the ECO stage and the XOR passed on each
patch alone (``make revb xor REVB=build/revb-01 ECO_PATCHES=eco/01-loop-hold.patch``
and the same for patch 02). Alone, the loop hold left ``update_en`` at
+35.6 ps and the flag left ``read_data[7]`` at +128.5 ps of setup slack at
the slow corner. With the other change held back, each took other spares and
the router wired them differently.

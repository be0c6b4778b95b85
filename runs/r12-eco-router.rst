r12: the metal-only change routed by the router alone
=====================================================

In release 1.0 the router left eight nets with violations on every run of
the ECO stage, and ``scripts/eco_splice.py`` copied their wiring back from
revision A's DEF. The records gave the pins past the die edge as the cause,
but the router's own report put seven of the eight opens at cell pins well
inside the die. This record finds where the wiring went, fixes the cause and
removes the splice.

What the router reported
------------------------

All eight nets are scan nets, and none of them is touched by the change:

.. code-block:: text

   violation type: Open   srcs: net:scan_in[1]      bbox = ( 7.5960, 49.2750 ) on Layer M1
   violation type: Open   srcs: net:scan_in[2]      bbox = ( 40.1580, 47.6550 ) on Layer M1
   violation type: Open   srcs: net:scan_en         bbox = ( 105.0120, 2.2950 ) on Layer M1
   violation type: Tie    srcs: net:scan_out_0_port bbox = ( 9.0240, 0.0850 ) on Layer M5
   Violations left: 7 Open, 1 Tie.

The nets' wiring before and after the change shows what happened. In
revision A's final DEF, ``scan_in[1]`` runs from its port on M5 up to M7
and down to the hold buffer ``hold8628`` at (7.6, 49.2). In the DEF that the
ECO stage wrote, the net has its connections and no wire at all:

.. code-block:: text

   - scan_in[1] ( PIN scan_in[1] ) ( hold8628 A ) + USE SIGNAL
     + ROUTED M5 ( 12060 11600 ) RECT ( -12 15 12 28 )
     NEW M5 ( 7644 45328 ) RECT ( -12 -28 12 -15 )
     NEW M7 ( 11984 11600 ) ( * 43792 )
     ...
     NEW M5 ( 12492 -108 ) ( * 6300 )
     ...
     NEW M1 ( 7587 49221 ) VIA12 ;

   - scan_in[1] ( PIN scan_in[1] ) ( hold8628 A ) + USE SIGNAL ;

``scan_en``, ``scan_in[0]``, ``[2]``, ``[5]``, ``[8]`` and ``[12]`` lost all
their wire in the same way, so each open is reported at the cell pin at the
far end from the port, where the router found nothing to join. On
``scan_out_0_port`` the router redrew the stub that ran past the die
(``( 9036 108 ) ( * -108 )``) and left a tie on it at the edge.

Which step removed the wires
----------------------------

A copy of the ECO stage with probes printed the wire length of every net
after the database was read, after the incremental global route and after
the detailed route. No held net lost wire before the detailed route. In the
detailed route 73 held nets changed, 49 of them port nets, and the seven
nets above were left with none. Four more runs of the same copy on release
1.0's revision A narrowed the cause:

====================================================== ============ ===========================
run of the ECO stage                                    violations   held nets changed
====================================================== ============ ===========================
release 1.0 layout, as in 1.0                           8 (7 Open,   73 (49 port nets),
                                                        1 Tie)       7 without wire
the same, no net held                                   13 (7 Open,  the same seven without wire
                                                        6 Tie)
the same, router's exact solver off (``-quick``)        7 Open       the same seven without wire
release 1.0 layout with the 273 port shapes and         0            port nets only, each by a
the 269 port wire ends moved inside the die                          pin access of under 0.2 um
release 1.1 layout (port shapes inside the die)         0            4, none of them a port net
====================================================== ============ ===========================

The fourth run is the same placement and routing as 1.0, with only the
port shapes set in by 0.12 um and the ends of the port wires that reached
past the die (at -0.108 um or 0.108 um beyond the far edge) brought to
0.012 um inside it, by an edit of the DEF. The router then closed every net.
Holding the nets or not made no difference, and neither did the exact
solver, so the cause is the port geometry that ran past the die, which the
router reworks even on a held net, and which it could not close at the
south edge's scan pins. The old diagnosis named the right geometry but did
not explain the opens inside the die, and the splice hid the fault.

Fix
---

The port shapes now lie inside the die (``flow/floorplan.py``, commit
8fabbe1, recorded in :doc:`r10-pins-inside`). The ECO stage (commit
dbbd84e) runs the router once and stops on any violation that it leaves,
the held nets included. ``scripts/eco_splice.py``, its make step and its
tests are removed, and ``flow/eco_final.tcl`` reads the router's DEF.

``make revb`` on the rebuilt revision A:

.. code-block:: text

   eco: 43 nets touched, 19 wires dropped
   eco: 116 cells freed, 48283 nets held
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: the router left 0 violations
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Before and after
----------------

=========================================== ==================== ====================
figure                                      release 1.0          release 1.1
=========================================== ==================== ====================
router violations left by the change        8 (7 Open, 1 Tie)    0
nets whose wiring came from another DEF     8                    0
spare cells, loop hold and flag             6 and 22             6 and 22
nets touched, wires dropped                 44, 20               43, 19
``update_en`` setup at SS, before, after    +107.1, +29.0 ps     +128.1, +41.6 ps
``read_data[7]`` setup at SS, before, after +239.0, +173.9 ps    +270.8, +158.5 ps
GDS XOR below V1                            empty                empty
=========================================== ==================== ====================

The slack figures are the flow's own extraction at the slow corner. The
sign-off command counts 65 nets rerouted by the change in 1.1, against 143
in 1.0, where the router also reworked port nets. The
change took other spares than in 1.0 because the rebuilt placement differs
(the loop hold's flop is now in group 10_3, the flag in 10_5). The XOR of
the rebuilt pair found the 20 layers below V1 identical, with M2 to M7 and
V1 to V6 differing. The sign-off of both revisions is in :doc:`r14-release`.

Not checked
-----------

The router's reasons for ripping up these seven nets and not the other port
nets were not found. Only the conditions under which it did so were varied.

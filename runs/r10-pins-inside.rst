r10: port shapes inside the die
===============================

Release 1.0's floorplan gave ``place_pin`` the die edge itself as each pin's
centre, so every port shape straddled the boundary by half its 0.240 um
depth, and the routed wires followed the shapes out. An abutted PHY on the
west, the formatter on the east and the SoC router on the north and south
would each have found pin metal inside their own area, and an integration
tool rejects an abstract whose pins leave its boundary.

Cause and fix
-------------

``flow/floorplan.py`` now places each pin's centre half the depth inside the
die, so that the shape's outer edge lies on the boundary (commit 8fabbe1).
The position along the edge, the layer (M4 on west and east, M5 on north and
south), the size (0.240 by 0.024 um) and the order are unchanged, and
``pin_order.tsv`` of the rebuilt layout is byte for byte that of release
1.0. Revision A was rebuilt from the floorplan on with the unchanged flow
(``make final``), and revision B was made again from it (:doc:`r12-eco-router`).

The DEF of revision A, before and after:

.. code-block:: text

   DIEAREA ( 0 0 ) ( 190080 97200 ) ;
   - clk + NET clk + DIRECTION INPUT + USE SIGNAL
     + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 0 48588 ) N ;         1.0
     + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 48588 ) N ;       1.1
   - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
     + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8844 0 ) N ;          1.0
     + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8844 120 ) N ;        1.1

   - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
     NEW M4 TAPER ( -108 48588 ) ( 204 * )                                     1.0
     NEW M4 TAPER ( 204 48588 ) ( 12 * )                                       1.1

The hand-off LEF abstract, before and after:

.. code-block:: text

   SIZE 190.08 BY 97.2 ;
   PIN clk        RECT -0.12 48.576 0.12 48.6 ;      1.0
   PIN clk        RECT 0 48.576 0.24 48.6 ;          1.1
   PIN scan_in[0] RECT 8.832 -0.12 8.856 0.12 ;      1.0
   PIN scan_in[0] RECT 8.832 0 8.856 0.24 ;          1.1

The own check
-------------

``scripts/check_layout.py`` now holds every port's outer edge on the die
boundary with nothing past it (``pins``), and every wire, via and patch of
the routed DEF and every pin and obstruction shape of the LEF abstract inside
the die (``boundary``, with ``--abstract``). The views of both revisions run
both checks, revision B's own checks run ``boundary``, and the metal-only
change runs ``boundary`` on revision A before it starts. On release 1.0's
final layouts (build of commit 94474c1) the check fails:

.. code-block:: text

   adc_rd0_even[0] M4 shape -0.120 54.336 0.120 54.360 reaches 0.120 um past the west die edge
   CHECK pins 273_faults 0_faults FAIL
   net clk: wire M4 -0.120 48.576 0.216 48.600 reaches 0.120 um past the west die edge
   net scan_in[1]: wire M5 12.480 -0.120 12.504 6.312 reaches 0.120 um past the south die edge
   PIN clk M4 RECT -0.120 48.576 0.120 48.600 reaches 0.120 um past the west edge of SIZE 190.080 BY 97.200
   final.def: 48186 nets with 437742 wires, 497944 vias, 72378 rects, ... 269 outside the die
   final.lef: macro rcfe SIZE 190.080 BY 97.200, 275 pins, 303 pin shapes and 52279 obstructions, 292 outside SIZE
   CHECK boundary 561_faults 0_faults FAIL

Revision B of 1.0 gives the same 273 and 561 faults. On the rebuilt revision
A both pass:

.. code-block:: text

   CHECK pins 0_faults 0_faults PASS
   final.def: 48318 nets with 422510 wires, 484159 vias, 67060 rects, 2 special nets with 9631 wires, 27174 vias, 0 outside the die
   final.lef: macro rcfe SIZE 190.080 BY 97.200, 275 pins, 303 pin shapes and 54374 obstructions, 0 outside SIZE
   CHECK boundary 0_faults 0_faults PASS

Its cases in ``tests/cases/test_layout_checks.py`` write small DEF and LEF
files with a pin on the edge, a pin set in, a wire and a via past the edge,
an abstract shape past its size and unreadable wire lines, and expect a pass
or a fault for each.

Revision A before and after
---------------------------

The new pin places gave the placer a different start, so every stage after
the floorplan produced a different layout from the same scripts. The flow's
own figures of revision A:

================================= ================ ================
figure                            1.0 (r09 build)  1.1 (8fabbe1)
================================= ================ ================
utilization at placement          62.2%            62.1%
setup slack at SS, placement      +15.8 ps         +15.0 ps
setup slack at SS, final          +12.7 ps         +26.2 ps
hold slack at FF, final           +7.5 ps          +7.9 ps
global-route edges over capacity  20 (adjusted)    31 (adjusted)
router violations                 0                0
================================= ================ ================

Every congested edge still has free tracks. The worst paths of both
revisions before and after, and the cause of each move, are in
:doc:`r11-paths`. The sign-off figures of both revisions are in
:doc:`r14-release`.

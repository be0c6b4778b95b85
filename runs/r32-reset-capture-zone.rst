r32: mends at the resets, the capture unit and the zone clear
==============================================================

A testbench written from the specification alone found seven places where
the RTL of every configuration did not do what the requirements or the
specification say. Two of them lost or overwrote data. This record gives
the cause of each, the mend in ``rtl/`` (revisions A and B and the 1.5 GHz
grade) and ``revc/rtl/`` (revision C), the cases that show it, and the two
layout changes that the new netlists needed: the spare grid's reach and the
clock tree's trunk buffer. The layouts and their sign-off are in run r33
(``runs/r33-release.rst``).

The seven causes
----------------

===== ======================================== ============================================================
item  what went wrong                          cause
===== ======================================== ============================================================
1     the main reset left the taps             the word and premultiple registers of each tap had no reset,
                                               so the first loop update after a restart took products of the
                                               old taps, and a four-state run from power-up gave an unknown
                                               phase code from the first update on
2     an arm written while armed left          ``capture_done`` cleared only on a rising edge of the arm
      ``capture_done`` set                     level
3     a window transfer was accepted during    the AXI port accepted every transfer whatever the address and
      the main reset                           the main reset; only the answer waited
4     a context write was lost at the          the register reset dropped the request, and the pin-level
      register reset                           reset turned the write into a read of the read address while
                                               the request was still presented; a write held by the main reset
                                               or by a swap was dropped in the same way
5     a capture-window read waited through     the read could start only in a clock without a capture start,
      the next capture                         so a capture starting right after the last word took it
6     a capture one clock after the last one   the arm cleared on a rising edge of ``capture_busy`` sampled
      kept the arm                             at ``axi_clk`` edges, which a one-clock gap hides, as does a
                                               main reset in the clock after a start
7     a main reset one clock after a           the main reset cleared the zone clear request before the
      zone-default load lost the zone clear    register domain sampled it
===== ======================================== ============================================================

The mends
---------

======= ========================================================================================
item    mend
======= ========================================================================================
1       the main reset clears every tap word and premultiple to 0, and opens the tap clocks;
        revision C loads a staged word with a zero coefficient instead, which clears each
        coefficient and premultiple (section Revision C's utilization below)
2       the register port copies every write of 1 to ``CAPTURE.arm`` for one AXI cycle, and the
        capture unit clears ``capture_done`` at its first main clock edge
3       registered copies of the address pins mark window transfers beside the registered valids,
        and the port accepts none while the main domain is in reset or still owes the bank an
        access; register transfers are answered as before
4       the register port keeps the access's address, data and strobes in registers without
        reset, loaded when the request is taken; the engine holds a request that the register
        reset dropped (``bank_held``, with no hold in the main reset so that power-up clears it,
        and a held access starts at the main reset's first edge) and runs firmware accesses in
        reset too
5       a read waiting at the capture's last word starts then and takes the free clock after it
6       the capture unit reports each start for two clocks, the second without reset, and the
        register port clears the arm on it
7       the engine holds the zone clear for two clocks in the same way, in place of the request
        and acknowledge pair
======= ========================================================================================

Items 6 and 7 rest on one rule: an event of the main domain that the register
domain must see is held for two main clocks, so that exactly one ``axi_clk``
edge takes it, and its second clock has no reset, so that a main reset right
after it cannot hide it. The same search went through the other signals
between the domains. The capture read and the bank acknowledge repeat their
accesses after a main reset, which reads or writes the same word again, and
the remaining levels that the register domain samples are status bits, read
as they stand. No other request or level was found that one reset clears
while the other domain acts on it.

Revision C keeps its gates: the tap, premultiple and staging gates open in
reset, the bank copies sit behind a new gate (``u_regs.u_bank_copy_gate``,
closed while the AXI port is quiet), the source gate opens on the held zone
clear, and the AXI request gate no longer opens in reset, since nothing
reads those registers outside a transfer. The reference model now keeps
``CAPTURE.arm`` through the main reset (``model/test_model.py``,
``test_capture_arm_across_main_reset``, which fails on the old model). The
metal-only change's scripts take the names that synthesis now gives five of
the flops they tap; the patches in ``eco/`` apply unchanged.

The cases
---------

``tests/cases/edge_cases_tb.sv`` drives the block at its pins through ten
cases, and ``make edge-cases`` runs each on the sources of revisions A, B
and C (the 1.5 GHz grade shares revision B's). On the sources of commit
f4e9a4e every one of the 30 runs failed, with the reasons below (revision A
shown; B and C failed the same way at the same cycles). On commit 2775958
all 30 pass.

.. code-block:: text

   reset_clears_taps: phy_phase_code differs on 486 of 1200 cycles, first 550 cycles
     after the reset: 255 after full-scale taps, 0 after zero taps
   power_up_phase: phy_phase_code unknown on 398 cycles, first in cycle 548
   rearm_clears_done: after a further arm, STATUS reads 0x40, capture_done expected clear
   window_held_in_reset: context read: handshake at edge 84, 27 edges after rst_n fell
     and 11 before it rose
   write_before_port_reset: register reset 1 AXI cycles after the handshake: the word
     reads 0x11111111
   write_through_both_resets: write held by the main reset: the word reads 0x22222222
   capture_read_next_capture: read returns 0x1d20043c, capture 1's word 3 is 0x1dc0003b
   capture_arm_back_to_back: during capture 2 the arm is used up: 0x002c reads
     0x00000001, expected 0x00000000
   capture_arm_main_reset: after the main reset the arm is used up: 0x002c reads
     0x00000001, expected 0x00000000
   zone_clear_main_reset: in the main reset after the load the zone bit is clear:
     0x0014 reads 0x00000023, expected 0x00000003

The locked testbench's runs pass on all three revisions' sources with the
mends (revision A's twelve, revisions B's and C's sixteen), so no run holds
the old behaviour and ``tb/pending`` is not needed. The resets run's window
read, issued during the main reset, is now accepted only after it and is
answered 14 clocks after ``rst_n`` rises (its bound is 24). Revision C's gate
test passes with the new gate in its table.

Not tested: a read waiting behind a window write held by the main reset
(it waits with the write, by the port's write-first rule).

The spare grid's reach
----------------------

The mended RTL synthesized 1.1% smaller on revision A, and the spare grid,
which takes the coarsest pitch that meets the 2% share, fell from 13 x 7
points on a 15.3 um pitch to 12 x 6 on 15.5 um. Its points beside the macros
had been moved aside, so 33 cells lay up to 12.96 um from every group, over
the layout check's 12.5 um, and the starting utilization fell to 60.98%,
under the check's 61%. ``flow/spares.tcl`` now also samples the core every
2 um outside the macros and refines the pitch until every site lies within
half the 25 um limit of a group's box:

.. code-block:: text

   spares: 72 groups on a 15.5 um grid reach 13.1 um, over 12.5 um
   spares: 91 groups on a 14.7 um grid, 142 um2, every site within 11.1 um

The clock tree's trunk buffer
-----------------------------

With the new netlist, revision A's build placement got a tree of 7 levels
where six other placements got 6, and the shape test failed on the levels
and the mean arrival. The extra level ran over the whole tree (the register
depths were 5 to 7 against 4 to 6): the dense filter rows asked for more
clusters than one BUFx12 level could join, so the builder added a level
and then balanced the gated branches behind it. Offered BUFx16f as a trunk
buffer (``flow/settings.tcl``), one level joins them all on every placement
tried. Figures at the tree stage, slow corner, each placement's tree built
from its placement by the flow's tree stage:

============================ ======== ====== ======= ============ ========
placement                    trunk    levels buffers mean arrival skew
============================ ======== ====== ======= ============ ========
revision A, build            BUFx12   7      369     257.8 ps     28.9 ps
revision A, build            + x16f   6      366     224.4 ps     29.8 ps
seeds 3, 7, 11               BUFx12   6      338-355 225.8-236.2  30.4-34.5
seeds 3, 7, 11               + x16f   6      338-354 223.3-232.0  29.0-31.9
seeds 5, 13, 17              + x16f   6      334-355 223.6-226.8  24.7-30.9
1.5 GHz grade, build         BUFx12   6      356     233.5 ps     31.8 ps
1.5 GHz grade, build         + x16f   6      354     217.3 ps     29.8 ps
revision C, build (2775958)  BUFx12   7      441     253.0 ps     25.7 ps
revision C, build (2775958)  + x16f   7      449     258.2 ps     20.3 ps
============================ ======== ====== ======= ============ ========

The placements of seeds 5, 13 and 17 were made at 4 threads, the others at
the flow's 8. The trees with BUFx16f were built at 4 threads from each saved
placement, by the tree stage's script with the buffer added; at 4 threads it
gives the build's BUFx12 tree exactly as the flow's run at 8 did.
Changing the clusters' diameter (25 or 40 um) or holding the filters' gates
at one size moved the depth between 5 and 7 from placement to placement and
was not taken.

Revision C's utilization
------------------------

Cleared in the word and premultiple registers themselves, as in revisions A
and B, the reset sat on revision C's adder path into each tap word, and its
netlist grew by 7%. The placement then stood over the layout check's 65%,
for which the outline, fixed for revision A, leaves room for the tree and
the repair buffers. Each step below was synthesized and placed by the flow:

================================================ ======= ======== ===========
revision C                                       cells   area     utilization
================================================ ======= ======== ===========
release 1.5 (no reset)                           37,514  10,285   64.3%
reset in the word and premultiple registers      40,208  10,500   67.2%
reset through a zero staged word                 39,210  10,423   65.49%
the same with area as synthesis's goal           38,396  10,372   65.65%
the same with the best of eight draws            38,721  10,392   not placed
zero coefficient in the staged word only         38,529  10,375   65.05%
the same with the best of four draws             37,834  10,320   64.35%
================================================ ======= ======== ===========

Cells and area are synthesis's (um2). The coefficient and the premultiple
are all that reach the products, and the next load replaces the fraction
bits before any update or save reads them, so revision C clears those two
and keeps its function equal to revision B's at every pin. The
specification's Revision C section says so. Synthesis of revision C keeps
the best of four draws by its own rating (``SYNTH_TRIES=4``); the other
configurations keep the single draw, and revision A's netlist is byte for
byte the same as before the option. Revision C's layout then passes the
layout checks (64.35%), the view check, the shape test and the gate test.


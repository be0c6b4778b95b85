r34: the cut AXI handshake, and the figures that release 1.6 made worse
======================================================================

Release 1.6 left two things for one relayout of every configuration: the
AXI port acted on a transfer whose handshake a register reset had cut, and
five layout figures stood worse than release 1.5's. This record gives the
cause and mend of the first, and the causes, attempts and results of the
second. The sign-off runs of these layouts are in the section Sign-off.

The cut transfer
----------------

The port accepts a transfer from its registered valids and raises its
readies for one ``axi_clk`` cycle. It presented the transfer to the register
port for the whole of that cycle (``request_valid = write_ready ||
axi_arready``), so the register port acted at the next edge whether or not
the handshake completed there. A master that enters reset in the ready cycle
drops its valids, and the registered reset is still low at that edge. A
context-window write was then taken into the bank copy and carried through
the register reset by the engine, and a write of 0x80 to ``STATUS`` cleared
``swap_overrun``, a flag that the register reset keeps. The request is now
qualified with the pin valids and ``axi_aresetn`` in ``rtl/`` and
``revc/rtl/``, and a ready cycle that ends without the handshake returns the
port to idle. The metal-only change takes the ``STATUS`` write strobe,
which follows the request, so its patch is unchanged; its script takes the
new names of four flops. The reference model does not model acceptance.

Two cases cut the write with a register reset of 1 to 4 AXI cycles:

.. code-block:: text

   sources of c9db77c (release 1.6)
   cut_context_write (A, B, C): axi_aresetn low for 1 AXI cycle: context 9 word 2
     reads 0xc3c30001, expected 0x11111111 (the cut write carried 0xc3c30001)
   cut_status_write (B, C): axi_aresetn low for 1 AXI cycle: STATUS reads 0x00,
     swap_overrun expected still set (0x80)
   sources of 77ecb96: 5 of 5 pass, and all 39 runs of the edge-case file

Revision A has no ``swap_overrun``, so ``cut_status_write`` runs on B and C.
The locked testbench's twelve runs pass on revision A's sources with the
mend; revisions B's and C's runs are part of the sign-off below.

Not tested: a cut read, a cut write to the capture window or ``CAPTURE``,
and a ready cycle whose valids a master drops without a reset, which breaks
the protocol and now leaves the port idle.

Whole-run power of revisions A and B
------------------------------------

Record r33 put 0.22 mW of release 1.6's excess on the x16 trunk buffers. The
tree stage does not bear that out: on the mended netlist's placement the
tree with BUFx16f drew 4.705 mW and the same tree stage without it 4.673 mW
(timer estimate at TT with an activity of 0.1), with 7 ps more skew and a
later arrival without it. The x16 trunk stays. The mended netlist itself,
placed and routed, read 9.141 mW over the whole run (sign-off's power check
without the stream window). Its 53 bank-copy registers, added by release
1.6, and the AXI port's request registers loaded through enable multiplexers
on the free ``axi_clk`` and drew about 0.13 mW while the port was quiet.
Revision C already held both behind clock gates; ``rtl/`` now does too.

====================================================== ==========
revision A, standard cells over the whole run           mW
====================================================== ==========
release 1.6 (run r33)                                   9.284
the handshake mend, same flow                           9.141
and the two clock gates                                 9.067
and the copies of every clock gate (not taken)          9.615 (9.141 netlist)
final layout of this record                             9.024
====================================================== ==========

Revision A's clock skew
-----------------------

The mend moved the placement, and revision A's skew at SS rose from 29.8 to
33.5 ps (own report, routed). The latest registers sat behind clock gates:
a gated branch takes the gate and then a leaf buffer, one stage more than an
ungated register, and the builder hangs only some gates a level higher. The
attempts, all on the same placement at the tree stage unless noted:

============================================= ======== ====== ======= ================
attempt                                       skew     levels buffers cost
============================================= ======== ====== ======= ================
the builder's plan (-max_skew 0)              30.2 ps  6      361     
a skew bound of 26 or 28 ps                   25.7 ps  7      426     tree power +9%
a skew bound of 30 to 44 ps                   no change
the builder's own tree repair                 31.2 ps  6      362     
copies of every gate                          20.9 ps  6      195     +0.47 mW whole run
late gates hung a level higher                46.9 ps  6      362     long wires
earliest leaves downsized                     38.0 ps  6      362     siblings sped up
late gated leaves on LVT (taken)              25.3 ps  6      361     
============================================= ======== ====== ======= ================

The last is ``flow/clock_leaves.tcl``: leaves behind a gate that arrive
after every ungated register go to LVT, about a sixth off their stage. The
gates are shut for most of the workload, so the LVT leaves cost little
power. On the final layouts, revision A reads 28.5 ps at SS and 24.9 ps at FF
(own report), and the 1.5 GHz grade 30.9 and 21.7 ps; the grade's latest
registers stand behind a tap gate that drives them without a leaf buffer,
which the step cannot speed.

The two new gates stand behind the divider's gate. Left to the builder,
revision A took 7 levels on three placements of four. Held small (ICGx2),
the 1.5 GHz grade took 7 levels on its build and 6 on two seeds, and a
later placement of revision A 7 on its build and 6 on all three seeds: the
builder hangs the divider's gate at one level or the next. Held large
(ICGx8DC), both grades take 6 levels on the build and all three seeds.

The 1.5 GHz grade's drop
------------------------

The worst drop at the stream lay at the east edge of the core, 7.6 um
beyond the last M7 strap, where the cells drew through the M6 straps and
the edge M5 strap alone. The own drop estimate compared grids at the east
end (worst at x > 178 um, VDD and VSS): 5.5 and 5.6 mV as built, 4.8 and
4.7 with an M7 strap 2.2 um from the edge, 5.4 and 5.3 with an M5 strap
1.2 um from it, 4.5 and 4.5 with both. The grid stage now adds both.
Sign-off's drop check on the same placement read 1.36% on VDD and 1.68% on
VSS before and 1.05% and 1.16% after.

Revision C's tree and SLVT share
--------------------------------

With the mend revision C placed with a tree of 412 buffers at first. Copies
of every gate (the builder's ``-clone_clock_gates``, SLVT gate cells
barred) gave 268 buffers, 10,858 um of tree wire and 16.5 ps of skew, but
the own proof of the routed netlist found no relation between the
registers: 1,149 registers had no partner from any state, from reset, and
without synthesis's stages as hints. Sign-off's proof of the same netlist
passed. The copies were not taken, since the own proof is a check of the
flow. The threshold-voltage recovery's floor for revision C went from 20 to
16 ps of setup slack on the first global route: on the tree with copies
that took the SLVT share from 12.4% to 12.0%. Letting the recovery change
the registers' threshold voltage too, where repair had raised 787 of them
to SLVT, gave 12.8% instead, because their changes took slack that other
cells then kept, and was not taken.

============================= =========== =========== ============ ============ ============
revision C                    release 1.5 release 1.6 with copies  floor 16 ps  final
============================= =========== =========== ============ ============ ============
tree buffers                  380         442         268          435          413
tree wire                     11,809 um   12,541 um   10,858 um    12,138 um    12,412 um
skew at SS (own)              21.5 ps     30.5 ps     16.5 ps      20.8 ps      33.7 ps
SLVT share                    12.2%       13.4%       12.0%        12.3%        11.6%
starting utilization          64.3%       64.35%      n/a          n/a          65.18%
============================= =========== =========== ============ ============ ============

The last column is the layout of the final RTL, in which the bank copy
gate opens in the ready cycle (section Shift mode below). Its synthesis
drew a larger netlist (37,983 cells against 37,834), whose placement
stands over the layout check's 65%, and its tree came out with 33.7 ps of
skew at SS.

Revision C's tree buffers and wire stay over release 1.5's figures after
three attempts (the tree as built, copies of the gates, and the late-leaf
step that this record adds for all configurations), and its final layout
misses the skew aim and the layout check's utilization. Its SLVT share is
back under the aim.

Shift mode
----------

With the request qualified by the pins, the bank copy gate's enable followed
``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid``, which the shift mode's
constraints hold at 0, so the timer saw the gate shut in shift mode and the
48 copy registers untimed (revision A's view check, 6 failures). The copies
now load in every ready cycle of a context transfer, and only a completed
handshake sets ``bank_pending``, which the engine needs before it reads
them. The 39 edge-case runs and revision A's twelve locked-bench runs pass
with it.

Revision B's room
-----------------

On the new placement revision B's spare gate in front of ``read_data[7]``
took 166 ps of setup slack (89 ps on release 1.6's) and left revision B at
-13.6 ps. Revision A's repairs from the tree on now keep 180 ps more slack at
that register than sign-off asks (a flow-only pin uncertainty); revision B
then reads +141.9 ps there and ``update_en`` +230.1 ps on the final layout.

Sign-off
--------

``make signoff`` in the working build at commit 00dbb13 stopped at revision
C's own layout check (starting utilization 65.18%, over 65%), after the own
checks, proofs, power breakdowns, shape tests and the XOR of revisions A and
B and the 1.5 GHz grade had passed. The sign-off command then ran on each
configuration:

.. code-block:: text

   SIGNOFF PASS rcfe: 29 passed
   SIGNOFF FAIL rcfe-revb: 29 passed; failed: record
     fail respin_nets_rerouted: 62, recorded as 59; synth_cells: 34709, recorded as 35470
   SIGNOFF PASS rcfe-fast: 29 passed
   SIGNOFF PASS rcfe-revc: 29 passed

Revision B fails only the ``record`` check against release 1.6's figures; a
run with ``--record`` was started at the end and is not in this record.
Not run: the release bars, a clean-checkout build, revision C's remaining
own checks, the router's path report and CI.

r35: release 1.7, revision C's utilization and tree, and the 1.5 GHz skew
=========================================================================

Record r34 mended the cut AXI handshake and brought revisions A and B's
whole-run power and the 1.5 GHz grade's drop back within their limits, but
left revision C's starting utilization over the layout check's 65%, its
skew and tree over their aims, and the 1.5 GHz grade's skew over its aim.
The continuous-integration run of r34's commits stopped at revision C's own
layout check. This record gives the causes and the changes that followed,
and the release build of commit 663a389 that signs off all four
configurations as release 1.7.

The machine was replaced before this run; ``make`` rebuilt every layout
from the committed files, and the first layouts of commit 0bc7214 were byte
for byte those of r34 (revision A's final DEF MD5 3b5022c3) and repeated
revision C's 65.18%.

Revision C's starting utilization
---------------------------------

The placed area of revision C is its synthesized netlist, the spare cells,
the taps and the repairs of the place stage. The register port change of
record r34 drew a netlist of 37,983 cells and 10,337.9 um2 (macros
included), against 37,834 before it, which placed at 65.18%. The repairs at
placement vary with the placement: the same netlist placed with the shape
test's seeds 3, 7 and 11 stood at 64.68%, 64.85% and 64.79%. The build's
placement is the one that counts.

Synthesis keeps the best of four draws for revision C. Eight draws kept the
same netlist, so the draw was not the cause that more draws could reach.
The synthesis tool's longest search, which also builds at the lower
efforts and keeps the best by its estimate, gave 37,803 cells and
10,318.4 um2, the same with four and with eight draws, and 64.78% on the
build's placement (``SYNTH_SEARCH=long`` in revision C's make,
``tools/synth.tcl``). A draw with another seed at the usual search placed
at 64.70% but gave a tree of 423 buffers and 34.9 ps of skew, and was not
taken, since a seed picked for its outcome is no cause.

============================== ============ ============ ============
revision C                     r34          longest      final
                                            search       (floor 8,
                                                         no held gates)
============================== ============ ============ ============
synthesized cells              37,983       37,803       37,803
starting utilization           65.18%       64.78%       64.78%
tree buffers, wire             413, 12,412  419, 12,544  420, 12,374
levels                         7            7            7
own skew at SS, FF (final)     33.7, 22.3   21.0, 18.5   24.8, 17.7
SLVT share                     11.65%       12.49%       11.72%
shape test, seeds 3, 7, 11     pass         seed 11: 8   pass
                                            levels
============================== ============ ============ ============

The tree's shape and the gates held at a size
---------------------------------------------

On the new netlist the shape test failed on seed 11: eight levels against
the build's seven. There the builder left eight gates small (ICGx2 and
ICGx3) with a buffer behind them, where on the build's placement it had
sized them up to drive their leaves. Three attempts followed:

- Holding those eight gates at the build's sizes as well gave the build
  itself eight levels (429 buffers, 31.1 ps at the tree stage), and seeds
  3 and 7 seven.
- Holding every gate at the build's size gave seven levels on the build
  and on seeds 3 and 11, and eight on seed 7.
- Holding no gate at a size gave seven levels on the build and on all
  three seeds (420, 423, 404 and 431 buffers; 21.5, 20.2, 29.4 and 23.6 ps
  at the tree stage). The three sizes held since release 1.5 (the AXI
  request gate at ICGx2 and the filters' run gates at ICGx2 and ICGx4)
  were taken from release 1.5's placement; with the present netlist they
  were what pushed the builder into an eighth level on seed 11. A fourth
  trial held the request and bank copy gates at ICGx8DC, as revision A
  does, beside the run gates: six levels on seed 3 and eight on seed 7.

Revision C now holds no gate (``clock_gate_sizes`` is empty in
``flow/revc.tcl``).

Revision C's SLVT share and recovery floor
------------------------------------------

The longest search's netlist needs more SLVT cells: 12.49% of the final
cells with the recovery floor of 16 ps. Its final setup slack in the flow
was 10.6 ps, below the floor, because the repairs after routing set it, not
the recovery. With a floor of 12 ps the share was 12.03% and the final
slack 11.2 ps; with 8 ps, 11.89% and 10.3 ps on the held gates' tree, and
11.72% and 11.8 ps on the final tree. The floor is now 8 ps.

Revision C's tree size
----------------------

The tree keeps more buffers and wire than release 1.5's 380 and 11,809 um.
Revision C has 121 clock gates, about twice revision A's, and a gate's
branch shares no leaf cluster with other sinks. Attempts in this record:
offering only release 1.5's trunk buffers (BUFx8 and BUFx12, without the
x16 trunk of release 1.6) gave 422 buffers and 12,567 um with 34.1 ps on
the longest search's netlist, and 401 buffers and 11,908 um with 40.7 ps
on the usual one; the held sizes above gave 411 to 429 buffers. Record r34
tried copies of every gate (268 buffers, 10,858 um, taken back because the
own proof found no relation between 1,149 of the registers), the late-leaf
step and the tree as built. After the release build, clusters of up to
45 um instead of 30 um were tried on the final netlist, since the gated
leaves held about 10 sinks each against the 64 allowed: 340 buffers and
12,539 um of tree wire, 26.7 ps of skew at SS, 86.00 mW at the stream
(sign-off's power check), but the shape test failed on seeds 3 and 7
(mean arrival 10.4% earlier on seed 3; six levels and 15.6% more buffers
on seed 7), so it was not taken. The best figure with the skew within its
aim and the shape test passing is the final tree's 420 buffers and
12,374 um. The target stays listed as missed.

The 1.5 GHz grade's skew
------------------------

The late-leaf step (``flow/clock_leaves.tcl``) puts on LVT the gated leaves
that arrive after the latest ungated register. It took a register that a
clock gate drives directly as ungated. In the 1.5 GHz grade the registers
behind the first filter's group 4 stage gate, which that gate drives
directly, were the latest at the tree stage (253.7 ps), so no leaf was
moved, while on the routed layout the leaves behind the second filter's
group 4 tap gate arrived last (242.7 ps against 211.9 ps, 30.9 ps of skew).
Counted as gated, such registers leave the reference at 240.3 ps, and 77
leaves move to LVT: 28.6 ps at SS and 22.3 ps at FF on the final layout,
355 buffers, six levels, SLVT 13.8%, whole-run standard-cell power
10.22 mW (limit 11.0), drop at the stream 1.04% VDD and 1.01% VSS.

In revision A the same count moved 111 leaves instead of 60, and the
earlier clocks at those gated registers left the repairs with 11.8% SLVT
cells instead of 8.6%; its standard cells drew 9.153 mW over the whole run
(75.985 mW less 66.832 mW), over the 9.1 mW limit, for a skew of 26.9 ps
against 28.5 ps under the 30 ps aim. Revision A keeps the reference of
record r34 (``clock_leaves_gate_driven`` in ``flow/settings.tcl``), and its
layout is again r34's, byte for byte. Revision C counts such registers as
gated; its latest registers are ungated, and five leaves move.

Whole-run and stream figures
----------------------------

Partial sign-off runs of the power and drop checks on the working build,
with the ``[power]`` window taken out of private copies of the settings for
the whole run:

============================== ============ ============ ============
figure                         revision A   1.5 GHz      revision C
============================== ============ ============ ============
standard cells, whole run      9.024 mW     10.216 mW    3.668 mW
total, whole run               75.856 mW    77.076 mW    70.500 mW
standard cells, stream         21.92 mW     25.04 mW     19.47 mW
total, stream                  88.6 mW      91.744 mW    86.16 mW
drop at the stream, VDD, VSS   1.14, 1.11%  1.04, 1.01%  1.03, 1.02%
drop over the whole run        0.91, 1.00%  0.92, 1.00%  0.91, 0.99%
============================== ============ ============ ============

Revision A's figures are r34's, whose layout this is; its whole-run run
was repeated only on the layout with the larger leaf set (9.153 mW above).

The release build
-----------------

A fresh clone of commit 663a389 with an empty build folder, beside the
project's lock folder, was built as a new user would build it. pytest was
removed from the machine first, and ``make deps`` alone prepared it:

.. code-block:: text

   == 19:56:36 make deps
   deps exit 0
   pytest 9.2.0

``make signoff SIGNOFF_FLAGS=--record`` built all four configurations from
RTL to GDS with every own check (views and view check, layout checks, scan
shift, reset check, proofs, power breakdowns, clock reports and shape
tests, the metal-only change, XOR, drop-in comparisons, revision C's bench
runs, gate test, gate report and candidate table, and the edge cases on all
three sources) and ran the sign-off command on each, from 19:56 to 20:52
UTC (56 minutes, with the continuous-integration run below beside it):

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff exit 0 at 20:52:39

The ``record`` check wrote the figures of all four configurations to
``runs/signoff.csv``, which is committed from this run. The release bars
were then run on the same build, one configuration after the other, each
into a folder of its own:

.. code-block:: text

   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four release runs ran from 20:56 to 21:21 UTC.

The final DEFs of all four configurations (MD5 3b5022c3, b4917c0b,
865a69c5 and 4b5a395b for revisions A and B, the 1.5 GHz grade and revision
C) are byte for byte those of the working build and of the
continuous-integration build. Revisions A and B's are those of record r34.

============================== ============ ============ ============ ============
sign-off figure                revision A   revision B   1.5 GHz      revision C
============================== ============ ============ ============ ============
setup slack at SS              +22.7 ps     +22.7 ps     +21.7 ps     +17.8 ps
hold slack                     +10.7 ps     +10.7 ps     +12.9 ps     +13.3 ps
clock skew, latency            29.6, 212.4  29.7, 212.4  25.7, 223.8  24.9, 244.4
power at the stream            88.61 mW     88.61 mW     91.74 mW     86.16 mW
standard cells at the stream   21.92 mW     21.92 mW     25.04 mW     19.47 mW
own power script, stream       22.29 mW     22.29 mW     25.46 mW     19.82 mW
worst drop at the stream       1.14%        1.14%        1.04%        1.03%
placed cells, synthesized      43,951,      43,951,      44,918,      47,524,
                               34,847       34,709       35,444       37,803
mutants, all (bench alone)     97% (90%)    97% (90%)    97% (90%)    90% (87%)
lines, branches                100, 100%    100, 100%    100, 100%    100, 98%
router violations              0            0            0            0
============================== ============ ============ ============ ============

Revision B's change rerouted 62 nets, sign-off's frozen check found 0
changes to its ports, pins, outline, placement, base layers and clock tree,
and its XOR below V1 is empty (M2 to M7 and V1 to V6 differ).

Continuous integration
----------------------

``.ci/run`` ran on commit 663a389 in a fresh clone with an empty ``HOME``,
beside the release build, from 19:57 to 20:23 UTC (1,515 s), and passed
with 260 pytest cases. It ran again on commit 41ed41f, which adds this
record and the documents, from 21:33 to 22:12 UTC (2,350 s, beside layout
trials), and passed with 260 pytest cases. The run of r34's commits had
stopped at revision C's own layout check.

Not run
-------

The router's path report (``make paths``) was not run on these layouts.

Two further edge cases were written and run, and not added: a read of
``SERVO_WINDOW``, of a context word and of a capture word cut by a register
reset of 1 to 4 AXI cycles (no response after the reset, and the next read
returns the word), and a write of 1 to ``CAPTURE.arm`` cut the same way
(``CAPTURE`` reads 0 and the next servo gate edge starts no capture). Both
passed on revisions A and C, on this release's sources and on release
1.6's, because the register reset clears the port's pending transfer and
the registered write strobes before they act. Reading the port's and the
register port's code found no single change that would make them fail; no
mutant was run. They would be checks never seen to fail, so they stay out. No case tests a cut capture-window write or a ready
cycle whose valids a master drops without a reset.

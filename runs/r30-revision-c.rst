r30: revision C, what the power revision recovered
==================================================

Revision C is revision B's function at 1.35 GHz with the power changes of
record r28 and of a study of the filters' switching written into the RTL
(``revc/rtl/``), laid out again on all layers in revision A's outline. Its
standard cells draw 19.26 mW over the workload's stream in sign-off, against
22.09 mW for revision B, and 3.54 mW over the whole run against 8.98 mW.
It signs off in release 1.5 (run r31, ``runs/r31-release.rst``), with the
release bars. Open are the clock tree's buffers and wire, which stay over
revision A's, the SLVT share, 0.2 points over the project's aim, and the
proof of the whole block against revision B, which gets no answer.

Every figure below comes from the release build of commit 28435c2 (a
clean checkout built with ``make signoff``, run r31; RTL of 31a5163, the
tree's gate sizes of 240fa44), read by sign-off into
``build/signoff/rcfe-revc`` and by the project's own reports, unless a row
names another build. Revision B's figures are those of record r28 and run
r29. Sections that name the layout of commit 5ee1089 describe the layout
of the first form of this record, whose tree failed the shape test.

The filters' switching at the stream
------------------------------------

Before the RTL was written, the filters' combinational switching at the
stream was split into its parts on revision A's layout
(``scripts/filter_switching.py``, which gives each cell the part of the
registers at the ends of its cone) and the RTL toggles of the workload were
counted by whether their values are taken (``scripts/filter_toggles.py``).
The filters hold 9.28 mW of the block's 10.50 mW.

=============================================== ======== ======== ======= =====
part                                            filter 0 filter 1 both    share
=============================================== ======== ======== ======= =====
select registers, copies and fan-out            0.747    0.602    1.348   12.8%
product multiplexers                            1.792    1.662    3.454   32.9%
carry-save trees                                0.919    0.912    1.832   17.5%
chain registers, outputs                        0.353    0.306    0.659   6.3%
merge adders and their registers                0.105    0.085    0.190   1.8%
tap adders and step decode                      0.454    0.443    0.896   8.5%
LMS gradient, errors and deltas                 0.276    0.184    0.460   4.4%
ADC registers, recode, scan and other           0.215    0.221    0.436   4.2%
=============================================== ======== ======== ======= =====

The tap adders and the step decode already switch only when their results
are taken (0.1% of their toggles are not), because the tap and delta gates
hold their inputs. 21.5% of the LMS gradient's toggles and 35.5% of the
error registers' are never taken, since they run on while the delta gate is
closed. The products are the one large part that switches to no purpose.
Taps 6 to 17 hold coefficients between -2 and 2, zero on 36% and 38% of the
tap clocks of filters 0 and 1, and a negative digit takes the inverted
multiple, so a zero coefficient flips every product bit of its tap at each
sign change of the sample.

Three changes were found. Revision C builds the first. The second, one
broadcast copy of the selects in place of five, would save 0.3 to 0.5 mW of
clock-pin power, but the copies start the paths into the chain registers,
which are now the block's worst (+18.5 ps in the flow), so it was left out.
The third, clearing the error registers while the qualify term is low,
would save about 0.05 mW and is covered by candidate 13's gate.

What revision C builds
----------------------

============================================ ============================================================
change                                       RTL
============================================ ============================================================
r28 candidates 1 to 13                       gates on the capture word, address and read data, the loop
                                             staging, the context settings and bank port, the servo
                                             result, the register port settings and the AXI requests;
                                             per-tap word gates and per-group triple gates; the LMS
                                             lines behind ``swap_busy | lms_enable & run_clock_enable``;
                                             capture samples and servo detector inputs held
run clock                                    the filters' pipeline (one gate a filter), the reader sum,
                                             the loop state and the timing detector open for a run, a
                                             swap, a reset or an ADC sample change, and drain 31 edges
zero-coefficient taps                        a tap whose coefficient and triple are zero drops its
                                             inverted multiples and negation bits
============================================ ============================================================

The specification (``doc/specification.rst``, section Revision C) lists every gate with its
enable. Rows 14 to 16 of r28 were not built: they end the worst
``axi_clk`` setup paths, start the worst 1.35 GHz setup path and end the
worst output paths, and no timing analysis shows them safe. The spare flops
keep their clocks on the tree (section Spare flops below).

The run clock could not be a plain gate on ``running``, as r28 proposed.
The ADC pins reach ``eq_sample_even`` and ``eq_sample_odd`` six clocks later
whether the engine runs or not, so a gate that closes while the engine is
stopped would change those pins for any ADC input that moves then. The
workload holds the ADC inputs still while stopped, so its bench would not
have shown it. The gate therefore also opens on any ADC change, and the
31-edge drain outlasts the longest settling path behind it.

Recovered power
---------------

Standard-cell power in mW. Sign-off's figure is its power less the macros'.
The own script is ``make revc-power`` (``make power`` on revision C's
layout with revision B's bench), run by ``make signoff`` in the release
build.

============================= ====== ====== ====== ====== ====== =========================
configuration                 whole  stream data   wedges swaps  sign-off, stream
============================= ====== ====== ====== ====== ====== =========================
revision B (r28, r29)         9.167  22.506 24.595 18.005 15.347 22.087
revision C                    3.636  19.583 21.967 13.906 14.844 19.259
change                        -60.3% -13.0% -10.7% -22.8% -3.3%  -12.8%
============================= ====== ====== ====== ====== ====== =========================

Sign-off reads 85.947 mW with the macros' 66.688 mW, under the goal of
86.6 mW, so the standard cells are 0.64 mW under their 19.9 mW share. The
own script reads 1.68% above sign-off at the stream, within its 2%.
The whole run's target is 5.4 mW (40% under revision B). A run of the
power and drop checks with the window taken out of private copies of the
settings, on the release build's database (``signoff run ... --only
power,ir``, run r31), reads 70.375 mW with 66.832 mW of macros, so 3.54 mW
of standard cells over the whole run, against 8.98 mW for revision B
(r28), 61% less. That run's drop is 0.99% (7.0 mV).

By class at the stream (revision B from r28, the own script):

======================== ======= =======
class                    B       C
======================== ======= =======
clock network            3.691   3.730
register clock pins      6.735   5.247
register internal        1.526   1.396
combinational switching  10.492  9.112
leakage                  0.060   0.098
======================== ======= =======

By unit at the stream:

======================== ======= =======
unit                     B       C
======================== ======= =======
filter 0                 8.192   7.238
filter 1                 7.770   6.546
timing loop              0.584   0.542
gain and offset loops    0.594   0.551
servo detector           0.220   0.167
context engine           0.580   0.395
capture                  0.163   0.043
register port            0.264   0.110
clock tree               3.430   3.278
other                    0.709   0.714
======================== ======= =======

By candidate, from ``make revc-candidates`` (``scripts/candidate_power.py``),
which matches registers and gates by name between the two revisions'
breakdowns and adds up to the standard cells' difference in every window:

======== ===================================================== ====== ====== ====== ====== ====== ====================
row      candidate                                             stream data   wedges swaps  whole  r28 estimate, stream
======== ===================================================== ====== ====== ====== ====== ====== ====================
1        capture word, macro address and read data             0.115  0.115  0.115  0.115  0.115  0.115
2        capture samples held while disarmed (u_capture logic) 0.005  0.005  0.006  0.007  0.000  about 0.02
3        loop context staging                                  0.167  0.171  0.174  0.168  0.171  0.16
4        context settings without lms_mu                       0.056  0.057  0.057  0.055  0.055  0.056
5        context bank port, with the shared port gate          0.116  0.116  0.117  0.112  0.099  0.11
6        read_enable, write_enable and head_last               0.058  0.059  0.058  0.054  0.051  0.055
7        servo result                                          0.037  0.037  0.036  0.037  0.037  0.035
8        servo detector inputs held (u_servo logic)            0.010  0.015  -0.004 0.012  0.001  about 0.02
9        register port settings                                0.075  0.075  0.075  0.075  0.075  0.072
10       AXI request registers                                 0.078  0.078  0.078  0.078  0.067  0.075
11       tap triples                                           0.363  0.525  -0.026 0.019  -0.005 0.35
12       tap words and tap gates                               0.256  0.371  -0.013 0.019  0.002  0.19 to 0.29
13       LMS sign lines (with u_lms_0 and u_lms_1 logic)       0.132  0.016  0.486  -0.004 0.105  0.15
run      run clock gate                                        0.130  0.018  0.408  -0.121 3.621  none at the stream
zero     zero-coefficient taps (u_fir_0 and u_fir_1 logic)     1.181  0.575  2.975  0.360  0.046  none
tree     clock tree ahead of the gates, with the other gates   1.166  1.161  1.179  1.174  1.174
branches clock tree behind the gates                           -0.997 -0.744 -1.594 -1.624 -0.080
rest     everything else                                       -0.027 -0.022 -0.029 -0.033 -0.004
total    standard cells                                        2.922  2.628  4.099  0.503  5.531
======== ===================================================== ====== ====== ====== ====== ====== ====================

The register gates of rows 1, 3 to 7, 9 and 10 save 0.70 mW at the stream
against r28's 0.68 mW, nearly all of it clock-pin power. The tap triples and
words save 0.62 mW at the stream and 0.90 mW in the data sectors, and cost
0.04 mW in the wedges, where 46 closed gates stand for 10. The run clock
saves 3.62 mW over the whole run and 0.13 mW at the stream. The logic rows
(2, 8, 13 and zero) are whole units' combinational power, because logic
cells have generated names and match between the revisions by unit only,
so the zero row's 1.181 mW holds every change of the filters' logic,
resynthesis included, and not the zero-coefficient change alone. The study
estimated 1.5 mW for that change. The two tree rows depend on where each
layout placed its buffers relative to the gates, and only their sum, 0.17
mW, compares. Revision B's rows come from its breakdown in the working
build, whose netlist is byte for byte that of r29.

The layout
----------

The grid is built at the floorplan with what release 1.4's grid stage adds,
the M5 pair by the east core edge and the fine M6 pitch through the cell
band (``flow/revc.tcl`` sets ``grid_reinforced``), and the post-route grid
stage is skipped, so no signal net is routed twice. ``make revc-dropin``
finds 0 differences in the outline, pins, pin order and M8 and M9 straps
against revision A.

The tree was built four ways. In each the branch of a
gate can't share leaf clusters with other sinks, so the tree grows with the
number of gated groups that overlap in one place.

=========================================== ======= ======== ====== ====== ======= ====================
RTL and spare clocks                        buffers wire um  skew   skew   arrival sign-off standard
                                                             SS ps  FF ps  max ps  cells, stream
=========================================== ======= ======== ====== ====== ======= ====================
pipeline gate and five chain gates a        450     12,443   21.3   16.5   265.8   19.73 mW
filter, spares on the tree (e745431)
one run gate a filter, spares behind a      392     12,384   46.1   30.6   277.3   18.55 mW
gate of their own (trial)
one run gate a filter, spares on the tree   393     11,922   20.5   17.6   263.8   19.28 mW
(31a5163, layout of 5ee1089)
the same, three gates held at their size    380     11,809   21.5   18.4   257.6   19.26 mW
(240fa44, release build)
revision A                                  351     8,846    30.3   29.5   248.5   22.09 mW (B)
=========================================== ======= ======== ====== ====== ======= ====================

One gate a filter in place of six cut 58 buffers and took the pipeline's
registers back into shared clusters. The spare flops' gated branch spans
the die, and with it the tree was late and wide. Holding three gates at
their size (section The tree's shape below) took 13 more buffers and 113
um of wire off the tree. Sign-off reads the final tree at 22.0 ps of skew
and 242.6 ps of latency. The gates' enables and the registers behind them,
from ``make revc-gate-report`` (each corner in a session of its own):

=================================== ===== ==== ============ =========== ======== =========== ============
gates                               gates regs ENA setup SS ENA hold FF hold FF  setup in SS setup out SS
=================================== ===== ==== ============ =========== ======== =========== ============
AXI request                         1     64   1001.4       134.6       16.4     368.0       93.8
capture read data, word             2     73   150.4        143.9       20.1     93.8        78.1
context port, read data, settings   3     139  64.9         72.8        15.0     59.6        36.1
filters' triple gates               10    432  53.0         106.8       14.5     23.0        15.8
filters' tap gates                  36    756  98.5         67.8        14.5     30.1        18.3
filters' run gates                  2     2166 103.4        190.1       9.0      15.8        27.4
loops' run gates                    5     165  105.2        125.6       15.7     26.4        31.3
loops' stage gates                  5     112  379.5        88.0        18.5     419.5       451.3
LMS line gates                      2     66   78.4         128.4       16.6     35.9        72.2
reader sum                          1     59   229.9        120.2       13.8     32.2        26.4
register port settings              2     62   407.2        81.2        17.7     460.8       57.8
servo result                        1     24   319.5        104.2       20.9     28.7        178.7
=================================== ===== ==== ============ =========== ======== =========== ============

Slacks are in ps, the worst of each group. No new gate's enable or moved
register has a negative slack. The worst setup path of the flow's final
timing runs from a tap's triple through the zero test of the products into
a chain register (+15.8 ps), where revision A's ran into the tap words. The
worst hold behind a new gate is a scan path into an SI pin behind filter
1's run gate (+9.0 ps).

================================ ================= =====================
figure                           revision C        revision A (r29)
================================ ================= =====================
setup at SS, hold at FF          +28.3, +9.6 ps    +28.5, +9.8 ps
drop at the stream, VDD and VSS  1.04%, 1.02%      1.00%, 1.15%
cells synthesized, placed, final 37,514, 46,575,   36,223, 44,757,
                                 47,105            44,819
starting utilization             64.3%             62.3%
SLVT, LVT, RVT of final cells    12.2, 31.2, 56.6% 8.1, 26.6, 65.3%
router violations                0                 0
================================ ================= =====================

The SLVT share is 0.2 points over the project's 12% aim (limit 32%).

The tree's shape on other placements
------------------------------------

``make revc-clock-shape`` passes on the release build: seeds 3, 7 and 11
build seven levels as the build does, with the buffer count within 6% and
the mean arrival within 7%. Three more seeds, run the same way with
``PERTURB_SEEDS="5 13 17"``, also pass.

========= ====== ======= =============== ========= ===============
placement levels buffers buffers against mean      skew at the
                         the build       arrival   tree stage
========= ====== ======= =============== ========= ===============
build     7      380                     251.5 ps  20.2 ps
seed 3    7      369     -2.9%           265.1 ps  25.9 ps
seed 7    7      401     +5.5%           269.1 ps  31.0 ps
seed 11   7      394     +3.7%           250.8 ps  18.9 ps
seed 5    7      401     +5.5%           254.9 ps  19.4 ps
seed 13   7      410     +7.9%           258.4 ps  39.4 ps
seed 17   7      400     +5.3%           266.6 ps  27.6 ps
========= ====== ======= =============== ========= ===============

The figures are the own clock report's at the tree stage (SS, no
derates). The test judges levels, buffers and mean arrival. The skew is
not held on every placement: seeds 7 and 13 read 31.0 and 39.4 ps at the
tree stage, over the 30 ps aim, where the build reads 20.2 ps.

What moved the depth, and the plan that holds it. The tree builder sizes
each clock gate by its load on each placement. It either sizes a gate up
so that it drives the next level of the tree directly, or leaves it small
with a buffer behind it, one level more. Rebuilding only the tree on the
four placements of the shape test, with a working script that is not
committed (the tree stage's own steps up to the builder, about two seconds
a placement, the same trees as the flow's at 8 threads), showed the cause:

- On the build and seeds 3 and 11 the AXI request gate, behind the clock
  divider's gate, kept a buffer behind it, seven levels. On seed 7 of r30
  it was sized up and drove its leaves, and in the trial that held it small
  seed 7's builder hung the divider's gate one level higher, so the branch
  had six levels again.
- On seed 7 both filters' run gates, each clocking about 1,080 registers,
  were sized up to ``ICGx8DC`` and drove their branch buffers directly; on
  the build they stayed at ``ICGx2`` and ``ICGx4`` with a buffer behind
  them. Seed 7's tree then had 1,874 registers at five levels and 42.2 ps of
  skew, and the divider's gate hung at the second level.
- Holding every gate at the size it has on the build changed the build's
  own tree (360 buffers, 32.7 ps of skew) and put seed 3 at 423 buffers and
  285.7 ps of mean arrival, so it was not taken.
- The builder's option to build without looking at the data paths
  (``-no_timing``), tried once through the flow, gave the build a mean
  arrival of 311 ps and seed 7 eight levels, and was not taken.

``flow/clock_gate_sizes.tcl``, a step at the end of the place stage that
``flow/revc.tcl`` names, holds these three gates at the sizes that the
builder chose on the build's placement (the AXI request gate and filter
0's run gate at ``ICGx2_ASAP7_75t_SL``, filter 1's at
``ICGx4_ASAP7_75t_SL``) and keeps them from resizing. Each then has a
buffer behind it on every placement, and the builder hangs the divider's
gate at the third level on all four placements, so the AXI request
gate's 64 registers sit at seven levels everywhere. The build's tree has
380 buffers against 393 and 11,809 um of wire against 11,922, and its
skew and arrival stay within their limits (section The layout above).

The first form of this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of commit 5ee1089 ``make revc-clock-shape`` failed. On
seeds 3, 7 and 11 the trees kept the buffer count within 10% (369, 402 and 382 against 393) and the mean
arrival within 3%, but seeds 7 and 11 have six levels where the build has
seven. The seventh level is the branch of the AXI request gate, which
stands behind the clock divider's gate and drives 64 registers spread 45 um
along the address and data pins, so it needs a leaf buffer on some
placements and not on others. Three trials did not mend it. Taking the
addresses off that gate kept six levels on every seed, but the build's own
tree came out at 38.6 ps of skew and 271.0 ps of arrival, and seed 7 had
12.7% more buffers. Leaving the gate out altogether gave 40.2 ps at the tree stage and a
seed whose mean arrival was 13.5% later. A third trial gave every tap's premultiples
a gate of their own, so that each triple gate drives twelve registers
without a leaf, and took the addresses off the AXI gate: the build had six
levels, but seed 3 built seven, and the build's skew read 47.3 ps. The skew also ranges from 21.5 to
42.5 ps on the seeds. With about twice revision A's gates, the tree's
depth, count and skew depend on the placement more than r19's plan allows.

A later look at the trees found what moves the depth. On the build's
placement the tree builder leaves the AXI request gate at ICGx2 and puts a
BUFx12 behind it, ahead of seven leaves of about eight registers; on seeds 3
and 7 it sizes the same gate up to ICGx8DC, which drives nine or ten leaves
directly, one level less. Seed 3's deepest registers are behind the
capture unit's and a filter stage's gates, left at ICGx2 with a BUFx12
behind them in the same way. The branch's depth thus follows the gate size
that the builder picks on each placement. Three more trials, each through
the whole flow and ``make revc-clock-shape``, none kept:

========================================== ========= ================= ==================== ================
trial                                      levels    buffers, build    skew, mean arrival   shape test
                                           (build)   (seeds 3, 7, 11)  of the build
========================================== ========= ================= ==================== ================
leaf clusters of 60 sinks in place of 64   7         393 (369, 402,    19.8 ps, 257.7 ps    fails, 6 levels
                                                     382)                                   on seeds 7, 11
gates of more than 16 sinks (75) set to    6         376 (398, 391,    48.2 ps, 256.4 ps    fails, 7 levels
ICGx8DC before the tree                              389)                                   on seeds 3, 7
gates of more than 24 sinks (36) set to    7         381 (400, 392,    47.6 ps, 276.3 ps    passes
ICGx8DC and kept at that size                        408)
========================================== ========= ================= ==================== ================

The cluster size changed nothing: the AXI branch is not limited by its
count. Set before the tree, the gate sizes were changed again by the
builder. Held at their size, the gates gave the same depth on every seed,
but the build's tree broke the 30 ps skew aim and the 270 ps arrival
limit, so the shape test passed at the cost of two limits, and the trial
was not taken. The figures are the own clock report's at the tree stage
(SS, no derates).

Spare flops
-----------

The spare flops keep their clocks on the tree, as in release 1.4, at
0.30 mW in every window. A trial (``spare_clocks gated`` in
``flow/revc.tcl``) put them behind one clock gate with its enable tied low
and its test input on ``scan_en``, so that they stop in functional mode and
still shift. It saved the 0.30 mW and passed the own scan, spares and shift
checks, but the timer sees that gate closed in both modes (its enable
tied, its test pin held low by the shift constraints), which left the 72
chain paths behind it untimed and failed sign-off's ``constrained`` check,
and its branch took 42 buffers and 1,562 um of wire across the die. A metal
change that uses a spare flop would also have to move its clock to a
nearby leaf net, about 1 to 3 ps later on that leaf, which the respin flow
does not do yet. The tied-off setting takes the flops off their chains.

Function
--------

- Revision B's sixteen runs pass on revision C (``make revc-sim-all``) and
  in sign-off (15 bench items, the latencies 7, 10 and 4 clocks).
- A lockstep bench that runs revision B beside revision C found no output
  pin different on any clock of the sixteen runs. It is a working check and
  is not committed.
- ``make revc-gate-test`` (``tests/cases/test_gate_enables.py``) holds every
  new gate closed in its stretch and open where its registers change,
  checks the tap and triple gates against a model of their enables, and
  checks the gated LMS lines against ungated copies at every delta capture.
  The first capture after a load comes 15 edges after the swap's first
  edge in the gate pulses run, the least the lines allow. Held-open,
  stuck-closed, stuck-carry and late-line copies of the RTL fail it.
- The netlists are proved equal to revision C's RTL (``make revc-equiv``
  and sign-off's ``equiv`` and ``rtl`` checks). Against revision B's RTL,
  with the gates taken as enables, the capture unit, context engine, servo
  detector, register port and AXI port are proved one by one, the AXI port
  with its request outputs compared while a transfer is pending
  (``make equiv-revc-units``). The whole block got no answer in 1,800 s,
  and the filters, LMS, loops, reader sum and top are not proved.
- Sign-off's mutant check catches 27 of 30 (the bar is 26) and 20 of 20
  in control logic, and 26 of 30 by the design's own bench alone, which
  binds at a release (run r31). The four survivors of the layout of
  5ee1089 were a tap's foreseen carry stuck at 1 (a triple gate that opens
  on every update), an ADC bit stuck at 1 in the sample compare (a run
  clock that never closes), the zero test inverted (the products of zero
  taps switch as in revision B) and a carry bit stuck at 0 in one term of
  pair 3's compressor in filter 0. The first three change no pin: the gate
  test catches the first two, and its check of the zero taps' products the
  third. They stay survivors of sign-off's check, whose proof that a
  mutant changes no output does not finish on this design.
- The fourth was examined. It drops the carry of column 13 of the tail
  adder when the second tap's two product carries and the incoming chain
  carry are set and the second tap's sum bit is clear. A copy of the RTL
  that prints that case found it 147 times in the ``limits`` run, all in
  the even-phase compressors of pairs 2 and 4, and never in pair 3 in any
  of the sixteen runs: the case is
  reachable, but no run drove it there. Revision B's zero taps filled the
  products with ones and may have reached it; revision C's give zeros. The
  ``limits`` run's servo context now also sets reader 0's taps 10 and 11 to
  30 and -30 (``model/gen_vectors.py``, ``CHAIN_TAPS``), which passes the
  chain carries into pair 3 on the full-scale samples of its wedge: the
  case occurs 116 times, the mutant changes ``eq_sample_even`` from stream
  line 957 on and fails the run, and the unchanged RTL passes. Only the
  ``limits`` vectors changed (setup, expected outputs and bank image);
  the run's saturation limits are still all reached. The design's own
  bench now catches 26 of 30 on revision C, and still 28 of 30 on
  revisions A and B and the 1.5 GHz grade.
- A trial monitor bound to the kit's clock-gate cells, judging them only
  by the testbench's pins, caught the first two in the design's own bench,
  but sign-off's design check refuses a bench that binds inside the
  design (31 places), and as an extra bench it does not count at a
  release. On sign-off's netlists, where every cell is flattened into
  logic, it found no gate to judge. It was not kept.

Builds
------

``make revc`` at 8 threads builds the same layout from the same sources on
every run. For the release layout, the working build, the release build
of run r31 and the build of the continuous-integration run on commit
28435c2 wrote the same revision C DEF, byte for byte (MD5 3748d496), and
the release build's DEF files of revisions A and B and the 1.5 GHz grade
are byte for byte those of a build of commit 26887a1, release 1.4's build
commit, made on the same machine (r31).

For the layout of 5ee1089, a rebuild after trials gave the same final
database (MD5 9d392f21). A clean clone of commit 4cee905 ran ``.ci/run`` with an empty
``HOME`` in 85 minutes and passed (220 pytest cases, revision C's build,
drop-in comparison, own checks and the layout part of its sign-off, setup
+24.7 ps and hold +13.2 ps). Its revision C DEF is byte for byte that
layout's, and its DEF files of revisions A and B and the 1.5 GHz grade are
byte for byte those of r29. Their GDS files differ from r29's in the date
records only.

A second clean clone, of commit 8f95081, ran ``.ci/run`` with an empty
``HOME`` and passed with 221 pytest cases; the log of that run was kept
on the build machine only, which has since been replaced. On the new
machine, after ``make deps``, ``make final``, ``make revb``, ``make fast``
and ``make revc`` rebuilt the four layouts from commit 8f95081, and revision
C's final database again has MD5 9d392f21.

What was not checked or stays open
----------------------------------

- The whole block is not proved against revision B.
- The SLVT share is 12.2%, over the 12% aim. The clock tree has 380
  buffers and 11,809 um of wire, over revision A's 351 and 8,955 um.
- The tree's shape test judges levels, buffers and mean arrival. The skew
  is not held on every placement (31.0 and 39.4 ps at the tree stage on
  seeds 7 and 13), and three gates are held at the sizes that the builder
  chose on this build's placement, so a change that moves the placement
  much may want other sizes.
- Three mutants that only keep a clock or logic running survive sign-off's
  check; the gate test catches them.
- The per-candidate logic figures are unit totals, as above.

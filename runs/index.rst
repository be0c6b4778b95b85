Runs
====

Each row is one run of the layout flow at full size. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 22 ps of setup uncertainty;
hold is the worst of the slow and fast corners. Stage figures come from the
flow's own reports; the final row of a run uses extracted parasitics.

===== ========= ====== ========= ======== ======= ======= ========== ===== ============ ==================================
run   commit    TAPS   stage     WNS ps   TNS ps  hold ps overflow   DRC   cell area    record
===== ========= ====== ========= ======== ======= ======= ========== ===== ============ ==================================
r01   (before   16     place     +23.6    0       n/a     0.099      n/a   5,332 um2    :doc:`r01-first-full-flow`
      09d31b0)
r01             16     final     +13.6    0       +6.9    n/a        0     n/a
r02   3e5387b   18     place     +23.0    0       n/a     0.099      n/a   5,908 um2    :doc:`r02-taps-18`
r02             18     final     +13.9    0       +6.6    n/a        0     6,140 um2
r03   c6a8818   18     place     +15.1    0       n/a     0.099      n/a   5,985 um2    :doc:`r03-first-signoff`
r03             18     final     +17.4    0       +9.4    n/a        0     n/a
r04   220b7a2   18     place     +17.4    0       n/a     0.100      n/a   5,997 um2    :doc:`r03-first-signoff`
r04             18     final     +14.0    0       +6.1    20 (adj.)  0     6,149 um2
r04             18     sign-off  +22.0    0       +6.9    n/a        0     6,183 um2
r05   a65c10a   18     place     +15.8    0       n/a     0.100      n/a   5,997 um2    :doc:`r05-signoff`
r05             18     final     +12.7    0       +7.5    20 (adj.)  0     6,170 um2
r05             18     sign-off  +17.5    0       +7.3    n/a        0     6,181 um2
r07   dbe52d4   18     ECO       +12.7    0       +6.3    n/a        0     6,170 um2    :doc:`r07-eco`
r08   dbe52d4   18     sign-off  +17.5    0       +7.3    n/a        0     6,181 um2    :doc:`r08-revb-signoff`
r09   94474c1   18     sign-off  +17.5    0       +7.3    n/a        0     6,181 um2    :doc:`r09-release`, revision A
r09   94474c1   18     sign-off  +17.5    0       +7.3    n/a        0     6,181 um2    :doc:`r09-release`, revision B
r10   8fabbe1   18     place     +15.0    0       n/a     0.099      n/a   5,991 um2    :doc:`r10-pins-inside`
r10             18     final     +26.2    0       +7.9    31 (adj.)  0     6,208 um2
r12   dbbd84e   18     ECO       +26.2    0       +8.0    n/a        0     6,208 um2    :doc:`r12-eco-router`
r14   3176c44   18     sign-off  +31.0    0       +9.0    n/a        0     6,262 um2    :doc:`r14-release`, revision A
r14   3176c44   18     sign-off  +31.0    0       +9.0    n/a        0     6,262 um2    :doc:`r14-release`, revision B
r16   f88b23a   18     place     +17.4    0       n/a     0.099      n/a   6,003 um2    :doc:`r16-power-tree`
r16             18     final     +18.3    0       +11.9   68 (adj.)  0     6,195 um2
r18   dd2cff5   18     sign-off  +27.2    0       +13.4   n/a        0     6,244 um2    :doc:`r18-release`, revision A
r18   dd2cff5   18     sign-off  +27.2    0       +13.4   n/a        0     6,244 um2    :doc:`r18-release`, revision B
r19   a2a748d   18     place     +17.4    0       n/a     0.099      n/a   6,003 um2    :doc:`r19-tree-leaves`
r19             18     final     +20.3    0       +10.8   51 (adj.)  0     6,215 um2
r21   c22730d   18     sign-off  +29.0    0       +9.4    n/a        0     6,245 um2    :doc:`r21-release`, revision A
r21   c22730d   18     sign-off  +29.0    0       +9.4    n/a        0     6,245 um2    :doc:`r21-release`, revision B
r26   ebb4eac   18     place     -39.8    -609.6  -7.8    0.100      n/a   6,068 um2    :doc:`r26-fast-layout`, 1.5 GHz
r26             18     final     +12.9    0       +13.8   n/a        0     n/a
r26             18     sign-off  +22.5    0       +13.7   n/a        0     6,354 um2
r27   8fb46db   18     sign-off  +29.0    0       +9.4    n/a        0     6,245 um2    :doc:`r27-release`, revision A
r27   8fb46db   18     sign-off  +29.0    0       +9.4    n/a        0     6,245 um2    :doc:`r27-release`, revision B
r27   8fb46db   18     sign-off  +22.5    0       +13.7   n/a        0     6,354 um2    :doc:`r27-release`, 1.5 GHz
r28   cfb89e1   18     grid      +11.7    0       n/a     9 (adj.)   0     n/a          :doc:`r28-operating-power`, A, first form
r28             18     final     +18.4    0       +6.3    n/a        0     n/a
r28   26887a1   18     grid      +13.0    0       n/a     1 (adj.)   0     n/a          :doc:`r28-operating-power`, A
r28             18     final     +19.9    0       +10.7   n/a        0     n/a
r28   cfb89e1   18     grid      -7.9     -11.8   n/a     1 (adj.)   0     n/a          :doc:`r28-operating-power`, 1.5 GHz, first form
r28             18     final     +11.1    0       +13.9   n/a        0     n/a
r28   26887a1   18     grid      -7.0     -9.2    n/a     0          0     n/a          :doc:`r28-operating-power`, 1.5 GHz
r28             18     final     +12.6    0       +13.9   n/a        0     n/a
r29   26887a1   18     sign-off  +28.5    0       +9.8    n/a        0     6,245 um2    :doc:`r29-release`, revision A
r29   26887a1   18     sign-off  +28.5    0       +9.8    n/a        0     6,245 um2    :doc:`r29-release`, revision B
r29   26887a1   18     sign-off  +22.1    0       +13.7   n/a        0     6,354 um2    :doc:`r29-release`, 1.5 GHz
r30   5ee1089   18     place     +23.4    0       n/a     n/a        n/a   6,197 um2    :doc:`r30-revision-c`, revision C
r30             18     final     +18.5    0       +13.8   n/a        0     n/a
r30             18     sign-off  +24.7    0       +13.2   n/a        0     6,481 um2
r31   28435c2   18     sign-off  +28.5    0       +9.8    n/a        0     6,245 um2    :doc:`r31-release`, revision A
r31   28435c2   18     sign-off  +28.5    0       +9.8    n/a        0     6,245 um2    :doc:`r31-release`, revision B
r31   28435c2   18     sign-off  +22.1    0       +13.7   n/a        0     6,354 um2    :doc:`r31-release`, 1.5 GHz
r31   28435c2   18     place     +23.4    0       n/a     0.099      n/a   6,197 um2    :doc:`r31-release`, revision C
r31             18     final     +15.8    0       +9.0    n/a        0     n/a
r31             18     sign-off  +28.3    0       +9.6    n/a        0     6,496 um2
r33   7f12ce8   18     place     +17.3    0       n/a     n/a        n/a   5,893 um2    :doc:`r33-release`, revision A
r33             18     final     +18.3    0       +13.5   n/a        0     n/a
r33             18     sign-off  +28.7    0       +13.2   n/a        0     6,160 um2
r33   7f12ce8   18     sign-off  +28.7    0       +13.2   n/a        0     6,160 um2    :doc:`r33-release`, revision B
r33   7f12ce8   18     place     -48.9    -2,478  n/a     n/a        n/a   5,995 um2    :doc:`r33-release`, 1.5 GHz
r33             18     final     +11.6    0       +8.5    n/a        0     n/a
r33             18     sign-off  +20.0    0       +8.5    n/a        0     6,260 um2
r33   7f12ce8   18     place     +17.5    0       n/a     n/a        n/a   6,203 um2    :doc:`r33-release`, revision C
r33             18     final     +16.1    0       +11.7   n/a        0     n/a
r33             18     sign-off  +23.5    0       +13.1   n/a        0     6,529 um2
r34   00dbb13   18     sign-off  +22.7    0       +10.7   n/a        0     6,186 um2    :doc:`r34-handshake-and-layout`, revision A
r34   00dbb13   18     sign-off  +22.7    0       +10.7   n/a        0     6,186 um2    :doc:`r34-handshake-and-layout`, revision B
r34   00dbb13   18     sign-off  +22.1    0       +13.5   n/a        0     n/a          :doc:`r34-handshake-and-layout`, 1.5 GHz
r34   00dbb13   18     sign-off  +21.8    0       +7.4    n/a        0     n/a          :doc:`r34-handshake-and-layout`, revision C
r35   663a389   18     sign-off  +22.7    0       +10.7   n/a        0     6,186 um2    :doc:`r35-release`, revision A
r35   663a389   18     sign-off  +22.7    0       +10.7   n/a        0     6,186 um2    :doc:`r35-release`, revision B
r35   663a389   18     place     +17.0    0       n/a     n/a        n/a   6,003 um2    :doc:`r35-release`, 1.5 GHz
r35             18     final     +12.2    0       +13.1   n/a        0     n/a
r35             18     sign-off  +21.7    0       +12.9   n/a        0     6,275 um2
r35   663a389   18     place     +21.2    0       n/a     n/a        n/a   6,245 um2    :doc:`r35-release`, revision C
r35             18     final     +11.8    0       +13.5   n/a        0     n/a
r35             18     sign-off  +17.8    0       +13.3   n/a        0     6,555 um2
===== ========= ====== ========= ======== ======= ======= ========== ===== ============ ==================================

Cell area is standard-cell area in um2, spares and taps included, at
placement and after the clock tree; the core is 17,163 um2 in r02 and
17,253 um2 from r03 on, of which 9,640 um2 is free of macros and keep-outs.
Overflow at placement is the global placer's final density overflow; at the
final stage it is the number of global-route edges over their adjusted
capacity, every one with free tracks left. The sign-off row is the
sign-off command's own extracted timing in both modes at the slow, typical and fast corners.
The worst paths, the clock figures and the congested gcell edges of the r05
layout are reported in :doc:`r06-paths`, without a new run of the flow.
Rows r07 and r08 are revision B, made from the r05 layout by the metal-only
change; its cells are revision A's. Run r09 rebuilt both revisions from a
clean checkout and signed both off, with the release bars.

Run r10 rebuilt revision A with the port shapes inside the die, and r12
made revision B from it. The worst paths of both revisions before and after
that change are read in :doc:`r11-paths`, and the SDC views of the r14
build in :doc:`r13-sdc-views`, without new runs of the flow. Run r14 rebuilt
both revisions from a clean checkout and signed both off as release 1.1.

Run r15 breaks release 1.1's power down on the r14 layout without a new
run of the flow. Run r16 built revision A with the planned clock tree, the
recovery stage and the new grid, two builds that isolate those changes, and
the tree on three other placements, and made revision B from it. The worst
paths of both revisions against release 1.1 are read in :doc:`r17-paths`.
Run r18 rebuilt both revisions from a clean checkout and signed both off as
release 1.2; its layouts are byte for byte those of r16.

Run r19 rebuilt revision A with one leaf cell for the clock tree, repeated
the tree's shape test and the two isolating builds, and read the new
layout with a part of the sign-off command. The worst paths of both
revisions against r16's are read in :doc:`r20-paths`. Run r21 rebuilt both
revisions from a clean checkout and signed both off as release 1.2 again;
its revision A is byte for byte that of r19. Run r23 reads the scan shift
views and constraints of the r21 layout again, without a new run of the
flow, in :doc:`r23-shift-views`, and run r24 times the r21 layout in the
router's timer and OpenROAD's to find why the router's path report adds
time on three carry cells of tap 5 (:doc:`r24-router-report`).

Run r22 times r21's revision A at the 1.5 GHz grade without a new run of the
flow, and plans its closure from the failing paths
(*r22: release 1.2 at 1.5 GHz, failing endpoints and a closure plan*).

Run r26 is the first layout of the 1.5 GHz grade, built by the unchanged
flow with the grade's constraint file from revision B's patched sources, and
its first sign-off run (:doc:`r26-fast-layout`). Its rows give the slack
against 666.5 ps; the place row's hold is at the slow corner, before the
tree.

Run r27 rebuilt all three configurations from a clean checkout and signed
them off as release 1.3; its layouts are byte for byte those of r21
(revisions A and B) and r26 (the 1.5 GHz grade).

Run r28 adds the grid stage to the routed layouts of release 1.3 and times
them again. Its grid rows are at the slow corner on the global route's
estimates. The first form of the stage routed clock nets again too, and the
form that keeps the clock routes is the released one. The record also takes
power and drop over the workload's stream (:doc:`r28-operating-power`).

Run r29 rebuilt all three configurations from a clean checkout of commit
26887a1 and signed them off as release 1.4; its final layouts are byte for
byte those that the same commit built for record r28.

Run r25 puts the worst path of every group of the two grades' final layouts
side by side and names the cause of each difference, and counts their cells
by threshold voltage (*r25: worst paths of the 1.35 and 1.5 GHz grades side
by side*).

``rcfe-layout.png`` is revision A's routed layout after the grid stage in
r28, drawn by ``make image IMAGE_STAGE=grid`` and reduced to 720 pixels
wide with 64 colours for the README. ``rcfe-fast-layout.png`` is the 1.5 GHz
grade's, drawn by ``make fast-image IMAGE_STAGE=grid`` and reduced the same
way. ``signoff.csv``
holds the main figures of the r29 sign-off of revisions A and B and the
1.5 GHz grade and of the r31 sign-off of revision C, written by the sign-off
command's ``--record``; r31's run found the first three within 2% and left
their rows as they were.

Run r30 builds revision C, the power revision of the 1.35 GHz part, and
reads it with the sign-off command and the project's own reports (*r30:
revision C, what the power revision recovered*). ``rcfe-revc-layout.png``
is its final layout, drawn by ``make revc-image IMAGE_STAGE=final`` and
reduced the same way.

Run r31 rebuilt all four configurations from a clean checkout of commit
28435c2 and signed them off with the release bars as release 1.5. Its
layouts of revisions A and B and the 1.5 GHz grade are byte for byte those
that commit 26887a1 builds, and its revision C is the layout that record
r30 reads. ``rcfe-revc-layout.png`` is now that layout, drawn from the
release build by ``make revc-image IMAGE_STAGE=final`` and reduced the same
way.

Record r32 finds the causes of seven defects at the resets, the capture unit
and the zone clear, mends them in the RTL of every configuration, and gives
the two layout changes that the new netlists needed, the spare grid's reach
and the x16 trunk buffer, and revision C's staged clear with its best-of-four
synthesis (*r32: mends at the resets, the capture unit and the zone clear*).

Run r33 built all four configurations anew from a clean checkout of commit
7f12ce8 and signed them off with the release bars as release 1.6. Its
final layouts are byte for byte those of r32's working build and of its
continuous-integration run. ``rcfe-layout.png``, ``rcfe-fast-layout.png``
and ``rcfe-revc-layout.png`` are now its layouts, drawn by ``make image
IMAGE_STAGE=grid``, ``make fast-image IMAGE_STAGE=grid`` and ``make
revc-image IMAGE_STAGE=final`` and reduced the same way. ``signoff.csv``
holds the figures of its sign-off of all four configurations.


Record r34 mends the AXI port's cut handshake in every configuration and
gives the layout changes that brought back the figures that release 1.6
had made worse: revisions A and B's whole-run power under its limit and
the 1.5 GHz grade's drop at the stream under the block's share; revision
C's tree and utilization and the 1.5 GHz grade's skew stayed open (*r34:
the cut AXI handshake, and the figures that release 1.6 made worse*).

Run r35 finds the causes of those three: revision C's netlist drawn by the
register port change, the gate sizes held from release 1.5's placement,
and the late-leaf step's reference. It built all four configurations anew
from a clean checkout of commit 663a389 and signed them off with the
release bars as release 1.7. ``rcfe-layout.png``, ``rcfe-fast-layout.png``
and ``rcfe-revc-layout.png`` are now its layouts (revision A's is r34's),
drawn from the working build, whose final DEFs are byte for byte the
release build's, by ``make image IMAGE_STAGE=grid``, ``make fast-image
IMAGE_STAGE=grid`` and ``make revc-image IMAGE_STAGE=final`` and reduced to
720 pixels wide with 64 colours. ``signoff.csv`` holds the figures of its
sign-off of all four configurations.

Run r36 times release 1.7's layouts of revision A, the 1.5 GHz grade and
revision C in the router's path report, one mode and corner a session,
without a new run of the flow, and finds on revision C the carry-cell term
of r24 again. It also writes revision A's Liberty views again without the
clock port's driving cell, and adds five AXI edge cases with ready cycles
that end without the handshake and one with a read behind a held window
write (:doc:`r36-path-report`).

Record r37 finds that revision C's leaves behind its 121 clock gates stop at
the slew aim with about 10 registers each, gives revision C a leaf slew aim
of 75 ps and clusters of at most 22 um, which take its tree from 420 to 357
buffers and from 12,374 to 11,709 um, widens the view check's port
tolerance to 5 ps for the reference register's choice on that tree, and
runs the 1.5 GHz grade's shape test on release 1.7's tree. It built all
four configurations anew from a clean checkout of commit 8da59ec and signed
them off with the release bars as release 1.8 (*r37: revision C's clock
tree, and release 1.8*). ``rcfe-revc-layout.png`` is now its revision C,
drawn from the working build by ``make revc-image IMAGE_STAGE=final`` and
reduced to 720 pixels wide with 64 colours; the other pictures stand.

Record r38 adds the edge case ``register_reset_after_write``, which reads
every writable register's default after a register reset that follows a
write, for a fault of the register port that passed every test: the
``DATA_SOURCE`` write strobe set to 1 by the register reset. It gives a
probe of the other lines of that reset and the fourteen that no output can
show, and signs all four configurations off again from a clean checkout of
commit b023129 as release 1.9, with the final layouts of release 1.8 byte
for byte (*r38: the registers after a register reset, and release 1.9*).
The pictures stand.

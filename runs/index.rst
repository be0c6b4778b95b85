Runs
====

Each row is one run of the layout flow at full size. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 22 ps of setup uncertainty;
hold is the worst of the slow and fast corners. Stage figures come from the
flow's own reports; the final row of a run uses extracted parasitics.

===== ========== ====== ========= ======== ======= ======= ========= ===== ============= ====================================
run   commit     TAPS   stage     WNS ps   TNS ps  hold ps overflow  DRC   area um2      record
===== ========== ====== ========= ======== ======= ======= ========= ===== ============= ====================================
r01   (before    16     place     +23.6    0       n/a     0.099     n/a   5,332 cells   :doc:`r01-first-full-flow`
      09d31b0)
r01              16     final     +13.6    0       +6.9    0         0     n/a
r02   3e5387b    18     place     +23.0    0       n/a     0.099     n/a   5,908 cells   :doc:`r02-taps-18`
r02              18     final     +13.9    0       +6.6    0         0     6,140 cells
===== ========== ====== ========= ======== ======= ======= ========= ===== ============= ====================================

Area is standard-cell area in um2, spares and taps included, in a core of
17,163 um2 (r02) of which 9,549 um2 is free of macros and keep-outs.
Overflow at placement is the global placer's final density overflow; at the
final stage it is the global router's overflow after its repair passes.

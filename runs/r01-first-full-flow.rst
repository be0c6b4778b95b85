r01: first full flow at 16 taps
===============================

The RTL at 16 taps was taken from synthesis to GDS once every unit existed,
on an outline derived from the synthesized area at 63% starting utilization.
The RTL was still being edited between stages, so this run fixed nothing but
the flow and the first size.

Figures
-------

============================ ===================
synthesized cells            31,830
registers                    4,825
SLVT share                   8.5%
placed cells                 39,606
starting utilization         62.2%
placed WNS (slow)            +23.6 ps
final WNS (slow, extracted)  +13.6 ps
final hold (fast)            +6.9 ps
router DRC                   0
============================ ===================

Decision
--------

The count is far below the first estimate of 83,000 placed cells (the plan
was later corrected to about 44,600 placed cells at ``TAPS`` = 18), so ``TAPS`` was set to
18, the top of its accepted range, which is the nearest to the plan
(see :doc:`r02-taps-18`). The design was not padded to reach the planned size.
The worst placed paths were the tap update into the premultiple
(``u_fir_*/g_tap[*].u_tap/triple``), the stage-4 chain registers and the
phase detector, all met.

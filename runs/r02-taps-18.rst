r02: 18 taps, first clean route
===============================

The same flow at ``TAPS`` = 18, after the LMS sign fix and the shorter servo
word path. The outline was again derived from the synthesized area, giving a
die of 189.6 x 96.9 um (core 185.3 x 92.6 um).

Figures
-------

============================ ===================
synthesized cells            35,708
synthesized area             10,064 um2 with macros
Vt share (R / L / SL)        58.8% / 32.0% / 9.1%
placed cells                 43,779
starting utilization         61.9%
spare groups                 75 on an 11 um grid
placed WNS (slow)            +23.0 ps
CTS WNS / hold               +10.4 / +10.0 ps
routed WNS                   +10.7 ps, 0 DRC
final WNS (slow, extracted)  +13.9 ps, hold +21.1 ps
final hold (fast)            +6.6 ps
============================ ===================

Worst paths
-----------

At placement the worst clk paths end in the stage-4 chain registers
(``u_fir_1/g_pair[*].even_sum_held``). After extraction the worst end in the
chain registers of reader 0, the merge adder output ``u_fir_0/f_odd[21]``,
the tap words and premultiples (``g_tap[*].u_tap/word``, ``triple``) and
the timing loop's phase detector register. The divided-clock paths from the
capture read data into ``u_regs/read_data`` have over 300 ps of slack.

Decision
--------

``TAPS`` = 18 is kept. Timing, routing and hold close with margin, so the
next runs are the whole sign-off and the testbench at this size.

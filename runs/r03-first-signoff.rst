r03: first whole sign-off
=========================

The flow was run at ``TAPS`` = 18 after the reader sum got its ``TAPS``
parameter, and again (r04, commit 220b7a2) after the north macros were put
on the track grid inside the core and the spare groups were moved out of the
macros into the channels. The whole sign-off then ran once on r04, in both
modes at the slow and the fast corner.

Result
------

``SIGNOFF FAIL``: 23 checks passed, 5 failed. Lines from the report:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 10 constant outputs not listed ...: axi_bresp[0], axi_rresp[0], servo_result[16] ...
           fail unread_input: 4 unread inputs not listed ...: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10] ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 11 exceptions match no path in any mode: set_false_path at constraints/rcfe_shift.sdc:65
   FAIL  constrained  18 of 19 items passed
           fail output_delay/shift: 123 outputs have no set_output_delay: axi_arready, axi_awready ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.0607 % (at most 3), 28.4 mV at clkbuf_leaf_3_clk (78.57, 69.39)
           fail drop/VSS: 3.9944 % (at most 3), 28 mV at clkbuf_leaf_3_clk (78.57, 69.66)
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: power_mw=76.106 setup_slack_ns=0.022011 hold_slack_ns=0.006861

Causes and fixes
----------------

The constant outputs are the low bits of the AXI response codes, which only
ever carry OKAY or SLVERR, and the reserved bits 23:16 of the servo result
word; the unread inputs are the byte-address bits below the word. Both were
listed under ``[[allow]]`` with that reason. The stitcher tied each chain's
last QN straight to its ``scan_out`` port, so each scan output now gets a
buffer of its own. In shift mode a false path to an output with no output
delay matches no path and leaves the output unconstrained, so the functional
outputs now keep a zero delay beside their false path.

The drop map put the worst 10 um tiles over the context macros (21 to 28 mV)
and 7 to 13 mV in the cell band between them. Each context macro is taken at
3 mW during a swap, 64 mW of the 76 mW in all, and draws it through a macro
8.36 um wide. The M5 and M6 straps went from a 10.8 um to a 5.4 um pitch,
M7 from 21.6 to 10.8 um, and M8 and M9 from 25 to 12.5 um (r05).

============ ======== ======== ========== ======== ===========
run          setup    hold     drop VDD   power    router DRC
============ ======== ======== ========== ======== ===========
r04          +22.0 ps +6.9 ps  4.06%      76.1 mW  0
============ ======== ======== ========== ======== ===========

r36: path report, hand-off views and AXI edge cases after release 1.7
=====================================================================

Release 1.7 (run r35) was signed off without a run of the router's path
report (``make paths``, ``flow/report_paths.tcl``). Run r36 ran it on the
working build of commit 6213545, whose final DEFs are byte for byte those of
the release build (MD5 3b5022c3 for revision A, 865a69c5 for the 1.5 GHz
grade, 4b5a395b for revision C), with ``make paths``, ``make fast-paths`` and
``make revc-paths``. Each mode and corner is a session of its own, with the
mode's constraints read as sign-off reads them, so ``scan_en`` is held at 0
in the functional mode. No layout was built and no sign-off check was run.
Revision B has no path report target; its layout is revision A's with the
metal-only change, and it was not timed here. The same run wrote revision
A's Liberty views again without the clock port's driving cell.

Worst slacks
------------

Slacks in ps from the path report, against the flow's final report of the
same layout (``scan_en`` free, flow extraction) and sign-off's (run r35,
sign-off extraction), all at the slow corner for setup and the fast corner
for hold:

=============== =========== =========== ========== ========== ============
configuration   path group  report      flow       sign-off   report hold
                            setup       setup      setup      (fast)
=============== =========== =========== ========== ========== ============
revision A      ``clk``     +15.9       +15.9      +22.7      +10.6
revision A      ``axi_clk`` +72.3       n/a        n/a        +9.5
1.5 GHz grade   ``clk``     +12.2       +12.2      +21.7      +13.1
1.5 GHz grade   ``axi_clk`` +71.6       n/a        n/a        +15.2
revision C      ``clk``     +5.2        +11.8      +17.8      +13.5
revision C      ``axi_clk`` +66.7       n/a        n/a        +15.8
=============== =========== =========== ========== ========== ============

Shift mode at the slow corner has over 6,500 ps of setup slack in all
three. Its hold slack at the slow, typical and fast corners is +25.9 /
+18.3 / +10.6 ps in revision A, +27.4 / +19.5 / +13.1 ps in the 1.5 GHz
grade and +26.0 / +19.7 / +13.5 ps in revision C.
Every mode and corner meets.

Revision A and the 1.5 GHz grade
--------------------------------

The path report's worst ``clk`` path is the flow's: in revision A
``u_context/slicer_level[0]`` to ``u_timing_loop/phase_error[17]``, in the
1.5 GHz grade ``u_fir_1/group_odd[0][0]`` to
``u_fir_1/g_pair[0].odd_sum_held[12]``. Holding ``scan_en`` changes
nothing on these paths, and the difference to sign-off is the extraction
alone (:doc:`r24-router-report`).

Revision C
----------

The path report's worst ``clk`` path runs from ``u_context/lms_mu[2]`` to
``u_fir_0/g_tap[4].u_tap/word[19]`` and ends in the carry chain of a tap's
word, two full adders and a majority gate, as in :doc:`r24-router-report`:

.. code-block:: text

                21.3    0.2  712.4 v _57662_/CI (FAx1_ASAP7_75t_L)
     2    2.5   93.2   54.4  766.8 ^ _57662_/CON (FAx1_ASAP7_75t_L)
                93.2    0.1  766.8 ^ _57677_/C (MAJx2_ASAP7_75t_L)
     1    1.9   23.2   52.5  819.3 ^ _57677_/Y (MAJx2_ASAP7_75t_L)
                23.2    0.1  819.4 ^ _57678_/A (FAx1_ASAP7_75t_L)
     1    1.5   66.2   40.6  860.0 v _57678_/CON (FAx1_ASAP7_75t_L)
                               5.2   slack (MET)

The same endpoint timed in one session of the router's timer on the same
database, constraints and extraction, first as the report reads them and
then with ``scan_en`` freed by ``unset_case_analysis``:

========================================== =========== ============
endpoint                                   ``scan_en`` setup slack
========================================== =========== ============
``u_fir_0/g_tap[4].u_tap/word[19]``        held        +5.2 ps
``u_fir_0/g_tap[4].u_tap/word[19]``        free        +41.6 ps
``u_fir_0/g_pair[5].odd_sum_held[5]``      free        +11.8 ps
========================================== =========== ============

The last row is the worst ``clk`` endpoint with ``scan_en`` free, the
flow's worst path.

So the 6.6 ps between the path report and the flow on revision C is the
router's model of simultaneous input switching on the carry cells, which
acts only while ``scan_en`` is held (36.4 ps on this path), found in r24 on
tap 5 of revision A. The flow closes to its own timing, with ``scan_en``
free, and sign-off reads +17.8 ps. The session's commands were these,
with the build's settings (``BUILD_DIR`` at revision C's build and
``LAYOUT_SETTINGS=flow/revc.tcl``); the script was not committed:

.. code-block:: tcl

   source flow/settings.tcl
   source $flow_dir/common.tcl
   set ::clock_tree_built 1
   read_views slow
   read_db $build_dir/final.odb
   read_sdc $grade_file
   read_sdc $root_dir/constraints/rcfe_func.sdc
   read_spef $build_dir/final.spef
   set ep [get_pins -of_objects [get_cells {u_fir_0/g_tap[4].u_tap/word[19]$_DFF_P_}] \
       -filter "direction == input && lib_pin_name == D"]
   report_checks -path_delay max -to $ep -format end -digits 1
   report_checks -path_delay max -group_path_count 1 -digits 1 -format end
   unset_case_analysis [get_ports scan_en]
   report_checks -path_delay max -to $ep -format end -digits 1
   report_checks -path_delay max -group_path_count 1 -digits 1 -format end

The hand-off Liberty views
--------------------------

Two traps of the timer's model writer were checked on revision A's views
(``build/rcfe/final_slow.lib`` and ``final_fast.lib``, written by
``flow/timing_model.tcl``). With several corners loaded, the fast view can
take the slow corner's clock-to-output; ``make final`` writes each corner's
view in a session of its own, with that corner's Liberty alone. The model
writer can also count the clock port's driving cell into every arc. Each
view was written again in a session that read the same database,
extraction and flow constraints, with the functional constraints'
``set_driving_cell`` kept off ``clk`` and applied to every other input.
Both views came out byte for byte those of the flow, so the clock port's
driver is not in the views' arcs. The views of revision B, the
1.5 GHz grade and revision C were not written again.

The flow's repair stages load both corners in one session, where a divided
clock can take the slow corner's latency at the fast one too. A session
with both corners loaded and each corner's extraction read gives revision
A's final layout the same worst hold at the fast corner as one corner
alone (``clk`` +10.6 ps, ``axi_clk`` +9.5 ps), so ``axi_clk``, which the
divider's gate makes, is timed there as sign-off times it.

AXI edge cases
--------------

A ready cycle that ends without the handshake is no transfer (*Interface*,
section AXI4-Lite transfers). Until this run the edge cases cut a context
write and a ``STATUS`` write with a register reset in the ready cycle. Five
cases were added to ``tests/cases/edge_cases_tb.sv``, written from the
specification and the interface, and run on revisions A, B and C:

======================= ============================================================
case                    ready cycle without the handshake
======================= ============================================================
``dropped_writes``      valids dropped, ``axi_aresetn`` high: a context word,
                        ``HEAD``, ``SERVO_WINDOW`` and an arm
``dropped_reads``       ``axi_arvalid`` dropped, ``axi_aresetn`` high: ``HEAD``
                        and a context word
``cut_register_read``   a ``SERVO_WINDOW`` read cut by a register reset of 1 to 4
                        AXI cycles
``cut_capture_arm``     an arm cut the same way, then a servo gate edge
``cut_capture_write``   a capture-window write cut the same way
======================= ============================================================

Each case checks that the access is not answered and changes nothing, and
that the transfers after it are answered as usual. Results, each on
revisions A, B and C:

======================= ================= ====================
case                    this release      release 1.6 (7f12ce8)
======================= ================= ====================
``dropped_writes``      pass              fail
``dropped_reads``       pass              fail
``cut_register_read``   pass              pass
``cut_capture_arm``     pass              pass
``cut_capture_write``   pass              pass
======================= ================= ====================

Release 1.6 answered the dropped accesses::

   FAIL cycle 1250: context write dropped: no response to the cut write, axi_bvalid on 31 and axi_rvalid on 0 clk edges up to 40 clocks after the ready cycle
   FAIL cycle 146: HEAD read dropped: no response to the cut read, axi_bvalid on 0 and axi_rvalid on 35 clk edges up to 40 clocks after the ready cycle

The three cases that pass on release 1.6 were run on mutants of revision
A's AXI port and register port, one changed line each unless noted:

================================================ ===================================
mutant                                           cases that fail
================================================ ===================================
the register reset is not taken in a ready cycle ``cut_register_read`` (``SERVO_WINDOW``
                                                 keeps 0x101), ``cut_capture_write``
                                                 (``HEAD`` keeps 0xC)
the arm's clear of ``capture_done`` taken from   ``cut_capture_arm`` (``STATUS`` reads
the ready cycle                                  0x00 after the gate edge), ``dropped_writes``
the write request without the pin valids, and    ``cut_capture_arm`` (``CAPTURE`` reads 1,
the arm kept through the register reset (two     a capture starts)
lines)
================================================ ===================================

Seven more mutants (the write or read request without the pin valids, the
``HEAD``, ``SERVO_WINDOW``, ``CAPTURE`` or bank write taken from the ready
cycle, the pending request kept after a ready cycle) each fail
``dropped_writes`` or ``dropped_reads`` and pass the three new cut cases,
because the register reset clears what they would leave. The bank write
taken from the ready cycle also fails ``cut_context_write``. A mutant whose
readies wait for the valids fails every write case at the check that the
readies are high at the AXI edge after the accepting one. The mutants were
run on copies of the RTL and are not committed.

Weak points of the new cases:

- In the cut cases the check that the access is not answered was never
  seen to fail. The same check fails in the dropped cases on release 1.6
  and on the mutants without the pin valids.
- No one-line mutant makes ``cut_capture_arm`` find ``CAPTURE`` armed after
  the reset. It took the two-line mutant above.
- A master in reset drops its valids, so no case sees the port's own
  qualification with ``axi_aresetn`` while the valids stay high.
- When the readies fall after a ready cycle without the handshake is not
  checked.
- ``capture_done`` is expected to stay set through a register reset. The
  specification names only the next arm and a capture start as its clears
  (section Capture), and its reset table does not name it.

A register read behind a held window write
------------------------------------------

A read waiting behind a window write that the main reset holds waits with
it (*Interface*, section AXI4-Lite transfers). The case
``read_behind_held_write`` holds ``rst_n`` low for 80 clocks, reads
``STATUS`` and ``HEAD`` alone (answered as out of reset, in 13 cycles),
then issues a context-window write and, 6 clocks later while it waits, a
``HEAD`` read. Neither is accepted in the reset. On revision A the write
is accepted 5 edges after ``rst_n`` rises and answered, and the read is
accepted and answered after it with the right data. The case passes on
revisions A, B and C and on release 1.6's sources, which had the same
write-first rule. Two mutants of the AXI port's read accept on a copy of
revision A's RTL fail it: one lets a read pass a held window write, one
drops the write-first rule::

   FAIL cycle 163: HEAD read behind the held write accepted at edge 132 and answered at edge 138 in reset

The case checks only the order of the handshakes and answers; the
documents do not say whether the read may be accepted between the write's
handshake and its response. A register write behind a held write, a write
held because the main domain still finishes an access from before a
register reset, and a read that starts waiting first are not tested.

Continuous integration
----------------------

``.ci/run`` passed on commit 872f30c in a fresh clone with an empty home
folder in 2,151 s, with 275 pytest cases (260 before the new edge cases),
and on commit be3779d in 2,170 s, with 278. In both, the final DEFs of all
four configurations are byte for byte those named above and revision B's
(MD5 b4917c0b).

Not done
--------

- Revision B was not timed in the router's path report.
- The session that wrote the views without the clock port's driver is not
  committed. It read ``constraints/rcfe_func.sdc`` without its
  ``set_driving_cell`` line through the flow's ``read_flow_constraints``
  and then set the driving cell on every input but ``clk``.
- The model's term was not switched off on revision C to show it alone;
  r24 did that on revision A's tap 5 and found the same three cells.

Design review
=============

The plan for ``rcfe`` was checked by reading it against the requirements
alone. Concrete cases were worked through it step by step for ordinary
operation, for limits and mode changes, and for the timing, area and power
budgets, and every fault below was shown with its failing case. A second
reading of the plan added rows 14 to 17.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 32 28

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The phase of the AXI clock came in as an ``axi_`` input with 800 ps of
       the 1,481 ps AXI period. It is sampled in every ``clk`` cycle, so as
       the enable of the divider's clock gate it failed setup by about 140 ps
       before any wire. Registered first, it made ``axi_clk`` rise one ``clk``
       period after the SoC's AXI edge, and the generated-clock definition
       hid that from timing analysis.
     - serious
     - The input is ``clk_axi_phase``, timed on ``clk`` with 330 ps and high
       in the ``clk`` cycle that starts at each rising edge of the SoC's AXI
       clock. Its boundary register enables the divider's clock gate, which
       then passes exactly the next AXI edge.
     - Testbench runs ``+test=registers`` and ``+test=resets`` (AXI master
       clocked on the edges that ``clk_axi_phase`` names, both alignments
       after reset), and the ``signoff`` checks slack and sdc in func.
   * - 2
     - The AXI port registers are clocked by ``axi_clk``, a gated clock,
       although port registers must sit on ungated leaves. Behind a second
       gate a request could be missed.
     - minor
     - The AXI port registers are the first leaves below the divider's
       clock gate, behind no other gate.
     - The ``signoff`` check clocks (port registers near the mean arrival of
       their clock).
   * - 3
     - Saves went to the context named by the current ``HEAD``. After a
       head change between wedges, head 3's taps were saved into head 7's
       data context and later restored for head 7. A reset of either domain
       alone lost the adapted data context in the same way.
     - serious
     - The save address is latched at the start edge of a swap. A
       ``loaded`` bit, cleared by the main reset and by a change of ``HEAD``,
       makes the next swap restore only. After the main reset the engine
       restores the mode that the gate asks for before ``eq_valid`` rises,
       and a register reset stops the engine, which saves first.
     - Testbench runs ``+test=context`` (head change between wedges) and
       ``+test=resets`` (each reset alone in mid-traffic, servo gate high
       at release).
   * - 4
     - With servo-gate edges one clock apart, the second swap saved the data
       taps, not yet loaded, into the servo context. An engine that ignored edges
       while busy then stayed in the wrong mode for a whole sector.
     - serious
     - The engine follows the registered gate level and starts a swap
       whenever it is idle and the level differs from the mode, so an edge
       during a swap is taken right after the load.
     - Testbench run ``+test=gate_pulses`` (pulses of 1, 2 and 3 clocks and
       edges inside a swap, both contexts checked afterwards).
   * - 5
     - Firmware writes a context one 32-bit word at a time with no
       interlock. A restore could load a half-written context, and a write
       held behind a swap landed after the restore and was lost at the next
       save. Zone defaults had no way into the filter.
     - serious
     - Each mode has a restore-source register, set in one write and sampled
       at the start edge. Firmware reaches the bank only while the engine is
       idle. Saves write taps and loop states through the write masks, and
       settings are written by firmware alone. A write to the running
       context's taps or loop states is overwritten at the next save, as the
       specification states.
     - Testbench runs ``+test=context`` (write to the running context, bank
       access colliding with a swap) and ``+test=servo_zone`` (zone default
       staged, then selected).
   * - 6
     - A window access is held while ``rst_n`` is asserted. If the processor
       that releases ``rst_n`` issued one, it would never complete.
     - serious
     - A window transfer is not accepted while the main domain is in reset,
       because no port may accept a transfer while the logic behind it is in
       reset. ``STATUS.main_reset`` shows the main reset, and firmware must
       read it as 0 before it touches a window (:doc:`integration`, section
       Resets).
     - Testbench run ``+test=resets`` (main reset alone, with an access to
       each window during it and in the first cycle after it), and the edge
       case ``window_held_in_reset`` (no ready for a window transfer during
       the main reset).
   * - 7
     - Revision B's two-clock hold did not match the pipeline. After a
       restore the transposed chain mixes servo and data products for about
       ``TAPS``/2 clocks, so the data loop took ten or more updates from
       servo-filtered samples.
     - serious
     - Samples carry a valid flag. The mixed chain outputs after a tap load
       are invalid (the swap gap on ``eq_valid``), and the loops update only
       on valid samples.
     - Testbench runs ``+test=context`` (loop updates from servo-filtered
       samples counted at the phase-code pin) and ``+test=workload`` (swap
       gap).
   * - 8
     - The gate-to-context latency could be read at the equalized-sample
       pin, where the first output free of old taps comes about 14 clocks
       after the gate, against a limit of 6.
     - serious
     - The latency is counted to the edge at which the taps load. At the
       pins the testbench finds that edge from the first ADC sample whose
       products all use the new taps, which is captured two edges before
       it.
     - Testbench run ``+test=workload`` (figure ``gate_to_context_clocks``),
       held to 6 by the ``signoff`` check goals.
   * - 9
     - The save was written on an edge that still took an LMS and loop
       update, so the saved state was one update stale.
     - minor
     - Tap words and loop accumulators are held from two edges after the gate
       register changes until the load, so the save writes the last updated
       state.
     - Testbench run ``+test=context`` (a save and restore with no
       adaptation in between gives identical output).
   * - 10
     - The macro clock pins were ungated. By the kit's Liberty each costs
       about 3.6 mW, so the 16 two-port context macros drew about 116 mW
       all the time, against the 3 mW each during a swap that the drop budget
       assumes.
     - serious
     - Every macro clock pin is gated by its own port's access enable. The
       drop analysis adds the required macro figures to the Liberty power, as
       estimates.
     - The ``signoff`` checks power and ir, and the project's layout check
       ``macro_clocks``, which traces every macro clock pin to a clock gate.
   * - 11
     - With cell-free channels between single macros, a 230 by 115 um
       outline started at about 76% of the placeable area, not 63%.
     - serious
     - Context macros stand in back-to-back pairs that share a pin channel,
       and cells fill the channels outside a 4 um keep-out along each pin
       edge. Utilization is the standard-cell area over the core less the
       macros and keep-outs, and the outline is derived from it at RTL
       freeze.
     - The project's utilization check on the placed design, and the
       die-area goal of the sign-off configuration, set at RTL freeze.
   * - 12
     - Every scan pin is on the south edge, yet chains were not to cross
       the die more than once.
     - minor
     - Chains are stitched within regions. The way to and from the south
       pins is not critical with 3 ns of the 10 ns shift period.
     - The scan shift simulation through every chain, and the ``signoff``
       check slack in shift.
   * - 13
     - The spare groups named a two-input multiplexer, which the kit does not
       have.
     - minor
     - The groups hold kit cells only (NAND2, NOR2, AOI21, OAI21, AO22,
       XOR2, inverters, buffers and two scan flops).
     - The project's spare-cell check.
   * - 14
     - The read gate had no effect. In data mode the LMS and loops adapted on
       write feedthrough and on gap noise between sectors, and the next save
       wrote that state over the head's good data context.
     - serious
     - A loop-valid flag follows each sample pair. In data mode it is set
       only when ``fmt_read_gate`` was high in the capture cycle, and the
       LMS, timing, gain and offset loops update only on loop-valid samples.
       ``eq_valid`` does not depend on the read gate.
     - Testbench run ``+test=lms_adapt``.
   * - 15
     - At a restore the chain, merge, reader-sum and phase-detector
       registers all held valid servo-filtered samples, so the base loop
       took four stale updates, not two, and revision B's two-clock hold would
       have removed only half of them.
     - serious
     - At the load edge the loop-valid flags in the chain and merge
       registers are cleared. Exactly two stale updates remain (reader sum
       and phase detector), which revision B's hold removes.
     - Testbench run ``+test=context``, which counts two updates at the
       phase-code pin in revision A and none in revision B, and
       ``+test=loop_hold`` on revision B (a restore in each mode and
       back-to-back swaps).
   * - 16
     - ``HEAD`` was written from 2 to 5 while a swap was in progress. The
       load restored head 2's context and set ``loaded`` again. That state then
       adapted on head 5's signal and was saved into head 2's context at the
       next swap.
     - serious
     - The head is latched at the start edge, and the load sets ``loaded``
       only if ``HEAD`` still matches it. Otherwise the next swap restores
       without saving.
     - Testbench run ``+test=context``.
   * - 17
     - A data restore from zone default 40 made the next swap save the
       adapted state back into context 40, because the save went to the
       restore source. Every head that used that default afterwards started
       from another head's taps.
     - serious
     - A zone selection applies to one restore. The save address is always
       the head's own context for the mode, latched at the start edge, and
       the engine clears the restore-source register's ``zone`` bit at the
       load.
     - Testbench run ``+test=servo_zone``.

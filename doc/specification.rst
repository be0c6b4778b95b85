Danville-RCFE specification
===========================

Danville-RCFE (``rcfe``) is the servo-and-data read front end of a hard disk
drive SoC. It takes 7-bit ADC samples from both readers of a two-reader head,
two samples per reader per clock, equalizes them with one adaptive FIR per
reader, sums the readers into one stream of two 10-bit samples per clock,
recovers timing, gain and DC offset, detects servo wedges, and swaps the filter
and loop state between a data and a servo context on the formatter's gates.
It is one flat block in ASAP7 at 1.35 GHz. Ports, registers and the address
map are in :doc:`interface`, and the rules for the SoC around the block are in
:doc:`integration`.

This document is the reference for the RTL, the reference model
(``model/rcfe_model.py``) and the testbench. Where it gives a number or an
equation, the three must agree with it exactly.

Conventions
-----------

A clock cycle is named by the rising edge of ``clk`` that ends it. A signal
driven onto an input pin in cycle *n* is captured by its port register at edge
*n*. A latency of *L* clocks from an input pin to an output pin means that
the value captured at edge *n* first shows on the output pin after edge
*n* + *L* − 1, that is, in cycle *n* + *L*. Every port is registered at the
boundary, so the shortest possible latency is 2.

Samples are signed two's complement. ``x_r[m]`` is sample *m* of reader *r*.
In clock *n* the ADC delivers ``x_r[2n]`` on ``adc_rdR_even`` and
``x_r[2n+1]`` on ``adc_rdR_odd``, so the even sample is the earlier one.
``sat_w(v)`` clamps *v* to the range of a *w*-bit signed number, ``>>>`` is an
arithmetic shift right (a floor division by a power of two), and ``sgn(v)`` is
+1, 0 or −1.

Equalizer
---------

Each reader has a ``TAPS``-tap FIR (``TAPS`` even, 8 to 18, set to 18). Tap *k*
of reader *r* holds a 21-bit signed word ``w_r[k]``. The filter uses its top
ten bits as the coefficient ``c_r[k] = w_r[k] >>> 11`` (a value of 256 is a
gain of one). The readers' outputs are

.. math::

   f_r[m] = \sum_{k=0}^{TAPS-1} c_r[k]\, x_r[m-k]

and the equalized sample is

.. math::

   eq[m] = sat_{10}\big((f_0[m] + f_1[m] + 64) >>> 7\big)

so an output LSB is half an ADC LSB. ``f_r`` needs 22 bits at 18 taps and is
computed exactly. ``eq_sample_even`` carries ``eq[2n]`` and ``eq_sample_odd``
carries ``eq[2n+1]`` of the same clock.

The filter is the two-phase deinterleaved transposed form of *A 550-MSample/s
8-Tap FIR Digital Filter for Magnetic Recording Read Channels*, section II.
The chain of each output phase holds one carry-save pair per tap pair, and the
only carry-propagate adder of a reader is the merge adder after tap 0. The
products use radix-8 recoding of the sample (section III of the same paper):
a 7-bit sample is recoded once per reader into three signed digits
(−4 to 4) as one-hot selects, broadcast to every tap through replicated
registers, and each tap selects among its premultiplied coefficients 0, c, 2c,
3c and 4c. Only 3c is stored; it is recomputed whenever the tap changes.

Pipeline
~~~~~~~~

The stages below are fixed, because the latencies, the swap and the loops
depend on them. Stage *s* is the register that takes a sample captured at
edge *n* at edge *n* + *s* − 1.

===== =====================================================================
stage register
===== =====================================================================
1     ADC port registers
2     radix-8 digit selects, one set per reader
3     broadcast copies of the selects, one set per tap group
4     chain register of each tap pair (carry-save)
5     merge adder output ``f_r``, one per reader
6     reader sum, rounding and saturation (``eq``)
7     ``eq_`` port registers
7     phase detector register
8     loop filter (phase and frequency accumulators)
9     transport register
10    ``phy_phase_code`` port register
===== =====================================================================

The flow fixes only the macros, so the placer puts each stage where its
connections pull it. The timing loop, the gain and offset loops and the
``phy_`` port registers end up at the east end beside the reader sum, and the
``phy_`` outputs cross the block to their west pins (see the run record of
the worst paths).

The figures that the testbench prints from these are
``adc_to_eq_clocks`` = 7 and ``adc_to_phase_clocks`` = 10 (limits 8 and 11).

For the outputs of the samples captured at edge *n*, the products of taps
2*j* and 2*j* + 1 use the tap values from before edge *n* + 3 − *j*.

Tap loads and updates
~~~~~~~~~~~~~~~~~~~~~

Every tap register of both readers, with its premultiple, changes on one edge:
either a context load (see `Context engine`_) or an LMS update. A load has
priority, and any LMS update in flight at a load is dropped.

After a load at edge *E*, a chain output taken at edges *E* + 1 to
*E* + ``TAPS``/2 − 1 mixes products of the old and the new taps. Such samples
are invalid: ``eq_valid`` is low for the matching ``TAPS``/2 − 1 clocks at the
port (edges *E* + 4 to *E* + ``TAPS``/2 + 2). This is the swap gap, the only
gap in the output stream.

Valid and loop-valid flags
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sample pair carries two flags down the pipeline:

- *valid*: ``running`` was set after the edge that captured the pair, and the
  pair's chain output mixes no taps. It drives ``eq_valid``.
- *loop-valid*: valid, and in data mode ``fmt_read_gate`` was high at the pin
  in the pair's capture cycle. At a load edge the loop-valid flags of the
  pairs in the chain register and the merge register (stages 4 and 5) are
  cleared; the pairs in stages 6 and 7 keep theirs. ``eq_valid`` does not
  depend on ``fmt_read_gate``.

So after a load, exactly two loop-valid pairs filtered with the previous taps
remain ahead of the loop filter, and the timing loop takes two updates from
them. The first metal-only change removes exactly these two updates after a
restore into data mode.

Sign-sign LMS
~~~~~~~~~~~~~

The slicer decision of an output is

.. math::

   a[m] = \begin{cases} +1 & eq[m] \ge t \\ -1 & eq[m] \le -t \\ 0 & \text{else} \end{cases}
   \qquad t = \lceil L/2 \rceil

where ``L`` is the slicer level of the running context (``slicer_level``). The
error is ``e[m] = eq[m] − a[m]·L``. For the pair (``eq[2n]``, ``eq[2n+1]``) in
the reader-sum register after edge *t*, every tap of reader *r* takes

.. math::

   w_r[k] \leftarrow sat_{21}\Big(w_r[k] - \big(sgn(e[2n])\,s(x_r[2n-k]) + sgn(e[2n+1])\,s(x_r[2n+1-k])\big) \cdot 2^{\mu}\Big)

at edge *t* + 3, where ``s(x)`` is +1 for *x* ≥ 0 and −1 otherwise, and μ is
``lms_mu`` (0 to 10). This is a delayed LMS: the update is taken every clock
in which ``lms_enable`` is set, the pair is loop-valid, updates are allowed at
edge *t* + 3 (`Update hold`_), and no load happens at any edge from *t* − 2 to
*t* + 3. The last condition drops updates in flight at a load and every update
from a pair that was filtered with the previous taps. Taps 0 to ``TAPS`` − 1
take part; words for taps at and above ``TAPS`` stay zero.

Timing loop
-----------

The phase detector is the Mueller and Müller detector on the decisions above.
For each sample,

.. math::

   p[m] = eq[m]\,a[m-1] - eq[m-1]\,a[m]

and the stage-7 register holds ``P = p[2n] + p[2n+1]`` for the pair in the
reader-sum register, with ``eq[2n-1]`` and ``a[2n-1]`` from the pair before it
(whatever its flags). Each pair is decided with the slicer level held while
it is in the reader-sum register, and the detector takes ``a[2n−1]`` as it was
decided. The loop filter has a 24-bit signed frequency word ``F``
and a 24-bit unsigned phase word ``Φ`` (modulo 2^24). With ``kp`` and ``ki``
as they were when the phase detector register took ``P``, each update is

.. math::

   F \leftarrow sat_{24}\big(F + ((P \ll 6) >>> ki)\big)
   \qquad
   Φ \leftarrow Φ + F + ((P \ll 10) >>> kp) \bmod 2^{24}

where the phase update uses ``F`` before the same update. The register
``update_en`` beside the phase detector register enables the loop filter. It
is set at edge *t* + 1 when the pair in the reader-sum register after edge *t*
is loop-valid, ``timing_enable`` is set and updates are allowed at edge
*t* + 2 (`Update hold`_). The loop filter
updates at edge *t* + 2 when ``update_en`` is set. ``phy_phase_code`` is
``Φ[23:16]`` two edges later (transport and port registers).

Gain and offset loops
---------------------

Each reader has a gain loop and a DC-offset loop on its raw samples, next to
the ``phy_`` port registers. For the pair captured at edge
*n*, with updates allowed and ``gain_enable`` set, at edge *n* + 1:

.. math::

   G_r \leftarrow \min\big(65535, \max(0, G_r + sgn(2T - |x_r[2n]| - |x_r[2n+1]|) \cdot 2^{gs})\big)

with ``T`` = ``gain_target`` (0 to 127) and ``gs`` = ``gain_shift`` (0 to 15).
With ``offset_enable`` set:

.. math::

   O_r \leftarrow sat_{16}\big(O_r - (sgn(x_r[2n]) + sgn(x_r[2n+1])) \cdot 2^{os}\big)

with ``os`` = ``offset_shift`` (0 to 15). ``phy_gain_rdR`` is ``G_r[15:8]`` and
``phy_offset_rdR`` is ``O_r[15:9]``, each one edge after the accumulator
changes. In data mode the loops update only on pairs captured with
``fmt_read_gate`` high.

Update hold
~~~~~~~~~~~

A tap word or loop accumulator changes at edge *u* only when updates are
allowed at *u*: after edge *u* − 2 the engine was running, no swap had
started without its mode change yet (``swap_pending``, set at the start edge
and cleared when the mode register changes), and the servo gate's port
register equalled the mode register. Let *G* be the edge at which
the gate register takes a new level. No tap word or loop accumulator then
changes at edges *G* + 2 to *G* + 4 (the load), so the state that a save writes
is the state after edge *G* + 1. The mode register and ``running`` change at
*G* + 3, so updates are allowed again from *G* + 5 = *E* + 1.

Servo detector
--------------

The detector works on the valid pairs of the reader-sum register that were
filtered with a servo context's taps (the pair's servo tag: its chain output
was taken after a load into servo mode and before the next load). It restarts
at every load into servo mode and counts samples from the first such pair,
even sample first. ``b[m]`` = 1 when ``eq[m]`` ≥ 0.

Address mark
   With ``S`` the 16-bit ``sam_pattern`` and ``h`` = ``sam_mismatch``, the
   mark is found at the first sample *m* for which the bits
   ``b[m-15] … b[m]`` (``b[m]`` as bit 0) differ from ``S`` in at most ``h``
   places. Bits before the first sample count as 0. Only samples within the
   first ``sam_window`` valid samples are searched; if none matches, one
   timeout word is sent and the detector idles until the next entry into servo
   mode. With ``sam_window`` at 0 the timeout word follows the first servo
   pair.

Track ID
   The 16 Gray bits follow the mark, most significant first, each over ``g``
   samples (``gray_samples``, 1 to 15; 0 acts as 1). Bit *i* is 1 when the sum
   of ``eq`` over samples *m* + 1 + *i*·g to *m* + (*i* + 1)·g is ≥ 0. The
   binary track number is the Gray decode of the 16 bits.

Bursts
   Bursts A, B, C and D follow the track ID back to back, each of ``4·q``
   samples (``burst_quads``, 1 to 63; 0 acts as 1). Within a burst, sample
   *j* (from 0) adds ``eq`` to ``I`` when *j* mod 4 is 0, subtracts it when
   *j* mod 4 is 2, adds it to ``Q`` when *j* mod 4 is 1 and subtracts it when
   *j* mod 4 is 3: a single-bin DFT at a quarter of the sample rate. The burst's
   amplitude is ``min(65535, |I| + |Q|)``.

Every result goes out on ``servo_result`` with ``servo_valid`` high for one
clock, in the order of the table. A word shows on the port after edge
*t* + 3, where *t* is the edge at which the reader-sum register took the pair
that holds the last sample it depends on. When the pairs with the servo tag
stop (the next load), words not yet complete are dropped. The detector reads
``SERVO_SAM``, ``SERVO_WINDOW`` and ``SERVO_FORMAT`` as it works, so the words
of a wedge during which one of them changes, by a write or the register
reset, are undefined.

============== ============= ===========================================
word           bits [31:28]  bits [27:0]
============== ============= ===========================================
track ID       1             [27:24] ``HEAD`` as it reads when the word goes out,
                             [15:0] binary track number
burst A to D   2 to 5        [15:0] amplitude
timeout        15            0
============== ============= ===========================================

Context engine
--------------

The context bank is 16 two-port 64x64 macros. Context *c* (0 to 63) is row
*c* of every macro, 1,024 bits. Contexts 2h and 2h + 1 are the data and servo
contexts of head *h* (0 to 15); contexts 32 to 63 are zone defaults staged by
firmware.

============ ===================================================================
macros       row contents
============ ===================================================================
0 to 5       reader 0, taps 3i, 3i + 1, 3i + 2 of macro i in bits [20:0], [41:21], [62:42]; bit 63 is 0
6 to 11      reader 1, the same
12           timing loop: ``Φ`` in [23:0], ``F`` in [47:24], [63:48] 0
13           ``G_0`` [15:0], ``G_1`` [31:16], ``O_0`` [47:32], ``O_1`` [63:48]
14           settings: ``lms_enable`` [0], ``lms_mu`` [4:1], ``slicer_level`` [13:5],
             ``timing_enable`` [14], ``kp`` [18:15], ``ki`` [22:19], ``gain_enable`` [23],
             ``gain_shift`` [27:24], ``gain_target`` [34:28], ``offset_enable`` [35],
             ``offset_shift`` [39:36], [63:40] 0
15           reserved, not loaded
============ ===================================================================

Taps and loop states (macros 0 to 13) are the running state, which a swap
saves. Settings (macro 14) are written only by firmware and are loaded with
the context. A tap at or above ``TAPS`` and reserved bits load as read and
have no effect, and an ``lms_mu`` above 10 stops the LMS updates. A save
writes zeros to unused taps and reserved bits.

Swaps
~~~~~

The engine follows the registered servo-gate level. It starts a swap when it
is idle and either the gate register differs from the mode register while
running, or ``CONTROL.run`` is set while not running. Timeline, with *G* the
edge at which the gate register takes the new level:

======== =====================================================================
edge     action
======== =====================================================================
G        gate register takes the new level
G + 1    start: restore source and head are latched; read enable and address registered; ``swap_busy`` set
G + 2    macro read of the restore source
G + 3    read data staged; ``restore_strobe`` set; mode register and ``running`` take their new values; save enable and address registered
G + 4    load (*E*): taps, premultiples, loop states and settings load; the save is written; engine idle
======== =====================================================================

So ``gate_to_context_clocks`` is 4 (limit 6), counted from the edge that
captures the gate at its pin to the edge at which the taps load. At the pins,
the first ADC sample whose products all use the new taps is the one captured
at edge *E* − 2, because its tap products enter the chain at *E* + 1. When the
gate changes again during a swap, the next swap starts right after *E*. A gate
edge that arrives during a swap is taken by the next swap, so its load comes 5
to 7 clocks after the gate register took it.

Save and restore rules
~~~~~~~~~~~~~~~~~~~~~~

- Restore source: each mode has a restore-source register (``DATA_SOURCE``,
  ``SERVO_SOURCE``). With its ``zone`` bit clear the source is the head's own
  context (2h for data, 2h + 1 for servo, h from ``HEAD``); with it set, the
  source is zone default 32 + ``index``. The register is sampled at the start
  edge. A zone selection applies to one restore: after the load the engine
  clears the register's ``zone`` bit (within two ``axi_clk`` cycles), so the
  register reads back as the head's own context. A firmware write to the
  register in the same ``axi_clk`` cycle as the clear wins; a write between the
  start edge and the clear loses its ``zone`` bit.
- Save address: at the start edge the engine latches the head's own context
  for the new mode (never a zone default). The next swap saves to it.
- Context loaded: set at a load when ``HEAD`` still equals the head latched at
  the start edge; cleared by the main reset, by any change of ``HEAD`` while
  ``CONTROL.run`` is set, by a load at which ``HEAD`` had changed, and when the
  engine stops. While it is clear, a swap restores without saving. A change
  of ``HEAD`` that the engine sees at *G* + 3 or earlier drops the save. A
  register reset changes ``HEAD`` and ``run`` together, so the stop that
  follows still saves.
- The save writes macros 0 to 13 through their write masks, never macro 14 or
  15. A firmware write to the running context's taps or loop states is
  overwritten at the next save.
- Stop: when ``CONTROL.run`` is clear, no swap starts. When it is cleared while
  running, the engine saves the
  running state (if loaded) through the same timeline without a restore,
  clears ``running`` and ``loaded``, and ``eq_valid`` falls.

Firmware access to the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware reaches the bank through a 32-bit window. A write uses the macro's
write mask for one half of a row. The engine performs at most one firmware
access at a time, only while it is idle and not starting a swap in that
cycle, or while the main domain is in reset. A swap starting in the same
cycle as a pending firmware access goes first, and the access waits until the
swap ends. Firmware therefore never sees a half-written context, and no swap
is delayed by firmware. An accepted access is performed whatever either reset
does afterwards.

Capture
-------

Writing 1 to ``CAPTURE.arm`` arms the capture unit. At the next rising edge of
the servo gate's port register it writes one word per clock for 1,024 clocks,
starting with the samples captured in the same cycle as the gate, into the
four single-port 256x32 macros in address order (word *a* in macro a[9:8], row
a[7:0]). A word is ``{flags[3:0], x_1 odd, x_1 even, x_0 odd, x_0 even}`` with
7 bits a sample, and flags ``{0, mode, read gate, servo gate}`` from the port
registers of the same cycle. ``STATUS.capture_busy`` is set while it writes.
``capture_done`` is set when a capture finishes and cleared by the next arm
and when a capture starts. Firmware reads the words through the capture
window; a capture-window read during a capture waits for its end, and is
answered before a capture that starts in the next clock.
Context-window accesses do not wait for a capture. ``CAPTURE.arm`` survives
the main reset unless a capture has started with it, and a gate edge that the
port register takes before the last edge of the main reset starts no
capture.

Clocks and resets
-----------------

``clk`` is the only clock input. ``axi_clk`` is ``clk`` divided by two inside
the block by a clock gate whose enable is the port register of
``clk_axi_phase``; it is a generated clock of ``clk`` and every path between
the two domains is synchronous and timed. The AXI4-Lite port and the register
file run on ``axi_clk``. The port's request address, data and strobes load
only at the edge that accepts a transfer (gate ``u_axi.u_request_gate``), and
the register file's copy of a context-window access at the edge that ends its
ready cycle (``u_regs.u_bank_copy_gate``), which only a completed handshake
passes to the engine. In shift mode ``scan_en`` opens every clock gate.

``rst_n`` (asynchronous, active low) resets the main domain through a two-flop
synchronizer, as a synchronous reset two to three edges after it falls; the
clock must run while it is low. ``axi_aresetn`` (synchronous to ``axi_clk``)
resets the register domain. ``rst_n`` must stay low for at least three
``clk`` cycles.

=============================== ==================================================
reset alone                     effect
=============================== ==================================================
main (``rst_n``)                datapath, loops, servo detector, context engine and capture
                                return to reset. ``running`` and ``loaded`` clear and the running
                                state is lost; ``eq_valid`` and ``servo_valid`` are low. The tap
                                words and premultiples, the phase, frequency, gain and offset
                                words and the settings clear to 0, so the ``phy_`` codes read 0
                                until the next load. Register values stay. A transfer to the
                                context or capture window is not accepted until the main domain
                                leaves reset. A context-window access accepted before it is
                                performed during it, and a capture-window read accepted before it
                                is answered after it. Register accesses are answered as usual,
                                except a read that waits behind a held window write. When
                                ``CONTROL.run`` is still set, the engine restores the mode that
                                the gate asks for without a save, and ``eq_valid`` rises after
                                the flush.
register (``axi_aresetn``)      every register returns to its default, so ``run`` clears and the
                                engine stops (saving first). ``axi_awready``, ``axi_wready``,
                                ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low from the
                                first ``axi_clk`` edge at which ``axi_aresetn`` is low. A window
                                access in flight is finished by the main domain and its answer
                                dropped.
=============================== ==================================================

The memories are not reset. The first access after either reset ends
behaves as any other, with the same latency.

Scan
----

Every flop is a scan flop in one of 16 chains of nearly equal length, stitched
by placement after synthesis (``scan_in``, ``scan_out``, ``scan_en``). The RTL
declares the scan ports, ties ``scan_out`` low and uses ``scan_en`` only as
the test enable of the clock gates.

The clock gate of every macro port takes ``scan_en`` as its test enable. With
``scan_en`` high, both ports of every context macro and the port of every
capture macro are therefore clocked at each edge of ``clk``. Their enables,
addresses, masks and data come from scan flops and change as the chains
shift, so any row can be written. After scan test the contents of the context
bank and the capture buffer must be taken as lost, and firmware must write
every context again before it sets ``CONTROL.run``.

RTL freeze
----------

The RTL is frozen at ``TAPS`` = 18. The outline follows from the synthesized
area at that size and the 63% starting utilization: a core of 185.76 x
92.88 um in a die of 190.08 x 97.20 um, as :doc:`floorplan` derives. Later
RTL changes need a reason from a report, a review or a failing test, and are
recorded with it.

Revision B
----------

Revision B is a metal-only respin of revision A that adds two functions on
spare cells. Everything else in this specification holds for both
revisions. The changes are kept as patches against the frozen RTL in
``eco/``, each with its testbench and model changes, and either can be held
back.

Loop hold after a restore into data mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a load into data mode at edge *E*, the reader-sum and phase detector
registers still hold two loop-valid pairs that were filtered with the servo
taps, and revision A updates the loop filter on them at edges *E* + 1 and
*E* + 2. In revision B ``update_en`` is cleared at edges *E* and *E* + 1
whenever ``restore_strobe`` is set with the mode register in data mode, so
those two updates are held. A register ``restore_hold``, set at *E* from
``restore_strobe`` and the mode register, carries the second clock. The first
update from a pair filtered with the data taps, and every later one, is the
same as in revision A. A load into servo mode is not held.

Swap-overrun flag
~~~~~~~~~~~~~~~~~

``STATUS`` bit 7 (``swap_overrun``) is a sticky flag in the main domain. It
is set at edge *t* + 1 when the servo gate's port register took a new level
at edge *t* while ``swap_busy`` was set, that is for a gate edge at *G* + 1,
*G* + 2 or *G* + 3 of the swap timeline. A start and a stop count as swaps.
A gate edge at the load edge *E* or later starts the next swap as usual and
does not set the flag.

A write to ``STATUS`` with ``axi_wstrb[0]`` and ``axi_wdata[7]`` high clears
it (write one to clear); other writes leave it. Its write strobe lasts one
``axi_clk`` cycle, and the clear acts at the first ``clk`` edge of that cycle
only. A set wins over a clear at the same edge, so a gate edge seen at either
``clk`` edge of the clearing write's cycle leaves the flag set. The main
reset clears it. The register reset alone leaves it, like the other
``STATUS`` bits of the main domain. In revision A bit 7 reads 0.

Revision C
----------

Revision C has revision B's function at 1.35 GHz, clock for clock at every
pin, and everything this specification says of revision B holds for it. It
is laid out again on all layers in revision A's outline (:doc:`floorplan`,
section Revision C). Its RTL (``revc/rtl/``) holds the registers still
wherever revision B's would keep their value, so that the block draws less
power at the workload. No register, field or latency changes.

Every new gate is the kit's clock gate (``rcfe_clock_gate``) with its test
input on ``scan_en``, so every register shifts in shift mode.

===================================== ============================================================== ==========================================================
gate                                  registers                                                      enable
===================================== ============================================================== ==========================================================
filters, ``u_pipe_gate``              selects, broadcast copies, chain and merge registers           run clock
filters, ``g_tap[*].u_tap_gate``      the tap's word                                                 reset, a load, or an update with a nonzero delta
filters, ``g_group[*].u_triple_gate`` the group's premultiples                                       reset, a load, or an update that carries into a coefficient
LMS, ``u_line_gate``                  sign lines and error signs                                     ``swap_busy``, or the LMS on and the run clock
reader sum, ``u_flag_gate``           samples, gap counter and pair flags                            run clock
loops, ``u_run_gate``                 timing detector, ``update_en``, phase, frequency, gain, offset run clock or reset
loops, ``u_stage_gate``               context staging                                                ``ctx_rvalid``
context, ``u_settings_gate``          slicer level, loop gains and shifts (not ``lms_mu``)           reset or the restore step
context, ``u_port_gate``              bank addresses, masks and enables, head registers              reset, a start, a save, a head change, an enable still set
context, ``u_rdata_gate``             bank read data                                                 ``bank_read_ready``
capture, ``u_word_gate``              capture word and macro address                                 capture start, busy or read start
capture, ``u_rdata_gate``             read data                                                      ``read_ready``
servo, ``u_result_gate``              result word                                                    reset or ``word_pending``
register port, two gates              settings                                                       their write strobes, zone clear, reset
===================================== ============================================================== ==========================================================

The run clock opens while the engine runs, from the first edge of a swap,
in reset and on every ADC sample change, and stays open for 31 edges after
the last of these. That drain is longer than any path from the ADC
registers through the filter, the reader sum and the timing detector, so
``eq_sample_even`` and ``eq_sample_odd`` follow the ADC pins while the engine
is stopped exactly as in revision B. Only the ADC port registers stay on the
free clock.

The LMS sign lines refill from the first edge of a swap, so they are full at
the first qualified pair after a load, which comes at least 15 edges after
that first edge. A tap whose coefficient and premultiple are both zero
takes the products of a zero digit for every sample, which leaves the
filter's output unchanged but changes the carry-save words in the chain
registers. The servo detector's inputs and the capture word's samples are
held at zero while their registers are gated.

At the main reset revision C clears each tap's coefficient (bits [20:11]
of its word) and premultiple by loading a zero staged word, which keeps the
reset off the adder path into the word. The fraction bits keep their value
until the next load replaces them, before any update or save reads them.

The chain registers' contents, the spare cells and the scan order differ
from revision B's, so scan patterns must come from revision C's own netlist.

Interface
=========

This page gives what is seen at the ports and registers of ``rcfe``. The
behaviour behind them is in :doc:`specification`.

Ports
-----

Every port is registered at the boundary. Inputs are captured on the rising
edge of their clock, and outputs change right after it.

==================== ===== ===== ========= ===========================================================
port                 dir   width clock     function
==================== ===== ===== ========= ===========================================================
``clk``              in    1               main clock, 1.35 GHz, west centre
``rst_n``            in    1     async     main-domain reset, active low
``adc_rd0_even``     in    7     clk       reader 0, earlier sample of the clock, signed
``adc_rd0_odd``      in    7     clk       reader 0, later sample
``adc_rd1_even``     in    7     clk       reader 1, earlier sample
``adc_rd1_odd``      in    7     clk       reader 1, later sample
``phy_phase_code``   out   8     clk       ``Φ[23:16]`` of the timing loop
``phy_gain_rd0``     out   8     clk       gain code, reader 0
``phy_gain_rd1``     out   8     clk       gain code, reader 1
``phy_offset_rd0``   out   7     clk       DC-offset code, reader 0, signed
``phy_offset_rd1``   out   7     clk       DC-offset code, reader 1, signed
``fmt_servo_gate``   in    1     clk       high over a servo wedge
``fmt_read_gate``    in    1     clk       high while a data sector is read
``eq_sample_even``   out   10    clk       ``eq[2n]``, signed
``eq_sample_odd``    out   10    clk       ``eq[2n+1]``, signed
``eq_valid``         out   1     clk       both samples of the clock are valid
``servo_result``     out   32    clk       servo result word
``servo_valid``      out   1     clk       one clock per result word
``clk_axi_phase``    in    1     clk       high in the ``clk`` cycle that starts at each rising edge of the SoC's AXI clock
``axi_aresetn``      in    1     axi_clk   register-domain reset, active low
``axi_awaddr``       in    16    axi_clk   byte address
``axi_awvalid``      in    1     axi_clk
``axi_awready``      out   1     axi_clk
``axi_wdata``        in    32    axi_clk
``axi_wstrb``        in    4     axi_clk   byte enables
``axi_wvalid``       in    1     axi_clk
``axi_wready``       out   1     axi_clk
``axi_bresp``        out   2     axi_clk   OKAY (0) or SLVERR (2)
``axi_bvalid``       out   1     axi_clk
``axi_bready``       in    1     axi_clk
``axi_araddr``       in    16    axi_clk   byte address
``axi_arvalid``      in    1     axi_clk
``axi_arready``      out   1     axi_clk
``axi_rdata``        out   32    axi_clk
``axi_rresp``        out   2     axi_clk   OKAY (0) or SLVERR (2)
``axi_rvalid``       out   1     axi_clk
``axi_rready``       in    1     axi_clk
``scan_en``          in    1     clk       shift enable; opens every clock gate
``scan_in``          in    16    clk       chain inputs
``scan_out``         out   16    clk       chain outputs, low in the RTL
==================== ===== ===== ========= ===========================================================

AXI4-Lite transfers
-------------------

The port handles one transfer at a time. A write is accepted when both
``axi_awvalid`` and ``axi_wvalid`` are high: ``axi_awready`` and
``axi_wready`` are then high together for one ``axi_clk`` cycle. A read is
accepted with ``axi_arready`` high for one cycle. A ready cycle that ends
without the handshake, because the master has dropped its valids or
``axi_aresetn`` is low, is not a transfer and changes nothing. When a write
and a read are both waiting in an idle cycle, the write goes first. ``axi_bvalid`` and
``axi_rvalid`` stay high until the master takes the response. A register
write takes effect one ``axi_clk`` cycle after its handshake, and a read
returns the register as it is in that cycle. The main domain sees a write one
``clk`` edge after it takes effect.

Register accesses never wait for the main domain, so their answer time does
not depend on it. A window transfer is not accepted while the main domain is
in reset or still finishes an access from before a register reset, and a read
waiting behind such a write waits with it. An accepted window access waits
while a swap owns the bank (context window) or a capture is writing (capture
window). Firmware must read ``STATUS.main_reset`` as 0 before it touches a
window (see :doc:`integration`).

The port ignores address bits [1:0]. ``axi_wstrb`` selects bytes in
registers and in the context window. Bits of
a register that are not listed read as 0 and ignore writes. An address that
the map does not name answers SLVERR, reads as 0 and ignores writes. Writes
to read-only registers are answered OKAY and have no effect.

Address map
-----------

=============== ================== ==========================================
address         name               contents
=============== ================== ==========================================
0x0000          ``ID``             0x52434645, read-only
0x0004          ``CONFIG``         [7:0] ``TAPS``, read-only
0x0008          ``CONTROL``        [0] ``run``
0x000C          ``STATUS``         read-only, see below
0x0010          ``HEAD``           [3:0] head
0x0014          ``DATA_SOURCE``    [4:0] ``index``, [5] ``zone``
0x0018          ``SERVO_SOURCE``   [4:0] ``index``, [5] ``zone``
0x001C          ``SAVE_CONTEXT``   [5:0] context of the next save, [8] ``loaded``, read-only
0x0020          ``SERVO_SAM``      [15:0] ``sam_pattern``, [19:16] ``sam_mismatch``
0x0024          ``SERVO_WINDOW``   [15:0] ``sam_window`` in samples
0x0028          ``SERVO_FORMAT``   [3:0] ``gray_samples``, [13:8] ``burst_quads``
0x002C          ``CAPTURE``        [0] ``arm``: write 1 to arm, a write of 0 has no effect; reads 1
                                   while armed and not yet started
0x2000-0x3FFF   context window     context *c*, word *w* at 0x2000 + 128·c + 4·w
0x4000-0x4FFF   capture window     word *a* at 0x4000 + 4·a, read-only (a write answers SLVERR)
=============== ================== ==========================================

=================== ======== ===========================================
register            default  notes
=================== ======== ===========================================
``CONTROL``         0
``HEAD``            0        a change clears ``loaded``
``DATA_SOURCE``     0        ``zone`` clears at the load that used it
``SERVO_SOURCE``    0        ``zone`` clears at the load that used it
``SERVO_SAM``       0xE5B3   mismatch 0, pattern 0xE5B3
``SERVO_WINDOW``    0x0400   1,024 samples
``SERVO_FORMAT``    0x0804   4 samples a Gray bit, 8 quads a burst
``CAPTURE``         0
=================== ======== ===========================================

``STATUS`` bits:

=== ================= ===================================================
bit name              meaning
=== ================= ===================================================
0   ``main_reset``    the main domain is in reset
1   ``running``       the engine has loaded a context and is running
2   ``mode``          1 in servo mode, 0 in data mode
3   ``swap_busy``     a swap or stop is in progress
4   ``loaded``        the running state will be saved at the next swap
5   ``capture_busy``  the capture unit is writing
6   ``capture_done``  set when a capture finishes, cleared by the next arm and when
                      a capture starts
7   ``swap_overrun``  revision B: a servo gate edge arrived during a swap;
                      write 1 to clear. Revision A: reads 0
=== ================= ===================================================

``swap_overrun`` in revision B, for each event that meets it:

=============================================== ==================================
event                                           outcome
=============================================== ==================================
gate edge while ``swap_busy`` is set            set
gate edge while the engine is idle              unchanged
write of 1 to bit 7 with ``axi_wstrb[0]`` high  cleared at the first ``clk`` edge
write of 0 to bit 7, or ``axi_wstrb[0]`` low    unchanged
write to any other register or window           unchanged
set and clear at the same ``clk`` edge          set
set at the second ``clk`` edge of the clear     set
main reset (``rst_n``)                          cleared
register reset (``axi_aresetn``) alone          unchanged
first ``STATUS`` read after either reset        returns the flag as above
=============================================== ==================================

Context window
~~~~~~~~~~~~~~

Word *w* of a context is half of a row: macro ⌊w/2⌋, bits [31:0] for even *w*
and [63:32] for odd *w*. A write changes only the bytes that ``axi_wstrb``
selects, through the macro's write mask. The row layout is the table in
:doc:`specification`, section Context engine.

Where requests meet
-------------------

=================================================== =======================================================================================
case                                                outcome
=================================================== =======================================================================================
write and read both waiting                         the write goes first
swap starts while a firmware bank access waits      the swap goes first; the access follows it
firmware writes the running context's taps or loops overwritten by the next save
firmware writes the context being restored          cannot meet: firmware waits while a swap owns the bank
``HEAD`` written during a swap                      the load does not set ``loaded``; the next swap only restores
restore-source register written during a swap       the swap uses the value sampled at its start edge
``run`` cleared during a swap                       the swap completes, then the engine stops (saving)
servo gate changes during a swap                    the next swap starts right after the load; in revision B ``STATUS.swap_overrun`` is set
capture window read during a capture                the read waits for the capture's end
``CAPTURE.arm`` written during a capture            the capture completes; the new arm waits for the next gate edge
window access while the main domain is in reset     not accepted until the main domain leaves reset
window access accepted before a reset               performed; a register reset drops only its answer
register access while the main domain is in reset   answered as usual, except a read that waits behind a held window write
=================================================== =======================================================================================

r38: the registers after a register reset, and release 1.9
==========================================================

A one-line fault of the register port passed every test of continuous
integration on commit a768ed4: in ``rtl/rcfe_regs.sv``, line 131, the
register reset set the ``DATA_SOURCE`` write strobe to 1 instead of 0. This
record gives what the fault does at the pins, the edge case that now fails
on it, a probe of the other lines of the same reset, and the release build
of commit b023129 that signs off all four configurations as release 1.9.
No RTL and no layout changed.

What the fault does
-------------------

The register port's selects and strobes are registers that the register
reset clears. With the fault, the ``DATA_SOURCE`` strobe is 1 through the
reset and still 1 at the first AXI edge after it. At that edge
``DATA_SOURCE`` takes bits [5:0] of the write data that the AXI port keeps
from its last accepted transfer, since those registers load only at a
transfer's acceptance and are not reset. The port's response is also
raised for one AXI cycle, but no transfer is held then and the port drops
it (see the probe below).

The locked testbench's ``resets`` runs end their AXI reset with a context
write of 0x41410005, so ``DATA_SOURCE`` holds 5 after the reset, but they
read only ``SERVO_SAM``, ``CONTROL``, ``SERVO_WINDOW`` and ``HEAD`` there.
With the ``zone`` bit clear the restore source is the head's own context
whatever the index, so the engine's restores, and every data output, are
the same. The ``registers`` runs read ``DATA_SOURCE``'s default after the
power-up reset only, when the kept write data is unknown and the
simulator's ``if`` takes no branch. The testbench is locked, so the test
goes in the project's own edge cases.

The edge case
-------------

``register_reset_after_write`` in ``tests/cases/edge_cases_tb.sv`` writes
``HEAD``, ``DATA_SOURCE``, ``SERVO_SOURCE``, ``SERVO_SAM``,
``SERVO_WINDOW`` and ``SERVO_FORMAT`` to values other than their defaults
and reads them back, ends with a write of 0xFFFFFFFF to context 9 word 3,
holds ``axi_aresetn`` low for four AXI cycles and reads all eight writable
registers and the context word. The write data sets every field of every
register to other than its default. The case passes on the sources of
revisions A, B and C. ``test_edge_cases.py`` also runs it on a copy of
revision A's sources with the fault, and passes only when the case fails
on the ``DATA_SOURCE`` check:

.. code-block:: text

   FAIL cycle 246: after the register reset: DATA_SOURCE default: 0x0014 reads 0x0000003f, expected 0x00000000

Before the case, the same copy passed all twelve runs of the locked
testbench and every edge case of commit a768ed4.

A probe of the same reset
-------------------------

Each of the 23 lines of that reset (lines 116 to 138) was set to 1 in turn
on a copy of revision A's sources. Each copy was run through the locked
testbench's twelve runs, the new case at both AXI clock alignments and the
other edge cases that the suite runs on revision A, which leaves out
``cut_status_write`` (by hand, with the simulator, not committed):

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 18 16

   * - lines
     - count
     - locked testbench
     - edge cases before
     - new case
   * - 128, 130, 133, 134: the write strobes of ``CONTROL``, ``HEAD``,
       ``SERVO_SAM`` and ``SERVO_WINDOW``
     - 4
     - ``resets`` fails
     - pass
     - fails
   * - 131, 132, 135: the write strobes of ``DATA_SOURCE``,
       ``SERVO_SOURCE`` and ``SERVO_FORMAT``
     - 3
     - passes
     - pass
     - fails
   * - 136: the write strobe of ``CAPTURE``
     - 1
     - passes
     - ``cut_capture_arm`` fails
     - fails
   * - 116 to 127: the twelve read selects
     - 12
     - passes
     - pass
     - passes
   * - 129: the ``STATUS`` write strobe (revision A; see below for B
       and C)
     - 1
     - passes
     - pass
     - passes
   * - 137: the strobe of writes to ``ID``, ``CONFIG`` and
       ``SAVE_CONTEXT``
     - 1
     - passes
     - pass
     - passes
   * - 138: the error strobe
     - 1
     - passes
     - pass
     - passes

The new case fails each of the eight write strobes at both alignments, on
that register's default.

The probe above ran revision A's sources only, where ``STATUS`` bit 7
reads 0, and so it left out ``cut_status_write``. In revisions B and C the
``STATUS`` write strobe clears ``swap_overrun``, which the register reset
alone must leave. With line 129 set to 1 the strobe is 1 for the whole
register reset, and the flag, in the main clock domain, clears at the
first ``clk`` edge of the strobe when bit 7 and strobe 0 of the write data
that the AXI port kept from its last accepted transfer are set. The same
line set to 1 in revision B's sources (line 135 of the sources that
``make revb-src`` writes) and in revision C's (``revc/rtl/rcfe_regs.sv``,
line 139) fails ``cut_status_write`` at each of its four reset lengths;
without the fault the case passes on both. This was run by hand with the
simulator on commit 80e30c7, not committed:

.. code-block:: text

   FAIL cycle 1140: axi_aresetn low for 1 AXI cycle: STATUS reads 0x00, swap_overrun expected still set (0x80)
   FAIL cycle 1294: axi_aresetn low for 2 AXI cycles: STATUS reads 0x00, swap_overrun expected still set (0x80)
   FAIL cycle 1450: axi_aresetn low for 3 AXI cycles: STATUS reads 0x00, swap_overrun expected still set (0x80)
   FAIL cycle 1608: axi_aresetn low for 4 AXI cycles: STATUS reads 0x00, swap_overrun expected still set (0x80)
   CASE FAIL

No output that the specification defines can show the other fourteen that
pass. Each is high through the register reset and acts only at the first
AXI edge after it, and there it raises the register port's response for one
AXI cycle (with ``response_error`` for the error strobe). The AXI port
takes a response only for a transfer that it holds, and it holds none at
the next edge: its handshake registers are cleared while the reset pin is
low and for one edge after, and a master may raise a valid only after the
first edge at which it sees ``axi_aresetn`` high, so the earliest
acceptance is one edge too late. The new case reads in the first AXI cycle
that allows it. The read selects also load the read data register, so
``axi_rdata`` changes while ``axi_rvalid`` is low; AXI4-Lite leaves the
data undefined there, and neither the *Interface* page nor the
specification defines it. These fourteen are listed in the README.

Release build
-------------

A fresh clone of commit b023129 beside the project's lock folder, with an
empty build folder, was built as a new user would build it. pytest was
removed from the machine first, and ``make deps`` alone prepared it:

.. code-block:: text

   == 04:06:02 make deps
   deps exit 0
   pytest 9.2.0

``make signoff SIGNOFF_FLAGS=--record`` built all four configurations from
RTL to GDS with every own check, the edge cases on all three sources among
them, and ran the sign-off command on each, from 04:06 to 07:59 UTC,
with the continuous-integration run below beside it until 05:43:

.. code-block:: text

   SIGNOFF PASS rcfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rcfe-revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff exit 0 at 07:59:10

The ``record`` check wrote the figures of all four configurations to
``runs/signoff.csv``, and the file came out unchanged against run r37's.
The release bars were then run on the same build, one configuration after
the other, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS rcfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcfe-revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The four release runs ran from 07:59 to 09:06 UTC.

The final DEFs of all four configurations (MD5 3b5022c3, b4917c0b,
865a69c5 and 9f597f12 for revisions A and B, the 1.5 GHz grade and revision
C) are byte for byte release 1.8's, and those of the continuous-integration
build. The sign-off figures of release 1.8's table in record r37 therefore
stand for this release; the function checks
read the same too: lines 100% everywhere and branches 100% but for
revision C's 98.4%, and mutants 97% with the macro pin monitor (90% by the
design's bench alone) on revisions A and B and the 1.5 GHz grade, and 90%
(86.7%) on revision C. On revision A the one survivor of the draw is the
capture unit's clear that the edge case ``rearm_at_capture_end`` catches.

Continuous integration
----------------------

``.ci/run`` ran on commit b023129 in a fresh clone with an empty ``HOME``,
beside the release build, from 04:07 to 05:43 UTC (5,760 s), and passed
with 282 pytest cases: the four added are the new case on revisions A, B
and C and its run on the mutated copy. On this machine, beside the release build,
it took over three times as long as in record r37 (1,685 s), and the
release build took 233 minutes against r37's 63. Its final DEFs
are those above.

Not run
-------

No layout flow, proof or power run was repeated outside the release build,
and no trial layout was made, since no RTL, constraint or flow file
changed. The fourteen one-line faults that pass every test have no test.

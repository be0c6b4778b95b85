r08: first sign-off of revision B
=================================

The sign-off command ran on revision B's configuration
(``signoff/rcfe_revb.toml``) with ``--record``, on the layout of r07 and
commit dbe52d4. It passed every check but one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 363 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  rtl          7 of 7 items passed, 856 s
   PASS  bench        15 of 15 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1117 s
   ERROR goals        10 of 11 items passed, 0 s
           error nets_rerouted: nets_rerouted is already a figure; give the formula another name
   SIGNOFF FAIL rcfe-revb (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The goal that records the rerouted nets had the name of the figure itself.
It is now ``respin_nets_rerouted``; a run of the frozen and goals checks alone
computed it as 143. Nothing else changed before the clean-checkout run
(:doc:`r09-release`).

=============================== ============== ==============
figure                          revision A r05 revision B r08
=============================== ============== ==============
setup slack, func SS            +17.5 ps       +17.5 ps
hold slack, func FF             +7.3 ps        +7.3 ps
static drop, worst rail         1.00%          1.00%
power at the workload           76.0 mW        76.0 mW
cells added, removed, moved     n/a            0, 0, 0
cells resized                   n/a            0
nets rerouted                   n/a            143
synthesized cells               36,223         35,835
=============================== ============== ==============

The worst setup and hold paths are those of revision A (r06). The
synthesized count of revision B is that of the patched RTL's own synthesis,
which the equivalence checks use as their reference netlist; the layout
holds revision A's cells. The bench ran the twelve runs of the design bench,
the four runs of the extra bench and the macro pin monitor's twelve, and
coverage stayed at 100% of lines and branches. The mutation check caught
28 of 30 with the design's bench alone and all with the extra benches.

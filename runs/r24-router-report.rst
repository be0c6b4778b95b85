r24: the router's path report on the carry cells of tap 5
=========================================================

The worst ``clk`` setup path of release 1.2's revision A at the slow
corner in the router's path report runs from ``u_context/lms_mu[0]`` to
``u_fir_0/g_tap[5].u_tap/word[17]`` and ends in a carry chain of two full
adders and a majority gate (:doc:`r20-paths`). This record finds why the
router's timer adds time to those three cells while ``scan_en`` is held.
Run r24 timed the final database, netlist, DEF and extraction of run r21's
revision A build at the slow corner in functional mode, in the router's
timer and in OpenROAD's timer, with ``scan_en`` held at 0 and left free,
on the flow's extraction and on sign-off's extraction of run r21. No layout
was built. Every figure below is from run r24 unless another run is named.

Three figures, two causes
-------------------------

Figures are setup slacks in ps. "Model" is the router's model of
simultaneous input switching, which the router's timer applies by default
(:doc:`r17-paths`).

=============================== ============ ========== ============ ===============================
timer                           extraction   scan_en    ``word[17]`` worst ``clk`` path
=============================== ============ ========== ============ ===============================
router, model on (path report)  flow         held       +7.8         +7.8, ``word[17]``
router, model on (flow timing)  flow         free       +49.0        +20.3, ``eq_even[7]``
router, model off               flow         either     +49.3        +20.4
OpenROAD                        flow         either     +49.2        +20.3
router, model on                sign-off     held       +12.8        +12.8, ``word[17]``
router, model on                sign-off     free       +53.4        +24.9, ``eq_even[1]``
router, model off               sign-off     either     +53.7        +29.0
OpenROAD                        sign-off     either     +53.6        +29.0, ``eq_even[7]``
=============================== ============ ========== ============ ===============================

The last row gives run r21's sign-off figure again. Sign-off's worst ``clk`` path is
``u_fir_1/f_even[1]`` to ``u_reader_sum/eq_even[7]``, and ``word[17]`` has
+53.6 ps there, so only the router's path report has ``word[17]`` as its
worst path.

The 21 ps between the three figures therefore has two causes:

- From the path report's +7.8 ps to the flow's +20.3 ps is the router's
  model on three carry cells of the ``word[17]`` paths, which acts only
  while ``scan_en`` is held (41.2 ps on this path).
- From the flow's +20.3 ps to sign-off's +29.0 ps is the extraction alone.
  With the model off, both timers give +20.3 to +20.4 ps on the flow's
  extraction and +29.0 ps on sign-off's, with ``scan_en`` held or free.

The carry cells
---------------

Both timers take the same arcs with the same sense, the same input slews
and the same table values. The router's delay calculation then adds a term
for simultaneous switching, 11.8, 12.4 and 14.0 ps before the 5% late
derate, with a larger output slew, which also costs the XOR after them
0.5 ps:

.. code-block:: text

   router, scan_en held (the path report)
        2    1.5   80.0   47.6  737.5 ^ _52306_/CON (FAx1_ASAP7_75t_L)
        1    1.5   20.8   54.1  791.6 ^ _52315_/Y (MAJx2_ASAP7_75t_L)
        1    1.5   67.3   41.2  832.9 v _52316_/CON (FAx1_ASAP7_75t_L)
                                 7.8   slack (MET)
   router, scan_en free
        2    1.5   77.2   35.2  725.1 ^ _52306_/CON (FAx1_ASAP7_75t_L)
        1    1.5   20.0   40.7  765.9 ^ _52315_/Y (MAJx2_ASAP7_75t_L)
        1    1.5   64.8   26.3  792.3 v _52316_/CON (FAx1_ASAP7_75t_L)
                                49.0   slack (MET)
   OpenROAD, scan_en held
        2    1.5   77.2   35.2  725.1 ^ _52306_/CON (FAx1_ASAP7_75t_L)
        1    1.5   19.9   40.7  765.9 ^ _52315_/Y (MAJx2_ASAP7_75t_L)
        1    1.5   64.7   26.3  792.3 v _52316_/CON (FAx1_ASAP7_75t_L)
                                49.2   slack (MET)

================ ========================== =========== =========== ========
cell             arc on the path            router held router free OpenROAD
================ ========================== =========== =========== ========
``_52306_`` FA   ``CI`` fall, ``CON`` rise  47.6        35.2        35.2
``_52315_`` MAJ  ``A`` rise, ``Y`` rise     54.1        40.7        40.7
``_52316_`` FA   ``CI`` rise, ``CON`` fall  41.2        26.3        26.3
``_52320_`` XOR  ``B`` fall, ``Y`` fall     40.5        40.0        40.0
================ ========================== =========== =========== ========

No input of the three cells is constant in either mode, and their arrival
windows and slews are the same with ``scan_en`` held and free, to 0.01 ps.
On ``_52306_``, for example, ``B`` has its late edges at 478.9 ps (fall)
and 490.9 ps (rise) and ``CI`` at 694.3 and 689.3 ps, with early edges at
395.8 and 405.1 ps and at 354.7 and 339.9 ps. The model also acts on the
early side: the early rising slew at ``_52306_/CON`` is 16.6 ps held and
50.6 ps free.

The model pairs ``B`` with ``CI`` on ``_52306_``, ``A`` with ``B`` on
``_52315_`` and ``B`` with ``CI`` on ``_52316_``. Connecting either input
of a pair to an input port's net instead takes the term off that cell, and
off the cells after it when the pair is ``_52306_``'s; connecting the third
input elsewhere changes nothing. ``B`` of all three cells is
``word[12]`` of tap 5 through buffers and inverters, and ``CI`` of
``_52306_`` comes from the AO32 ``_52305_``, which has the same net
(``net7930``) on ``A1``. ``CI`` is therefore not one signal with ``B``, and
on this path its latest edge comes 200 ps after ``B`` has settled.

What the held input changes
---------------------------

``scan_en`` reaches no data logic and no tie cell. Its tree ends at the
``SE`` pins of the 5,521 scan flops and of the 60 clock gates. With
``scan_en`` free:

- ``SE`` held at 0 on exactly the 24 registers that feed the three cells
  (``lms_mu[0]`` to ``lms_mu[3]``, ``word[0]`` to ``word[16]`` of tap 5 and
  ``u_lms_0/lms_delta[15]`` to ``[17]``) gives +7.8 ps again, and leaving any
  one of the 24 free takes the term off all three cells.
- ``SE`` held on the 60 clock gates alone, ``scan_en`` held at 1, and
  ``clk_axi_phase``, ``axi_aresetn`` or ``adc_rd0_even[0]`` held instead all
  give +49.0 ps.
- The ``D`` inputs of ``word[12]``, ``word[15]``, ``word[16]`` and
  ``lms_mu[3]`` connected to another net leave the term in place.

Deleting every instance of the database but the 184 cells of the fan-in
cone (160 gates and the 24 registers) and the clock cells takes the term
off. A search over the other 85,011 instances found 14 without which it
does not come back: ``u_lms_0/lms_delta[42]``, its ``D`` buffer
``rebuffer2340``, and the 12 buffers and inverters of the ``scan_en`` tree
between the port and the ``SE`` pins of ``lms_delta[15]`` and
``lms_delta[42]``. In that reduced database the ``SE`` pins of the other 22
registers have no driver at all, and the term stays. ``lms_delta[42]``
holds tap 14's step and does not reach tap 5, but through ``rebuffer2340``
it loads the same net (``_39900_``) as ``lms_delta[15]``, tap 5's. Connecting
its ``D`` to its scan input or to an input port takes the term off the
three cells, and the same change on ``lms_delta[24]``, ``[45]`` or ``[51]``
does not.

The cause therefore lies in the router's own analysis of the registers,
which the held input switches on. The minimal case below isolates one rule
of it: once a scan flop's enable is held at 0, the timer treats it as a
plain flop, and two such flops that load one signal are taken to carry one
signal. On the release layout the pair ``lms_delta[15]`` and
``lms_delta[42]`` brings the model onto the three carry cells, which
``lms_delta[42]`` does not feed. How the timer carries that pairing to
``B`` and ``CI`` of ``_52306_`` was not found. The 184 cells of the cone,
with the release's wires and clock arrivals and with ``lms_delta[42]``
added, do not show the term on their own, so that part of the chain needs
more of the block than this record reduced it to.

Minimal case
------------

``tests/cases/router_timer/`` holds two scan flops that load one net
(``load``) into ``A`` and ``B`` of an ``FAx1``, a third into ``CI`` and a
capture flop, in the slow corner's cells with an ideal clock at 740.5 ps.
``carry_pair.tcl`` uses only OpenROAD's commands, reads ``carry_pair.sdc``
with ``scan_en`` held, times the adder, frees ``scan_en`` and times it
again. It writes the path, the delay calculation of the three arcs into
``CON`` and the arrival windows and slews of the adder's pins for each mode
into ``CASE_OUT``:

.. code-block:: text

   router
   carry_pair: scan_en held, worst setup slack 626.5 ps
   carry_pair: scan_en free, worst setup slack 631.9 ps
   carry_pair: holding scan_en costs 5.5 ps
        1    0.6   49.0   32.6   87.2 ^ adder/CON (FAx1_ASAP7_75t_L)     held
        1    0.6   46.9   27.0   81.6 ^ adder/CON (FAx1_ASAP7_75t_L)     free
   OpenROAD
   carry_pair: scan_en held, worst setup slack 631.9 ps
   carry_pair: scan_en free, worst setup slack 631.9 ps
   carry_pair: holding scan_en costs 0.0 ps

As on the release layout, the inputs' windows are the same in both modes
and the early window of ``CON`` widens with the term (rising 61.9 to
91.2 ps held, 74.6 to 86.0 ps free). With the router's model off the case
gives 631.9 ps in both modes. Variants of the case: one flop on ``A`` and
``B`` brings the term with ``scan_en`` held and free; flops loaded from
complementary nets, from two copies of one gate or from two tie cells bring
it only while ``scan_en`` is held; flops loaded from different functions of
the same nets, or an AO32 that shares one input with ``B`` on ``CI``, never
bring it.

Which figure the flow closes to
-------------------------------

The flow should go on closing to its own timing, the router's timer on the
flow's extraction with ``scan_en`` free (+20.3 ps on run r21's layout). On
the same extraction OpenROAD's timer, which is sign-off's, gives the same
figure with ``scan_en`` held or free, and sign-off's +29.0 ps differs from
it by the extraction only, which leaves 8.7 ps of margin. Holding
``scan_en`` gains no accuracy: with the model off, the router's timer gives
+20.4 ps held and free. Left free, it keeps the repair building the
``scan_en`` tree and mending hold on the shift paths.

The path report's +7.8 ps is no target. Its 41.2 ps comes from a term that
sign-off does not model, on inputs that are not one signal, brought on by a
register of another tap. Repair aimed at it would spend cells on tap 5
that sign-off never asks for. The path report should time with the model
off, so that its figures are those of sign-off's timer on the flow's
extraction. With ``scan_en`` free the model still acts elsewhere: on
sign-off's extraction it takes ``eq_even[1]`` from sign-off's +29.2 ps to
+24.9 ps, and on the flow's it costs the worst path 0.1 ps.

What was not run
----------------

The sign-off command was not run; its figures are run r21's, and
OpenROAD's timer read sign-off's extraction of that run. Only the slow
corner's setup in functional mode was timed. Hold, the typical and fast
corners, shift mode and revision B (+7.6 ps in the path report of
:doc:`r20-paths`) were not. The router's rule that links
``lms_delta[42]`` to the carry cells was not found, so the minimal case
shows the rule for registers that load one signal, not the whole chain of
the release layout. A second search, over the cone and the clock cells with
those 14 instances kept, was stopped with 130 of the 609 cells still kept.
OpenROAD and OpenSTA both stopped with a segmentation fault when a script
read a property of a path end, so their slacks were read from
``report_checks`` text. The record of runs was not extended.

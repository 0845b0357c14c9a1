Clean build with the repair stage's gate moves, resizes and notch fills
======================================================================

Run ``signoff-10`` is the build of record after ``signoff-9``, and release 1.0: a clean clone of commit
``660c1db``, an empty build folder, and one ``make signoff`` with ``THREADS`` 4 and ``ROUTE_THREADS`` 12
(synthesis at 16:40, the final GDS at 18:24, beside the trial runs below). While the repair stage ran, the
clone was fast-forwarded to ``d496781`` (``signoff/pending`` without the slack, electrical and drc rows)
and then to ``57dbb46`` (``runs/signoff.csv`` from run ``record-8``); neither commit changes a file that a
flow stage reads, so every stage ran on the files of ``660c1db``, and the sign-off command read the
pending rows and figures of ``57dbb46``. Run ``release-3`` is ``signoff run signoff/kamacite_ssw.toml
--release`` on the same build folder.

The trials before it ran the repair stage on copies of ``signoff-9``'s route stage (the stages up to the
route are the same at ``c4f187f`` and ``660c1db``, and so are their results: the final DEF of ``eco-9``
and of ``signoff-10`` are the same file).

Cause
-----

From ``signoff-9`` (record "Clean build with the grid inside the slit limit"):

- slack: the TM read into ``tm_read[39]`` failed by 0.155 ns. The pin buffer drove 365 um to the bank
  mux's first level, an ``sg13g2_a22oi_1`` (the kit's only size), which drove 140 um on to the second
  level, a ``nand2_2``: 45.9 fF at a 0.63 ns slew, 0.628 ns of the path. A buffer at the gate's output
  (``eco-7``) made it -0.217 ns, since legalization left the buffer at the far end.
- electrical: ``map_rdata[34]`` (``sdfrbpq_1``, 318.2 fF) and ``place31910`` (``buf_1``, 309.5 fF) over
  300 fF; ``repair_design`` reported them in every round (RSZ-0036) and left them.
- drc: one M2.b. A ``Via1_YY`` 20 nm below the ``Via2_YX_s`` above it gives Metal2 pads of 0.20 and 0.21 um
  width that step out 5 nm and 5 nm beside the end of the wire below them; KLayout's notch measure puts
  the lowest step's corner 209.9 nm from the wire's inner corner across the pad (a notch check on the
  final DEF of ``signoff-9``, run ``notch-1``, found that one notch on Metal2 to Metal5 and no other).

Fix
---

- ``flow/scripts/eco.tcl`` (commit ``326a5ac``, then ``660c1db``): ``resize_cap_violators`` gives each
  driver still over its capacitance limit after ``repair_design`` the smallest size of its family whose
  limit holds the load with the 10% margin, outside the cells kept out; ``place_weak_drivers`` sets each
  logic cell on a failing setup path (up to 16 paths an endpoint) whose output is slower than
  ``ECO_MOVE_SLEW`` (0.4 ns) and drives one standard cell down at that cell; ``ECO_ROUNDS`` 3.
- ``flow/scripts/min_area.py``: each notch of a routed polygon closer than the layer's spacing gets the
  smallest rectangle spanned by the polygon's own corners near it that closes the notch and keeps the
  spacing (in each repair round and in the patch stage).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Repair stage
     - Sign-off (``--only``)
   * - ``eco-8``
     - commit ``326a5ac``, two rounds, the worst path an endpoint: 3 drivers resized, 4 + 3 gates moved
     - setup -0.046 ns on 1 endpoint (``tm_read[39]`` through the other first-level gate, ``_60533_``, 44.4 fF
       at 0.62 ns); electrical, routing and drc pass
   * - ``eco-9``
     - commit ``660c1db``, three rounds, up to 16 paths an endpoint: 3 drivers resized, 5 + 3 gates moved,
       the third round changed nothing
     - setup +0.013 ns, hold +0.111 ns; electrical and routing pass
   * - ``record-8``
     - the build of ``eco-9``
     - ``--record --only design,bench,size,placement,routing,power,slack,exceptions,constrained``: 9 passed,
       16 figures written to ``runs/signoff.csv``

In ``eco-8`` the two first-level gates into ``tm_read[39]``'s ``nand2_2`` were ``_60534_`` (moved) and
``_60533_``; with only the worst path to each endpoint read, the second was not seen until the first had
moved, and the stage had no round left.

Stages of ``signoff-10``
------------------------

Global route and detailed route as in ``signoff-9`` (141 gcells of overflow at the first route; 30,817
router violations after the first pass, none after the sixth; antenna repair leaves none). Repair stage:

.. code-block:: text

   extracted: round 1 clk_sample setup slow wns -1.032 ns tns -3.358 ns, 10 of 19770 endpoints failing
   eco: 17 SRAM inputs buffered at their pins
   eco: resized map_rdata[34]$_SDFFCE_PN0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 (load 0.320, limit 0.300)
   eco: 3 drivers resized for capacitance
   eco: moved _60626_ (slew 1.338 ns) 368.0 um to its load place28637 on the path to ...tm_read[8]$_DFF_P_/D
   eco: round 1, 45 cells added, 8 resized, 5 moved, 0 removed
   extracted: round 2 clk_sample setup slow wns -0.932 ns tns -1.758 ns, 8 of 19770 endpoints failing
   eco: moved _60534_ (slew 0.583 ns) 151.5 um to its load _60535_ on the path to ...tm_read[39]$_DFF_P_/D
   eco: moved _60533_ (slew 0.658 ns) 138.6 um to its load _60535_ on the path to ...tm_read[39]$_DFF_P_/D
   eco: round 2, 2 cells added, 1 resized, 3 moved, 0 removed
   extracted: round 3 clk_sample setup slow wns -0.187 ns tns -0.414 ns, 3 of 19770 endpoints failing
   eco: round 3, 0 cells added, 0 resized, 0 moved, 0 removed
   extracted: eco clk_sample setup slow wns -0.213 ns tns -0.614 ns, 4 of 19770 endpoints failing
   extracted: eco 0 max slew and 0 max capacitance violators
   min_area: Metal2: 59539 islands under 0.144 um2, 59539 patched, 0 left; 2 notches under 0.21 um, 2 filled, 0 left

The stage's own extraction ends at -0.213 ns on 4 endpoints, where the sign-off command reads +0.013 ns
with no endpoint under 0; the difference was not traced.

Sign-off
--------

``SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the
clone's folder has no lock to compare; nothing is frozen, rebuilt, hardened or fault-listed).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2798 s
   PASS  slack        48 of 48 items passed, 356 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  lvs          12 of 12 items passed, 808 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=121.48 period_ns=7.518 setup_slack_ns=0.013215 hold_slack_ns=0.11107 wire_length_um=4.4434e+06

The worst setup path is now ``base_phase[1]`` to ``harm_phase[31]`` in the harmonic identification
(+0.013 ns); the worst TM or RM read is ``rm_read[23]`` at +0.072 ns (run ``eco-9``, same build).

Release run ``release-3``: ``SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``, with the same figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``, ``check-sram-pins``
     - pass (12 macros, 2,004 pins, 0 failures)
   * - ``check-scan``
     - ``SCAN PASS 9 chains of 1164 1164 1164 1164 1164 1164 1164 1160 276 flops, 4912 shifts``
   * - ``check-bist`` / ``check-bist-stuck``
     - ``BIST PASS both domains done after 28235 and 2575 cycles, no fail flag``; the stuck bit flagged after
       23,517 cycles
   * - ``check-xstate``
     - ``XSTATE PASS no output unknown in 1245 checks``
   * - ``check-clock-tree``
     - FAIL: ``clk_sample`` 1.956 to 2.642 ns, skew 0.686 ns (limit 0.6); ``clk_write`` 1.705 to 2.058 ns,
       skew 0.354 ns
   * - ``check-power-grid``
     - PASS: Metal1 78.5% (VDD) and 87.6% (VSS) of the limit, no segment or via over it; IR at 1.25 times
       peak 0.311% (VDD) and 0.252% (VSS); five taps a rail
   * - ``check-clock-trunk-current``
     - FAIL: at most 17.5% of the limit; three Metal2 pin-access pieces at the default width

``make signoff`` ended with ``signoff: verdict PASS, own checks failed, views built`` and failed, as it
must with an own check failing. Every view was built and read back (``views: every view in
build/kamacite_ssw/views reads back``). ``make test-views`` then ran on the same build folder: ``views: 11
of 11 cases as expected`` (the truncated power netlist stops OpenROAD with a segmentation fault, which the
case counts as the failure it expects, as in ``signoff-9``).

Against ``signoff-9``
---------------------

Setup from -0.155 ns on 1 endpoint to +0.013 ns; capacitance from two pins over to none; DRC from 1 fault
to none; hold +0.111 ns; clock skew 0.679 to 0.686 ns (the tree is the same; the moved and resized cells
change the extracted wires); grid EM and IR unchanged.

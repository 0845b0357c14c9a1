Clean build with the grid inside the slit limit
===============================================

Run ``signoff-9`` is the build of record after ``signoff-8``: a clean clone of commit ``c4f187f`` (the
grid of record "Supply grid trials within the TopMetal1 slit limit", and the delay cells kept out of the
repair stage by commit ``347bc49``), an empty build folder, and one ``make signoff`` with ``THREADS`` 4
and ``ROUTE_THREADS`` 12: synthesis to the final GDS in about an hour, then the sign-off command, the own
checks and the views. The views' read-back failed at that commit (below); ``make views`` and ``make
test-views`` ran again on the same build folder at commit ``5221b0f``, which changes only the read-back
check and its tests.

Stages
------

Global route: 141 gcells of overflow at the first route (Metal2 63, Metal3 27, Metal4 50, Metal5 1;
``signoff-8``: 132), kept by the last incremental route as in ``signoff-8``. Detailed route: 30,817 violations after the first pass, none after the sixth, then antenna repair rounds
(190 nets and 308 diodes in the first) and none left. Extracted at the end of the route: ``clk_sample``
setup -1.032 ns on 10 endpoints, hold +0.136 ns (fast corner); 19 slew and 3 capacitance misses.

Repair stage (two rounds):

.. code-block:: text

   eco: 17 SRAM inputs buffered at their pins
   eco: 4 slow outputs buffered
   eco: 59528 patches added, 8 islands left without one
   eco: round 1, 49 cells added, 6 resized, 0 moved, 0 removed
   extracted: round 2 clk_sample setup slow wns -0.708 ns tns -1.556 ns, 6 of 19770 endpoints failing
   extracted: round 2 0 max slew and 2 max capacitance violators
   eco: 2 slow outputs buffered
   eco: 59667 patches added, 0 islands left without one
   eco: round 2, 4 cells added, 2 resized, 0 moved, 0 removed
   extracted: eco clk_sample setup slow wns -0.210 ns tns -0.642 ns, 4 of 19770 endpoints failing
   extracted: eco 0 max slew and 2 max capacitance violators
   patch: 59676 patches added, 0 islands left without one

Sign-off
--------

``SIGNOFF FAIL`` (24 passed; failed: routing, record; open: drc, slack, electrical).

.. code-block:: text

   FAIL  routing      nothing fails under the pending row kamacite_ssw:routing: remove the row
   OPEN  drc          rule/M2.b: 1 at (1124.64, 488.29)
   OPEN  slack        setup/func/slow: -0.15518 ns, u_tm_a_even.u_macro/A_DOUT[39] to tm_read[39]; 1 of 20316 endpoints
   OPEN  electrical   capacitance/func and shift/slow: 2 pins over; map_rdata[34]$_SDFFCE_PN0P_/Q 318.2 fF, place31910/X 309.5 fF (at most 300)
   FAIL  record       setup_slack_ns: -0.15518, recorded as -0.32588 (within 0.15)
   PASS  lvs, antenna, ir, grid, power, placement, parasitics, corners, clocks, sdc, constrained, exceptions,
         crossings, equiv, rtl, structure, gatesim, macros, bench, coverage, mutants, design, size, goals
   figures: power_mw=121.48 setup_slack_ns=-0.15518 hold_slack_ns=0.11121 wire_length_um=4.4426e+06

The routing check found nothing, and failed only because ``signoff/pending`` still held a row for it; the
row is gone. The record check failed because ``runs/signoff.csv`` held ``signoff-8``'s setup slack: run
``record-7`` (``signoff run --record --only design,bench,size,placement,routing,power,slack,exceptions,
constrained`` on this build) rewrote it (16 figures). The ten Slt.c.TM1 faults, the Metal4 spacing pair
beside the MEAS macro and the Metal2 island of ``signoff-8`` are gone; one Metal2 notch is new. In the
final DEF, net ``_43016_`` ends its Metal1 path with a 5 nm jog and a ``Via1_YY`` at (1,124.640,
488.440 um), 20 nm below the start of its Metal2 path, whose ``Via2_YX_s`` sits at 488.460 um; the two
offset Metal2 pads leave the 0.205 um notch that the deck reports. The wire is the detailed router's: it
is the same in ``7_route.odb`` and ``8_eco.odb`` (decoded with the repair stage's wire reader), and the
router's own check counts no violation there.

The worst path is a TM read: 5.445 ns from the macro's clock to ``A_DOUT[39]``, the pin buffer, then the
bank-mux gate ``_60534_`` (``sg13g2_a22oi_1``) that drives 45.9 fF of wire at a 0.63 ns slew, and a
``nand2_2`` into ``tm_read[39]``. The repair stage's own extraction reads -0.210 ns on 4 endpoints at its
end and did not upsize that gate.

Run ``eco-6`` repeated the repair stage on a copy of this build with ``ECO_ROUNDS`` = 3: its third round
added and resized nothing (``round 3, 0 cells added, 0 resized``) and saw the same two capacitance
misses: its ``repair_design`` reported 4 slew and 2 capacitance violations (RSZ-0034, RSZ-0036, on its own
margin of 10%) and inserted no buffer, while ``makeBufferedNet`` failed on several drivers (RSZ-0075) in
its setup repair. The run was stopped before its route. More rounds of the same repair do not close the two
misses or the read.

Run ``eco-7`` repeated the repair stage on the same copy with ``ECO_PATH_SLEW`` = 0.5 ns (two rounds),
so that the slow output of the failing read's mux gate gets a buffer: round 2 buffered ``_60534_/Y``
(0.560 ns on the stage's extraction), and after the patch and final stages ``signoff run --only
slack,electrical,routing`` read setup -0.217 ns on the same endpoint (``tm_read[39]``), worse than
-0.155 ns, the same two capacitance misses and a clean routing check (its clone still had the routing
row). The buffer's own delay outweighs the faster edge, so the setting stays at 0.6 ns.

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
     - ``BIST PASS both domains done after 28235 and 2575 cycles``; the stuck bit flagged after 23,517
   * - ``check-xstate``
     - ``XSTATE PASS no output unknown in 1245 checks``
   * - ``check-clock-tree``
     - FAIL: ``clk_sample`` 1.956 to 2.635 ns, skew 0.679 ns (limit 0.6); ``clk_write`` 1.705 to 2.058 ns,
       skew 0.354 ns
   * - ``check-power-grid``
     - PASS: Metal1 78.5% (VDD, 230.97, 778.68 um) and 87.6% (VSS, 197.79, 835.38 um) of the limit, no
       segment or via over it (``signoff-8``: 117.4% / 109.2%, 6 and 1 over); every other layer and via
       within 16%; IR at 1.25 times peak 0.311% (VDD) and 0.252% (VSS); five taps a rail on TopMetal1
   * - ``check-clock-trunk-current``
     - FAIL: at most 17.5% of the limit; three Metal2 pin-access pieces at the default width (seven in
       ``signoff-8``)

Views
-----

At ``c4f187f`` the abstract's read-back stopped: ``TopMetal1 obstruction leaves more than 1% of the
outline open`` (98.58% covered). The 150 um supply pins are cut out of the TopMetal1 obstruction and open
to the chip by design; the check counted them as open. Commit ``5221b0f`` judges obstruction and pins
together (99.83% of the outline) and adds a case with no Metal4 obstruction, which must fail. On this
build ``make views`` then ended with ``views: every view in build/kamacite_ssw/views reads back`` and
``make test-views`` with ``views: 11 of 11 cases as expected``.

Against ``signoff-8``
---------------------

Grid EM from 6 + 1 segments over (117.4%) to none (87.6%); DRC from 13 faults to 1; routing from 3 faults
to none; setup from -0.326 ns on 25 endpoints to -0.155 ns on 1; capacitance from one pin (357.6 fF) to two
(318.2 and 309.5 fF); hold +0.126 to +0.111 ns; clock skew unchanged (0.678 to 0.679 ns).

Antenna diodes at the SRAM pins, and room for them in the channels
===================================================================

The kit's antenna deck, changed so that a driver or diode protects a gate only from the layer at which it
joins the gate's metal, put two SRAM address nets of ``signoff-23`` over the ratio of 200 when run on its
GDS outside this project's runs: ``u_loop_core.u_harmonic_ident.u_sine.u_macro/A_ADDR[7]`` at 238 on
Metal3 and ``u_loop_core.u_feedforward.u_tm_b_even.u_macro/A_ADDR[7]`` at 221 on Metal4. The router's check
and sign-off's ``antenna`` check read the LEF, which has neither the gates inside the macros nor their own
wire. This record covers the diodes, the GDS check, the channel room they needed and the builds. Every
flow run used ``THREADS`` 4 and ``ROUTE_THREADS`` 12 unless it says otherwise.

The diodes and the check
------------------------

Commit ``5e78bf6`` gives every SRAM input with a net a ``sg13g2_antennanp`` in the first free sites
outside the macro's keep-out on the pin's side, and every gate on an SRAM output's net (each output's
``sg13g2_buf_4`` pin buffer) one beside it: 2,040 and 432 diodes, the farthest 19.6 um from its pin. Each
diode follows its pin to a new net before the next legalization or global route, and the place and patch
stages check every such pin (``require_sram_diodes``). Commit ``922cfee`` prints the ratio with each
marker of the GDS check, and ``d893080`` holds the SRAM clock pins' diodes out of the clock nets while the
trees are built: with the template SRAM's clock diode on the write clock's net, the tree stage's walk of
the write trunk stopped after 8 nets and the stage failed.

``make test-sram-diodes`` and ``make test-antenna-gds`` (the verification document, sections "SRAM pin
diodes" and "GDS antenna check") pass, and each of their bad cases fails.

The first build: the channels fill up
-------------------------------------

``signoff-24`` is one build folder, started empty: synthesis ran at ``edb4974`` and was kept, since no
later commit changes its inputs, and the floorplan onward ran at ``d893080``. Its earlier attempts in the
same folder stopped in the place stage (a method that an instance's box lacks, then RSZ-3006 while the
diodes were ``dont_touch``) and in the tree stage (the write trunk walk), each fixed before ``d893080``,
and each attempt ran again from the floorplan. It reached the route stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup -0.126 ns, 57.80% after placement; 446 diodes followed their pins after the repair
   * - Global route
     - first route 795 overflow (612 gcells), last incremental route 1,320 gcells; -9.041 ns
       (``u_mbist_sample.miss[8]``)
   * - Route
     - 37,035 router violations after the first iteration, 928 after the 14th; stopped there, since the
       count had fallen by under 10% in the five iterations before

The sites in the first rows outside the keep-outs that the diodes took were the channels' room for the
read logic held in them. The two channels between facing SRAM rows, measured over their boxes between
the keep-outs on the placed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - North channel
     - South channel
   * - ``base-24``
     - ``edb4974``, no diodes, 60 um
     - 60.5%
     - 66.0%
   * - ``signoff-24``
     - a diode at every pin, 60 um
     - 69.8% (11.2% diodes)
     - 71.8% (10.2% diodes)
   * - ``diode-2``
     - a tied pin's own tie cell in its diode's place, 60 um
     - 68.5% (7.1% diodes)
     - 70.9% (6.6% diodes)
   * - ``diode-3``
     - the same, 67.56 um
     - 63.5% (5.9% diodes)
     - 67.1% (5.5% diodes)
   * - ``diode-4``
     - the same, 75.12 um
     - 61.5% (5.1% diodes)
     - 67.0% (4.8% diodes)

Legalization pushed the held cells out at the channels' mouths, and their routes crossed the MEAS macros:
the overflow of ``signoff-24`` and ``diode-2`` lay over the MEAS column and its channel's two mouths.

Trials to global route
----------------------

Each trial is a clean build folder taken through ``make global-route``; ``diode-2`` ran with ``THREADS`` 3.
``base-24`` is ``edb4974``, the flow of release 1.3, and repeats ``signoff-23``'s global route exactly
(-11.917 ns on ``u_mbist_sample.miss[8]``, as the record of ``signoff-23`` has it).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First route
     - Last incremental route
     - Setup at its end
   * - ``base-24``
     - none (release 1.3)
     - no overflow
     - 236 gcells
     - -11.917 ns on 39 endpoints
   * - ``signoff-24``
     - a diode at every pin
     - 795 overflow, 612 gcells
     - 1,320 gcells
     - -9.041 ns on 76 endpoints
   * - ``diode-2``
     - 876 tied pins keep their tie cell beside them instead of a diode (1,164 and 432 diodes)
     - 15 overflow, 14 gcells
     - 459 gcells
     - -14.337 ns on 56 endpoints
   * - ``diode-3``
     - the same and ``MACRO_CHANNEL`` 67.56 um
     - 1 overflow
     - 3 gcells
     - -1.261 ns on 39 endpoints
   * - ``diode-4``
     - the same and ``MACRO_CHANNEL`` 75.12 um
     - no overflow
     - 1 gcell
     - -3.985 ns on 71 endpoints

A tie cell's output diffusion (0.39 um2 in ``sg13g2_tiehi``, 0.30 um2 in ``sg13g2_tielo``) is a diode to
the deck (contacted active of over 0.16 um2), so a tied pin's own tie cell beside it protects the gate
as a diode does. The tie cells alone freed too little: they had stood in the channels before, so the
channels' fill barely changed. Two rows more in each channel took the overflow away; four rows more gave
no further gain and a worse global-route slack. Commit ``ce691df`` takes the tie cells and 67.56 um.

The build of ``ce691df``
------------------------

``signoff-25`` is the folder of ``diode-3``, whose files up to global route are those of ``ce691df`` (the
trial ran on its working copy before the commit, which adds only a comment to ``flow/config.mk``; every
stamp matched, so ``make final`` began at the route stage).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 1,164 diodes at SRAM inputs, 432 at pin buffers, 876 tie cells beside their pins; 460 diodes
       followed their pins after the repair; the floorplan check passes (53.70% at the start)
   * - Tree
     - 24 SRAM clock pins and their diodes held out; 124 diodes followed their pins
   * - Global route
     - first route 1 overflow, last incremental route 3 gcells; -1.261 ns on 39 endpoints
   * - Route
     - 31,606 router violations after the first iteration, 0 after the sixth; the router's antenna check
       then found 195 nets and 5 nets in two repair rounds, each routed again to 0 violations
   * - Route, extracted
     - setup -1.515 ns on 41 endpoints (``u_burst_demod.cordic_x[5][17]``; ``signoff-23``: -4.667 ns on
       16), hold +0.124 ns at the fast corner; write clock setup +1.719 ns
   * - Repair stage
     - after round 1 -1.229 ns on 32 endpoints (TNS -13.50 ns), after round 2 -0.773 ns on 15 (TNS
       -6.18 ns), hold +0.123 ns at the fast corner (``signoff-23``: -1.429 and -0.671 ns); 65 diodes
       followed their pins in round 1; stopped in round 3 when this work was landed

The GDS check on the routed block
---------------------------------

Trial ``antenna-25`` streamed ``signoff-25``'s route-stage database (``7_route.odb``, without fill) to
GDS as the final stage does and ran ``scripts/check_antenna_gds.sh`` on it (1,193 s in KLayout). No SRAM
pin and no pin buffer has a marker: the two address nets of ``signoff-23`` and every other SRAM net pass.
The check fails on one standard-cell gate:

.. code-block:: text

   check_antenna_gds: Ant.b_Metal4: 2 markers at (1730.88, 163.39) ratio 201.4, (1729.53, 165.28) ratio 201.4
   check_antenna_gds: Ant.b_Metal5: 2 markers at (1730.88, 163.39) ratio 201.4, (1729.53, 165.28) ratio 201.4
   check_antenna_gds: Ant.b_TopMetal1: 2 markers at (1730.88, 163.39) ratio 201.4, (1729.53, 165.28) ratio 201.4
   check_antenna_gds: Ant.b_TopMetal2: 2 markers at (1730.88, 163.39) ratio 201.4, (1729.53, 165.28) ratio 201.4
   check_antenna_gds: FAIL 8 antenna markers, see .../antenna.txt

Both markers lie in ``_61476_``, a ``sg13g2_a22oi_1`` of the RM bank mux in the south channel, whose
inputs come from ``rm_dout_q[53]``, ``rm_dout_q[85]`` and two ``sg13g2_buf_1`` that each drive nine pins;
which input's gates the markers are was not traced. The gate's metal up to Metal4 joins its driver only
on a higher layer, so the changed deck counts Metal1 to Metal4 unprotected and reads 201.4 against 200. The router's check, which reads the LEF's cumulative ratio
with the driver's diffusion, did not flag it, so its diode repair (``ANTENNA_MARGIN`` 20) passed it by.
This is a fault of an ordinary net, not of an SRAM pin, and the flow has no step for it yet.

Continuous integration
----------------------

``ci-28`` ran ``.ci/run`` on a clean clone of ``5e78bf6`` with an empty home folder, beside the tree stage
of ``signoff-24``: 13 passed, 0 failed, 14 min 22 s. ``ci-29`` ran it on ``d20a081``, beside the repair
stage of ``signoff-25``: 13 passed, 0 failed, 17 min 42 s.

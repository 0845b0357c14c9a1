The SRAM pin diodes through sign-off: the GDS antenna check passes, setup misses in the CORDIC
==============================================================================================

Build ``signoff-26`` is the first build of the flow with the SRAM pin diodes (record "Antenna diodes at the
SRAM pins, and room for them in the channels") to reach ``final.gds`` and ``make signoff``. It is a clean
clone of commit ``2621ad8`` with an empty build folder, taken through ``make final`` with ``THREADS`` 4 and
``ROUTE_THREADS`` 12. The trim stage stopped on its first run, and after commit ``ab9d42b`` the same folder
was taken on from the trim stage: no earlier stage's inputs changed, so their stamps held.

The stages
----------

Every stage up to the route repeated trial ``diode-3`` and build ``signoff-25`` of commit ``ce691df`` to the
picosecond. Commit ``72ce7a1`` changes only what the follow step does on a routed block.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 1,164 diodes at SRAM inputs, 432 beside the pin buffers and 876 tie cells beside the inputs they tie;
       460 diodes followed their pins after the repair; the farthest 19.6 um from its pin
   * - Tree
     - setup -0.698 ns on 18 endpoints, hold +0.039 ns
   * - Global route
     - last incremental route -1.261 ns on 39 endpoints (TNS -19.37 ns), hold +0.125 ns
   * - Route
     - 0 router violations; the router's antenna repair found 5 nets in its second round and 0 after it
   * - Route, extracted (repair round 1's input)
     - setup -1.515 ns on 41 endpoints, hold +0.124 ns
   * - Repair rounds 2 and 3, inputs
     - -1.229 ns on 32 endpoints; -0.773 ns on 15 endpoints
   * - Repair stage, extracted after its third route
     - -0.938 ns on 14 endpoints (TNS -7.27 ns); hold +0.123 ns
   * - Trim stage, extracted
     - -0.684 ns on 10 endpoints (TNS -4.31 ns); hold +0.123 ns; sample skew 0.559 ns; 6 router
       violations in its route, 0 after
   * - Patch stage
     - no island left, no antenna violation; all 2,472 SRAM pins and gates on SRAM outputs have a diode,
       the farthest 19.6 um away

The repair stage's third round made setup worse once routed: it read -0.773 ns before its route and
-0.938 ns after. Of the 14 endpoints that failed after the repair stage, 13 are in ``u_burst_demod``'s
fifth CORDIC stage, and every one of those paths starts at ``gen_cordic[4].rotate_first``: the rotation
direction fans out through four buffers (0.56 ns) into an ``sg13g2_xor2_1`` that drives 0.051 pF at a
slew of 0.51 ns, and on through the stage's carry chain to ``gen_cordic[5].rotate_first`` and the top bits
of ``cordic_x[5]`` and ``cordic_y[5]``. The launching register sits on a leaf 0.318 ns later than the
capturing one. The fourteenth is ``u_sync_detect.g_sum[50]`` (-0.035 ns).

The trim stage's first run stopped on ``tm_a_odd``'s ``A_BIST_DIN[43]`` (+0.021 ns, an SRAM input inside the
0.05 ns margin), since it could only delay a register's clock and stopped on any other endpoint. Commit
``ab9d42b`` lists such an endpoint with its slack and leaves it. The second run took eight rebuffer cells
out from behind buffers and clocked 15 registers through an ``sg13g2_buf_2``. The delay cell that gains
about 0.2 ns more on each was refused, since the sample clock's skew would have passed the stage's 0.57 ns
bound (0.570 to 0.657 ns), and hold at the capturing registers leaves 0.13 to 0.32 ns in any case.

The GDS antenna check
---------------------

Trial ``antenna-26`` streamed the route-stage database (``7_route.odb``, without fill) with the trial
script of ``antenna-25`` and ran ``scripts/check_antenna_gds.sh`` of commit ``318ae9c`` on it: it passed,
with the same two markers in ``_61476_`` as ``antenna-25`` at 201.4 on Metal4 and above standing under the
allowance of 220.

On ``final.gds``, ``make signoff`` ran the check beside its sign-off run (1,781 s in KLayout):

.. code-block:: text

   check_antenna_gds: passed, 22 markers over the limit stand at a ratio of at most 220, none other in 53 categories

The 22 markers lie in two gates, each at ratio 200.2 on the layer named and every layer above, and each on
a net that joins its driver only above that layer:

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Markers
   * - ``_62417_`` at (1734.6, 731.3) um, inputs ``net39637``, ``u_loop_core.bld_wr_rm[0]`` and ``net29723``
     - ``sg13g2_mux2_1``
     - Metal3 and above, two gates of the cell, 200.2
   * - ``output35293`` at (721.5, 1544.0) um, input ``net35292``
     - ``sg13g2_buf_4``
     - Metal4 and above, three gates of the cell, 200.2

No SRAM pin, pin buffer or gate that an SRAM drives has a marker. The router's LEF-based check and
sign-off's ``antenna`` check pass both nets.

Sign-off
--------

``make signoff`` at ``ab9d42b`` on the build folder rebuilt no stage. Its sign-off run ended in:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 555 s
   PASS  drc          3 of 3 items passed, 4928 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: -0.68387, recorded as 0.047893 (within 0.15)
   SIGNOFF FAIL kamacite_ssw (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed: among them ``antenna``, ``lvs``, ``ir``, ``routing``, ``electrical``, ``clocks``,
``gatesim``, ``equiv`` and ``rtl``, and ``drc`` with the kit's extra rules (density not checked). Its
figures: 59,410 cells counted by sign-off (as in ``signoff-23``), setup -0.684 ns, hold +0.087 ns, 127.53 mW
(126.03 mW on ``signoff-23``), 44,343 timed endpoints. The record check fails only on the setup figure,
since ``runs/signoff.csv`` is still release 1.3's and is renewed only from a signed-off build.

``signoff/pending`` now lists both as open (``kamacite_ssw:slack`` and
``kamacite_ssw:record:setup_slack_ns``). Run ``pend-26`` (``signoff run --only slack,record`` on the same
build with those rows) ended in ``SIGNOFF PARTIAL ... open: slack, record``.

The own checks in the same ``make signoff`` all passed: the floorplan check, the SRAM pins (12 macros, 2,004
pins, 0 failures), scan (9 chains of 1,184 x 7, 1,181 and 276 flops, 4,992 shifts, every bit read back),
BIST (the write domain done after 2,575 cycles and the sample domain after 28,235, and the stuck bit
flagged), the reset X-state check (1,245 checks), the clock tree (sample insertion 1.990 to 2.571 ns, skew
0.582 ns against 0.6; write 1.676 to 1.909 ns, 0.233 ns), the power grid (no piece over its limit, worst
drop 0.332% at 127.53 mW) and the clock trunks. The views were built and read back within 2.7 ps of
sign-off. The GDS antenna check passed (section "The GDS antenna check"). ``make signoff`` ended with
"signoff: verdict FAIL, own checks passed, views built".

No record run and no release run were made on this build, since its sign-off fails.

Continuous integration
----------------------

``ci-30`` is ``.ci/run`` on a clean clone of ``cabed3f`` with an empty home folder, beside the place and
tree stages of ``signoff-26``: 13 passed, 0 failed, 20 min 18 s. ``ci-31`` ran it on ``449cc4c``, beside
the sign-off run of ``signoff-26``: 13 passed, 0 failed, 12 min 41 s.

What is open
------------

* Setup: -0.684 ns at the slow corner on 10 endpoints (the trim stage's extraction); the five paths of
  sign-off's setup report run from ``gen_cordic[4].rotate_first`` into the fifth CORDIC stage. The diodes and the wider channels moved the placement, and the repair and
  trim stages do not take the launch's buffer chain, its weak XOR and its late leaf back within the period.
* The two gates at ratio 200.2 under the strict deck stand under the allowance; the flow has no step
  that takes ordinary nets below 200 on the GDS.

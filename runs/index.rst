Runs
====

Each row is one run of the flow, from a clean build folder unless its commit says otherwise. Slack is at the slow corner (1.08 V, 125 C)
with 5% derates and the specification's uncertainties, on ideal clocks with placement parasitics. Hold is
not judged before the clock tree. The area is the standard-cell area after placement. A record of each
run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS sample / write (ns)
     - TNS sample (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
   * - ``synth-lanes``
     - ``c94f4a3``
     - Synthesis at ``LANES`` = 2 and 4
     -
     -
     -
     -
     -
     - 0.955 / 1.102
   * - ``place-1``
     - ``76f411b``
     - Placement
     - -1.185 / +1.962
     - -41.79
     - not run
     - not run
     - not run
     - 1.822
   * - ``place-2``
     - ``19a2346``
     - Placement
     - -0.026 / +1.516
     - -0.07
     - not run
     - not run
     - not run
     - 1.904
   * - ``cts-1``
     - ``19a2346``
     - Clock tree
     - -0.166 / +1.790
     - -0.21
     - +0.051 / +0.059
     - not run
     - not run
     - not measured
   * - ``grt-1``
     - ``d9b36ff``
     - Global route
     - -0.326 / +1.43
     - -9.38
     - +0.013 / +0.147
     - 608
     - not run
     - not measured
   * - ``place-3``
     - ``a2e41d5``
     - Placement, slots and channel-held read logic
     - -0.043 / +1.779
     - -0.19
     - not run
     - not run
     - not run
     - not measured
   * - ``cts-2``
     - ``a2e41d5``
     - Clock tree, SRAMs on the register tree
     - +0.004 / +1.745
     - 0
     - +0.052 / +0.071
     - not run
     - not run
     - not measured
   * - ``grt-2``
     - between ``e4e032a`` and ``a2e41d5``
     - Global route, repaired and routed again
     - -1.235 / +1.444
     - -11.68
     - +0.043 / +0.149
     - 59 congested cells
     - not run
     - not measured
   * - ``grt-3``
     - between ``e4e032a`` and ``a2e41d5``
     - Global route, BIST registers held in the channels too
     - -0.871 / +1.442
     - -3.98
     - -0.297 / +0.156
     - 4,423
     - not run
     - not measured
   * - ``grt-4``
     - ``a2e41d5``
     - Global route
     - -0.663 / +1.442
     - -4.18
     - +0.012 / +0.156
     - 871
     - not run
     - not measured
   * - ``signoff-0``
     - database from ``grt-2``, sign-off at ``2f80c7b``
     - Detailed route, GDS, full sign-off
     - -4.089 / met (extracted)
     - -324.4
     - met in ``func``; ``shift`` -1.00
     - 0 router violations
     - see record
     - not measured
   * - ``grt-5``
     - between ``2f0dbb7`` and ``fb60acb``
     - Global route, first routes, BIST cone held through the scan path
     - -1.022 / +1.442
     - -20.06
     - -0.214 / +0.156
     - 2,592 (first)
     - not run
     - not measured
   * - ``grt-6``
     - between ``2f0dbb7`` and ``fb60acb``
     - As ``grt-5``, slot 96 um
     - -4.118 / +0.886
     - -576.5
     - -0.263 / +0.099
     - 1,015 (first)
     - not run
     - not measured
   * - ``grt-7``
     - between ``2f0dbb7`` and ``fb60acb``
     - Global route, first routes, cone stops at scan inputs, slot 48 um
     - -3.306 / +1.613
     - -55.21
     - -0.373 / +0.147
     - 2,634 (first)
     - not run
     - not measured
   * - ``grt-8``
     - between ``2f0dbb7`` and ``fb60acb``
     - As ``grt-7``, slot 96 um
     - -1.852 / +1.420
     - -21.83
     - -0.187 / +0.152
     - 730 / 1,067
     - not run
     - not measured
   * - ``grt-9``
     - between ``2f0dbb7`` and ``fb60acb``
     - As ``grt-8``, frequency-word pins south of the TM quad
     - -3.944 / not recorded
     - -180.0
     - +0.006 / not recorded
     - 587 (first)
     - not run
     - not measured
   * - ``grt-10``
     - ``fb60acb``
     - Global route, slot 144 um, east gap 60 um
     - -1.966 / +0.669
     - -23.65
     - +0.024 / +0.152
     - 39 / 45
     - not run
     - not measured
   * - ``signoff-1``
     - flow ``eeef381``, sign-off at ``eb1da8a``
     - Detailed route, GDS, full sign-off
     - -5.525 / met (extracted)
     - -1,126
     - met in ``func``; ``shift`` -0.154
     - 0 router violations
     - clean
     - 1.384 (final)
   * - ``signoff-2``
     - flow ``aa9ea2b``
     - Detailed route, GDS, full sign-off
     - -0.297 / met (sign-off)
     - -6.03
     - met in both modes
     - 92 at the first route; 27 router shorts
     - 74,510 minimum-area, 21 other
     - 1.403 (final)
   * - ``signoff-3``
     - flow ``c8d9251``
     - Detailed route, GDS, full sign-off
     - -0.235 / met (sign-off)
     - -3.55
     - met in both modes
     - 102 at the first route; 0 router violations
     - 67,367 minimum-area, 20 other
     - not recorded
   * - ``signoff-4``
     - flow ``c3dfeb4``
     - Detailed route, GDS, sign-off command (own checks not run)
     - -0.032 / met (sign-off)
     - -0.055
     - met in both modes
     - 140 at the first route; 0 router violations
     - 59,380 minimum-area (Metal2), 3 spacing
     - 1.395 (sign-off)
   * - ``signoff-5``
     - flow ``2ab17fd``
     - Detailed route, GDS, full sign-off, views
     - -0.137 / met (sign-off)
     - -0.151
     - met in both modes
     - 140 at the first route; 0 router violations
     - 59,271 minimum-area (Metal2), 3 spacing
     - 1.395 (sign-off)
   * - ``patch-1``
     - patch stage ``795a1b0`` on ``signoff-5``'s route
     - Patch and final stages, ``signoff run --only routing`` and ``--only drc``
     - not run
     - not run
     - not run
     - 
     - 10 M2.d, 1 M2.b, 1 M5.b
     - 
   * - ``grt-12``
     - ``756e20c`` (clean)
     - Detailed route (stopped there)
     - -3.81 at global route, -4.31 extracted
     - not recorded
     - met (route stage)
     - global routes of 1.7 mm for 84 um in the TM channel
     - not run
     - not recorded
   * - ``grt-13``
     - ``1ecff0f`` (clean)
     - Global route (stopped there)
     - -1.00 / not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - ``signoff-6``
     - ``255728f`` (clean)
     - Detailed route, GDS, full sign-off, views
     - -0.365 / met (sign-off)
     - not recorded
     - met in both modes
     - 0 router violations
     - 9 M2.d, 1 M2.b, 1 M5.b; 1 antenna net
     - 1.392 (sign-off)
   * - ``grt-14``
     - ``d68fb8e`` (clean)
     - Global route: GRT-0232 in the first incremental route
     - 
     - 
     - 
     - congestion too high
     - not run
     - 
   * - ``signoff-7``
     - flow ``4990b58`` on ``signoff-5``'s route
     - Patch, GDS, full sign-off, views
     - -0.134 / met (sign-off)
     - -0.147
     - met in both modes
     - 140 at the first route; 0 router violations
     - 10 M2.d, 1 M2.b, 1 M5.b
     - 1.395 (sign-off)
   * - ``signoff-8``
     - flow ``f499a76`` (clean, in three parts)
     - Repair stage, patch, GDS, full sign-off, views
     - -0.326 / met (sign-off)
     - -3.768
     - met in both modes
     - 132 at the first route; 0 router violations
     - 10 Slt.c.TM1, 2 M4.b, 1 M2.d
     - 1.398 (sign-off)
   * - ``signoff-9``
     - ``c4f187f`` (clean)
     - Repair stage, patch, GDS, full sign-off, views
     - -0.155 / met (sign-off)
     - -0.155
     - met in both modes
     - 141 at the first route; 0 router violations
     - 1 M2.b
     - 1.398 (sign-off)
   * - ``signoff-10``
     - ``660c1db`` (clean)
     - Repair stage, patch, GDS, full sign-off, own checks, views; release run ``release-3``
     - +0.013 / met (sign-off)
     - 0
     - met in both modes
     - 141 at the first route; 0 router violations
     - clean
     - 1.398 (sign-off)
   * - ``signoff-11``
     - ``acd301d`` (clean)
     - Repair stage, patch with the trunk widened, GDS, full sign-off, own checks, views; release run
       ``release-4``
     - +0.013 / met (sign-off)
     - 0
     - met in both modes
     - 141 at the first route; 0 router violations
     - clean
     - 1.398 (sign-off)
   * - ``signoff-12``
     - ``c75f2a3`` (clean)
     - Repair stage, patch, GDS, full sign-off, own checks
     - -0.242 / met (sign-off)
     - -0.405
     - met in both modes
     - 143 at the first route; 0 router violations
     - 3 M2.b, 1 M2.e
     - 1.395 (sign-off)
   * - ``signoff-13``
     - ``9ffa28e`` (clean)
     - Repair stage, patch, GDS, sign-off stopped before DRC finished
     - +0.065 / met (sign-off's parasitics, ``scripts/liberty_slack.tcl``)
     - 0
     - met
     - 0 at the first route; 0 router violations
     - not finished; routing check: 1 Metal2 island under the minimum area
     - not read
   * - ``signoff-14``
     - ``3b4b74c`` (``signoff-13``'s clone, repair stage onward)
     - Repair stage, patch, GDS, full sign-off, own checks, views
     - +0.064 / met (sign-off)
     - 0
     - met in both modes
     - 0 at the first route; 0 router violations
     - clean
     - 1.405 (sign-off)
   * - ``signoff-15``
     - ``3b4b74c`` (clean)
     - Every stage, the same databases as ``signoff-14``; sign-off stopped (out of memory)
     - not read
     - not read
     - not read
     - 0 at the first route; 0 router violations
     - not read
     - not read
   * - ``signoff-16``
     - ``1506a42`` (clean)
     - Every stage, sign-off stopped during DRC
     - +0.046 / met (repair stage's extraction)
     - 0
     - met
     - 0 at the first route; 0 router violations
     - not finished; electrical: two slew violators at ``_59746_``
     - not read
   * - ``signoff-17``
     - ``dfff7db`` (``signoff-16``'s clone, repair stage onward)
     - Repair stage, patch, GDS, full sign-off, own checks, views; release run ``release-6``
     - +0.057 / met (sign-off)
     - 0
     - met in both modes
     - 0 at the first route; 0 router violations
     - clean
     - 1.406 (sign-off)
   * - ``signoff-18``
     - ``0bc533c`` (clean)
     - Every stage, full sign-off, own checks, views in one ``make signoff``; release run ``release-7``
     - +0.070 / met (sign-off)
     - 0
     - met in both modes
     - 0 at the first route; 0 router violations
     - clean
     - 1.406 (sign-off)
   * - ``signoff-19``
     - ``75c49fa`` (clean, two-column rail stacks; not on main)
     - Global route; stopped in the first detailed route
     - -2.352 / +1.574 (end of the global-route stage)
     - -4.08
     - +0.027 / +0.151
     - not read
     - not run
     - not read
   * - ``place-20``
     - ``a4409fc`` (clean)
     - Tree stage (stopped there)
     - -0.331 / +1.186 (tree stage)
     - -1.28
     - +0.050 / +0.066
     - not read
     - not run
     - not read
   * - ``signoff-20``
     - ``66e00b2`` (clean); repair stage again at ``ce14f95``
     - Repair stage, stopped by RSZ-0074 in round 3, and again in round 4
     - -4.377 after the route; -0.087 after round 3
     - -23.85 after the route
     - +0.116 (fast)
     - 0 at the first route; 0 router violations
     - not run
     - not read
   * - ``signoff-21``
     - ``ce14f95`` (clean); repair stage again at ``161e84c``, ``c9dccbd`` and ``e2b3d44``
     - Route stage, the same databases as ``signoff-20``; repair stage stopped by RSZ-0074 in round 4
     - as ``signoff-20``
     - as ``signoff-20``
     - as ``signoff-20``
     - 0 at the first route; 0 router violations
     - not run
     - not read
   * - ``trim-1``
     - ``0a8bf8d`` (``signoff-21``'s repaired block, a probe)
     - A fourth repair round without the resizer
     - -0.217 / +1.621
     - -0.44
     - +0.116 (fast)
     - not read
     - not run
     - not read
   * - ``trim-2``
     - ``812aaba`` (the same block)
     - Trim stage, buffers out and sized up
     - -0.217 / +1.621
     - -0.41
     - +0.116 (fast)
     - not read
     - not run
     - not read
   * - ``trim-3``
     - ``63edecd`` (the same block)
     - Final, then ``record-22``
     - +0.071 / +1.621
     - 0
     - +0.115 (fast)
     - not read
     - not run
     - 1.457
   * - ``signoff-22``
     - ``13fc9c6``; stages 1 to 8 from ``signoff-21``, stamps matched
     - Views (``make signoff``); release run ``release-8``
     - +0.081 / +1.621
     - 0
     - +0.116 (fast)
     - 0 router violations
     - clean
     - 1.457
   * - ``signoff-23``
     - ``a04337d`` to the trim stage, ``7d95bf6`` from the patch stage, ``b0142b6`` for ``make signoff``;
       one empty build folder
     - Views (``make signoff``); release run ``release-9``
     - +0.048 / +1.711
     - 0
     - +0.108 (fast)
     - 61 router violations after the route, 0 after the trim stage
     - clean
     - 1.421
   * - ``signoff-24``
     - ``edb4974`` for synthesis, ``d893080`` from the floorplan; one empty build folder
     - Route stage, stopped at its 14th iteration
     - -9.041 / +1.401 at global route
     - -110.24 at global route
     - not run
     - 795 on the first global route, 1,320 gcells on the last
     - 928 router violations, stopped
     - not read
   * - ``base-24``
     - ``edb4974``
     - Global route (trial)
     - -11.917 / +1.711
     - -53.61
     - not judged
     - 0 on the first route, 236 gcells on the last
     - not run
     - not read
   * - ``diode-2``
     - ``d893080`` with the tie cells in the diodes' place; ``THREADS`` 3
     - Global route (trial)
     - -14.337 / +1.732
     - -30.17
     - not judged
     - 15 on the first route, 459 gcells on the last
     - not run
     - not read
   * - ``diode-3``, ``signoff-25``
     - ``ce691df`` (the trial ran on its files before the commit); one empty build folder
     - Repair stage, stopped by the end of the session
     - -1.515 / +1.719 extracted after the route
     - -32.12
     - +0.124 (fast)
     - 1 on the first route, 3 gcells on the last
     - 0 router violations after the route
     - not read
   * - ``diode-4``
     - ``ce691df`` with ``MACRO_CHANNEL`` 75.12
     - Global route (trial)
     - -3.985 / not read
     - -81.31
     - not judged
     - 0 on the first route, 1 gcell on the last
     - not run
     - not read
   * - ``signoff-26``
     - ``2621ad8`` to the repair stage, ``ab9d42b`` from the trim stage (``make signoff``); one empty build
       folder
     - Views (``make signoff``); sign-off's ``slack`` check fails
     - -0.684 / +1.721 extracted after the trim stage
     - -4.31
     - +0.123 (fast)
     - 1 on the first route, 3 gcells on the last
     - 0 router violations after the route and after the trim stage; clean with the kit's extra rules
     - not read
   * - ``antenna-26``
     - ``318ae9c``'s GDS check on ``signoff-26``'s ``7_route.odb``, streamed without fill
     - GDS antenna check (trial)
     -
     -
     -
     -
     - passes; one gate at 201.4 stands
     -

Records
-------

* ``synthesis_lanes.rst``: the first synthesis and the lane count.
* ``place_1.rst``: the first placement, limited by the CORDIC stages and the coefficient update.
* ``place_2.rst``: placement after the RTL timing fixes, within the placement goal on both clocks.
* ``cts_1.rst``: the first clock tree, within the insertion limits but over the skew limit on the sample clock.
* ``grt_1.rst``: the first global routes, which overflow at the macro channels' mouths.
* ``grt_2.rst``: global routes after the floorplan change, runs ``grt-2`` to ``grt-4``.
* ``signoff_0.rst``: the first full sign-off run of a routed block, with every failing class.
* ``signoff_1.rst``: the full sign-off run of the committed flow's routed block, with every failing class.
* ``grt_10.rst``: the nets across the TM quad's inner row, and the slot and gap that let them pass, runs
  ``grt-5`` to ``grt-10``.
* ``rc_1.rst``: the flow's wire estimate against extraction of the ``signoff-1`` block, and the layer RC
  fitted to it (run ``rc-1``).
* ``eco_1.rst``: the repair stage on the routed ``signoff-1`` block, whose detailed route did not finish
  (run ``eco-1``).
* ``bist_power_1.rst``: memory BIST power against the write pass (run ``bist-power-1``).
* ``signoff_2.rst``: the flow with pin buffers, the read logic placed by design, fitted RC, the balanced
  sample tree, shift hold repair and extraction in the route stage (run ``signoff-2``).
* ``signoff_3.rst``: narrow rail stacks and Metal5 tie bars, Kogge-Stone adders, leaf buffers for
  inner-net clock sinks, the router's minimum-area vias and the west edge pair (runs ``signoff-3`` to
  ``signoff-5``).
* ``signoff_6.rst``: the minimum-area patch stage, buffers for the read paths at global route, the clock
  tree's sink buffers and SRAM clock nets, and the run of record (runs ``patch-1``, ``grt-12`` to
  ``grt-14``, ``signoff-6``, ``signoff-7``, ``record-5``, ``release-2``).
* ``grid_11.rst``: supply grid trials on the placed block (runs ``grid-11``, ``grid-12``).
* ``eco_2.rst``: the repair stage on the routed block, made to finish (runs ``eco-2``, ``eco-3``).
* ``signoff_8.rst``: the clean build with the new grid and the repair stage (runs ``signoff-8``, ``eco-4``,
  ``record-6``).
* ``grid_13.rst``: supply grid trials within the TopMetal1 slit limit (run ``grid-13``).
* ``signoff_9.rst``: the clean build with the grid inside the slit limit (runs ``signoff-9``, ``eco-6``,
  ``eco-7``, ``record-7``).
* ``signoff_10.rst``: the clean build with the repair stage's gate moves, resizes and notch fills, and the
  release run (runs ``notch-1``, ``eco-8``, ``eco-9``, ``record-8``, ``signoff-10``, ``release-3``).
* ``trunk_1.rst``: the trunk's pin-access pieces widened after the patch stage (runs ``tw-1``,
  ``tw-2``).
* ``cts_2.rst``: where the routed sample-clock skew comes from, and channel clock trees tried against it
  (runs ``arrivals-10``, ``ch1`` to ``ch7``, ``ch4p``, ``ch6p``, ``ch7b``, ``off-1``).
* ``signoff_11.rst``: the clean build of the flow with the trunk widened (runs ``signoff-11``,
  ``record-11``, ``release-4``).
* ``cts_3.rst``: the tree builder's dummy loads and the SRAM clock choice, tried again (runs ``sk1`` to
  ``sk3``, ``signoff-12``, ``pb-1``, ``pb-2``, ``off-2``).
* ``liberty_1.rst``: the repair stage's slack against sign-off's, traced to the standard-cell Liberty that
  sign-off read (runs ``lib-1``, ``lib-2``).
* ``signoff_13.rst``: release 1.2, with map reads registered at the macro pins, the tree fix in the flow and
  sign-off on the kit's Liberty (runs ``fn-2``, ``t1`` to ``t5``, ``tw-3``, ``ma-1``, ``clean-8`` to
  ``clean-10``, ``signoff-13`` to ``signoff-15``, ``record-14``, ``arrivals-14``, ``release-5``).
* ``signoff_16.rst``: release 1.2 rebuilt, with the detour step at global route, the repair stage's slew
  buffers and SRAM clock step, and the grid trials against the Metal1 current (runs ``grt-det-1`` to
  ``grt-det-5``, ``route-det-5``, ``skew-wi-1``, ``grid-14`` to ``grid-24``, ``signoff-16``,
  ``arrivals-16``, ``signoff-17``, ``release-6``, ``record-17``).
* ``signoff_18.rst``: release 1.2 on the new grid, six fill pairs and four-column rail stacks, in one clean
  ``make signoff`` (runs ``signoff-18``, ``skew-18r``, ``skew-18``, ``pg-18``, ``own-18``, ``views-18``, ``signoff-19``, ``release-7``, ``record-18``).
* ``signoff_21.rst``: the write-phase step in write clocks and the write trunk on the trunk rule, and the
  repair stage against RSZ-0074; no build reached sign-off (runs ``place-20``, ``signoff-20``,
  ``signoff-21``, ``grt-probe``, ``trunk-21``, ``ci-21``, ``ci-21b``; the bench's ``sweep-1`` is in the
  verification document).
* ``signoff_22.rst``: the trim stage, which takes the new RTL's last setup misses and the sample skew
  within their limits, and the build through sign-off (runs ``trim-1`` to ``trim-3``, ``record-22``,
  ``record-23``, ``signoff-22``, ``release-8``, ``mapread-22``, ``ci-23``, ``ci-24``, ``synth-conv-1``, ``rails-1``, ``free-22``).
* ``signoff_23.rst``: the five-bit step conversion, the slot strap of the power grid and the trunk
  widening across a notch, in one clean build through ``make signoff`` (runs ``util-25``, ``bench-25``,
  ``wlow-25``, ``coverage-25``, ``mutants-25``, ``grid-25`` to ``grid-30``, ``signoff-23``, ``record-24``,
  ``release-9``, ``mapread-23``, ``ci-25``).
* ``diodes_1.rst``: antenna diodes and tie cells at the SRAM pins, the GDS antenna check, and the channel
  room they needed (runs ``signoff-24``, ``base-24``, ``diode-2`` to ``diode-4``, ``signoff-25``,
  ``antenna-25``, ``ci-28``).
* ``signoff_26.rst``: the SRAM pin diodes through ``make signoff``; the GDS antenna check passes on
  ``final.gds`` and setup misses in the CORDIC (runs ``signoff-26``, ``antenna-26``, ``pend-26``, ``ci-30``,
  ``ci-31``).

Runs that only read the sources: ``bench-3`` (``signoff run --only design,bench`` at ``e4e032a``,
13 of 13 items), ``cov-1`` (``--only coverage`` on the nine runs of ``2db9ab0``: 97.9% of lines, 96.4% of
branches), ``mut-2`` (``--only mutants`` on the same runs: 23 of 30 and 15 of 20 caught), and on the twelve
runs of ``eb1da8a``: ``bench-4`` (``--only design,bench``, 14 and 17 items), ``cov-2`` (97.9% of lines,
96.4% of branches) and ``mut-3`` (26 of 30 and 16 of 20 caught). ``grid-est`` is
an estimate of the grid by ``analyze_power_grid`` on the ``grt-2`` database before the tap bars, with the
typical Liberty and default activity (98.5 mW): Metal1 rails at up to 3.1 times their derated current
beside the taps, static drop 0.79% (VDD) and 0.88% (VSS).

Two short runs followed ``signoff-1`` on its layout: ``cross-1`` (``signoff run --only crossings`` with the
port-reset crossings listed, PASS) and ``record-1`` (``signoff run --record --only
design,bench,size,placement,routing,power,slack,exceptions``, which wrote ``runs/signoff.csv``).

Runs on the testbench's build time: ``bench-0`` (``--only bench`` before each run task had a process of its
own, 1,227 s), ``bench-1`` (after, 310 s, the same items and figures), ``coverage-0`` and ``coverage-1``
(1,492 s and 615 s, 97.882% of lines and 96.379% of branches in both), ``mutants-0`` and ``mutants-1``
(2,313 s and 1,313 s, the same 8 survivors), and ``ci-1``, ``.ci/run`` on a clean clone of ``f29ad1c`` with
an empty home folder (7 passed, 0 failed, 16 min 10 s).

Grid runs on placed cells without routing: ``grid-2`` on the placed cells of ``signoff-1`` (in the plan's
power-grid section), and ``grid-3`` to ``grid-10`` on the placement of ``signoff-2`` with per-instance power
from OpenSTA at the typical corner (132.85 mW, no clock tree), judged with the functions of
``scripts/check_power_grid.py``. None of them meets the electromigration limit: the Metal1 rails beside
the first tapped pair, in the dense west band, stay at 315% to 467% of the derated limit in every one.
On that placement the committed grid reads 382.0% / 367.0% (VDD / VSS), IR drop 0.95% / 1.02%.

``record-2`` is ``signoff run --record --only design,bench,size,placement,routing,power,slack,exceptions``
on the layout of ``signoff-2``, which rewrote ``runs/signoff.csv`` (15 figures; hold slack +0.075 ns, cell
area 1,402,830 um2). The record check of ``signoff-2`` then missed ``timed_endpoints``, which only the
``constrained`` check writes, so ``record-3`` repeated the run with ``constrained`` added (16 figures).

``ci-4`` is ``.ci/run`` on a clean clone of ``11f4d42`` with an empty home folder, beside a detailed route
and a sign-off run: 7 passed, 0 failed, 10 min 42 s. ``record-4`` is ``signoff run --record --only
design,bench,size,placement,routing,power,slack,exceptions,constrained`` on the build of ``signoff-5``,
which rewrote ``runs/signoff.csv`` (16 figures); the command writes that file. ``release-1`` is ``signoff
run --release`` on the same build: SIGNOFF FAIL, 26 passed, failed routing, drc, slack and electrical
(record "Grid, adders, clock leaves and router vias", section Release run).

``ci-5`` is ``.ci/run`` on a clean clone of ``77fdb8c`` with an empty home folder, on an otherwise idle
machine: 7 passed, 0 failed, 6 min 14 s.

``ci-6`` is ``.ci/run`` on a clean clone of ``4d19dbe`` with an empty home folder, beside a sign-off run
and the own checks of another build: 7 passed, 0 failed, 11 min 56 s.

``ci-7`` is ``.ci/run`` on a clean clone of ``f499a76`` with an empty home folder, beside a repair stage
and a sign-off run of another build: 8 passed, 0 failed, 9 min 38 s.

Runs of this series: ``grid-11`` and ``grid-12`` (record "Supply grid trials on the placed block"),
``eco-2``, ``eco-3`` (record "Repair on the routed block, made to finish"), ``signoff-8`` with ``eco-4``
and ``record-6`` (record "Clean build with the new supply grid and the repair stage"). ``record-6``
rewrote ``runs/signoff.csv`` from the build of ``signoff-8``.

``ci-8`` is ``.ci/run`` on a clean clone of ``e957925`` with an empty home folder, on an otherwise idle
machine: 8 passed, 0 failed, 6 min 45 s.

Runs of this series: ``grid-13`` (record "Supply grid trials within the TopMetal1 slit limit"),
``signoff-9`` with ``eco-6``, ``eco-7`` and ``record-7`` (record "Clean build with the grid inside the slit limit").
``record-7`` rewrote ``runs/signoff.csv`` from the build of ``signoff-9``.

``ci-9`` is ``.ci/run`` on a clean clone of ``a0a463c`` with an empty home folder, beside a repair stage
of another build (run ``eco-7``): 8 passed, 0 failed, 8 min 9 s.

Runs of this series: ``notch-1`` (the repair stage's notch search, run by hand on the final DEF of
``signoff-9``), ``eco-8`` and ``eco-9`` (the repair stage of commits ``326a5ac`` and ``660c1db`` on copies of
``signoff-9``'s route stage, then ``signoff run --only slack,electrical,routing`` and, for ``eco-8``,
``--only drc``), ``record-8`` (which rewrote ``runs/signoff.csv`` from the build of ``eco-9``),
``signoff-10`` and ``release-3`` (record "Clean build with the repair stage's gate moves, resizes and notch
fills").

``ci-10`` is ``.ci/run`` on a clean clone of ``2e36720`` with an empty home folder, on an otherwise idle
machine: 8 passed, 0 failed, 7 min 36 s.

Runs of this series, on copies of ``signoff-10``'s placement (record "Channel clock trees for the routed
skew"): ``arrivals-10`` (``make report-clock-arrivals`` on ``signoff-10``), ``ch1`` to ``ch7`` (the tree
stage onward with channel trees; ``ch1`` to ``ch6`` from the code before commit ``6c629f7``, ``ch7`` and
``ch7b`` from it with the switches on), ``ch4p`` and ``ch6p`` (the global-route stage of ``ch4`` and ``ch6``
to its first route, with the worst paths written), and ``off-1`` (commit ``6c629f7`` with the switches
off, tree and global-route stages, the same databases as ``signoff-10``).

``ci-11`` is ``.ci/run`` on a clean clone of ``5dfbe7c`` with an empty home folder, beside the
global-route stage of run ``ch7``: 8 passed, 0 failed, 7 min 27 s.

Runs of this series, on a copy of ``signoff-10``'s build folder (record "Trunk pin-access pieces widened
after the patch stage"): ``tw-1`` (the patch and final stages of ``eb24458`` with the widening as DEF
RECTs, which the trunk check does not see; stopped) and ``tw-2`` (the same stages with paths, then a full
``signoff run`` on that build: SIGNOFF PASS, 29 passed, DRC clean in 2,937 s; every own check but the
clock tree's passes).

``ci-12`` is ``.ci/run`` on a clean clone of ``9b97b6c`` with an empty home folder, on an otherwise idle
machine: 8 passed, 0 failed, 6 min 47 s.

Runs of this series: ``signoff-11`` (a clean clone of ``acd301d``), ``record-11`` (``signoff run --only
slack --record`` on its build, which renewed the setup and hold figures of ``runs/signoff.csv``) and
``release-4`` (``signoff run --release`` on its build), record "Clean build of the committed flow with the
trunk widened"; ``sk1`` to ``sk3`` (tree and global-route stages on copies of ``signoff-10``'s placement),
``signoff-12`` (a clean clone of ``c75f2a3``), ``pb-1`` (repair, patch and final stages with
``ECO_PIN_SIZING`` = 1 on a copy of ``signoff-12``'s stages 1 to 7, then ``signoff run --only slack``),
``pb-2`` (the same with the sizing ahead of the round's repairs, as committed after it) and
``off-2`` (the tree and repair stages of the committed flow with the switches off, on copies of
``signoff-11``'s stages), record "The tree builder's dummy loads and the SRAM clock choice, tried again".

``ci-13`` is ``.ci/run`` on a clean clone of ``ee1265a`` with an empty home folder, on an otherwise idle
machine: 8 passed, 0 failed, 7 min 43 s.

``ci-14`` is ``.ci/run`` on a clean clone of ``8a330c3`` with an empty home folder, on an otherwise idle
machine: 8 passed, 0 failed, 6 min 29 s.

``ci-15`` is ``.ci/run`` on a clean clone of ``9ffa28e`` with an empty home folder, beside the placement
and tree stages of ``signoff-13``: 11 passed, 0 failed, 8 min 57 s.

Runs of this series (record "Release 1.2: map reads at the macro pins, the tree fix in the flow, sign-off
on the kit's Liberty"): ``lib-1`` and ``lib-2`` (record "The repair stage's slack against sign-off's: the
standard-cell Liberty"), ``fn-2`` (``signoff run --only design,bench,coverage,mutants`` on the RTL of
``cc82ffe``), ``t1`` to ``t5`` (tree, global-route, route and placement trials of the flow without
switches), ``tw-3`` (trunk widening on ``signoff-12``'s patch database), ``ma-1`` (patch stage on a copy of
``signoff-12``'s ``8_eco.odb``), ``clean-8`` to ``clean-10`` (clean builds of ``305e9b4``, ``4bf9761`` and
``a8c2083``, stopped), ``signoff-13`` (a clean clone of ``9ffa28e``), ``signoff-14`` (the same clone moved
to ``3b4b74c``), ``signoff-15`` (a clean clone of ``3b4b74c``), ``record-14`` (``signoff run --only
design,bench,size,placement,routing,power,slack,exceptions,constrained --record`` on ``signoff-14``'s
build, which renewed ``runs/signoff.csv``), ``arrivals-14`` (``make report-clock-arrivals`` on
``signoff-14``), ``release-5`` (``signoff run --release`` on ``signoff-14``'s build). A release run on ``signoff-15``'s
build and a CI run started beside the two sign-off runs ran the machine out of memory and were stopped
with them; they are not counted.

``ci-16`` is ``.ci/run`` on a clean clone of ``142417b`` with an empty home folder, beside the release run
``release-5``: 11 passed, 0 failed, 13 min 27 s.

Runs of this series (record "Release 1.2 rebuilt: the detour step at global route, and one clean make
signoff"): ``grt-det-1`` to ``grt-det-5`` (the global-route stage alone on a copy of ``signoff-14``'s
``5_shift.odb``, with forms of the detour step), ``route-det-5`` (the route stage on ``grt-det-5``'s
database, ``ROUTE_THREADS`` 8), ``skew-wi-1`` (``make check-clock-tree`` with ``WHAT_IF_CELLS`` on
``route-det-5``'s block), ``grid-14`` to ``grid-24`` (``scripts/grid_trial.tcl`` on ``signoff-14``'s
``final.odb`` with ``release-5``'s instance powers, judged by ``scripts/check_power_grid.py``),
``signoff-16`` (a clean clone of ``1506a42``), ``arrivals-16`` (``make report-clock-arrivals`` on
``signoff-16``'s final block with the repair stage's slow extraction), ``signoff-17`` (the same clone moved
to ``dfff7db``), ``release-6`` (``signoff run --release`` on ``signoff-17``'s build, from a clone beside the
specification's lock), ``record-17`` (``signoff run --only
design,bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same build, which
renewed ``runs/signoff.csv``).

``ci-17`` is ``.ci/run`` on a clean clone of ``dfff7db`` with an empty home folder, beside the repair stage
of ``signoff-17``: 11 passed, 0 failed, 8 min 4 s.

Runs of this series (record "Release 1.2 on the new grid: one clean make signoff"): ``signoff-18`` (a clean
clone of ``0bc533c``, one ``make signoff``), ``skew-18r`` (``make check-clock-tree`` on its ``7_route.odb``
with the first repair round's slow parasitics), ``release-7`` (``signoff run --release`` on its build, from a
clone beside the specification's lock), ``record-18`` (``signoff run --only
design,bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same build, which
renewed ``runs/signoff.csv``), ``skew-18`` and ``pg-18`` (the clock-tree and power-grid checks on its
``final.odb`` with ``release-7``'s folder), ``own-18`` (the scan, BIST, stuck-BIST, X-state and clock-trunk
checks on the same build, in a folder of their own), ``views-18`` (``make views`` on the same build against
``release-7``'s figures), ``signoff-19`` (a clean clone of ``75c49fa``, stopped in its first detailed route).

``ci-18`` is ``.ci/run`` on a clean clone of ``0bc533c`` with an empty home folder, beside the own checks and
views of ``signoff-18``: 11 passed, 0 failed, 11 min 43 s. Its placed database is ``signoff-18``'s (md5 of
``4_place.odb``), so its floorplan and SRAM-pin checks (``make check-floorplan``, ``make check-sram-pins``)
passed on the build of record.

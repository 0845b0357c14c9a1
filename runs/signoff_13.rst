Release 1.2: map reads at the macro pins, the tree fix in the flow, sign-off on the kit's Liberty
================================================================================================

Release 1.1 (``signoff-11``) passed sign-off with the sample clock's skew open (0.686 ns against 0.6 ns).
The tree fix of ``signoff-12`` met the skew but failed three TM reads, laid two widened trunk pieces too
close to other wires and left a Metal4 spacing marker. This record gives the trials that led to the flow of
release 1.2, the clean builds that failed on the way, and the clean build of record ``signoff-13`` with its
record and release runs. Every run used ``THREADS`` 4 and ``ROUTE_THREADS`` 12.

Changes
-------

* RTL, commit ``cc82ffe``: each TM and RM macro's word is registered beside its pins, and the bank mux
  takes the next cycle; the harmonic identifier forms its two phase sums ahead of the fetch slot in 16-bit
  halves. The implementation plan's section "Map read budget" derives the two-cycle read. Run ``fn-2``
  (``signoff run --only design,bench,coverage,mutants`` on the new RTL): throughput 100%, latency 23
  cycles, residual 0.391%, and the same seven surviving mutants as ``signoff-11``.
* Sign-off configuration, commit ``e23a5c9``: the kit's standard-cell Liberty in place for the three
  corners and the kit's views of the 256x48 SRAM (record "The repair stage's slack against sign-off's: the
  standard-cell Liberty", runs ``lib-1`` and ``lib-2``).
* Flow, commit ``72b18c8``: the tree builder's dummy loads never count as tree loads and an SRAM hangs
  beside its leaf buffer where no parent has room (was ``CLOCK_REAL_LOADS`` = 1); the other trial switches
  leave the scripts; the repair stage removes buffers that drive nothing; the incremental global route
  writes its congestion report to a named file.
* Patch stage, commit ``8085fad``: the trunk widening checks each piece against every other shape at the
  wide rule's spacing, shifts it or stops; the minimum-area patches keep clear of the macros'
  obstructions; the stage checks antennas and stops on a violation.
* Views and clock-tree check, commit ``81453f2``: the view read-back compares its slack with the sign-off
  run's within 20 ps; the tree check prints each domain's spread without derates beside the measure.
* Global route, commit ``305e9b4``: the pre-route repair's buffers are legalized before the first route.
* Placement, commits ``4bf9761`` and ``a8c2083``: the bank mux and BIST compare are held in their channel
  behind the merged pin registers.

Trials
------

On copies of the stages named, with the flow of the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``t1``, ``t2``
     - Tree stage of the old script with ``CLOCK_REAL_LOADS`` = 1 and of the new script without a switch,
       on one placement
     - The same ``5_cts.odb`` (md5 ``185f6388...``)
   * - ``t3``
     - Global-route stage of the new RTL, no legalization before the first route
     - Stopped with GRT-0232 in the repair after the first incremental route
   * - ``t4``
     - The same with legalization first, then the route stage
     - First route 29 gcells of overflow (45 without); routed setup -0.483 ns, hold +0.104 ns. The
       detailed route ended its first pass with 124 violations after 20 iterations, clustered on Metal4 in
       the south channel: the channels held 192 and 391 cells instead of 596 and 660
   * - ``t5``
     - Placement with the channel pattern matching the escaped names
     - 597 and 660 cells held; ``4_place.odb`` md5 ``9bde2a96...``
   * - ``tw-3``
     - Trunk widening of ``8085fad`` on ``signoff-12``'s patch database
     - Six pieces laid, four centred and two shifted by 0.06 um; no Metal2 spacing fault left
   * - ``ma-1``
     - Patch stage of ``8085fad`` on a copy of ``signoff-12``'s ``8_eco.odb``
     - The Metal4 patch on ``net32041`` at 0.355 um from ``u_rm_a_even``'s obstruction (0.155 um before),
       59,646 patches, 3 islands left

The Metal4 marker of ``signoff-12`` at (1564.80, 130.20) um was a minimum-area patch of the patch stage
on ``net32041``. The patch script read the macros' LEF without their obstructions, so it saw no shape
there. The router's own check after the repair stage ran before the patch stage, so it never saw the
patch.

Failed clean builds
-------------------

* ``clean-8``, a clean clone of ``305e9b4``: the first global route read -9.65 ns on
  ``u_mbist_sample.miss[8]``, and the detailed route did not converge. Synthesis merges the new pin
  registers with the BIST's output registers under the names ``tm_dout_q`` and ``rm_dout_q``, so the
  placement stage no longer held the BIST compare and the bank mux in the channels (192 and 391 cells).
  Stopped.
* ``clean-9``, a clean clone of ``4bf9761``: the same count of held cells, since the database keeps the
  netlist's escaped brackets and the new pattern matched none. Stopped at placement.
* ``clean-10``, a clean clone of ``a8c2083``: 597 and 660 cells held, first route without overflow,
  routed setup -0.390 ns (13 endpoints) and hold +0.058 ns at the end of the global-route stage. It was in
  detailed route when the machine was shut down.

First clean build: ``signoff-13``
---------------------------------

A clean clone of commit ``9ffa28e``, an empty build folder and one ``make signoff`` (started 12:02). Its
stages up to global route gave the same files as ``clean-10`` (``4_place.odb`` md5 ``9bde2a96...``,
``5_cts.odb`` ``0c3c562c...``, ``6_grt.odb`` ``467fd028...``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow corner, ``clk_sample``)
   * - Placement
     - 597 and 660 cells held in the north and south channels; utilization 53.39% at the start
   * - Global route
     - No overflow at the first route; setup -0.390 ns on 13 endpoints, hold +0.058 ns after repair
   * - Detailed route
     - 30,912, 419, 345, 8 and 0 violations in five iterations
   * - Repair stage
     - Round 1 read -0.129 ns on 7 endpoints (``cordic_z[5][8]``, ``u_multiplier.a[0]``), round 2 +0.059 ns,
       round 3 +0.059 ns; hold +0.073 ns at the fast corner; 31 buffers that drive nothing removed (the
       scan restitch's ``place*`` buffers)
   * - Patch stage
     - 56,893 patches, 2 Metal2 islands left ("no position keeps 0.21 um spacing"); 3 trunk pieces widened;
       no antenna violation

Sign-off failed two checks, and the run was stopped once they had been read (DRC had not finished)::

    FAIL  electrical   9 of 19 items passed, 302 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _59746_/Y 382.1 fF (at most 300)
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _59747_/B 4.91 ns (at most 2.507), _59746_/Y 4.892 ns (at most 2.507)
    FAIL  routing      5 of 6 items passed, 610 s
            fail rules/Min_Area/Metal2: 1 in .../signoff/routing/violations.txt: net33127 at 1547.910 1090.740 um

Every other check that finished passed, slack among them (worst setup +0.065 ns on ``cordic_y[5][8]`` by
``scripts/liberty_slack.tcl`` on the same database and parasitics).

* ``_59746_`` is the first level of a TM bank mux (``sg13g2_a22oi_1``, the kit's only size), whose output
  net to ``_59747_`` at ``tm_read[4]`` ran 1,577 um for 370 um between the cells. The repair stage
  reported it in every round ("no larger size holds 0.380") and changed nothing. Commit ``3b4b74c``: such
  a driver gets a ``sg13g2_buf_4`` beside it, which takes the net.
* ``net33127``'s island is a Via1 and Via2 stack (0.21 x 0.29 um). The neighbour's corner stands
  0.185 um across and 0.130 um down from the patch straight up, 0.226 um away, and the kit's deck
  measures Metal2 spacing Euclidean; ``min_area.py`` rejected every patch through a square probe. Commit
  ``6095658``: a shape off a corner conflicts only within the Euclidean spacing; ``make test-min-area``
  gains an island that must be patched (0.226 um) and one that must be left (0.198 um), and the old script
  fails it.

Build of record: ``signoff-14``
-------------------------------

``signoff-14`` is the clone of ``signoff-13`` moved to commit ``3b4b74c`` and taken through ``make signoff``
again: the stamps found ``eco.tcl`` and ``min_area.py`` changed, so the repair stage and every stage after
it ran again, and the stages up to the route kept their files.

``signoff-15`` is a new clean clone of ``3b4b74c``, an empty build folder and one ``make signoff``, run
beside it at a lower priority. Every database it wrote is the same file as ``signoff-14``'s (md5 of
``2_floorplan.odb`` to ``final.odb``; ``final.odb`` ``e037efe0...``, ``final.v`` ``00bd45d3...``); the GDS
files differ in their time stamps. Its sign-off step did not finish: with it, two release runs and a CI
run side by side the machine ran out of memory (the kernel killed a 5.3 GB process), and the runs stopped
after ``grid`` and ``equiv``. It was not run again.

Repair stage: 31 unloaded buffers removed, 7 SRAM inputs buffered, ``_59746_`` buffered for capacitance
("no larger size holds 0.380; buffered with sg13g2_buf_4"); round 1 -0.129 ns on 7 endpoints, rounds 2
and 3 +0.058 ns, hold +0.073 ns at the fast corner; 2 islands left after round 1 and none after rounds 2
and 3 (19 and 2 with the old patch script). Patch stage: 56,902 patches, no island left, no antenna
violation, 3 trunk pieces widened (``clk_s`` at 14.40, 810.81; ``clk_sample_trunk_2`` at 1104.72, 803.04
and 1105.44, 801.78 um).

The repair stage's last extracted setup, +0.058 ns, is within 6 ps of sign-off's +0.063866 ns, and its
fast-corner hold, +0.073 ns, equals sign-off's +0.072643 ns to the rounding: the flow now steers by the
figure that sign-off reads.

Sign-off of ``signoff-14`` (the sign-off step of ``make signoff``)::

    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        48 of 48 items passed, 362 s
    PASS  routing      6 of 6 items passed, 548 s
    PASS  lvs          12 of 12 items passed, 950 s
    PASS  drc          3 of 3 items passed, 2914 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 196, recorded as 180 (within 0.02)
            fail power_mw: 124.95, recorded as 121.48 (within 2.43)
    SIGNOFF FAIL kamacite_ssw (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but ``record`` passed. The figures had moved with the new RTL, so run ``record-14``
(``signoff run signoff/kamacite_ssw.toml --only
design,bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same build)
renewed ``runs/signoff.csv`` (16 figures: setup +0.063866 ns, hold +0.072643 ns, 58,337 cells, cell area
1,405,271 um2, power 124.95 mW, 44,175 timed and 196 excepted endpoints).

Sign-off figures: setup +0.064 ns (``func``, slow corner, ``cordic_y[5][8]``), hold +0.073 ns (``func``,
fast corner), shift setup +1.323 ns and hold +0.088 ns; coverage 97.90% of lines and 96.39% of branches;
mutants 26 of 30 and control mutants 16 of 20 caught; bench latency 23 cycles, throughput 100%, residual
0.391%; IR drop 0.287%; clock slew 72.3 ps at most; DRC 0 and router violations 0.

Own checks
----------

From the ``make signoff`` of ``signoff-14``::

    check_floorplan: passed
    check_sram_pins: 12 macros, 2004 pins, 260 sources, 0 failures
    SCAN PASS 9 chains of 1179 1179 1179 1179 1179 1179 1179 1174 276 flops, 4972 shifts (430 s)
    BIST PASS both domains done after 28235 and 2575 cycles, no fail flag (584 s)
    check-bist-stuck: PASS, the BIST flags the stuck bit
    XSTATE PASS no output unknown in 1245 checks through reset, release and each reset alone (1 s)
    check_clock_tree: FAIL clk_sample, 9445 sinks, insertion 2.037 to 2.763 ns (limit 3.0), skew 0.726 ns (limit 0.6)
    check_clock_tree: ok   clk_write, 284 sinks, insertion 1.702 to 1.931 ns (limit 2.7), skew 0.229 ns (limit 0.6)
    check_clock_tree: info clk_sample without derates, insertion 2.144 to 2.631 ns, spread 0.487 ns
    check_clock_tree: info clk_write without derates, insertion 1.792 to 1.839 ns, spread 0.047 ns
    check_power_grid: VDD: 495007 rows judged, 9 over the limit
    check_power_grid: VSS: 486941 rows judged, 10 over the limit
    check_power_grid: FAIL
    clock_trunk_current: PASS
    views: every view in build/kamacite_ssw/views reads back
    signoff: verdict FAIL, own checks failed, views built

The verdict there is the sign-off step's, before ``record-14``. The views' read-back of the netlist with
each corner's SPEF and the exported SDC agrees with the sign-off run within 5.9 ps in every mode and
corner (``func`` slow: setup 0.0639 and hold 0.3069 ns on both sides; the largest gap is ``shift`` typical
setup, 2.9480 against 2.9421 ns). The one-instance wrapper reads -1.205 ns of hold at the slow corner,
-0.784 ns at the typical and -0.561 ns at the fast one, which the integration notes' section "Input hold
requirement" explains.

Two own checks fail:

* The sample clock's skew, 0.726 ns against 0.6 ns (0.573 ns in ``signoff-12``, whose reads were single
  cycle). Run ``arrivals-14`` (``make report-clock-arrivals`` on the final database with sign-off's slow
  SPEF) puts the 45 latest sinks, after 7.30 ns against a median of 7.087 ns without derates, in the
  north channel between facing macro rows: the TM pin and read registers
  (``clknet_leaf_164_clk_sample_branch_2`` at 1262.4, 1421.28 um: input 7.153 ns, sinks to 7.389 ns) and
  five more leaves there; two leaves of the south channel follow (7.29 ns). Their leaf buffers are reached
  round the macros' ends, about 0.06 ns after the median sink, and then drive the channel's wire for 0.19
  to 0.23 ns. The earliest sinks are the measurement SRAMs' clock pins (6.992 ns).
* Metal1 electromigration at 1.25 times peak power: VDD rails at 118.1% of the derated limit at 786.18,
  151.20 um (9 segments), VSS at 125.1% at 632.70, 147.42 um (10 segments), both in the south channel;
  every other layer and via within 23%. ``signoff-10`` read 87.6% at most. Sign-off's power rose from
  121.48 mW to 124.95 mW with the new RTL, and the channel holds the RM pin registers; whether they cause
  the excess was not traced.

Both stand as open rows of ``signoff/pending``.

Map reads, the phase sums and the worst path
--------------------------------------------

``scripts/map_read_slack.tcl`` on the final database with sign-off's slow SPEF (``signoff-13`` read the
first, third and fourth lines within 1 ps, and the second at +0.327 ns through the unbuffered
``_59746_``)::

    map_read_slack: TM macro to pin register      +1.050 ns  u_tm_a_odd.u_macro/A_DOUT[2] to tm_dout_q[50]
    map_read_slack: TM bank mux to read register  +3.066 ns  rm_select[1] to tm_read[30]
    map_read_slack: RM macro to pin register      +1.228 ns  u_rm_b_even.u_macro/A_DOUT[26] to rm_dout_q[90]
    map_read_slack: RM bank mux to read register  +2.901 ns  rm_select[0] to rm_read[19]

Every map read keeps more than 1 ns against the +0.15 ns target. The implementation plan's section "Map
read budget" sets these beside its budget (+1.208 and +4.368 ns); the first stage loses 0.16 ns to the
macro's clock arriving 0.245 ns after the pin register's, net of the reconvergence credit.

The path of ``signoff-11``'s flow of record, ``base_phase[1]`` to ``harm_phase[31]`` (+0.013 ns under the
older Liberty, -0.201 ns under the kit's), is gone: the sums are registered ahead in halves. On
``signoff-14`` the worst paths into ``harm_phase``, ``base_phase`` and the two sum registers start at
``cmd_mem_index[5]`` (a register load) and read +0.667, +0.722, +0.667 and +0.639 ns. The worst setup of
the block is now ``cordic_y[5][8]`` in ``burst_demod`` (+0.065 ns), then ``cordic_z[5][8]`` and
``u_multiplier.high[24]`` (+0.069 and +0.076 ns).

Release run
-----------

Run ``release-5`` (``signoff run signoff/kamacite_ssw.toml --release`` on ``signoff-14``'s build, with the
``signoff/pending`` and ``runs/signoff.csv`` of the commit that records this run copied into the clone,
neither of which a flow stage reads), run alone beside CI run ``ci-16``::

    PASS  drc          3 of 3 items passed, 1313 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.2 is signed off by the sign-off command on ``signoff-14``'s build. The project's own checks of
the skew and of the grid's electromigration stay open.

Not run
-------

No fix of the two open own checks was tried in this series. The sign-off step of ``signoff-15`` did not
finish, so the build of record is ``signoff-14``, which reached its repair stage through a second
``make signoff``, not one. The fast and typical corners of the repair stage were not compared with
sign-off's net by net. The views' read-back compares only the worst setup and hold slack per mode and
corner.

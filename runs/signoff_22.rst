The trim stage: the last setup misses and the sample skew of the new RTL
========================================================================

``signoff-21`` left the repaired block of the new write-phase RTL at -0.087 ns of setup on 4 endpoints,
and a fourth round of the resizer stopped on more than 20 nets with RSZ-0074. The sample clock's derated
skew was 0.604 ns on the same block (0.615 ns after the route), over the 0.6 ns limit, which no run had
read until then. A stage of its own, ``make trim`` (``flow/scripts/trim.tcl``), now works on the repaired
block without the resizer. Every run used ``THREADS`` 4 and ``ROUTE_THREADS`` 12 unless noted.

The failing paths
-----------------

The worst path, from ``sync_detect``'s ``pattern[12]`` to ``g_sum[50]``, is a 30-stage adder chain whose
capture register sits on another branch of the sample tree, 0.34 ns earlier than its launch register. It
ran through two rebuffer cells of the earlier repairs:

.. code-block:: text

   place32251/X (sg13g2_buf_8)       0.142    2.941
   rebuffer36448/X (sg13g2_buf_1)    0.144    3.089
   place32250/X (sg13g2_buf_8)       0.147    3.236
   ...
   u_sync_detect.g_sum[50]$_DFF_PN0_/D        9.207   data arrival time
                                     -0.087   slack (VIOLATED)

The other three ran from ``write_phase``'s ``correction_cycles`` to ``partial[0][19]`` and ``[20]`` (-0.025
and -0.011 ns) and to ``g_sum[102]`` (-0.023 ns).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change on the repaired block of ``signoff-21``
     - Setup after the route and extraction
   * - ``trim-1``
     - ``0a8bf8d`` (a probe, ``ROUTE_THREADS`` 6)
     - A fourth round without the resizer: six rebuffer cells on failing paths taken out, one gate
       (``_086596_``, a ``nand3_1``) set down 177 um away at its load
     - -0.217 ns on 3 endpoints: ``g_sum[102]`` rose to -0.014 ns, but ``partial[0][19]`` fell, its
       ``buf_1`` driver now on the moved gate's 177 um wire
   * - ``trim-2``
     - ``812aaba``
     - The trim stage: the same six rebuffer cells out, 11 ``buf_1`` and ``buf_2`` cells on the
       failing paths sized to ``buf_4``, no moves
     - -0.217 ns on 3 endpoints: the removed cells' loads went back on ``o21ai_1`` gates (0.379 ns at
       0.354 ns of slew into the next gate), and ``buf_4`` was slower than ``buf_1`` at 6 fF
   * - ``trim-3``
     - ``63edecd``
     - Each register under the 0.05 ns margin (6) takes its clock through the first of ``buf_2``,
       ``buf_1`` and ``dlygate4sd1_1`` that brings it to the margin with its hold and its own paths kept
     - +0.071 ns, hold +0.115 ns; derated sample skew 0.604 ns, with the ``dlygate4sd1_1`` of
       ``g_sum[50]`` 10 ps from the latest pin
   * - ``trim-4`` (``signoff-22``)
     - ``13fc9c6``
     - As ``trim-3``, after two detour buffers of the global-route stage taken out while the latest pin
       lay behind them, and three rebuffer cells that a buffer drives taken out; no skew cell may take the
       skew past 0.57 ns
     - +0.081 ns, hold +0.116 ns; derated sample skew 0.570 ns

The registers of ``trim-3`` are among the earliest sinks of the sample tree (about 2.05 ns against a
latest of 2.59 ns), with at least 0.19 ns of hold and 3.9 ns of setup to spare on their own paths, so a
later clock costs them nothing that sign-off judges. The latest sinks of the block were TM read and
result registers behind ``clk_sample_detour_buffer_2`` and ``_3``, which the global-route stage had put in for
the first routes. Hung from the detour buffers' input nets again, those six leaves came out earlier, and
the latest pin is now ``tm_dout_q[118]`` at 2.554 ns behind ``clk_sample_detour_buffer_1``:

.. code-block:: text

   trim: sample clock 1.984 ns (u_loop_core.u_harmonic_ident.accumulator[23][23]$_DFFE_PP_/CLK) to 2.588 ns (u_loop_core.u_feedforward.tm_dout_q[112]$_DFF_P_/CLK), skew 0.603 ns
   trim: clk_sample_detour_buffer_2 taken out, its 3 leaves hang from clknet_6_47_0_clk_sample_branch_2
   trim: clk_sample_detour_buffer_3 taken out, its 3 leaves hang from clknet_6_58_0_clk_sample_branch_2
   trim: took rebuffer36448 (sg13g2_buf_1) out from behind a buffer
   trim: 6 registers clocked later
   extracted: trim clk_sample setup slow wns 0.081 ns tns 0.000 ns, 0 of 20442 endpoints failing
   extracted: trim clk_sample hold fast wns 0.116 ns tns 0.000 ns, 0 of 20442 endpoints failing

Two faults of the stage itself were met on the way: a netlist edit frees the timing paths that a search
returned (a crash in ``trim-1``'s first try and in ``trim-3``'s first try), so names are collected before
any edit and each slack is read before the next search; and reading the new SPEF back in the session that
had edited the netlist stopped OpenROAD with a double free, so the trimmed block is extracted in a session
of its own (``flow/scripts/trim_extract.tcl``).

The build
---------

``signoff-22`` is not a clean build. It is a clone of ``13fc9c6`` with ``signoff-21``'s build folder
copied in. Its ``8_eco.stamp`` matched that commit's, since ``fb17bc0`` put the repair stage back as it
was at ``e2b3d44``, so ``make`` ran only the trim, patch and final stages before sign-off. The record run
``record-22`` on ``trim-3``'s final block read setup +0.071 ns and hold +0.115 ns (slack 48 of 48 items);
``record-23`` on ``signoff-22``'s renewed ``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=61163 ... cell_area_um2=1.4571e+06 wire_length_um=4.5279e+06 power_mw=130.25
   period_ns=7.518 setup_slack_ns=0.080592 hold_slack_ns=0.1159 timed_endpoints=45059 exceptions=21

Sign-off and the own checks
---------------------------

``make signoff`` then ran sign-off, the own checks and the views on the same clone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3377 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_clock_tree: ok   clk_sample, 9662 sinks, insertion 1.984 to 2.554 ns (limit 3.0), skew 0.570 ns (limit 0.6)
   check_clock_tree: ok   clk_write, 284 sinks, insertion 1.691 to 1.921 ns (limit 2.7), skew 0.231 ns (limit 0.6)
   VSS  Metal1     1 mA/um     0.6 mA/um    0.1495 mA      0.44 um   101.1 %  1068.39, 253.26   1 of 370978
   check_power_grid: FAIL
   signoff: verdict PASS, own checks failed, views built

The lock was not compared there, since that clone did not stand beside the specification's lock. The
release run ``release-8`` (``--release`` on the same build from a clone beside the lock) ended in
``SIGNOFF PASS kamacite_ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 20 minutes,
with the lock compared (2 of 2 items) and the kit's extra DRC rules left out, as it notes for a release of
over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-18`` (release 1.2)
     - ``signoff-22``
   * - Logic cells (sign-off)
     - 58,337
     - 61,158
   * - Setup, ``func``, slow
     - +0.070 ns
     - +0.081 ns (``correction_cycles[2]`` to ``partial[0][19]``)
   * - Hold, ``func``, fast
     - +0.079 ns
     - +0.116 ns
   * - Derated sample / write skew
     - 0.550 / 0.230 ns
     - 0.570 / 0.231 ns
   * - Workload power
     - 124.91 mW
     - 130.25 mW
   * - Worst Metal1 rail, VDD / VSS
     - 87.3% / 94.2%
     - 67.6% / 101.1%
   * - Clock trunks, worst piece
     - 17.4% (sample; write trunk not read)
     - 17.3% sample, 3.6% write

Every other own check passed: the floorplan check with the starting utilization open (54.58%), the
SRAM-pin check (2,004 pins), the scan check (9 chains, 5,080 shifts), memory BIST (28,235 and 2,575
cycles, and the stuck bit flagged after 23,517), the reset X-state check (1,245 checks) and the clock-trunk
check, whose one default-width piece is 0.5 um of ``clk_sample_trunk_0`` at a pin (8.1% of its limit).
Every view was read back within 5.9 ps of sign-off. ``scripts/map_read_slack.tcl`` on sign-off's slow
SPEF (run ``mapread-22``) read +1.064 ns from the TM macros and +1.200 ns from the RM macros.

The Metal1 piece over the limit feeds the VSS rail stack at x 1069 in the south channel. Its row holds
three ``sg13g2_buf_16`` of the sample tree within 35 um (``clkbuf_6_3_0``, ``clkbuf_leaf_433`` and
``clkbuf_7_3__f`` of branch 2), and the workload's power rose by 4.3% with the conversion. The trim
stage's edits lie about 1 mm to the north. Trial ``rails-1`` moved ``clkbuf_leaf_433``, 9 um west of
the stack on that rail, one row up inside the trim stage, and stopped: that row has no free sites within
96 um of it, and probe ``free-22`` on the repaired block found free sites in the rows within four of it
only near x 1007.5 and 1138.6 um. The piece stands in ``signoff/pending`` with the starting utilization.

CI run ``ci-23`` (a clean clone of ``63edecd`` with an empty home folder): 11 passed, 0 failed, in 9 min
28 s. ``ci-24`` on ``08658d4``, the records' commit: 11 passed, 0 failed, in 8 min 38 s.

A cheaper conversion: ``synth-conv-1``
--------------------------------------

To win back starting utilization, the step product was tried as one 17 x 18 array over three cycles,
captured at stage 7 under a three-cycle exception, with the divider's last ratio write held while stages
5 and 6 read it and the divisor copy dropped (``tick_period`` holds the same value). The bench passed
(17 of 17 items, ``write_low`` locked in wedge 11), and a side-by-side simulation against the pipelined
unit matched in every cycle over 31 million cycles. Synthesis gave 60,610 logic cells and 1,036,151 um2
against 61,158 and 1,048,603 um2, 12,450 um2 less, which with the 133 fewer scan flops comes to about
54.16% at the frozen outline, still over 54.0%. It was not taken into the layout.

What was not run: a build of ``13fc9c6`` from an empty build folder, and any repair of the Metal1 piece
that reached a route.

Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the plan.
Each finding below was worked through by hand. The first table holds the findings of the first review and
the second those of the second review. The column "Covered by" names the testbench run (``+test=NAME``) or
the flow run that shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The map from revolution r is in force in revolution r+2, so an incremental update counts a correction
       twice and the residual rings at any gain.
     - Serious
     - Each estimate is absolute: the update adds the gain times the DFT of the residual to the set that built
       the map in force during the measured revolution.
     - ``runout`` (revolutions 6 to 8)
   * - R2
     - A gate raised on the synchronized request moves by one write clock from wedge to wedge, so written
       wedges wander by up to 8 ns.
     - Serious
     - The wedge generator has its own write-clock timebase, and each descriptor carries the interval to the
       next event point. The phase is measured against the printed sync mark and steered.
     - ``workload`` (each ``wr_gate`` rise against the printed mark)
   * - R3
     - A sample reset in mid-packet leaves the command decoder out of frame.
     - Serious
     - ``cmd_first`` marks each header, the decoder drops words until the next header after a reset, and the
       first result word is a reset notice.
     - ``reset_sample``
   * - R4
     - A sample reset during a handshake lets the write side capture cleared data.
     - Serious
     - The crossing's data registers have no reset and load only while req and the synchronized ack are low.
       After a reset the sender waits for two low readings of the synchronized ack.
     - ``reset_sample``, ``reset_write``
   * - R5
     - The lane-count rule was mis-sized, and an odd lane count cannot serve both readers.
     - Serious
     - Estimates corrected, ``LANES`` even and set from the first synthesis.
     - Synthesis runs in ``runs/``, ``overrun``
   * - R6
     - At wedge counts that do not divide 256 the table index has a fraction, and the map is off by up to 1.2%
       of a harmonic.
     - Moderate
     - The table phase keeps a fraction and the sine is interpolated with the stored cosine.
     - ``wedges40``
   * - R7
     - Template writes are accepted and lost while the write domain is in reset.
     - Moderate
     - ``cmd_ready`` stays low for a write-domain target while the write domain is in reset or its crossing
       is not yet idle.
     - ``reset_write``
   * - R8
     - Memory BIST is not fenced from functional traffic, and parallel BIST exceeds the write pass's power.
     - Moderate
     - Each domain's ``mbist`` tests its own macros one at a time. Both start from ``bist_start``, so at
       most two macros are under test at once, one in each domain. ``bist_busy`` holds functional memory
       traffic off for the whole run, so you run BIST while the block is idle. ``mbist`` keeps its enables
       low around each ``A_BIST_EN`` change and asserts the macro's rule. With TM and ``TPL`` under test
       the block draws 120.5 mW against 130.3 mW in the write pass.
     - ``bist``, power run ``bist-power-1``
   * - R9
     - Write-domain test pins on the south-west pull the write clock across the die.
     - Moderate
     - The write domain's test pins are on the east edge.
     - Floorplan check
   * - R10
     - A 48-bit timing-map entry cannot be read back in one tagged word.
     - Minor
     - Every result word carries a tag, and a timing-map entry reads back as two words.
     - ``commands``
   * - R11
     - A whole-cycle reader delay of 6 cycles makes the latency 25 cycles.
     - Minor
     - The delay is capped at 4 cycles, so the worst case is 23 cycles.
     - ``workload`` (``burst_latency_cycles``)
   * - R12
     - Scan outputs are unconstrained endpoints in ``func``.
     - Minor
     - Scan outputs are forced low outside ``test_mode``.
     - ``signoff run --early`` in CI
   * - R13
     - A sample-clock insertion delay of 2.4 ns was optimistic for 2,200 um from the root.
     - Minor
     - A scripted trunk of three or four ``sg13g2_buf_16`` stages about 700 um apart.
     - Clock-tree run ``cts-1`` (insertion 2.50 ns on the sample clock)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing subtracts the map from the measurements. A head held on a true circle still sees the full printed
       runout, so the absolute update adds the whole runout again each time and the coefficients grow.
     - Serious
     - The block subtracts the map entry in force from each raw measurement before it writes the measurement
       memory and the result word. The testbench supplies the raw printed pattern.
     - ``runout``
   * - S2
     - After a write-domain reset, or at the first start, the write timebase has lost its reference, so
       wedges are written in the wrong place.
     - Serious
     - At start and after either reset, descriptors carry no gate until the event-point phase has stayed within
       tolerance, and the frequency word is clamped to a programmed maximum.
     - ``reset_write``
   * - S3
     - An asynchronous reset near an SRAM clock edge changes address and enables inside the macro's setup and
       hold window and can corrupt a stored word.
     - Serious
     - Every SRAM pin is driven by a flop without asynchronous reset. ``reset_sync`` drops the SRAM enables
       on a clock edge one cycle before the core reset, which is itself asserted on a clock edge, and only
       the port flops clear at once.
     - ``make check-sram-pins`` on the netlist, and ``reset_sample`` (SINE read back whole after resets at
       many phases)
   * - S4
     - A missed or undemodulated wedge enters the harmonic update as a valid measurement.
     - Serious
     - Each measurement entry carries a valid bit per axis and is written for every wedge. The identifier
       counts an invalid measurement as a zero residual.
     - ``overrun``
   * - S5
     - A template word accepted just before a write-domain reset is lost without notice.
     - Serious
     - The sender keeps each accepted word until it is acknowledged and repeats it once the crossing is idle
       after the reset. A tagged write-reset notice tells the processor to restore the write-domain registers.
     - ``reset_write``

Implementation faults
---------------------

These faults were found in the runs of the block rather than by review. Each row names the run or the
test that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The map read from the macro's pins through the pin buffer, the slot and the bank mux into the read
       register fits one cycle only while the read register's clock arrives late. Clocked on time, the TM
       reads missed setup by up to 0.242 ns.
     - Serious
     - Each map macro's word is registered beside its pins, and the bank mux takes the next cycle. The
       read returns move one cycle later.
     - ``signoff-14`` (``scripts/map_read_slack.tcl`` on its final database); bench, coverage and mutants
       of run ``fn-2`` and of the sign-off run of ``signoff-14``
   * - I2
     - The trunk widening after the patch stage laid wide pieces without looking at other nets' wires, and
       two of six broke the Metal2 spacing rules (M2.b, M2.e).
     - Serious
     - Each piece is checked against every other shape on its layer at the kit's spacing for its width,
       shifted sideways while it still covers the narrow piece, and the stage stops where none fits.
     - ``make test-trunk-widen``; run ``tw-3`` on the patch database of ``signoff-12``; DRC of
       ``signoff-14``
   * - I3
     - A Metal4 minimum-area patch of the patch stage stood 0.155 um from an SRAM's obstruction, where
       0.21 um is needed. The patch script read the macros' LEF without their geometry.
     - Serious
     - The patch script builds the macros' obstructions and keeps its patches clear of them.
     - ``make test-min-area``; run ``ma-1``; routing check of ``signoff-14``
   * - I4
     - The repair stage read about 0.2 ns more setup violation than sign-off on the same block, so it
       steered by a figure that sign-off did not share. Sign-off read an older revision of the
       standard-cell Liberty than the kit's.
     - Serious
     - Sign-off reads the kit's standard-cell Liberty in place, the one that the flow and the views read.
       The phase sums of the harmonic identifier, which missed setup under it, are formed ahead in halves.
     - Runs ``lib-1`` and ``lib-2``; the repair stage's last extracted figures against sign-off's in
       ``signoff-14``
   * - I5
     - The views' read-back of the netlist, SPEF and SDC gave a worst setup slack 0.21 ns below
       sign-off's, which a chip's timer would take for a failing block.
     - Serious
     - With the same Liberty the two agree. The view check compares its read-back with the sign-off run's
       figures in both modes at every corner and fails beyond 20 ps.
     - ``make test-views``; the views of ``signoff-14``
   * - I6
     - About 60 buffers of the final netlist drive nothing. The scan restitch leaves the buffers that
       placement put on a flop's scan input without a load.
     - Minor
     - The repair stage removes every buffer that drives nothing before its first round and routes the
       input nets again.
     - Probe on the route database of ``signoff-11`` (66 removed, slack unchanged); the repair stage of
       ``signoff-14``
   * - I7
     - The patch stage left a Metal2 island under the minimum area, which failed sign-off's routing check:
       its patch script took any shape within the spacing's square around a patch for a conflict, where the
       kit's deck measures Euclidean, and so rejected a patch whose neighbour's corner stood 0.226 um away.
     - Serious
     - A shape that lies only off a corner of the patch is a conflict only when its Euclidean distance is
       under the spacing.
     - ``make test-min-area`` (one island that must be patched, one that must be left); routing check of
       ``signoff-14``
   * - I8
     - The first level of a TM bank mux, an ``sg13g2_a22oi_1`` with no larger size, drove 382 fF over a
       1,577 um route. The repair stage reported it in every round without a change, and sign-off's
       capacitance and slew checks failed.
     - Serious
     - A driver over its capacitance limit that has no larger size gets a ``sg13g2_buf_4`` beside it,
       which takes the net.
     - Electrical check of ``signoff-14``
   * - I9
     - The tree stage balances the sample tree on the placement estimate, which draws a net straight
       across a macro row. Leaf buffers in the channels between facing rows hang on feed nets from the far
       side of a row, whose routes go round the row's end (1,488 um on one net), and their registers came
       0.30 ns after the median register: the skew missed its limit.
     - Serious
     - The global-route stage measures the arrivals on its first routes and feeds each leaf buffer that is
       more than 0.15 ns late from a buffer of its own, a stage higher up the tree where that stage is worth
       no more than the lateness.
     - Trials ``grt-det-1`` to ``grt-det-5``; ``make check-clock-tree`` on ``signoff-16`` (0.607 ns, still
       over the limit), ``signoff-17`` (0.586 ns) and the clean build ``signoff-18`` (0.550 ns)
   * - I10
     - Metal1 rails in the south channel carry more than the electromigration target allows. The rails
       beside a tapped strap carry current sideways to the straps without a tap as well as their own
       cells' current, which the sample tree's large buffers make high there.
     - Serious
     - Six fill pairs between two tapped pairs in place of three, and rail stacks of four Via1 columns in
       place of eight (commit ``0bc533c``), the grid that trial ``grid-23`` found within the target.
     - Trials ``grid-14`` to ``grid-24``; ``make check-power-grid`` on ``signoff-17`` (119.6%) and on the
       clean build ``signoff-18`` (87.3% / 94.2%, none over)
   * - I11
     - The write-phase loop applied its step, a count of sample cycles, as write clocks. A step then left
       ``e (1 - T_write / T_sample)`` behind, which shrinks only while the write clock is above half the
       sample clock, so below about 66 MHz the loop never locked and no gate opened.
     - Serious
     - The step is scaled by ``R``, the write clocks per sample cycle in 1/32, which a five-cycle division
       after each wedge tick keeps ready. The next wedge corrects what the truncation of ``R`` leaves.
     - ``+test=write_restart,write_low`` (``write_low`` at 50 MHz); run ``sweep-1`` from 50 to 125 MHz on
       the first conversion, run ``wlow-25`` at seven write clocks on the present one
   * - I12
     - The write clock's nets from its root mux through the delay buffers to the tree's first branch had no
       trunk rule, and the trunk-current check read only the sample trunk.
     - Serious
     - The tree stage gives those nets the ``clock_trunk`` rule, and the check walks both trunks, each at
       its own clock's rate.
     - ``make test-power-grid`` (a write trunk that passes, one without the rule and one over the limit);
       the check on ``signoff-21``'s route-stage database (run ``trunk-21``) and on ``signoff-22``'s final
       block (at most 3.6% of the limit on the write trunk, passes)
   * - I13
     - After the repair stage of the new write-phase RTL the sample clock's derated skew was 0.604 ns, over
       its 0.6 ns limit, and 4 setup paths failed by up to 0.087 ns while the resizer stopped on RSZ-0074.
       The latest sinks hung behind two detour buffers that the global-route stage had judged on its first
       routes.
     - Serious
     - The trim stage hangs such leaves from the detour buffer's input net again, takes rebuffer cells
       that a buffer drives off the failing paths, and clocks each register under the setup margin through
       a delay cell within the skew limit.
     - Trials ``trim-1`` to ``trim-3``; ``make check-clock-tree`` on ``signoff-22`` (0.570 ns) and its
       sign-off (setup +0.081 ns, ``release-8``)
   * - I14
     - On ``signoff-22`` one VSS Metal1 rail piece at the rail stack at x 1069 carries 101.1% of the
       electromigration target at 1.25 times peak power. The tapped pair crosses the slot between the south
       SRAMs alone, since the fill pairs on either side land on the macros, so the slot's VSS rails east of
       the VSS strap reach their only stack from under the VDD tapped strap, a one-sided run of 72 um.
     - Serious
     - The grid stage gives such rails a strap of their own net halfway between the tapped pair and the
       gap's end, where the one-sided run is longer than the run between two fill stacks (one VSS strap at
       x 1129.09 um on this floorplan).
     - Grid trials ``grid-25`` to ``grid-30`` on ``signoff-22``'s block; ``make check-power-grid`` on the
       clean build ``signoff-23`` (no piece over; Metal1 at most 68.9%, the slot's VSS rails at most 36%)
   * - I15
     - The conversion of the write-phase step, a 17 x 18 product in four pipelined slices behind an 18-bit
       division, grew the netlist to 61,158 logic cells, and the frozen outline started at 54.58%
       utilization against 53% +/- 1.0.
     - Serious
     - The step is converted with a five-bit ratio and one 17 x 6 product (the fix of I11), which the
       next wedge's measurement corrects where the truncation leaves a remainder.
     - Run ``util-25`` (53.70%); ``make check-floorplan`` on the clean build ``signoff-23`` (53.70%, passes with no row in ``signoff/pending``)
   * - I16
     - Two SRAM address nets of ``signoff-23`` are over the antenna ratio on the GDS when the gates and the
       wire inside the macros count and a driver or diode protects a gate only from the layer that joins
       it: 238 on Metal3 and 221 on Metal4, against 200 (the kit's antenna deck so changed, run on that
       GDS outside this project's runs). The router's check and sign-off's ``antenna`` check read the LEF,
       which carries neither, and pass.
     - Serious
     - The place stage gives every SRAM input a diode in the first sites outside the keep-out, or its own
       tie cell there for a tied input, and every pin buffer a diode beside it; each diode follows its pin
       to a new net, and the place and patch stages check every such pin. ``make check-antenna-gds`` runs
       the changed deck on ``final.gds`` beside ``make signoff``'s sign-off run. The channels between
       facing SRAM rows are two rows wider (67.56 um) to hold the diodes.
     - ``make test-sram-diodes`` and ``make test-antenna-gds``; global-route trials ``diode-2`` to
       ``diode-4`` and ``base-24``; the GDS check on ``signoff-25``'s route-stage GDS (trial
       ``antenna-25``): no SRAM pin over. On ``signoff-26``'s ``final.gds`` the check passes, with two
       ordinary gates at 200.2 standing under the allowance of 220. Open: that build misses setup by
       0.684 ns in the CORDIC, so the block with the diodes is not signed off
   * - I17
     - With the SRAM pin diodes and the wider channels, build ``signoff-26`` misses setup by 0.684 ns at the
       slow corner after the trim stage, on paths from ``u_burst_demod``'s ``gen_cordic[4].rotate_first``
       through the fifth CORDIC stage (two dependent CORDIC iterations in one cycle). The launch fans out
       through four buffers into an ``sg13g2_xor2_1`` at 0.51 ns of slew, its leaf is 0.318 ns later than
       the capturing registers', and the capturing registers keep only 0.13 to 0.32 ns of hold for useful
       skew.
     - Serious
     - Open: no fix has been tried.
     - ``signoff-26``: repair stage -0.938 ns, trim stage -0.684 ns, sign-off's ``slack`` check fails

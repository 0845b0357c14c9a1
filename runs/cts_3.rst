The tree builder's dummy loads and the SRAM clock choice, tried again
=====================================================================

The sample clock's skew was the last own check open after ``signoff-11`` (0.686 ns against 0.6 ns). This
record finds the cause of its late end in ``signoff-10``'s extracted arrivals, tries the fix on the
committed flow (runs ``sk1`` to ``sk3``, then the clean build ``signoff-12``), and tries one repair of the
reads that the fix made worse (``pb-1``, ``pb-2``). Every run used ``THREADS`` 4 and ``ROUTE_THREADS`` 12.

Cause
-----

Run ``arrivals-10`` (record "Channel clock trees for the routed skew") gives each sample sink's arrival on
``signoff-10``'s extracted block without derates, median 6.959 ns. The 17 sinks after 7.20 ns all sit
behind a leaf buffer that the tree stage adds for registers on inner tree nets (``*_sink_buffer``,
``sg13g2_buf_8``), one stage after every other register::

    clknet_leaf_132_clk_sample_branch_3_sinks   5 sinks   7.2876 to 7.2895 ns
    clknet_leaf_144_clk_sample_branch_2_sinks   5 sinks   7.2798 to 7.2811 ns
    clknet_leaf_330_clk_sample_branch_2_sinks   5 sinks   7.2423 to 7.2453 ns
    clknet_leaf_142_clk_sample_branch_2_sinks   2 sinks   7.2010 to 7.2016 ns

The nets those buffers hang on are leaf nets whose only other load is a dummy load of the tree builder
(``clkload*``, a buffer whose output drives nothing, 389 of them in ``signoff-10``, none with an output
net). The step counts any ``sg13g2_buf_*`` load as a tree load, so it takes such a leaf net for an inner
net: 281 registers on 84 nets go behind a sink buffer, 66 of those nets being leaf nets with a dummy.
This is the cause that record "Minimum-area patches, read-path buffers and clock-tree leaves: runs patch-1 to signoff-7"
found in ``signoff-5``; its fix (commit ``6c1ca2b``) was reverted after ``signoff-6``, where seven SRAM
clocks fell onto leaf nets and the reads failed, and the SRAM clock rank meant to go with it (commit
``d68fb8e``) stopped ``grt-14`` with GRT-0232. The flow has changed since (the repair stage on the routed
block, the grid, the pin buffers), so both were tried again.

Change
------

Commit ``c75f2a3`` (``flow/scripts/cts.tcl``): a buffer with no output net is not a tree load, and an
SRAM whose nearest leaf buffer's grandparent net is full hangs on the net that feeds that leaf buffer
(beside it, at about the leaf registers' arrival) before it falls back to the leaf net (a stage after
them). The tree stage then puts 20 registers on 18 nets behind sink buffers. The next commit puts both
behind ``CLOCK_REAL_LOADS`` (off in the flow of record, see the verdict).

Trials at the global-route stage
--------------------------------

On copies of ``signoff-10``'s placement (stages 1 to 4 copied), tree and global-route stages only. Tree
stage: ``report_clock_latency`` at the slow corner on the placement estimate after repair, and setup;
global route: the stage's own figures on the global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Tree stage: skew, setup (ns)
     - First route: setup (ns)
     - After repair: setup (ns), latency (ns)
     - Total overflow
   * - ``signoff-10``
     - flow of record
     - 0.565, -0.315
     - -0.595
     - -0.870, 2.021 to 2.699
     - 141
   * - ``sk1``
     - dummy loads left out, SRAM hang unchanged (7 SRAMs on leaf nets)
     - 0.476, -0.353
     - -0.952
     - -1.773, 2.033 to 2.738
     - 20
   * - ``sk2``
     - as ``sk1`` with ``SRAM_HANG_BY_ARRIVAL`` = 1 (SRAM buffers 91 to 354 um from their nets)
     - 0.461, -0.315
     - -1.300
     - -1.055, 2.025 to 2.672
     - 135
   * - ``sk3``
     - commit ``c75f2a3`` (7 SRAMs beside a leaf buffer)
     - 0.461, -0.315
     - -0.523
     - -2.278, 2.021 to 2.587
     - 143

``sk3``'s -2.278 ns is one path, ``tm_read[8]``, through a ``sg13g2_buf_1`` of the placement stage's
repair that drove 281 fF at a 1.768 ns slew on the global routes; the repair stage on the routed block
took it to -0.309 ns in its first round. ``sk3`` was taken as the fix, and its tree- and global-route
databases are the same files as ``signoff-12``'s (md5 ``25066989...`` and ``be3d98c6...``).

Clean build ``signoff-12``
--------------------------

A clean clone of commit ``c75f2a3``, an empty build folder and one ``make signoff`` (started 01:49,
verdict 04:28), beside ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-11``
     - ``signoff-12``
   * - Sample skew, route stage (flow extraction, ``make check-clock-tree``)
     - 0.680 ns (``signoff-10``'s route, the same file)
     - 0.572 ns
   * - Sample skew and insertion, final block (sign-off's extraction)
     - 0.686 ns, 1.955 to 2.641 ns
     - 0.573 ns, 1.956 to 2.529 ns (within 0.6)
   * - Write skew and insertion, final block
     - 0.354 ns, 1.705 to 2.058 ns
     - 0.231 ns, 1.705 to 1.937 ns
   * - Repair stage, extracted setup at its end
     - -0.213 ns, 4 endpoints
     - -0.282 ns, 6 endpoints
   * - Sign-off ``func`` setup, slow corner
     - +0.013 ns
     - -0.242 ns, 3 endpoints, 0.405 ns in all
   * - Sign-off hold
     - +0.111 ns
     - +0.131 ns
   * - Trunk pieces widened after the patch stage
     - 3
     - 6
   * - Sign-off routing / DRC
     - clean / clean
     - 5 Metal2 spacing and 1 Metal4 spacing / 3 M2.b and 1 M2.e
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, 25 passed; failed routing, drc, slack, record

The skew closes: the late end of the sample tree falls from 2.641 to 2.529 ns at the same early end. Two
things fail that ``signoff-11`` met:

- Setup: the three reads that fail each leave a TM macro through its pin buffer, a ``sg13g2_buf_4`` fixed
  beside the pin and kept from repair, which drives the wire to the bank mux: ``tm_read[13]`` -0.242 ns
  (438.6 fF, 0.684 ns slew, 0.466 ns in the buffer and 0.849 ns in the ``a22oi_1`` behind it),
  ``tm_read[41]`` -0.100 ns (124.5 fF) and ``tm_read[30]`` -0.063 ns (164.4 fF). In the flow of record the
  read registers of the TM channel were among those behind the sink buffers, and that stage of lateness
  in the capture clock covered these wires; the skew limit does not allow it.
- Routing and DRC: all four DRC markers and five of the six routing ones lie at the trunk pieces that the
  widening of the patch stage laid (``clk_s`` at 13.44, 837.48 and 13.92, 837.06; ``clk_sample_trunk_2``
  at 1104.00, 791.28 um), where another net's wire passes closer than the wide rule's spacing.
  ``flow/scripts/trunk_widen.py`` does not look at neighbouring wires; in ``signoff-11`` its three pieces
  had room. The sixth routing marker is a Metal4 spacing between ``u_rm_a_even``'s obstruction and
  ``net32041`` at 1564.80, 130.20 um; the router's own check after the repair stage reported no
  violation, and which stage drew the wire was not traced.

Pin buffers sized on the routed block: ``pb-1`` and ``pb-2``
------------------------------------------------------------

``ECO_PIN_SIZING`` = 1 (``flow/scripts/eco.tcl``, ``size_pin_buffers``): in each round of the repair stage
an SRAM pin buffer on a path under the setup margin whose output slew is over ``ECO_PIN_SLEW`` (0.15 ns)
takes the next size of its family, is left free for the round's legalization and fixed again after it.
``pb-1`` ran the repair, patch and final stages on a copy of ``signoff-12``'s stages 1 to 7 (the log's
slew figures there are read after the swap; the committed step prints the figure before it).

::

    eco: pin buffer sram_out_2656861 from sg13g2_buf_4 to sg13g2_buf_8 ... tm_read[41]   (round 1)
    eco: pin buffer sram_out_1586754 from sg13g2_buf_4 to sg13g2_buf_8 ... tm_read[30]   (round 2)
    extracted: round 3 clk_sample setup slow wns -0.278 ns tns -0.870 ns, 6 of 19770 endpoints failing

The worst buffer, ``sram_out_2856881`` (``tm_read[13]``), was not sized in any round, and why was not
traced. The step runs after the round's setup repair, and a net that the repair changed is timed without
its wire until the round is routed, which may have taken the path out of the failing set or its slew
under the figure when the step looked; sizing the pin buffers before the repair would test that.

``signoff run --only slack`` on ``pb-1``'s final block (``func``, slow corner)::

    fail setup/func/slow_1p08V_125C: -0.23425 ns (at least 0), ... A_DOUT[13] to ...tm_read[13]$_DFF_P_/D;
         3 of 20316 endpoints miss, by 0.3478 ns in all

The two sized buffers drive their wires at 0.124 and 0.115 ns of slew, and their reads improve from
-0.100 to -0.088 ns (``tm_read[41]``) and from -0.063 to -0.026 ns (``tm_read[30]``); ``tm_read[13]`` reads
-0.234 ns (427.99 fF on the unsized ``sg13g2_buf_4``, 0.662 ns of slew). No other sign-off check ran on
``pb-1``.

``pb-2`` is the same with the step moved ahead of the round's repairs, while every net still has its
extracted wire (the committed form), with ``CLOCK_REAL_LOADS`` = 1 given on make's command line: the tree
stage ran again, since the switch joined its settings, and wrote ``signoff-12``'s database (md5
``25066989...``). The first round sized five pin buffers to ``sg13g2_buf_8``, the worst among them::

    eco: pin buffer sram_out_2856881 from sg13g2_buf_4 to sg13g2_buf_8 (slew 0.642 ns) on the path to ...tm_read[13]
    eco: 5 SRAM pin buffers sized up
    extracted: round 2 clk_sample setup slow wns -0.166 ns tns -0.653 ns, 5 of 19770 endpoints failing
    extracted: eco clk_sample setup slow wns -0.167 ns tns -0.580 ns, 4 of 19770 endpoints failing

``signoff run --only slack`` on its final block::

    fail setup/func/slow_1p08V_125C: -0.10918 ns (at least 0), ... A_DOUT[41] to ...tm_read[41]$_DFF_P_/D;
         1 of 20316 endpoints miss, by 0.1092 ns in all

``tm_read[13]`` and ``tm_read[30]`` now meet. On ``tm_read[41]`` the sized buffer drives 160 fF at
0.146 ns, but the macro pin's own net grew to 32.4 fF (5.9 fF before), since legalization set the wider
buffer down away from the pin, and the macro's clock-to-output grew from 5.563 to 5.626 ns; the rest of
that path was not traced. Hold +0.130 ns. No other sign-off check ran on ``pb-2``, and its trunk pieces
are ``signoff-12``'s, so its routing and DRC would fail as there.

Verdict
-------

The dummy-load fix with the SRAM hang beside the leaf buffer closes the sample skew on a clean build
(0.573 ns) and the write skew improves (0.231 ns), but that build fails sign-off on three TM reads and on
the trunk widening's spacing, where the flow of record passes. ``CLOCK_REAL_LOADS`` and
``ECO_PIN_SIZING`` are therefore off in the committed flow, whose tree stage writes the same database as
``signoff-11`` with them off (run ``off-2``: ``5_cts.odb`` md5 ``a3d31f43...``), and whose repair stage, run on ``signoff-11``'s route
stage with ``ECO_PIN_SIZING`` off, writes the same ``8_eco.odb`` (``b5c93c12...``). ``off-2`` ran before
the sizing step moved ahead of the repairs; with the switch off the move changes no command that runs,
and that form was not run again. What is left to
close the skew this way: the last TM read (``pb-2``: -0.109 ns, one endpoint), with the sized pin buffer
kept at its pin or a larger ``SRAM_PIN_BUFFER`` placed there from the start, and a trunk widening that
keeps the wide rule's spacing to other nets' wires; then a clean build with both switches on.

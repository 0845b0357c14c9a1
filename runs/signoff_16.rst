Release 1.2 rebuilt: the detour step at global route, and one clean make signoff
=================================================================================

The build of record of release 1.2 (``signoff-14``) came from two ``make signoff`` runs on one clone, and
two of the project's own checks failed on it: the sample clock's skew (0.726 ns against 0.6 ns) and
Metal1 electromigration in the south channel (118.1% and 125.1% of the derated limit). This record gives
the trials against both, the flow change that came of them, and the clean build that followed. Every run
used ``THREADS`` 4 and ``ROUTE_THREADS`` 12 unless its row says otherwise.

The skew: leaves behind a detour
--------------------------------

Run ``arrivals-14`` put the late end of the sample tree in the channels between facing macro rows. A probe
of ``signoff-14``'s ``final.odb`` (each tree net's driver against its loads, and the routed length of the
net) found 20 tree nets whose driver sits on the far side of a macro row from some of its loads. The worst,
``clknet_6_59__leaf_clk_sample_branch_2``, is driven from (1339, 1255) um below the TM quad's inner row and
feeds six leaf buffers beside its driver and one, ``clkbuf_leaf_164``, at (1262, 1421) um in the north
channel: its routed wire is 1,488 um, since the route goes round the row's west end (x 791 um) rather
than through the slot (x 1388 to 1532 um). That leaf buffer takes its input 0.19 ns after the median leaf,
with a slow slew, and is itself slow: 0.234 ns from input to registers, against a median of 0.133 ns over
the 1,339 leaf buffers. The placement estimate that the tree builder balances against draws the net
straight across the macro row, so the tree stage cannot see it; the first global routes do (``signoff-14``,
``6_grt.log``: sample arrivals p0 7.167, p50 7.310, p99 7.485, p100 7.595 ns, the latest at
``tm_dout_q[36]``).

The global-route stage therefore measures the sample arrivals on its first routes and feeds each late
leaf buffer (latest register more than ``CLOCK_DETOUR_LATE``, 0.15 ns, after the median register) from a
buffer of its own beside the driver of its feeder, fed from that driver's input net. That leaves out one
stage and takes the detour off the net of the other leaves. Where the stage left out would be worth more
than the leaves' lateness, the own buffer goes beside the feeder instead; where the net above has no room
within the fanout limit of 8, the leaves stay.

Trials on a copy of ``signoff-14``'s ``5_shift.odb``, each the global-route stage alone (slow corner,
``clk_sample`` arrivals on the global routes):

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``grt-det-1``
     - Each late leaf fed from two levels up, no check of the stage's worth, no fanout limit
     - 23 leaves moved under four buffers, one of them with 12 loads. p0 7.074, p99 7.438, p100 7.450 ns:
       the branch-3 channel leaves, whose feeder hangs from a level-3 net, came out 0.24 ns ahead of the
       median
   * - ``grt-det-2``
     - A stage taken only while its delay is no more than the leaves' lateness; fanout at most 8
     - 18 leaves moved under five buffers, five left for want of room on ``clknet_3_5_0`` of branch 3.
       After the step: p0 7.167, p99 7.444, p100 7.489 ns (spread 0.322 against 0.428 ns). End of the
       stage: setup -1.351 ns on 14 endpoints, hold +0.064 ns (``signoff-14``: -0.390 ns on 13, +0.058 ns)
   * - ``grt-det-3``
     - As ``grt-det-2``, a stage taken while its delay is within the lateness plus 0.075 ns; a second pass
     - The five branch-3 leaves moved from ``clknet_2_2_0`` and came out earliest of all, p0 7.040 ns
       (the stage's delay of 0.187 ns is a lower bound of what it gains: the leaf's input also loses the
       detour's slew); p100 7.454 ns. Stopped
   * - ``grt-det-4``
     - As ``grt-det-2`` with a second pass on the new routes
     - The same arrivals as ``grt-det-2``; the setup repair after the second pass stopped with EST-0104
       ("inconsistent parasitics state")
   * - ``grt-det-5``
     - The stage of commit ``1506a42`` (one pass, as ``grt-det-2``)
     - The same figures as ``grt-det-2``. The -1.351 ns path runs from ``rm_select[1]`` through the TM bank
       mux's ``_59658_`` (``sg13g2_a22oi_1``, 512 fF, 6.5 ns of slew) to ``tm_read[33]``: the same cells
       and places as in ``signoff-14``, whose route of that net was shorter. The repair stage buffers such
       a driver (commit ``3b4b74c``)

The step's buffers are named ``clk_sample_detour_buffer_N``. Judged by the first routes of ``signoff-14``,
where the spread of 0.428 ns became 0.487 ns on the extracted block, the 0.322 ns of ``grt-det-2`` would
give about 0.37 ns without derates and about 0.60 ns with them: at the limit, which only the clean build
decides.

The electromigration: grid trials
---------------------------------

The two worst rail segments of ``signoff-14`` (VDD at 786.18, 151.20 um; VSS at 632.70, 147.42 um) carry
into a rail stack the current of cells that the solver joins to a node beside it: along the VDD rail at
y 151.20 um the segments west of 784.7 um carry almost nothing and the last 2 um before the stack at
790.5 um carry 0.175 mA. The cells within 60 um of each place on its two rows draw 0.171 and 0.189 mW in
``release-5``'s power analysis, most of it in the sample tree's ``sg13g2_buf_16`` buffers (26 to 51 uW
each, ``clkbuf_6_31__f``, ``clkbuf_leaf_204``, ``clkbuf_leaf_208``, ``clkload143``); the tree's 1,706
clock buffers draw 49.90 mW of the block's 124.95 mW. The VSS segment lies under the tapped strap of
x 633.7 um.

``scripts/grid_trial.tcl`` rebuilds the grid of ``flow/scripts/pdn.tcl`` with other settings on
``signoff-14``'s ``final.odb``, gives each instance ``release-5``'s power and solves both rails; it now
also writes the database, so that ``scripts/check_power_grid.py`` judges the trial's currents as it judges
sign-off's (with ``release-5``'s ``report.json`` and voltage files). On the unchanged grid the trial reads
2.08 (VDD) and 2.03 (VSS) times what sign-off's solution gives at the same places (245.5% and 254.5%
against 118.1% and 125.1%); why was not traced. The other rows are scaled by those factors.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid (``FILL_PAIRS``, ``RAIL_STACK_COLUMNS``)
     - Worst Metal1, VDD / VSS: trial; scaled to sign-off
   * - ``grid-14``
     - The flow's: 3 fill pairs, 8 columns
     - 245.5% / 254.5%; 118.1% / 125.1%
   * - ``grid-15``
     - 5, 8
     - 205.6% / 220.5%; 98.9% / 108.4%
   * - ``grid-16``
     - 6, 8
     - 199.8% / 219.1%; 96.1% / 107.7%
   * - ``grid-17``
     - 7, 8
     - ``pdngen`` stopped with PDN-0185 (no width left for the straps)
   * - ``grid-18``
     - 3, 16
     - 265.5% / 288.4%; 127.7% / 141.8%
   * - ``grid-19``
     - 3, 24
     - 296.1% / 309.5%; 142.4% / 152.2%
   * - ``grid-20``
     - 3, 4
     - 232.6% / 229.7%; 111.9% / 112.9%
   * - ``grid-21``
     - 3, 6
     - 240.3% / 241.5%; 115.6% / 118.7%
   * - ``grid-22``
     - 5, 4
     - 171.9% / 193.7%; 82.7% / 95.2%
   * - ``grid-23``
     - 6, 4
     - 173.0% / 187.7%; 83.2% / 92.3%
   * - ``grid-24``
     - 6, 2
     - 171.0% / 176.5%; 82.3% / 86.8%

More fill pairs shorten the rails' runs to a strap, but the worst VSS segment, under the tapped strap of
x 633.7 um, hardly moves (``grid-15``, ``grid-16``). Wider rail stacks make it worse and narrower ones
better (``grid-18`` to ``grid-21``): the rails near a tapped strap carry current sideways from it, toward
the straps that have no tap, besides their own cells' current, and a stack of fewer cuts is a worse way in
for that current. Both together bring every Metal1 segment within the limit on the trial (``grid-22`` to
``grid-24``), with the worst Via1 array at 33.8% (4 cuts) or 67.5% (2 cuts) of its limit. Six pairs of four
columns also block fewer Metal2 to Metal4 tracks than four pairs of eight (56 stack columns in
each tap pitch against 64, the tapped pair counted). Each of these trials keeps ``signoff-14``'s placement and routing, judges
nothing on IR drop, and rests on a scale factor measured on one grid; none was built. A grid change reruns
every stage from the power grid onward, which did not fit before the clean build of this record, so the
flow keeps its grid and ``power_grid_em`` stays open with ``grid-23`` as the next build's grid.

The skew: what the clean build leaves
-------------------------------------

Trial ``route-det-5`` took ``grt-det-5``'s global routes through the route stage (``ROUTE_THREADS`` 8).
``make check-clock-tree`` on its ``7_route.odb`` with its slow-corner extraction reads 0.606 ns with the
derates, insertion 2.030 to 2.636 ns, and 0.373 ns without them (``signoff-14``'s ``7_route.odb`` reads
0.727 ns, and its final block 0.726 ns). Its setup after extraction is -1.838 ns on 6 endpoints (the TM bank
mux gate of ``grt-det-5``; ``signoff-14``: -0.129 ns on 7), which the repair stage takes up.

In ``make report-clock-arrivals`` on the same block the earliest sink is the sine table's SRAM clock pin
(6.942 ns without derates), 0.024 ns before the next, the registers of ``clkbuf_leaf_164``, which the step
moved from the latest end; the latest are the five branch-3 leaf buffers of the north channel that the step
left for want of room (7.264 ns). The sine SRAM's own buffer (``sg13g2_buf_8``) hangs a level above its
nearest leaf, which puts it a buffer ahead of the registers; its read path has +1.417 ns of setup and its
inputs +0.498 ns of hold at the slow corner on that block. The clock-tree check takes ``WHAT_IF_CELLS``, a
list of instances and cells that the timer swaps before it measures, for trials only: the check then always
fails and says so. With that buffer as ``sg13g2_buf_4`` (run ``skew-wi-1``) it reads 0.583 ns, insertion
2.053 to 2.636 ns, 0.349 ns without derates; as ``sg13g2_buf_2`` 0.590 ns. A ``WHAT_IF_CELLS`` that is no
list of pairs fails the check. The cell swap was not routed or built.

Clean build: ``signoff-16``
---------------------------

A clean clone of commit ``1506a42`` (the detour step in one pass), an empty build folder and one ``make
signoff``, started at 19:09. Its placement and tree are those of ``signoff-14`` file for file
(``4_place.odb`` md5 ``9bde2a96...``, ``5_shift.odb`` ``1267bf61...``), and its ``6_grt.odb``
(``89560335...``) is that of trial ``grt-det-5``. Global route was done at 19:28, the detailed route
(0 violations after five iterations) at 20:03 and ``final.gds`` at 20:38.

* Global route: 18 leaf buffers fed anew under five buffers; arrivals p0 7.167, p50 7.309, p99 7.444,
  p100 7.489 ns; setup -1.351 ns on 14 endpoints at the end of the stage, hold +0.064 ns.
* Route stage, extracted: setup -1.838 ns on 6 endpoints, hold +0.090 ns at the fast corner.
* Repair stage: three rounds; ``_59658_`` buffered for capacitance (560 fF); last extraction +0.046 ns
  setup, +0.089 ns hold, and two slew violators left (``_59746_/Y`` and its load).
* Sign-off, stopped during DRC once the two failures below had been read: ``FAIL electrical 17 of 19``,
  ``slew/func`` and ``slew/shift`` at the slow corner, ``_59747_/B`` 3.242 ns and ``_59746_/Y`` 3.232 ns
  against 2.507 ns. ``_59746_`` is the first level of a TM bank mux (``sg13g2_a22oi_1``, the kit's only
  size) within its capacitance limit, which ``repair_design`` left in rounds 2 and 3. Every other check
  that had finished passed (design, size, placement, structure, antenna, equiv, grid, bench, parasitics,
  crossings, slack, corners, coverage, clocks, constrained, exceptions, sdc, macros, gatesim, rtl, power,
  routing, ir, mutants, lvs).
* ``make check-clock-tree`` on its ``final.odb`` with the repair stage's slow extraction: 0.607 ns with the
  derates, insertion 2.031 to 2.638 ns, 0.375 ns without derates; the earliest sink the sine SRAM's clock
  pin at 6.944 ns, the next the registers of ``clkbuf_leaf_164`` at 6.965 ns (run ``arrivals-16``, ``make
  report-clock-arrivals`` on the same block). With ``WHAT_IF_CELLS`` making the sine SRAM's clock buffer
  a ``sg13g2_buf_4`` it reads 0.586 ns.

Commit ``dfff7db`` answers both in the repair stage: an output over its slew limit whose cell has no larger
size gets a ``sg13g2_buf_4`` beside it, and an SRAM clock pin that arrives before every register gets an
``sg13g2_buf_4`` (``ECO_SRAM_CLOCK_BUFFER``) for its own buffer in the first round. In this build the slew
step also buffered ``_59658_`` a second time, behind the capacitance step's buffer of the same round,
since the timer still showed its old slew: two ``sg13g2_buf_4`` in series at that gate. It costs that read
a buffer delay and is left as it is.

Build of record: ``signoff-17``
-------------------------------

``signoff-17`` is the clone of ``signoff-16`` moved to commit ``dfff7db`` and taken through ``make
signoff`` again, started at 20:59: the stamps found the repair stage's script and settings changed, so the
repair stage and every stage after it ran again, and the stages up to the route kept their files.

* Repair stage: the sine SRAM's clock buffer became a ``sg13g2_buf_4`` (its pin at 7.102 ns against the
  first register's 7.126 ns, the stage's own multi-corner reading); ``_59746_`` and ``_59658_`` got a
  slew buffer; three rounds, the last extraction with no slew or capacitance violator, setup +0.043 ns and
  hold +0.088 ns.
* Patch stage: 57,027 minimum-area patches, no island left, no antenna violation; three trunk pieces
  widened.
* Sign-off (``make signoff``'s run): ``SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults``, record 18 of 18 against ``record-14``'s figures. Setup +0.05687 ns
  (``u_multiplier.a[3]`` to ``u_multiplier.high[24]``, ``func``, slow), hold +0.088097 ns (``func``,
  fast); 58,337 cells counted, cell area 1.406 mm2, 125.00 mW, IR drop 0.286%, clock slew 71.4 ps, no DRC
  or router violation.
* Map reads (``scripts/map_read_slack.tcl`` on sign-off's slow parasitics): TM +1.057 ns into the pin
  register and +2.935 ns into the read register, RM +1.207 and +3.042 ns. The sine SRAM's read +1.379 ns,
  its inputs' hold +0.460 ns at the slow corner.
* Own checks: ``make check-clock-tree`` passes, ``clk_sample`` 0.586 ns with the derates (insertion 2.050
  to 2.636 ns), 0.352 ns without; ``clk_write`` 0.230 ns. ``make check-power-grid`` fails: Metal1 at
  118.9% (VDD, 8 segments) and 119.6% (VSS, 10 segments), IR drop 0.358% / 0.343% at 1.25 times peak.
  Scan (9 chains, 4,972 shifts), BIST (28,235 and 2,575 cycles; the stuck bit flagged after 23,517), the
  reset X-state check, the floorplan, SRAM-pin and clock-trunk checks (at most 17.2% of the limit) pass.
  Every view was built and read back; the read-back agrees with sign-off within 5.0 ps in every mode and
  corner. ``make signoff`` ended with "verdict PASS, own checks failed, views built" (exit 2).
* Release run ``release-6`` (``signoff run signoff/kamacite_ssw.toml --release`` on the same build, from a
  clone of ``dfff7db`` beside the specification's lock): ``SIGNOFF PASS kamacite_ssw: 30 passed; not
  applicable: frozen, rebuilt, levels, faults``, lock 2 of 2, record 18 of 18; DRC notes that the kit's
  extra rules are not run on a release of over 10,000 cells.
* ``record-17`` renewed ``runs/signoff.csv`` from the same build.
* ``ci-17``: ``.ci/run`` on a clean clone of ``dfff7db`` with an empty home folder, beside the repair
  stage: 11 passed, 0 failed, 8 min 4 s.

What was not run: a clean build of ``dfff7db`` in one ``make signoff``; the wrapper read-back of the input
hold requirement on the new views; a routed build of any grid trial.

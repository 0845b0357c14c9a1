Release 1.2 on the new grid: one clean make signoff
===================================================

Release 1.2's build ``signoff-17`` signed off, but came from two ``make signoff`` runs on one clone, and
one of the project's own checks failed on it: Metal1 electromigration in the south channel (118.9% and
119.6% of the derated limit). Grid trials on ``signoff-14``'s block (record "Release 1.2 rebuilt: the
detour step at global route, and one clean make signoff", runs ``grid-22`` to ``grid-24``) brought every
Metal1 segment within the limit with six fill pairs between two tapped pairs and rail stacks of four or two
Via1 columns. This record gives the clean builds of both grids. Every run used ``THREADS`` 4 and
``ROUTE_THREADS`` 12.

The grid change
---------------

Commit ``0bc533c`` sets ``FILL_PAIRS`` = 6 and ``RAIL_STACK_COLUMNS`` = 4 in ``flow/config.mk``, the
grid of ``grid-23`` (83.2% / 92.3% on the trial, the worst Via1 array at 33.8% of its limit). A second
commit on a branch of its own, ``75c49fa``, sets ``RAIL_STACK_COLUMNS`` = 2, the grid of ``grid-24``
(82.3% / 86.8%, Via1 67.5%); it is not on main. A grid change reruns every stage from the power grid on, so
each was a clean clone with an empty build folder and one ``make signoff``.

Clean build: ``signoff-18``
---------------------------

A clean clone of commit ``0bc533c``, an empty build folder and one ``make signoff``, started at 23:38. The
power grid stage laid 24 fill pairs, one channel pair (x 2153.80 um, east of the RM quad, where the other
slots are now crossed by fill pairs) and three west edge pairs (x 29.62, 85.83 and 142.04 um, runs of
18.10 um), and reported no strap without its rail stacks (no PDN-0110; with three fill pairs one VSS
strap lost 72 stacks). Placement was done at 23:48, the tree at 23:55, global route at 00:12, the route at
01:28, the repair stage at 02:44 and ``final.gds`` at 02:52; the route and repair stages ran slower than in
``signoff-16`` (35 minutes for the route), since ``signoff-19`` ran beside the route until 01:20.

* Global route: the detour step fed 15 late leaf buffers anew under three buffers, all of branch 2
  (median register 7.307 ns); arrivals on the first routes p0 7.166, p50 7.307, p99 7.481, p100
  7.547 ns, and after the step p0 7.166, p50 7.306, p99 7.434, p100 7.456 ns (spread 0.290 ns, against
  0.322 ns in ``signoff-16``). End of the stage: setup -0.393 ns on 12 endpoints, hold +0.013 ns.
* Route stage: 0 violations after the first detailed route, and after each of three antenna rounds
  (198, 15, 1 and then 0 nets over the ratio). Extracted at the slow corner, ``make check-clock-tree`` on
  ``7_route.odb`` with the first repair round's slow parasitics (run ``skew-18r``) reads 0.578 ns with the
  derates, insertion 2.037 to 2.615 ns, 0.346 ns without derates.
* Repair stage: 31 buffers that drive nothing removed; the sine SRAM's clock buffer made a
  ``sg13g2_buf_4`` (its pin at 7.112 ns against the first register's 7.159 ns); 7 SRAM inputs
  buffered; ``_59722_`` (``sg13g2_a22oi_1``, a TM bank mux gate) buffered for capacitance and, in the
  same round, again for slew, as ``_59658_`` was in ``signoff-17``; four drivers resized. Round 1 read
  +0.058 ns setup and +0.040 ns hold at the fast corner, with 13 slew and 5 capacitance violators; rounds
  2 and 3 +0.060 ns and +0.080 ns, with none.
* Patch stage: 56,410 minimum-area patches, no island left, no antenna violation.

``signoff-19``: the two-column grid
-----------------------------------

A clean clone of ``75c49fa`` (two-column rail stacks), started at 00:06 beside ``signoff-18``. Its global
route fed 28 leaf buffers anew under five buffers and left the sample arrivals at p0 7.172, p100 7.530 ns
(spread 0.358 ns), with setup -2.352 ns on 14 endpoints at the end of the stage. It was stopped at 01:20,
in its first detailed route, to give ``signoff-18`` the cores; its grid was not judged.

Sign-off of ``signoff-18``
--------------------------

* Sign-off (``make signoff``'s run, which also runs the kit's extra DRC rules): ``SIGNOFF PASS kamacite_ssw: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the specification's lock compared (2 of 2 items), the kit's extra DRC rules run (the DRC step took 6,545 s), and the record check 18 of 18 against ``record-17``'s figures; the same figures as ``release-7``.
* Release run ``release-7`` (``signoff run signoff/kamacite_ssw.toml --release`` on the same build, from a
  clone of ``0bc533c`` beside the specification's lock, started at 02:58 beside ``make signoff``'s own
  sign-off run): ``SIGNOFF PASS kamacite_ssw: 30 passed; not applicable: frozen, rebuilt, levels,
  faults``, lock 2 of 2, record 18 of 18 against ``record-17``'s figures; DRC notes that the kit's extra
  rules are not run on a release of over 10,000 cells. Setup +0.070028 ns (``func``, slow, lane 1's
  ``u_lane.done`` of pair 0 to ``u_burst_demod.handoff_q[9]``), hold +0.078865 ns (``func``, fast); shift
  mode +1.274 ns and +0.080 ns; 58,337 cells, cell area 1.406 mm2, 4.400 m of wire, 124.91 mW, IR drop
  0.281%, clock slew 72.7 ps; no slew, capacitance or fanout over its limit (worst slew 0.584 ns at
  ``u_tm_a_odd``'s ``A_DIN[4]`` against 0.595 ns); line coverage 97.90%, branch coverage 96.39%; mutants
  26 of 30 and 16 of 20.
* The repair stage's last extraction (+0.060 ns setup, +0.080 ns hold at the fast corner) is within 10 ps
  of sign-off's.
* ``record-18`` (``signoff run --only design,bench,size,placement,routing,power,slack,exceptions,constrained
  --record`` on the same build, from a clone of its own) renewed ``runs/signoff.csv``: setup +0.070028 ns and hold +0.078865 ns (from +0.05687 and +0.088097 ns), 124.914 mW (124.998), cell area 1.40614 mm2 (1.40568) and 4.39968 m of wire (4.38685); the other figures unchanged.
* Map reads (``scripts/map_read_slack.tcl`` on ``release-7``'s slow parasitics): TM +1.036 ns into the pin
  register (``u_tm_a_odd``'s ``A_DOUT[2]``) and +2.766 ns through the bank mux into the read register, RM
  +1.228 and +2.901 ns.
* Clock tree (``make check-clock-tree`` on ``final.odb`` with ``release-7``'s slow parasitics, run
  ``skew-18``): ``clk_sample`` 9,445 sinks, insertion 2.065 to 2.615 ns, skew 0.550 ns with the derates,
  0.316 ns without (2.174 to 2.490 ns); ``clk_write`` 284 sinks, insertion 1.698 to 1.927 ns, skew
  0.230 ns, 0.049 ns without.
* Power grid (``scripts/check_power_grid.py`` on ``release-7``'s folder and ``final.odb``, run ``pg-18``):
  passes. Metal1 at 87.3% of the target (VDD, 649.02, 158.76 um) and 94.2% (VSS, 632.70, 147.42 um, the
  same place as ``signoff-17``'s worst VSS segment, which read 119.6%), none over; Via1 to Via4 at most
  23.9%, Metal5 24.4%, TopMetal1 5.3%; IR drop 0.326% / 0.352% at 1.25 times peak. The trial ``grid-23``
  on ``signoff-14``'s block had foreseen 83.2% / 92.3%.
* Own checks in ``make signoff``: ``make signoff``'s own-check step passes every check: the floorplan check, the SRAM-pin check (12 macros, 2,004 pins, 0 failures), scan (9 chains, 4,972 shifts), BIST (28,235 and 2,575 cycles), stuck BIST (flagged after 23,517 cycles), X-state (1,245 checks), the clock tree (0.550 ns and 0.230 ns), the power grid and the clock trunk; its views step then built every view and read it back within 4.8 ps of sign-off. ``make signoff`` ended at 05:10 with "signoff: verdict PASS, own checks passed, views built". The same scripts run by hand on the same build (runs ``skew-18``, ``pg-18`` and ``own-18``, the last with ``OWNCHECK_DIR`` and ``CHECK_DB`` set to a folder of its own and ``final.odb``) pass: the scan check shifts 9 chains (4,972 shifts) and reads every bit back; memory BIST ends in both domains after 28,235 and 2,575 cycles with no fail flag, and with a stuck bit it flags the fault after 23,517 cycles; the reset X-state check finds no unknown output in 1,245 checks; the clock-trunk check passes, every piece at most 17.4% of its limit with five Metal2 pin-access pieces widened; the clock-tree and power-grid checks pass as above. The views were built from the same build and ``release-7``'s folder (run ``views-18``): every view built, and the read-back of the netlist with each corner's SPEF and the exported SDC agrees with sign-off within 4.8 ps in both modes at every corner; the one-instance wrapper reads hold -1.217 / -0.791 / -0.566 ns (slow / typical / fast), the input hold requirement of the integration notes.

What was not run: the two-column grid of ``signoff-19`` past its global route.

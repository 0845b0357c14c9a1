Trunk pin-access pieces widened after the patch stage
=====================================================

The sample-clock trunk carries the ``clock_trunk`` rule (twice the default width and spacing), but the
detailed router of the installed OpenROAD draws a net with a rule at the default width within three
tracks of a cell pin's access points, and no setting of this release turns that off. ``make
check-clock-trunk-current`` on ``signoff-10``::

    clk_s               Metal2  default      0.20 um  1.0 um    13.4, 837.5    29.8 fF   0.0059 mA  1.2 mA/um    0.1680 mA  3.5 %   FAIL
    clk_sample_trunk_0  Metal2  default      0.20 um  1.2 um    57.1, 818.2    64.1 fF   0.0128 mA  1.2 mA/um    0.1680 mA  7.6 %   FAIL
    clk_sample_trunk_2  Metal2  default      0.20 um  2.7 um    1103.0, 790.4  147.5 fF  0.0294 mA  1.2 mA/um    0.1680 mA  17.5 %  FAIL

Change
------

``flow/scripts/trunk_widen.py`` runs after the patch stage when ``TRUNK_WIDEN`` is 1. For each piece that
the trunk check finds narrow it lays a path of the rule's width (0.40 um on Metal2) with no end extension
over the piece's whole length, on the same net and layer, so the drawn metal is the rule's width and no
connection changes. The trunk check now reads a narrow piece that lies wholly under a piece of the rule's
width on the same layer as drawn at that width (``covered``). On ``signoff-10``'s final database, which
has no such paths, the check gives the same report as before and fails.

Runs
----

Both ran the patch and final stages of commit ``eb24458`` with ``TRUNK_WIDEN=1`` on a copy of
``signoff-10``'s build folder (its repaired block, ``8_eco.odb``), ``THREADS`` 4.

- ``tw-1``: the first form laid each widening as a DEF RECT. The database's path walk, which the trunk
  check uses, does not return RECT patches, so the check still failed; stopped.
- ``tw-2``: the form committed. The patch stage's log::

      trunk_widen: clk_s: Metal2 piece of 1.0 um at 13.44, 837.48 widened to 0.40 um
      trunk_widen: clk_sample_trunk_0: Metal2 piece of 1.2 um at 57.12, 818.16 widened to 0.40 um
      trunk_widen: clk_sample_trunk_2: Metal2 piece of 2.7 um at 1103.04, 790.44 widened to 0.40 um

  Then ``signoff run signoff/kamacite_ssw.toml`` on that build::

      PASS  drc          3 of 3 items passed, 2937 s
      PASS  routing      6 of 6 items passed, 668 s
      PASS  lvs          12 of 12 items passed, 931 s
      PASS  slack        48 of 48 items passed, 351 s
      SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  Setup +0.013 ns, hold +0.111 ns, as in ``signoff-10``. The own checks on its final database and
  sign-off's slow-corner parasitics::

      clk_s               Metal2  covered      0.40 um  1.0 um    13.4, 837.5    29.7 fF   0.0059 mA  1.2 mA/um    0.3360 mA  1.8 %   ok
      clk_sample_trunk_0  Metal2  covered      0.40 um  1.2 um    57.1, 818.2    64.0 fF   0.0128 mA  1.2 mA/um    0.3360 mA  3.8 %   ok
      clk_sample_trunk_2  Metal2  covered      0.40 um  2.7 um    1103.0, 790.4  147.1 fF  0.0294 mA  1.2 mA/um    0.3360 mA  8.7 %   ok
      clock_trunk_current: PASS
      check_clock_tree: FAIL clk_sample, 9326 sinks, insertion 1.955 to 2.641 ns (limit 3.0), skew 0.686 ns (limit 0.6)

  Floorplan, SRAM pins, scan (9 chains, 4,912 shifts), memory BIST (28,235 and 2,575 cycles), stuck-bit
  BIST (flagged after 23,517 cycles), X-state and power grid (IR 0.311% / 0.252% at 1.25 times peak,
  Metal1 rails at up to 78.5% of the limit) pass. The views were not built on this block.

Verdict
-------

The widening closes the trunk's rule on the three pieces with the layout still clean, so ``TRUNK_WIDEN``
is 1 in the committed flow (commit after ``eb24458``). ``tw-2`` is not a clean build: it took stages 1 to
8 from ``signoff-10``'s folder, whose stages 4 to 6 the committed flow reproduces byte for byte (run
``off-1``); a clean ``make signoff`` of the committed flow has not run yet. ``signoff-10`` stays the
build of record and of release 1.0.

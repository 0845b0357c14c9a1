Clean build of the committed flow with the trunk widened
========================================================

Run ``signoff-11`` is a clean clone of commit ``acd301d``, an empty build folder and one ``make signoff``
with ``THREADS`` 4 and ``ROUTE_THREADS`` 12 (started 01:09, verdict and views by 04:10, beside the trials
of record "The tree builder's dummy loads and the SRAM clock choice, tried again"). It is the first clean
build of the flow with ``TRUNK_WIDEN`` = 1, which run ``tw-2`` had tried on ``signoff-10``'s repaired
block (record "Trunk pin-access pieces widened after the patch stage").

Same stages as ``signoff-10``
-----------------------------

No input of the stages up to the repair stage changed between ``660c1db`` and ``acd301d``, and the
databases came out the same files: the md5 sums of ``4_place.odb`` (``641e0c3a...``), ``5_cts.odb``
(``a3d31f43...``), ``6_grt.odb`` (``3fa28e33...``) and ``8_eco.odb`` (``b5c93c12...``) equal
``signoff-10``'s, and ``9_patch.odb`` (``442c7150...``) equals ``tw-2``'s. The GDS files differ in their
time stamps.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 2973 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.013229 ns and hold +0.11139 ns (both modes, every corner); ``runs/signoff.csv`` holds these two
figures from run ``record-11`` (``signoff run signoff/kamacite_ssw.toml --only slack --record`` on the same
build; the other figures are ``signoff-10``'s and equal these within the record check's tolerance, which
passed).

Own checks
----------

From the same ``make signoff``::

    check_floorplan: passed
    check_sram_pins: 12 macros, 2004 pins, 260 sources, 0 failures
    check_clock_tree: FAIL clk_sample, 9326 sinks, insertion 1.955 to 2.641 ns (limit 3.0), skew 0.686 ns (limit 0.6)
    check_clock_tree: ok   clk_write, 284 sinks, insertion 1.705 to 2.058 ns (limit 2.7), skew 0.354 ns (limit 0.6)
    check_power_grid: PASS
    clock_trunk_current: PASS
    views: every view in build/kamacite_ssw/views reads back
    signoff: verdict PASS, own checks failed, views built

The scan, memory BIST, stuck-bit BIST and X-state checks passed as in ``signoff-10`` (the stuck bit is
flagged after 23,517 cycles). The trunk widening laid three paths (``clk_s`` at 13.44, 837.48;
``clk_sample_trunk_0`` at 57.12, 818.16; ``clk_sample_trunk_2`` at 1103.04, 790.44 um), and the sign-off
routing and DRC checks pass with them. ``clock_trunk_rule`` is therefore met in a clean build and leaves
``signoff/pending``; ``clock_tree_skew`` stays open.

Release run
-----------

Run ``release-4`` is ``signoff run signoff/kamacite_ssw.toml --release`` on the same build folder, with
``signoff/pending`` and ``runs/signoff.csv`` of the commit that records this run copied into the clone
(neither is read by a flow stage)::

    SIGNOFF PASS kamacite_ssw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Like ``signoff-8`` and ``signoff-10``, the repair stage's incremental global route left two congestion
reports under garbled names in the clone's root (not committed).

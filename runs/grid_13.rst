Supply grid trials within the TopMetal1 slit limit
=================================================

Run ``grid-13`` is a series of grid trials on the placed database of run ``signoff-8`` (its
``4_place.odb``) with ``scripts/grid_trial.tcl``: each builds a grid with ``flow/scripts/pdn.tcl`` and the
settings shown, gives each instance the power of ``signoff-8``'s power analysis (its
``power/instances.tsv``) and solves both rails with PDNSim, fed at the block's supply pins.
``scripts/grid_trial.py`` prints the worst segment current of each layer. The trials judge nothing: they
compare grids at placement, before paying for a route (THREADS=2, settings on the make command line).

.. code-block:: text

   PLACED_DB=<signoff-8>/4_place.odb POWER_TSV=<signoff-8>/signoff/power/instances.tsv TRIAL=<out>/<name> \
     make -f flow/Makefile ... SCRIPT=scripts/grid_trial.tcl THREADS=2 <settings>
   python3 scripts/grid_trial.py <out>/<name>

Before
------

``signoff-8`` (commit ``68ed4b2``): 40 um tapped straps, 20 um supply pins, three fill pairs a pitch, a
Metal5 tie bar in every row, one edge pair halfway between the west core edge and the first tapped pair.
The sign-off run found 10 Slt.c.TM1 faults (the kit allows TopMetal1 30 um wide without a slit) and
``make check-power-grid`` read 117.4% (VDD, 96.41, 771.12 um, beside the west edge pair) and 109.2% (VSS,
186.35, 820.26 um, at the first tapped strap's rail stack) of the derated limit on the Metal1 rails.

The cause
---------

* Beyond the outermost pair a rail is fed from one side only. The single edge pair left the rails west of
  it an 89 um one-sided run, against about 36 um on each side of a stack between two fill pairs, so the
  dense west band put the worst VDD rail there.
* At the tapped straps the rails of the rows at the tap take part of the tap current sideways, because the
  strap's drop along its length makes them the cheapest path; the worst VSS rail and, at placement, both
  worst rails sit at the rail stack under the tap.

The fix (commit ``c4f187f``)
----------------------------

* Tapped straps of 29 um (``TM1_STRAP_WIDTH``), within the slit limit; ``pdn.tcl`` stops on 30 um or more.
* Supply pins 150 um long (``TAP_LENGTH``) instead of 20 um, so that the chip and the solver feed the strap
  over a longer piece and fewer rows at the tap take current sideways.
* Edge pairs: the fewest fill pairs between a core edge and the nearest pair that bring the one-sided run at
  the edge, and the half runs between them, down to the half run between the fill pairs of a pitch (on this
  floorplan two pairs in the west band, runs of 29.35 um).

Figures
-------

Worst Metal1 segment current at the workload's power against 0.148 mA (the share of the LEF limit of a
0.44 um rail that the target leaves at the workload's power), and PDNSim's worst drop.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tapped straps
     - Pins
     - Edge pairs
     - Worst Metal1 VDD / VSS
     - Worst drop VDD / VSS
   * - base
     - 40 um (breaks Slt.c.TM1)
     - 20 um
     - one, halfway
     - 0.1596 / 0.1634 mA (108.0% / 110.5%)
     - 3.78 / 4.19 mV
   * - split
     - two 18 um a net, 4 um apart, bridged under the pin
     - 20 um
     - balanced
     - 0.1983 / 0.3719 mA (134.1% / 251.6%)
     - 3.81 / 6.04 mV
   * - w40
     - 40 um (breaks Slt.c.TM1)
     - 20 um
     - balanced
     - 0.1432 / 0.1407 mA (96.9% / 95.2%)
     - 2.90 / 4.18 mV
   * - w29
     - 29 um
     - 20 um
     - balanced
     - 0.1637 / 0.1279 mA (110.7% / 86.5%)
     - 3.77 / 3.07 mV
   * - w29, 60 um pins
     - 29 um
     - 60 um
     - balanced
     - 0.1487 / 0.1281 mA (100.6% / 86.6%)
     - 2.96 / 2.98 mV
   * - w29, 150 um pins (committed)
     - 29 um
     - 150 um
     - balanced
     - 0.1443 / 0.1305 mA (97.6% / 88.3%)
     - 2.81 / 2.81 mV
   * - w29, four fill pairs
     - 29 um
     - 20 um
     - balanced
     - 0.1581 / 0.1249 mA (106.9% / 84.5%)
     - 3.21 / 2.70 mV

The split variant reads worst: the solver feeds the pin, which spans the gap, unevenly, and the bridged
straps then carry 1 mA through the Metal5 tie bars between them. Its straps 2 um apart were dropped by
``pdngen`` without a message (one strap of each net was built), so the gap was 4 um. Tie bars of 2.0 and
1.6 um stopped ``pdngen`` (PDN-0179, channels it could not repair), as 1.8 um did in run ``grid-11``.

The placed block reads worse than the routed one (run ``grid-11``: the routed block read about 0.6 of the
placed figures), and the worst VDD rail at placement was not where the routed block of ``signoff-8`` had it.
Only ``make check-power-grid`` on a routed block decides; the full build with this grid is run ``signoff-9``.

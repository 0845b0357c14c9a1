First full sign-off run
=======================

Run ``signoff-0`` is the first ``signoff run`` of a routed block, in both modes and at the slow, typical and
fast corners:

.. code-block:: sh

   signoff run signoff/kamacite_ssw.toml -D build=BUILD --out OUT --only lock,design,gatesim,size,equiv,rtl,\
   structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,\
   slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

The bench, coverage and mutant checks, which read only the sources, were left out of this run and ran on
their own (runs ``bench-3``, ``cov-1`` and ``mut-2``).

The database
------------

The routed database is the detailed route of the ``grt-2`` global routes (``runs/grt_2.rst``), carried on
through the committed ``route`` and ``final`` stages with eight router threads. Its scripts differ from the
committed flow of ``a2e41d5`` in four ways: no read logic is held in the channels, the power grid has no
Metal5 tap bars, each SRAM's clock buffer hangs on the parent of the nearest leaf, and the repair on the
first global routes used a setup margin of 0.05 ns and a hold margin of 0.1 ns. It is therefore a record of
every class of miss, not a rebuild of the committed flow, whose own detailed route (on ``grt-4``) levels
off at about 550 violations.

The detailed route ended with no violation after 26 minutes. One round of antenna repair (five iterations,
20% margin) and a second detailed route left 7 nets over the ratio. Fill, the final netlist and the GDS
followed (``final.tcl``, after ``write_verilog`` was given the filler names).

Verdict
-------

.. code-block:: text

   PASS  lock, design, size, placement, grid, parasitics, equiv, corners, macros, exceptions,
         constrained, sdc, routing, power, lvs, ir, drc (5,603 s; density not checked)
   FAIL  structure    5 of 6 items passed
   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    2 of 4 items passed
   FAIL  electrical   6 of 19 items passed
   FAIL  slack        38 of 48 items passed
   FAIL  clocks       10 of 13 items passed
   FAIL  gatesim      17 of 18 items passed
   FAIL  rtl          4 of 6 items passed
   ERROR goals        0 of 3 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL kamacite_ssw (not signed off): 17 passed

``goals`` and ``record`` end in ERROR because the bench was left out of this run, so the figures that
they judge do not exist in it.

Failing classes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and next step
   * - structure, constant output
     - ``res_data[47]`` constant
     - The top bit of the result tag, whose values are 1 to 5. Listed under ``[[allow]]`` since.
   * - antenna
     - 7 nets, ratio up to 644 against 200
     - One round of repair. ``route.tcl`` now repeats repair and detailed routing while a violation is
       left.
   * - crossings, unlisted
     - 65 crossings without an entry
     - The handshake and flag synchronizers between the domains and the two held data words were not
       listed. Listed since.
   * - crossings, reset
     - port-reset flop read as stage 1 feeding 118 flops
     - ``reset_sync`` gives the port reset a flop of its own whose D is the second stage AND the core
       reset. The check wants a pure chain. Open.
   * - electrical
     - SRAM outputs up to 487 fF against 64 fF; BIST address slew 2.5 ns against 0.48 ns; 664 slew misses
       at the slow corner
     - Repair runs before the second global route only, and a diode on every SRAM pin and on every gate
       that an SRAM drives adds load afterwards. Open.
   * - slack
     - ``func`` setup -4.09 ns at the slow corner (654 endpoints, BIST compare first); ``shift`` setup
       -7.0 ns (``bist_start``), hold -1.00 ns (``desc_ack`` synchronizer), output hold -0.67 ns
       (``wr_nibble``). ``func`` hold and the typical and fast ``func`` setup pass
     - The slew misses above, and the BIST registers and their compare far from the macros. No ECO stage
       exists yet. Open.
   * - clocks
     - ``scan_clk`` slew 185 ps against 150 at the sample mux's scan-side flops; ``shift`` port skew
       1.24 ns against 1.2
     - Open.
   * - gatesim
     - ``test_mode`` failed on the final netlist from every start
     - The run required the scan outputs low in test mode, and the stitched chains drive them. The check
       now judges the functional outputs only, and the netlist run passes from all four starts.
   * - rtl
     - 1,751 registers unmatched, 260 undecided, 172 differing
     - Synthesis renames and merges flops, so the register matching against the RTL fails. ``equiv``
       (final against synthesized netlist) passes. Synthesis is to keep the flop names. Open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the workload (typical corner)
     - 124 mW
   * - Static IR drop, VDD / VSS
     - 0.65% / 1.37% (limit 1.6%)
   * - Clock tree, ``make check-clock-tree`` on the slow-corner SPEF
     - ``clk_sample`` 2.029 to 3.085 ns, skew 1.056 ns; ``clk_write`` 1.080 to 1.251 ns, skew 0.171 ns
   * - Scan shift on the final netlist, ``make check-scan``
     - PASS, 9 chains of 1,164 x 7, 1,158 and 280 flops, 4,912 shifts (855 s)
   * - Memory BIST on the final netlist, ``make check-bist``
     - PASS, both domains done after 28,235 and 2,575 cycles, no fail flag (818 s)
   * - Four-state reset simulation, ``make check-xstate``
     - PASS, 1,245 checks
   * - IR at 1.25 times peak, ``make check-power-grid``
     - VDD 0.818%, VSS 1.712% against 2%; five TopMetal1 taps a rail
   * - EM at 1.25 times peak, ``make check-power-grid``
     - FAIL: Metal1 rails beside the taps at up to 337.9% (VSS) and 251.3% (VDD) of the limit, 4,639 and
       2,201 segments over; every other layer and via at most 40.1%
   * - Clock trunk, ``make check-clock-trunk-current``
     - FAIL: current at most 17.4% of the limit, but six pin-access pieces of 1.0 to 2.7 um run at the
       default width instead of the ``clock_trunk`` rule

The EM misses lie beside the supply taps, as the ``grid-est`` estimate showed, and are the reason for the
Metal5 tap bars of the committed grid, which this database does not have.

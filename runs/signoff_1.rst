Full sign-off of the committed flow
===================================

Run ``signoff-1`` is ``make signoff`` on the block that the committed flow built: synthesis to global route
as run ``grt-10`` (commit ``fb60acb``), then detailed route, fill and GDS (commit ``eeef381``), and
``signoff run signoff/kamacite_ssw.toml`` with the configuration, bench and pending list of ``eb1da8a``, in
``func`` and ``shift`` at the slow, typical and fast corners. The project's own checks ran after it.

Detailed route
--------------

The router reached no violation in 17 passes (24,259 after the first, 695 after the fourth, 50 after the
ninth). Antenna repair then found 179 nets, and after its diodes the router again reached no violation in
14 passes. Six nets were still over the ratio, and the flow stops after one round (``ANTENNA_ROUNDS``). The
route stage took about 2 hours 10 minutes with eight threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 6 net violations.
   timing: detailed clk_sample setup wns -1.721 ns tns -5.190 ns, 7 failing
   timing: detailed clk_sample hold wns -0.023 ns tns -0.054 ns, 6 failing

The flow's last slack reads its global-route estimate of the wires. Extracted, the same paths miss by
5.53 ns, as below.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL kamacite_ssw (not signed off): 23 passed; failed: crossings, record; open: rtl, antenna,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - lock, design, size, placement, structure, parasitics, corners, equiv, grid, constrained, exceptions,
       sdc, bench, routing, macros, coverage, lvs, gatesim, mutants, power, ir, drc, goals
     - PASS
   * - antenna, electrical, slack, clocks, rtl
     - OPEN (listed in ``signoff/pending``)
   * - crossings
     - FAIL, since listed (see below)
   * - record
     - ERROR: ``runs/signoff.csv`` had no row for the block. It was recorded after the run (run
       ``record-1``)

The tool's lines for the failing items, at the slow corner of ``func`` where the modes agree:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -5.5254 ns (at least 0), u_tm_b_odd.u_macro/A_DOUT[44] to
        tm_read[44]$_DFF_P_/D; 1017 of 20321 endpoints miss, by 1126 ns in all
   fail setup/func/typ_1p20V_25C: -0.078618 ns, the same path; 1 of 20321 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.15387 ns, desc_ack$_DFF_PN0_/Q to
        u_xfer_desc.u_sync.gen_bit[1].u_first/D; 3 of 19178 endpoints miss
   fail slew/func/slow_1p08V_125C: 759 pins over; worst u_tm_b_odd.u_macro/A_BIST_ADDR[5] 7.533 ns
        (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 279 pins over; worst fanout28289/X 880 fF (at most 300),
        u_tm_a_even.u_macro/A_DOUT[41] 490.9 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 204.52 ps (at most 150), u_clock_mux_sample.u_b_second/CLK; 5 of 9604
        pins over
   fail nets: 6 nets break an antenna rule: net24812 on Metal3 at u_sync_bist_write.gen_bit[0].u_first/D
        (ratio 440.45, at most 200.00), cmd_mem_wdata[21] on Metal3 (266.20), u_mbist_sample.dout_q[37]
        on Metal4 (206.81) and 3 more
   fail registers: 1923 of 8857 registers' next states differ from the RTL: desc_data[0], ...
   fail macros: 32 of 2040 macro inputs differ from the RTL: u_tm_b_odd.u_macro/A_ADDR[0], ...
   fail unlisted/func: 4 crossings with no [[crossing]] entry: u_reset_sync_sample.u_port (clk_sample)
        to u_sync_sample_reset.gen_bit[0].u_first (clk_write), ...

Failing classes
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause and next step
   * - slack
     - ``func`` setup -5.53 ns at the slow corner, 1,017 of 20,321 endpoints, TNS -1,126 ns; -0.079 ns at
       the typical corner; ``shift`` hold -0.154 ns on 3 endpoints at every corner
     - The TM reads, below. The shift hold miss is ``desc_ack`` into the first stage of its synchronizer,
       a crossing that only shift mode times, because both trees then run on ``scan_clk``. The setup miss
       of ``bist_start`` and the output hold miss of ``wr_nibble`` of ``signoff-0`` are gone
   * - electrical
     - 759 slew and 279 capacitance misses at the slow corner, worst the TM BIST address (7.53 ns against
       0.60 ns), a repair buffer with 880 fF against 300 fF and the TM outputs (491 fF against 64 fF)
     - Repair runs before the second global route only. The flow has no repair on the routed block
   * - antenna
     - 6 nets, worst 440 against 200 (``u_sync_bist_write`` first stage, Metal3)
     - One round of repair. A second costs another detailed route of about 40 minutes
   * - clocks
     - ``scan_clk`` slew 204.5 ps against 150 ps at the typical corner, 5 pins of the sample clock mux's
       scan side
     - ``scan_clk`` has no buffer between its pin and the two root muxes. The shift port skew of
       ``signoff-0`` (1.24 ns) is gone with the write-tree delay
   * - crossings
     - 4 crossings without an entry, from each ``reset_sync`` port flop into the other domain's
       reset-notice synchronizer
     - The reset chains themselves now pass. The two port flops are listed since as a synchronizer
       crossing, and ``signoff run --only crossings`` then passed (run ``cross-1``)
   * - rtl
     - 1,923 of 8,857 registers with a different next state (``desc_data`` first), 32 of 2,040 macro
       inputs (TM ``b_odd`` addresses), 897 RTL and 808 netlist registers without a partner
     - Not yet found. ``equiv`` against the synthesized netlist passes, and the gate-level runs of all
       twelve bench runs pass on the final netlist

The TM reads
------------

.. code-block:: text

   5.777  8.555 v u_tm_b_odd.u_macro/A_DOUT[44]   242 fF, slew 0.52 ns
   4.754 13.309 ^ _58714_/Y (sg13g2_a22oi_1)      489 fF, slew 6.25 ns
   1.531 14.840 v _58715_/Y (sg13g2_nand2_1)
                                                   slack -5.525

The output pin of bit 44 of ``b_odd`` lies at x 2,084 um. Its first mux gate stands in the slot at x 1,487
um and its BIST register in the channel at x 1,566 um, so the pin drives 600 um of wire, and the mux gate
drives the second level across the slot. The cells moved into a channel keep the x that global placement
gave them, which is the middle of their connections, not their pin. The next floorplan step places each
bit's mux, BIST register and read register beside the bit's pins, with a buffer at each SRAM output as
the plan asks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (``synth_cells``), cell area, wire length
     - 57,608; 1.384 mm2; 4.553 m
   * - Power at the workload (typical corner)
     - 128.98 mW
   * - Static IR drop, VDD / VSS
     - 0.625% / 0.864% (limit 1.6%)
   * - DRC and LVS
     - clean (DRC 5,758 s into the run; density not checked)
   * - Clock tree, ``make check-clock-tree`` on the slow-corner SPEF
     - ``clk_sample`` 2.144 to 3.087 ns, skew 0.943 ns (FAIL against 3.0 and 0.6); ``clk_write`` 1.894 to
       2.308 ns, skew 0.414 ns
   * - IR at 1.25 times peak, ``make check-power-grid``
     - VDD 0.782%, VSS 1.079% against 2%; five TopMetal1 taps a rail
   * - EM at 1.25 times peak, ``make check-power-grid``
     - FAIL: Metal1 rails beside the taps at up to 304.0% (VSS) and 185.3% (VDD), 1,435 and 702 segments
       over (``signoff-0``, without the tap bars: 337.9% and 251.3%, 4,639 and 2,201); Metal5 (tap bars and SRAM straps)
       at most 68.2%, every other layer and via at most 38.7%
   * - Clock trunk, ``make check-clock-trunk-current``
     - FAIL: current at most 17.9% of the limit, but six Metal2 pin-access pieces of 1.9 to 2.7 um at the
       default width
   * - Four-state reset simulation, ``make check-xstate``
     - PASS, 1,245 checks
   * - Scan shift on the final netlist, ``make check-scan``
     - PASS, 9 chains of 1,164 x 7, 1,158 and 280 flops, 4,912 shifts (818 s)
   * - Memory BIST on the final netlist, ``make check-bist``
     - PASS, both domains done after 28,235 and 2,575 cycles, no fail flag (962 s)
   * - ``make check-floorplan`` and ``make check-sram-pins``
     - both passed; ``check-sram-pins``: 12 macros, 2,004 pins, 252 sources, no failure

What was not run
----------------

Nothing of ``signoff run`` was left out. No ECO stage exists: a trial on the routed database of
``signoff-0`` repaired the setup misses on extracted wires from 615 endpoints to 47, but its detailed route
then started over on every net (588,000 violations after the first pass), and it was taken out of the flow
(commit ``eeef381``).

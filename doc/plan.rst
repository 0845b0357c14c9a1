kamacite-ssw implementation plan
================================

kamacite-ssw is the self-servo-write engine of a disk drive's servo companion chip. While the writer lays
down the final servo wedges, the drive's two readers cross a magnetically printed reference pattern. The
block takes both readers' samples, measures each wedge's radial position and timing, identifies the runout
of the printed pattern once per revolution, and drives the writer so that the final wedges are written on
true circles at even spacing. It sits between the read channel and the servo processor, and it is the only
servo-write engine of the chip.

The block is one flat level named ``kamacite_ssw`` in the IHP SG13G2 PDK. It has no hardened partition.
The RTL is SystemVerilog, and the flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
driven by make. The ports, packets, registers and result words are specified in the interface
specification (``doc/interface.rst``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``clk_sample``
     - ``clk_sample`` (west)
     - 7.518 ns (133 MHz)
     - 0.20 / 0.05 ns
     - ``func``
   * - ``clk_write``
     - ``clk_write`` (east)
     - 8.0 ns (125 MHz)
     - 0.25 / 0.05 ns
     - ``func``
   * - ``scan_clk``
     - ``scan_clk`` (south)
     - 40 ns (25 MHz)
     - 0.25 / 0.05 ns
     - ``shift``

The sample clock is the read channel's 532 MS/s rate divided by four outside the block, so each reader
delivers four samples a cycle. The write clock comes from the external synthesizer, which the block steers
through the frequency word. The two functional clocks are asynchronous. Per-wedge and per-revolution rates
are clock enables, never divided clocks.

One mode decoder (``mode_ctrl``) takes ``test_mode`` (static) and ``scan_en`` (dynamic in shift). It selects
the clock at each root through a glitch-free clock mux (``clock_mux``), opens every clock gate in shift,
bypasses the reset synchronizers so that the tester owns reset, holds every SRAM's memory enable low while
``test_mode`` is high, and forces the scan outputs low while ``test_mode`` is low. Memory BIST runs in
``func`` at the functional clocks.

Each domain has its own asynchronous active-low reset (``rst_sample_n``, ``rst_write_n``). Either domain
can be reset alone. ``reset_sync`` turns the pin into three resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Used by
   * - ``port_rst_n``
     - At once, asynchronously
     - Two cycles after ``rst_n``, through a two-stage chain of its own
     - Flops that drive or capture a port (``cmd_ready``, ``res_valid``, the sample port register,
       ``freq_load``, ``wr_gate``)
   * - ``mem_rst_n``
     - On the second clock edge after the pin falls
     - Two clock edges after the pin rises
     - Synchronous clear of the flops that drive SRAM enables
   * - ``rst_n``
     - One cycle after ``mem_rst_n``
     - One cycle after ``mem_rst_n``
     - Asynchronous clear of every other flop

No port accepts a transfer from the first instant of a reset, because the port flops clear at once. The
flops that drive SRAM pins have no asynchronous reset, and their enables fall on the clock edge before the
core reset, so an asynchronous reset never moves an SRAM pin between two clock edges. The logic that feeds
them is reset only on a later edge. A reset pulse must be at least two cycles of its clock long. In test
mode the three outputs follow the pin, so the tester owns reset.

Units and pipeline
------------------

The sample domain holds everything except the wedge generator. The first column of cell counts is the
estimate that set the first floorplan. The second is the first synthesis at ``LANES`` = 2 (``make
unit-count``, run ``synth-lanes`` in ``runs/``), mapped at the slow corner with the hierarchy kept.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Estimated cells
     - Synthesised cells
   * - ``sample_align``
     - Port registers, programmable delay of the leading reader (0 to 4 cycles and 0 to 3 samples), broadcast
       register toward the lanes
     - 1,000
     - 1,176
   * - ``correlator_lane`` x ``LANES``
     - One window of one reader: phase accumulator stepping four phases a cycle, sine and cosine table per
       sample, eight signed 8x8 products, adder tree, I and Q accumulators
     - 3,500 to 5,000 each
     - 5,330 each
   * - ``wedge_seq``
     - Wedge timebase, expected sync-mark time, window schedule, assignment of windows to free lane pairs
     - 1,000
     - 2,022
   * - ``sync_detect``
     - Sync-mark correlation at four sample phases a cycle, peak search, parabolic interpolation
     - 2,500
     - 9,309
   * - ``burst_demod``
     - Complex product of the two position fields, pipelined CORDIC at two iterations a cycle, scaling,
       reader combination, timing-burst refinement of the sync-mark timing
     - 5,000
     - 9,842
   * - ``harmonic_ident``
     - Once per revolution, DFT of the stored residuals for harmonics 1 to 8 on both axes, coefficient
       update, loop registers, the multiplier shared with the map builder
     - 3,500
     - 8,232
   * - ``map_builder``, ``feedforward``
     - Map builder, per-wedge map read through the bank mux, frequency word
     - 2,500
     - 3,415
   * - ``write_phase``
     - Write-phase loop and descriptors
     - (in ``feedforward``)
     - 3,102
   * - ``cmd_decode``
     - Packet parser, configuration registers, memory write and read-back arbitration
     - 2,000
     - 1,934
   * - ``result_out``
     - Subtraction of the map in force, measurement write, result port
     - 800
     - 1,247
   * - ``wedge_gen`` (write domain), crossings
     - Descriptor and template crossing, write-clock timebase, template read, serializer
     - 1,800
     - 873
   * - ``mbist`` x 2
     - March C- on each macro of its domain in turn
     - 1,800
     - 1,341
   * - ``mode_ctrl``, ``clock_mux`` x 2, ``reset_sync`` x 2, ``clock_gate``, ``sync_2ff``
     - Mode decode, clock roots, resets, wrappers of kit cells
     - 200
     - about 60

The estimate put the fixed part at about 21,000 cells and each lane at 3,500 to 5,000, so 31,000 cells lay
between two and four lanes. Because the two readers' windows coincide after alignment, lanes work in
reader pairs and ``LANES`` is even. The first synthesis gave 53,688 logic cells at ``LANES`` = 2 and 64,750
at ``LANES`` = 4, so the fixed part is about 42,700 cells and a lane about 5,500. ``LANES`` is therefore 2,
the even value nearest 31,000, and the estimate is corrected to 54,000 cells. No logic was added or
removed to approach the first estimate. ``sync_detect``, ``harmonic_ident`` and ``burst_demod`` carry most
of the difference: 64 signed taps a cycle and a 704-bit history in the correlator, two coefficient banks and
32 accumulators whose flops each need a hold multiplexer, and four 12 x 12 multipliers for the complex
products of both readers.

Each wedge opens three fields (timing burst, position fields A and B), and each field takes a lane pair, one
lane per reader. ``LANES``/2 fields can overlap. A field that finds no free pair is not demodulated, and the
wedge's result carries a lane-overrun flag.

Latency budget
~~~~~~~~~~~~~~

The latency from the last sample of a position burst at the west pins to its result at the north pins must
be at most 24 sample-clock cycles, counted from the leading reader's last sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Port register
     - 1
   * - Alignment
     - 1
   * - Broadcast register
     - 1
   * - Lane (table, product, tree, accumulate)
     - 4
   * - Hand-off to the demodulator
     - 1
   * - Complex product
     - 2
   * - CORDIC (12 iterations, 2 a cycle)
     - 6
   * - Scale, combine and subtract the map
     - 2
   * - Result register
     - 1
   * - Whole-cycle reader delay (at most)
     - 4
   * - Total, worst case
     - 23

Paths that close in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These paths are the first to read in every timing report.

* Each lane's accumulators and phase accumulator.
* The per-wedge map read from the SRAM through the 4:1 bank mux into a register. The macro's clock-to-output
  is 5.2 to 5.5 ns at the slow corner, which leaves about 1 ns of the 7.518 ns period for the mux, the wire
  and the clock skew. The bank select is registered a cycle ahead, each SRAM output drives only the mux, and
  the SRAM clock must not arrive later than the read register's.
* The sample bus, which fans out from the west edge to every lane through one register stage.

Runout loop
~~~~~~~~~~~

The minimum wedge period is 1,024 sample-clock cycles, and a revolution has 32 to 512 wedges. The
identifier's DFT and the map rebuild each take about 32 to 48 cycles per wedge, so both finish early in the
revolution after the one measured. The map buffers swap at the next index, so a correction reaches the
writer two revolutions after its measurement.

The block subtracts the map entry in force from each raw radial and timing measurement before it writes the
measurement memory and the result word. Each coefficient estimate is absolute: the update adds the gain
times the DFT of the residual to the coefficient set that built the map in force during the measured
revolution, never to the latest set, which would count a correction twice and make the loop ring. With a
gain near 1 the residual settles two revolutions after the first map. A wedge that was not measured (no
free lane pair, no sync mark) is stored with its valid bit clear and counts as a zero residual.

The table phase keeps a fraction, and the sine is interpolated with the stored cosine
(sin(a+d) = sin a + d cos a), so wedge counts that do not divide 256 are exact to the table's precision.

Write timing
~~~~~~~~~~~~

The wedge generator keeps its own timebase in write clocks. Each descriptor is sent a wedge ahead and
carries the interval, in write clocks, from the previous event point to the next, so the crossing's latency
never moves a written wedge. The block measures the phase of each event point against the printed sync
mark in the sample domain and corrects it through the next interval and the frequency word. At start and
after a reset of either domain, ``wr_gate`` stays low until that phase is within tolerance again.

Memories
--------

Every SRAM is a macro of the PDK's single-port family with a BIST port, behind a wrapper that ties
``A_DLY`` high and connects the BIST port to its domain's ``mbist``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Contents
     - Read by
     - Written by
   * - Timing map (TM)
     - 4 x 256x48, buffers A and B, banks even and odd
     - Frequency word and write-start offset per wedge
     - ``feedforward``
     - Map builder, commands
   * - Runout map (RM)
     - 4 x 256x32, as TM
     - Radial feedforward per wedge
     - ``feedforward``
     - Map builder, commands
   * - Measurements (MEAS)
     - 2 x 256x32, even and odd
     - Radial and timing residual of each wedge of the last revolution
     - ``harmonic_ident``, read-back
     - ``result_out``
   * - Sine table (SINE)
     - 1 x 256x32
     - Sine and cosine of one period, 16 bits each
     - ``harmonic_ident``, map builder
     - Commands
   * - Wedge templates (TPL)
     - 1 x 256x16
     - Write pattern templates (write domain)
     - ``wedge_gen``
     - Commands, through the crossing

Wedge ``w`` is stored in bank ``w[0]`` at row ``w[8:1]``.

Memory BIST runs while the block is idle and tests one macro at a time, so its power stays below that of
the write pass. The macro forbids an access in the cycle before or after ``A_BIST_EN`` changes, and the kit's
model does not check this, so ``mbist`` holds off functional requests and keeps both memory enables low from
one cycle before ``A_BIST_EN`` rises to one cycle after it falls, and an assertion checks the rule.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_sample_n``, ``rst_write_n``
     - Own domain
     - Reset synchronizer
   * - ``bist_start``
     - Both domains
     - Two-flop synchronizer
   * - Descriptors, template and write-register words (sample)
     - Write
     - Four-phase req/ack through synchronizers, qualified data
   * - Acknowledge and event-point toggle (write)
     - Sample
     - Two-flop synchronizers
   * - Reset state of each domain
     - The other
     - Two-flop synchronizer

The handshake's data registers have no reset and load only while req and the synchronized ack are both
low. After a reset of either side the sender waits until its synchronized ack has read low for two cycles
before it raises req again, so a req already in the receiver's synchronizer can never capture cleared or
changing data. Every crossing keeps a bound (``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``).

Floorplan
---------

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - 256x48 (TM)
     - 596.48 x 118.78
     - 4
     - 0.283
   * - 256x32 (RM, MEAS, SINE)
     - 416.64 x 118.78
     - 7
     - 0.346
   * - 256x16 (TPL)
     - 236.80 x 118.78
     - 1
     - 0.028
   * - Total
     -
     - 12
     - 0.658

The plan started from about 0.48 mm2 of standard cells, which at 53% starting utilization (cells and
macros over the core) gave a core of (0.48 + 0.658) / 0.53 = 2.15 mm2, or 1,735 x 1,240 um at 1.4:1. The
floorplan script sizes the core from the synthesised netlist after the scan flops are swapped in, by the same
rule. In run ``place-1`` the cells took 1.093 mm2, so the core is (1.093 + 0.658) / 0.53 = 3.31 mm2, or
2,151 x 1,538 um, inside a die of 2,174 x 1,561 um.

Placement
~~~~~~~~~

The data flows from west to east through the middle band, and the macros sit along the north and south
edges with their pins (all on the macro's bottom edge) toward the logic that uses them.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - Sample pins, ``clk_sample`` root mux, ``sample_align``, ``sync_detect``
   * - Middle band, west half
     - Correlator lanes stacked north to south, ``wedge_seq`` and ``burst_demod`` to their east
   * - Middle band, centre
     - ``harmonic_ident``, map builder
   * - North-west
     - North pins, ``cmd_decode``, ``result_out``
   * - North-east
     - TM x 4 in two rows of two facing across a 60 um channel (outer row R0 at the edge, inner row MX).
       The channel holds the bank mux, the read register and the write registers
   * - South edge, east
     - RM x 4 as a facing quad, MEAS even and odd as a facing pair at its west end, SINE back to back on
       the inner MEAS macro
   * - East band
     - Frequency-word pins and registers beside the TM channel, TPL with ``wedge_gen``, ``clk_write`` root
       mux, write pins and the write domain's test pins at mid-height
   * - South-west
     - The sample domain's test pins and ``scan_clk``

The macros block Metal2 to Metal4, so a channel's nets can leave it only where no macro stands. Each quad
therefore has a 144 um slot between its two columns and a 60 um gap to the core's east edge, besides the open
west end, and the MEAS column stands 144 um west of the RM quad. The first global route without them
overflowed at the channels' west mouths (run grt-1). About 210 nets must cross the TM quad's inner row
between the channel and the core (the read word, the write word, addresses, controls, the BIST pins, the
frequency word and the clock branches). A 48 um slot and a 30 um gap left 2,634 overflow on the first routes
(run grt-7), 96 um and 30 um left 730 (grt-8), and 144 um and 60 um left 39 (grt-10). The TM quad is
2 x 596.48 + 144 = 1,337 um wide and 2 x 118.78 + 60 = 298 um tall. The south row is 3 x 416.64 + 2 x 144 =
1,538 um wide, and the MEAS column is 418 um tall with SINE on it.

The bank mux and the read register of each channel, every cell from a channel macro's outputs to the
first registers, are moved into the channel after global placement, and so are the BIST registers behind
the channel macros, their compare and the miss bits, so that one miss bit a macro leaves the channel. Each
moved register's tie cell follows it, and the scan path to the next flop of a chain is not part of the
cone. Left free, the BIST registers sat up to 1 mm from their macros (setup -4.09 ns in signoff-0), and a
cone that followed the scan path pulled unrelated flops into the channel (runs grt-5 and grt-6).

The SRAM clock pins are taken off the clock nets while the trees are built and then each macro gets a
buffer of its own, driven from the net one level above the nearest leaf buffer of the register tree, so
that it arrives about a buffer ahead of the registers. The tree
builder otherwise gives macros a tree of their own, which clocked them 0.85 ns ahead of the registers in
run cts-1.

Clock trees
~~~~~~~~~~~

The sample clock trunk runs from the west root along the middle band's centre line on widened rules, with
branches north and south to the macro channels. It is built by script before tree synthesis as three or
four ``sg13g2_buf_16`` stages about 700 um apart, because a buffer every 200 um, as the tree builder would
place them, reaches about 3.6 ns over the 2,200 um from the root to the frequency-word registers. The
planned insertion delay is 2.7 ns against the 3.0 ns cap, with at most 0.6 ns of skew. The write clock tree
is local to the east band, against 2.7 ns.

In shift mode ``scan_clk`` runs down both trees, and every port is budgeted from the mean arrival over all
registers, which the sample tree sets. With the write tree at 1.1 ns against the sample tree's 2.5 ns, the
write pins missed output hold by 0.67 ns in signoff-0. Eight ``sg13g2_buf_4`` between the write root mux and
its tree (``WRITE_CLOCK_DELAY_CELLS``) bring the write tree to 1.77 to 2.15 ns on the global routes, against
1.99 to 2.73 ns for the sample tree (run grt-10). The write domain's own ports are budgeted from its registers' mean arrival, so functional timing
does not move.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. TopMetal2 belongs to the
chip. The Metal5 straps cross the SRAMs' Metal4 supply pins. The chip grid feeds each rail at five
TopMetal1 taps, which are the block's supply pins.

The taps sit at mid-height on five of the eighteen TopMetal1 straps of each net. An estimate of the grid
with the typical Liberty and default activity (98.5 mW, run ``grid-est``) showed the other straps drawing their current
sideways through the Metal1 rails beside the taps, which then carried up to 3.1 times their derated limit.
Ten Metal5 bars a net, 1.2 um wide, therefore run across the core at the taps' height. Each lies between two
rails, so the via stacks down to every rail still pass, and the bars feed every strap from the taps' row.

The limits are set at 1.25 times peak power, and the workload gives peak power, so they are read at the
workload's power as follows.

* Static IR drop: 2% per rail at 1.25 times peak is 2% / 1.25 = 1.6% at the workload's power.
* Electromigration: the LEF DC limit derated to 60% for a 125 C junction over ten years, and each segment and
  via under 70% of that at 1.25 times peak, is 0.6 x 0.7 / 1.25 = 0.336 of the LEF figure at the workload's
  power.

Clock trunks, from root to first branch, are held to the same derated limit.

RTL freeze
----------

The RTL is frozen from commit ``a2e41d5`` on. Its last change before the freeze moved the BIST compare
beside each macro for the channels' routing (commit ``e4e032a``). Synthesis gives 57,601 logic cells at
``LANES`` = 2, and the 53% outline that the floorplan derives from them is a core of 2,177.76 x 1,557.36 um
(1.398:1) inside a die of 2,200.44 x 1,580.04 um, 3.477 mm2 (runs ``place-3`` and ``grt-4``).

One change followed the freeze. The crossing check of signoff-0 read each reset synchronizer's port flop as
the first stage of a chain that fed 118 registers, so the port reset became a two-stage chain of its own
(commit ``2f0dbb7``). Synthesis then gives 57,603 logic cells, and the outline is unchanged.

After the freeze an RTL change needs a reason from a report, a review or a failing test, and its commit
names that reason.

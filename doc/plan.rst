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
* The per-wedge map read, from the SRAM into a register beside its pins and from there through the 4:1
  bank mux into the read register (budget below).
* The sample bus, which fans out from the west edge to every lane through one register stage.

The harmonic identifier's phases (``base_phase``, ``harm_phase``) step once in each six-cycle fetch slot.
A single 32-bit adder in front of them took the whole period at the slow corner (``harm_phase[31]``,
-0.201 ns on the block of ``signoff-11`` under the kit's Liberty, run ``lib-1``), so both sums are formed
ahead of the slot in two 16-bit halves, the low half and its carry in one cycle and the high half in the
next. The sums use ``phase_step`` as it stood two cycles before the slot, so a write to it in the last
three cycles before a slot takes effect one slot later.

Map read budget
~~~~~~~~~~~~~~~

A TM or RM read takes two cycles after the macro's clock edge. In the first, each macro's word passes its
pin buffer and is registered beside the macro (``tm_dout_q``, ``rm_dout_q``; synthesis merges these
registers with the BIST's own output registers, which sit on the same pins). In the second, the bank mux
(an ``a22oi`` for two macros and a ``nand2`` for the pair) selects the word, which crosses the quad's slot
into ``tm_read`` or ``rm_read``. The feedforward's read returns are one cycle later than with a single-cycle
read, which the next wedge's schedule absorbs, since a wedge lasts hundreds of cycles.

The single-cycle read was given up because the macro's clock-to-output leaves too little of the period.
The Liberty table gives 5.15 ns (fall) to 5.26 ns (rise) at the slow corner with a pin buffer as its only
load, and 5.43 to 5.55 ns at 64 fF. With the mux levels and about 370 um of wire behind it in the same
cycle, the read closed by +0.013 to +0.072 ns only while the read registers' clock arrived a stage late,
and missed by up to 0.242 ns once the tree clocked them on time (run ``signoff-12``, ``tm_read[13]``, with
its ``sg13g2_buf_4`` pin buffer driving 439 fF).

The budget at the slow corner, with 5% derates on every late cell and net delay, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Pin register (ns)
     - Bank mux to read register (ns)
   * - Clock period
     - 7.518
     - 7.518
   * - Setup uncertainty
     - -0.200
     - -0.200
   * - Clock OCV after reconvergence (10% of the unshared tree)
     - -0.050
     - -0.150
   * - Launch: macro clock-to-output, 5.26 ns derated / register clock-to-output
     - -5.523
     - -0.450
   * - Pin buffer, ``sg13g2_buf_4``
     - -0.137
     -
   * - Wire to the pin register (under 50 um) / mux levels and the slot's wire
     - -0.050
     - -2.000
   * - Register setup
     - -0.350
     - -0.350
   * - Margin
     - +1.208
     - +4.368

The SRAM clock is taken from the register tree one level above the leaves, or beside the nearest leaf
buffer where no parent has room, so that it arrives with or ahead of the pin register's clock. The target
is +0.15 ns or more on every map read at the slow corner.

The extracted slack of the release 1.2 build (run ``signoff-18``, ``scripts/map_read_slack.tcl`` on its
final database with sign-off's slow-corner parasitics and the ``func`` constraints; ``signoff-14`` in
brackets where it differed) against the budget:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget margin (ns)
     - TM, worst (ns)
     - RM, worst (ns)
   * - Macro to pin register
     - +1.208
     - +1.036 (``u_tm_a_odd`` ``A_DOUT[2]`` to ``tm_dout_q[50]``; +1.050)
     - +1.228 (``u_rm_b_even`` ``A_DOUT[26]`` to ``rm_dout_q[90]``)
   * - Into the read register
     - +4.368
     - +2.766 (``rm_select[1]`` to ``tm_read[28]``; +3.066 to ``tm_read[30]``)
     - +2.901 (``rm_select[1]`` to ``rm_read[31]``; ``rm_select[0]`` to ``rm_read[19]``)

The first stage comes within 0.17 ns of its budget on the TM side (0.16 ns in ``signoff-14``, whose
path the rest of this paragraph takes apart). Its wire and pin buffer take what
was budgeted (0.139 ns, 3 fF), and the macro's clock-to-output 5.565 ns, but the macro's clock arrives
0.441 ns after the pin register's (late against early, with the derates) and 0.245 ns after it once the
reconvergence credit of 0.196 ns is taken, where the budget counted 0.05 ns. The worst path into the read registers
starts at the bank select, not at a pin register: the select fans out to every word of both quads'
muxes and crosses the slot, which the budget did not count. Both stages keep more than 1 ns, so every map
read meets the +0.15 ns target with a wide margin. In the first clean build of the new RTL (``signoff-13``)
one TM mux gate, an ``sg13g2_a22oi_1``, drove a 1,577 um route at 382 fF; the path still read +0.327 ns,
but the gate broke its capacitance limit, and the repair stage now buffers such a driver.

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
(sin(a+d) = sin a + d cos a), so wedge counts that do not divide 256 need no table of their own.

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
     - TM x 4 in two rows of two facing across a 67.56 um channel (outer row R0 at the edge, inner row MX).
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
2 x 596.48 + 144 = 1,337 um wide and 2 x 118.78 + 67.56 = 305 um tall. The south row is 3 x 416.64 + 2 x
144 = 1,538 um wide, and the MEAS column is 425 um tall with SINE on it.

The channel between two facing rows (``MACRO_CHANNEL``) is 67.56 um, 47.56 um of rows between the
keep-outs. It was 60 um until every SRAM pin got its diode or tie cell in the channel's first rows
(section "Antenna diodes at the SRAM pins"): at 60 um those cells took the channels from 60.5% and 66.0%
full after placement to 69.8% and 71.8%, and the first global route overflowed 795 times where it had
overflowed none (runs ``signoff-24`` and ``base-24``). The two rows more (the template memory, placed a
channel above mid-height, moves up with them) cost the middle band 15 um of height.

Every SRAM output drives one ``sg13g2_buf_4`` in the first row outside the macro's keep-out, 10 to 14 um
from the pin, and the buffer drives the bank mux and the BIST data register. The buffers are found by
query, fixed in place and kept from repair. In signoff-1 the outputs drove the mux and the compare
across the channel directly, up to 491 fF against the pin's 64 fF limit, and the map read missed by
5.53 ns.

Antenna diodes at the SRAM pins
'''''''''''''''''''''''''''''''

The gate behind an SRAM input lies inside the macro together with the macro's own wire to its pin,
which takes up to 41% of the gate's antenna ratio, and the router's antenna check reads neither. A route
that reaches the pin on a high layer and joins its driver only above that layer charges the gate from
all of its metal. The same holds for a gate that an SRAM output drives, since the output's driver joins
only at the macro's pin. The kit's antenna deck, changed so that a driver or diode protects a gate only
from the layer at which it joins (``make check-antenna-gds``), put two SRAM address nets of
``signoff-23`` over the ratio when run on its GDS outside this project's runs: 238 on Metal3 and 221 on
Metal4, against 200. The router's diode repair works net by net on the LEF's view and did not see them,
and a new route moves such faults to other nets, so every pin is protected whatever its route.

Every SRAM input with a net gets a ``sg13g2_antennanp`` diode of its own in the first free sites outside
the macro's keep-out on the pin's side, and every gate on an SRAM output's net (the pin buffer) gets one
beside it in its row (``flow/scripts/sram_diodes.tcl``). A tied input (the bit masks of both ports and
``A_DLY``, 876 of the 2,040 inputs with a net) has a tie cell of its own, and that cell takes the diode's
place: its output diffusion (0.39 um2 for ``sg13g2_tiehi``, 0.30 um2 for ``sg13g2_tielo``, over the
deck's 0.16 um2) joins the gate's metal at the first layer as a diode's does. The block has 1,164 diodes
at SRAM inputs and 432 at the pin buffers, the farthest 19.6 um from its pin (run ``diode-3``).

The diodes and ties are placed before global placement, after the pin buffers, and fixed like them. Each
carries the pin it guards as a property. Where a later step moves that pin or the diode to another net,
the diode follows the pin before the next legalization or global route: the tree stage holds the SRAM
clock pins out of the clock nets with their diodes and then hangs each pin on a buffer of its own, and
the resizer buffers SRAM inputs with the diode on the driver's side (in ``diode-3`` 460 diodes followed
their pins after the place stage's repair, 124 in the tree stage and about 40 at each global route). The
diodes are not kept from repair, since the resizer stops on a net with a load that it may not put behind
a new buffer (RSZ-3006). The place and patch stages stop if any such pin has no diode on its net, or no
tie cell of its own driving it, within 50 um (``SRAM_DIODE_CHECK``). The diodes are excluded from the
utilization figures, as the kit's antenna cells are.

The bank mux, the read registers, the BIST data registers, their compare and the miss bits of each
channel are placed by design before global placement. Each cell goes to the mean position of the
cells that drive it inside this logic, level by level from the pin buffers, and stays inside its
channel. The first mux level thus sits between the two pins that it selects, and the second level and
the read register sit half-way between the columns. These cells and their tie cells are fixed while
the rest is placed round them, and they are legalized with everything else afterwards. Held cells left
at the positions that global placement gave them kept the first mux level where the placer had drawn it
toward the rest of the design, and a placement that moved them into the channel only after global
placement filled it to 83% and overflowed the first global route 3,057 times over the TM quad (run
grt-11). Only one miss bit a macro leaves the channel, and each moved register's tie cell follows it.

The SRAM clock pins are taken off the clock nets while the trees are built and then each macro gets a
buffer of its own, driven from the net one level above the nearest leaf buffer of the register tree, so
that it arrives about a buffer ahead of the registers. Where that net already drives eight loads, the
buffer goes on the leaf net, a level after the registers. The tree
builder otherwise gives macros a tree of their own, which clocked them 0.85 ns ahead of the registers in
run cts-1.

Clock trees
~~~~~~~~~~~

The sample clock enters at the west edge, passes the root mux (``u_clock_mux_sample``, moved next to the
pin) and a root buffer, and runs east along the middle band's centre line as three ``sg13g2_buf_16`` taps
726 um apart. Each tap drives the next one and a branch driver, and each branch driver owns the sinks of
one vertical third of the core. The trunk is built by script before tree synthesis, because a buffer
every 200 um, as the tree builder would place them, reaches about 3.6 ns over the 2,200 um from the root
to the frequency-word registers. Below each branch driver the tree builder places a buffer at least every
200 um (``CTS_BUF_DISTANCE``) and clusters at most eight sinks within 60 um. At 100 um it built 11 to 13
levels below each branch, and the tree reached 2.90 ns on the fitted wire model.

The lane gate (``gen_pair[0].u_clock_gate``) hangs near the top of branch 1 and its registers get a tree of
their own. The tree builder balances each of these nets by itself, so the gated registers came a gate and
a buffer after the free registers of branch 1, and each branch trailed the one before it by a tap. Once
the trees are built, every load of a branch net whose registers arrive early gets ``sg13g2_buf_16``
buffers in front of it (``CLOCK_BALANCE_CELL``), about one for each 0.10 ns that the middle of its range
of arrivals lacks against the latest load. Seven buffers do this on the signoff-1 placement. The SRAMs
keep their own buffer one level above the nearest leaf, so they arrive 0.15 to 0.2 ns ahead of the
registers around them.

The sample clock's budget at the slow corner, late, is set as follows. The figures measured are from the
placement estimate with the fitted wire model on the signoff-1 placement.

.. list-table::
   :header-rows: 1

   * - Segment
     - Contents
     - Budget (ns)
     - Measured (ns)
   * - Root mux
     - Port driver, inverter, ``and2`` and ``or2`` of the mux
     - 0.50
     - 0.49
   * - Trunk
     - Root buffer, three taps and a branch driver
     - 0.85
     - 0.53 to 0.85
   * - Branch
     - The tree builder's levels and the balance buffers, down to the leaf buffer's input
     - 1.10
     - 1.04 to 1.35
   * - Trunk and branch together
     -
     - 1.95
     - 1.85 to 1.94
   * - Clock gate
     - ``sg13g2_slgcp_1`` and the first buffer of its tree, on the gated path only, in place of two
       branch levels
     - 0.25
     - 0.22
   * - Leaf
     - Leaf buffer and its cluster
     - 0.20
     - about 0.15
   * - Total
     -
     - 2.65
     - 2.34 to 2.61

The trunk and the branch are budgeted together, because the balance buffers give the branches nearer the
root the delay that their shorter trunk leaves over.

The 0.35 ns left under the 3.0 ns cap is for the routed wires. The tree of signoff-1 read 3.09 ns
extracted, and the previous script reads 2.90 ns on the same placement with the fitted model.

The skew limit of 0.6 ns is measured from the earliest early arrival to the latest late one. The 5%
derates make every early arrival 0.95 / 1.05 of the late one, so at 2.6 ns the derates alone take 0.25 ns,
and the late arrivals may spread by 0.35 ns at most. After balancing they spread by 0.27 ns, and the
check reads 2.06 to 2.61 ns with 0.55 ns of skew. Before, the same placement read 2.19 to 2.90 ns with
0.70 ns.

Skew on the routed block
''''''''''''''''''''''''

On the extracted block of ``signoff-10`` the sample tree spreads from 6.883 ns (``u_rm_b_odd``'s clock pin)
to 7.290 ns (``u_mbist_sample.dout_q[60]``) at the slow corner with the derates set to 1, 0.406 ns, with a
median of 6.959 ns (``make report-clock-arrivals``, run ``arrivals-10``). The check, with derates, reads
0.686 ns. The late end is a tail: 141 sinks come more than 0.15 ns after the median, and 115 of them lie in
the five channels between facing macro rows (the TM quad's slot, the RM pair's two slots and the
measurement pair's slot). The tree builder clusters by distance, so the level-6 buffers that feed those
channels stand outside them, below or above a macro, and their nets reach the leaf buffers in the channel
round the macro's end. The placement estimate takes the straight line: ``clknet_6_58_0_clk_sample_branch_2``
took 0.346 ns from its driver's input to its latest load on the extracted block and 0.200 ns on the placement
estimate of the tree stage; the next three such nets 0.317 / 0.191, 0.291 / 0.165 and 0.304 / 0.207 ns, and
the leaf buffers behind them 0.21 to 0.23 ns instead of 0.13 to 0.14, from the slower slew. The balance step
therefore levels branches that are not level once routed.

A fourth attempt gave each channel a tree of its own (``CLOCK_CHANNELS`` = 1): every register and SRAM clock
pin of a channel goes to a channel net whose root buffer stands outside one end of the channel, fed from its
slice's trunk tap by repeaters every 400 um that run beside the macros' ends (moved onto the branch net once
the trees are built, so that the trunk gets no pin); the balance step treats each chain as a branch. The
SRAMs were hung by arrival instead of by level (``SRAM_HANG_BY_ARRIVAL`` = 1), and the pre-route repair's
buffers were legalized before the first global route (``GRT_LEGALIZE_FIRST`` = 1). The trials ran the
tree stage onward on copies of ``signoff-10``'s placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Tree stage: skew, setup (ns)
     - First global route: setup (ns), overflow
   * - ``signoff-10``
     - Flow of record
     - 0.565, -0.315
     - -0.595, 141
   * - ``ch4``
     - Channel trees, each root at the end nearer the core's middle, chains from the trunk taps
     - 0.537, -0.234
     - -4.818, 334
   * - ``ch5``
     - As ``ch4``, each root at the end with more room, buffers legalized before the first route
     - 0.566, -0.275
     - -2.017, 181
   * - ``ch6``, ``ch7``
     - As ``ch5``, chains moved to the branch nets after the build (``ch7``: the committed switches)
     - 0.584, -0.256
     - -1.924, 542

Skew here is the check's figure on the placement estimate, with derates; setup is the sample clock's at
the slow corner. Earlier forms stopped before global route: ``ch1`` fed each root from its branch driver
by one unbuffered wire of up to 900 um, ``ch2`` hung the chains on the branch nets, where the tree builder
took each for a sink and hung it a level or two down (0.707 ns at the tree stage), and ``ch3`` stopped
when the balance step met the trunk's ``dont_touch``.

The channel trees remove the late tail on the placement estimate (raw spread 0.312 ns in ``ch6``), but
every form made the first global route worse, and ``ch7`` stopped in the global-route stage's first
incremental route after repair (GRT-0232, congestion too high): the channels hold the bank muxes, and a tree of their own
puts its buffers and wires where the read data leave the channel. The worst paths of ``ch4`` and ``ch6``
are reads and BIST compares that leave or enter a channel through an ``a22oi_1`` or a ``buf_1`` whose
routed wire grew to 296 to 412 fF (``tm_read[40]``, ``u_mbist_sample.miss[3]``, ``tm_read[0]``), where
``signoff-10`` met after its repair stage. The switches therefore stay off.

The latest sinks themselves are not channel leaves but registers one stage late: the 17 sinks after
7.20 ns in ``arrivals-10`` all sit behind the leaf buffer that the tree stage gives registers on inner tree
nets, on leaf nets whose only other load is one of the tree builder's dummy loads (a buffer that drives
nothing), which the step counts as a tree load (281 registers on 84 nets). A fifth attempt
(``CLOCK_REAL_LOADS`` = 1) leaves the dummy loads out, which leaves 20 registers on 18 nets behind such
buffers, and hangs an SRAM whose nearest leaf's grandparent net is full beside that leaf buffer. Its clean
build, ``signoff-12``, meets the skew: 0.573 ns, insertion 1.956 to 2.529 ns, and the write clock 0.231 ns.
It fails sign-off setup by 0.242 ns on three TM reads, each through its fixed ``sg13g2_buf_4`` pin buffer
driving 124 to 439 fF to the bank mux, which the late capture clock had covered, and two trunk pieces that
the patch stage widened come too close to another net's wire. The switch is off; record "The tree
builder's dummy loads and the SRAM clock choice, tried again" gives the figures and what is left: larger
pin buffers on the TM reads and a trunk widening that keeps its spacing.

For release 1.2 the map reads are registered beside the macro pins and the trunk widening keeps its
spacing, and the fifth attempt became the flow without a switch. Its clean build ``signoff-14`` (and
``signoff-15``, the same databases) misses the skew again: 0.726 ns with the derates, insertion 2.037 to
2.763 ns, and 0.487 ns from the earliest to the latest sink without them; the write clock reads 0.229 ns.
The late end has moved to the registers held in the channels, chiefly the TM pin and read registers of the
north channel (45 sinks after 7.30 ns against a median of 7.087 ns without derates, run ``arrivals-14``),
whose leaf buffers are reached round the macros' ends and then drive the channel's wire for 0.19 to
0.23 ns. The earliest sinks are the measurement SRAMs.

The tree stage cannot see those detours, since the placement estimate draws a net straight across a macro
row; the first global routes can (record "Release 1.2 rebuilt: the detour step at global route, and one
clean make signoff"). The global-route stage therefore measures the sample arrivals on its first routes and
feeds each leaf buffer whose latest register is more than 0.15 ns after the median register from a buffer
of its own beside the driver of its feeder, fed from that driver's input net: one stage fewer, and the
detour off the net of the other leaves. A stage is taken only while its delay is no more than the leaves'
lateness, since the leaf also loses the detour's slow slew and a bolder rule put the branch-3 channel
leaves at the block's early end (trial ``grt-det-3``). On the same tree the global routes' spread fell from
0.428 to 0.322 ns, and the clean build ``signoff-16`` read 0.607 ns with the derates on its repair stage's
extraction, 0.375 ns without. Its early end was then the sine table's SRAM clock alone, 0.021 ns ahead of
the first register: the SRAMs hang a buffer ahead of the registers for their reads, and that read has
+1.417 ns. The repair stage now gives an SRAM clock pin that arrives before every register a
``sg13g2_buf_4`` for its buffer (a what-if on ``signoff-16``: 0.586 ns). The build ``signoff-17`` met
the skew: 0.586 ns with the derates, insertion 2.050 to 2.636 ns, 0.352 ns without the derates. The build
of record, ``signoff-18``, on the grid of commit ``0bc533c`` and from one clean ``make signoff``, reads
0.550 ns with the derates, insertion 2.065 to 2.615 ns, and 0.316 ns without them; the write clock
0.230 ns (0.049 ns without derates). Its detour step fed 15 late leaf buffers anew and left none.

The chip sees the block's tree through the timing models. Every synchronous input is captured 2.1 to
2.6 ns after the edge at the clock pin at the slow corner, so the models ask up to 1.217 ns of hold at a
functional input pin (0.566 ns at the fast corner; views of ``signoff-18``, run ``views-18``) and let the data arrive after the capturing edge. The
port budgets count from the mean arrival at the block's port registers, which assumes that the chip
balances its tree against the models' clock tree paths; the integration notes, section "Input hold
requirement", give the figures and the other way to meet them.


The write clock tree is local to the east band. In shift mode ``scan_clk`` runs down both trees, and every
port is budgeted from the mean arrival over all registers, which the sample tree sets. With the write tree
at 1.1 ns against the sample tree's 2.5 ns, the write pins missed output hold by 0.67 ns in signoff-0, so
eight ``sg13g2_buf_4`` between the write root mux and its tree (``WRITE_CLOCK_DELAY_CELLS``) bring it
close to the sample tree. The write domain's own ports are budgeted from its registers' mean arrival, so
functional timing does not move. Its budget at the slow corner is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
     - Measured (ns)
   * - Root mux
     - 0.45
     - 0.43
   * - Delay chain
     - 1.25
     - 1.22
   * - Tree and leaf
     - 0.65
     - 0.43 to 0.61
   * - Total
     - 2.35
     - 1.85 to 2.26 (early to late)

``scan_clk`` reaches both root muxes through buffers: one ``sg13g2_buf_8`` at the pin, a splitter on the
centre line, a repeater half-way to the write mux, and one buffer beside each mux. Without them the pin
drove 3.4 mm of wire, and the flops on the muxes' scan side saw 204 ps of slew at the typical corner in
signoff-1, against 150 ps. With them the slew at those flops is 80 ps at the slow corner on the
placement estimate.

The trunk nets carry the ``clock_trunk`` rule (twice the default width and spacing). On the sample clock
they run from ``clk_s`` to the last tap. On the write clock they are the nets of one load each from
``clk_w`` through the delay buffers and the tree builder's root buffer, up to the tree's first branch, and
the rule is given to them once the tree is built. The trunk check judges each net at its own clock's rate. The detailed router of the installed OpenROAD draws every net with a rule at the default
width within three tracks of each cell pin's access points, on the pin's layer and the one above it. That
is why six Metal2 pieces of 1.9 to 2.7 um at the trunk buffers' pins were at default width in signoff-1.
The tapering is fixed when the router is compiled in this release. It can be turned off per net in later
OpenROAD releases (``set_routing_disable_auto_taper``), and the trunk nets would then need nothing else.
Those pieces carry at most 18% of their derated current limit at the default width.

``TRUNK_WIDEN`` = 1 widens them after the patch stage: ``flow/scripts/trunk_widen.py`` lays a path of the
rule's width with no end extension over each piece that the trunk check finds narrow, on the same layer
and net, and the check reads a narrow piece that lies wholly under such a path as drawn at the rule's
width. On a copy of ``signoff-10``'s repaired block (run ``tw-2``) the three Metal2 pieces of 1.0, 1.2 and
2.7 um got such paths, the trunk check passed, and the sign-off run on that block passed with DRC clean
(``SIGNOFF PASS``, 29 checks). The switch is on in the committed flow, and the clean build
``signoff-11`` ran with it: the same three pieces widened, the trunk check passes, and sign-off passes with
routing and DRC clean. The script does not look at other nets' wires beside a piece: in ``signoff-12``,
whose route differs, two of its six pieces came within the wide rule's spacing of another net (three M2.b
and one M2.e), so a spacing test is owed before the script can serve another route.

Routing
~~~~~~~

Signal nets route on Metal2 to Metal5. The router's default vias are the kit's ``_s`` vias, whose upper
pad is 0.72 um long and meets the 0.144 um2 minimum area alone; with the plain vias, a Via2 stacked on a
Via1 left Metal2, Metal3 and Metal4 pads under it (``signoff-3``). The router's pin access still places
its own ``Via1_YY`` or ``Via1_XY`` under a stacked ``Via2``, and those two pads make a Metal2 island of
0.21 x 0.29 um (0.061 um2). Pin access leaves minimum area out of its checks, and the router adds no
patch there: 19,276 such islands in the routing check of ``signoff-5`` and 59,271 M2.d faults in its DRC.

A patch stage after the detailed route (``make patch``, ``flow/scripts/patch.tcl`` with
``min_area.py``) finds every island of routing under its layer's minimum area on the routed DEF and adds
one rectangle to its net: the island's width along the layer's direction, long enough for the minimum
area, at the first position that keeps 0.21 um to all other metal, or else a bridge to a neighbour of
the same net. A patch changes no connection. On the routed block of ``signoff-5`` (run ``patch-1``) it
found 59,396 Metal2 islands and none on Metal3 to Metal5, patched 59,384, and left 12 that other nets box
in closer than the spacing allows; the routing check then counted 10 minimum-area faults and the DRC 10
M2.d faults. Those islands need the router to move a wire.

The same script fills notches. Pin access can also stand a ``Via1`` 20 nm off the ``Via2`` above it; the
two Metal2 pads, 0.20 and 0.21 um wide, then step out beside the end of the wire below them, and the step's
corner stands 0.205 um from the wire's inner corner across the pad, under the 0.21 um spacing (the one DRC
fault of ``signoff-9``, which the router's own check passes). For each notch of a routed polygon closer
than the layer's spacing, the script takes the smallest rectangle spanned by the polygon's own corners
near it that leaves no notch there and keeps the spacing to every other polygon, and adds it to the
polygon's net. On the final DEF of ``signoff-9`` (run ``notch-1``) it found that one notch and filled it with a 10 x 20 nm
rectangle; the DRC of run ``eco-8`` then found no fault.

Repair on the routed block
''''''''''''''''''''''''''

Between the detailed route and the patch stage, ``make eco`` (``flow/scripts/eco.tcl``) repairs the block
on its extracted wires in ``ECO_ROUNDS`` rounds. Each round extracts the routed wires with the kit's OpenRCX
rules, gives each SRAM input over its slew limit a buffer of its own beside its pin, repairs slew and
capacitance with the resizer, resizes each driver still over its capacitance limit, repairs setup, sets
slow single-load gates of the failing paths down at their load, puts a buffer after each logic output
still slower than 0.6 ns on a path under the setup margin, repairs hold, legalizes only the new, resized
and moved cells, and routes again only the nets that changed, the nets of their row neighbours and the
nets of the boxed-in islands above. A net that a round changes is timed without wires until that round's
route is extracted, so the next round sees what the change gave.

Two of those steps are the stage's own. The resizer's ``repair_design`` reported two capacitance misses of
``signoff-9`` (a ``sdfrbpq_1`` at 318 fF and a ``buf_1`` at 309 fF, against 300 fF) in every round and
left them; each driver over its limit after it now takes the smallest size of its family whose limit
holds the load with the 10% margin, outside the cells kept out of the stage. The read that failed
``signoff-9`` by 0.155 ns ran from an SRAM's pin buffer 365 um to the bank mux's first level, an
``a22oi_1`` (the kit's only size), which drove 140 um on to the second level at a 0.63 ns slew. A buffer
at that gate's output came out worse (run ``eco-7``, -0.217 ns), since legalization left the buffer at the
far end. Each logic cell on a failing path (up to 16 paths an endpoint) whose output is slower than
``ECO_MOVE_SLEW`` (0.4 ns) and drives one standard cell is now set down at that cell, so that the long
wire moves to its inputs, which the pin buffers drive. Three rounds run: on the route of ``signoff-9``
(run ``eco-9``) the first set down five first-level gates and resized three drivers, the second set down
three gates, and the third changed nothing.

The resizer builds a net's tree from its global route, and it stops with RSZ-0074 on a net whose route
does not reach every pin. Each resizer command of a round therefore runs under a tee of the log, and a net
that RSZ-0074 names is set ``dont_touch`` before the command runs again, up to 20 times. In ``signoff-21``
the third round kept two nets out this way, and a fourth round met more than 20, so three rounds run.

Trim of the failing setup paths and the sample skew
'''''''''''''''''''''''''''''''''''''''''''''''''''

After the three rounds of ``signoff-21``, 4 endpoints still failed, -0.087 ns at worst (``sync_detect``'s
``g_sum[50]``), and the sample clock's derated skew was 0.604 ns against the 0.6 ns limit. ``make trim``
(``flow/scripts/trim.tcl``) works on the repaired block without the resizer, in three steps:

#. While the latest sample clock pin lies behind a detour buffer of the global-route stage and the skew
   is over ``TRIM_SKEW_LIMIT`` (0.57 ns), that buffer's leaves hang from its input net again, if the net
   stays within the fanout limit. The detour was judged on the first global routes, and on the routed
   block the leaves behind ``clk_sample_detour_buffer_2`` and ``_3`` had become the latest of the block.
#. A rebuffer cell that a buffer drives, on a path under ``ECO_SETUP_MARGIN``, is taken out, since it only
   adds its delay (a ``buf_1`` of 0.144 ns between two ``buf_8`` on the path to ``g_sum[50]``).
#. Each register under the margin, found on the extracted wires before any edit and again after them,
   takes its clock through the first of ``TRIM_SKEW_CELLS`` (``buf_2``, ``buf_1``, ``dlygate4sd1_1``)
   that brings its setup to the margin while its hold, the setup of its own paths and the skew limit
   hold. The registers that fail are among the earliest sinks of the tree, so a later clock does not
   widen the skew.

The changed nets and the row neighbours of the new cells are routed again, and the block is extracted in
a session of its own, since reading the new SPEF back in the editing session stopped OpenROAD with a
double free. Edits to the data paths alone came out worse once routed: in trial ``trim-2``, taking every
rebuffer cell on the failing paths out put their loads back on weak gates, and ``buf_4`` cells in place of
``buf_1`` and ``buf_2`` were slower at those loads (-0.217 ns). On ``signoff-22`` the stage ended at
+0.081 ns of setup, +0.116 ns of hold and 0.570 ns of derated sample skew (record "The trim stage: the last setup misses and the sample skew of the new RTL").

Routing again on a routed block needs the router to read the block's wires back, and this OpenROAD
release's reader misreads two forms that its own writer leaves in the database: a turn into a point with
a wire extension (DRT-1010, run ``eco-1``) and the layer after a via that goes back down, which it takes
from the path's first layer. Read back with no change, the routed block of ``signoff-7`` gave 684,178
violations in the router's first pass (mostly shorts on Metal3) on a block that the router had left with
none. ``flow/scripts/wire_turns.tcl`` therefore writes every wire again before each round's route, with
one via at most at the end of each path, and checks that each net's segments and vias are unchanged; read
back after that, the block gave 57,887 violations, all but 15 of them the unpatched minimum-area islands,
so each round also puts the patches in before it routes. The router's writer drops those patches again,
and the patch stage after the repair puts them back.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows and vertical TopMetal1 straps in VSS and VDD pairs. Each rail
joins each strap of its net that it crosses by a narrow via stack of four Via1 columns
(``RAIL_STACK_COLUMNS``; eight up to release 1.2's build ``signoff-17``), in the middle of the strap, so that Metal2 to Metal5 stay free for signals under the rest of the strap.
Horizontal Metal5 tie bars, 1.2 um wide in the middle of a row, one in every row with the nets alternating
(a bar of each net every two rows, 7.56 um), join every TopMetal1 strap of their net and touch no rail.
Over the SRAMs, 3 um Metal5 straps at a 20 um pitch cross the macros' Metal4 supply pins and reach up to
the TopMetal1 straps above them. TopMetal2 belongs to the chip, which feeds each rail at five taps. The
taps are the block's supply pins, 150 um pieces of the tapped TopMetal1 straps at mid-height.

The TopMetal1 straps are of five kinds.

.. list-table::
   :header-rows: 1

   * - Pair
     - Width (um)
     - Number
     - Place
   * - Tapped
     - 29
     - 5, one a tap
     - Core width / 5 = 435.46 um apart, the first half a pitch from the west edge
   * - Fill
     - 8
     - 24 (``FILL_PAIRS`` = 6 between two tapped pairs)
     - Evenly spaced in the 373.46 um gap between two tapped pairs, 53.35 um apart
   * - Channel
     - 8
     - 1 in this floorplan (x 2153.80 um, between the RM quad and the core's east edge)
     - In each gap beside a macro that is narrower than the pair pitch and that no other pair crosses (the
       slots of both quads and the east end of the RM quad), kept the pair spacing clear of a pair that
       reaches into the gap
   * - Edge
     - 8
     - 3 in this floorplan
     - The fewest pairs between a core edge and the nearest pair that bring the one-sided run at the edge,
       and the half runs between them, down to the half run between two fill pairs (the west band,
       186.73 um: pairs at x 29.62, 85.83 and 142.04 um, runs of 18.10 um)
   * - Slot
     - 8, one net
     - 1 in this floorplan (VSS at x 1129.09 um)
     - In a gap beside a macro that holds a whole tapped pair, halfway between the pair and the gap's end,
       where the rails of the pair's VSS strap (east of the pair) or VDD strap (west of it) would reach
       their only stack from under the other net's tapped strap over a run longer than the 53.36 um between
       two fill stacks, and no strap of that net reaches there. In this floorplan that is the east side of
       the slot between the south SRAMs (x 1017.52 to 1141.52 um), a one-sided run of 72.35 um.

The two straps of a pair are 4 um apart. Only the tapped straps carry a pin. The kit allows TopMetal1
30 um wide without a slit (Slt.c.TM1), and the script stops on a tapped strap of 30 um or more. The script finds the channels
from the macros' places, so it follows a change of the floorplan, and it stops if the number of tapped straps
of a net differs from ``SUPPLY_TAPS``. With three fill pairs ``pdngen`` left out 72 rail stacks of one VSS
fill strap at x 780.6 um, where the strap overlapped the ends of the rails at a macro's halo by only 0.86 um
(PDN-0110); with six it reports no such strap (``signoff-18``, ``3_pdn`` stage).

Limits at the workload's power
''''''''''''''''''''''''''''''

The limits are set at 1.25 times peak power, and the workload gives peak power, so they are read at the
workload's power as follows.

* Static IR drop: 2% per rail at 1.25 times peak is 2% / 1.25 = 1.6% at the workload's power.
* Electromigration: the LEF DC limit derated to 60% for a 125 C junction over ten years, and each segment and
  via under 70% of that at 1.25 times peak, is 0.6 x 0.7 / 1.25 = 0.336 of the LEF figure at the workload's
  power.

Clock trunks, from root to first branch, are held to the same derated limit. The kit's technology LEF gives
these DC limits.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF DC limit
     - 0.336 of it
   * - Metal1
     - 1 mA/um
     - 0.336 mA/um, 0.148 mA on a 0.44 um rail
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.672 mA/um
   * - TopMetal1
     - 15 mA/um
     - 5.04 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.134 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.470 mA a cut

Tap current and the lateral path
''''''''''''''''''''''''''''''''

Run ``signoff-7`` drew 121.22 mW at 1.2 V in the workload, which is 101.0 mA in each rail. At 1.25 times
peak that is 126.3 mA, and each of the five taps delivers a fifth of it, 25.3 mA (20.2 mA at the workload's
power).

A tapped strap takes its tap's current straight down its length, 10.1 mA each way at the workload's power:
0.35 mA/um on 29 um, 7% of the 5.04 mA/um that the target leaves TopMetal1. Its cells draw that current
evenly along the 790 um from the tap to the core edge, so the strap's drop from the tap to its end is half of
10.1 mA x 0.021 / 29 ohm/um x 790 um, 2.9 mV (4.2 mV at 20 um, 2.1 mV at 40 um). That drop is what sends
current sideways near the tap, and a longer pin spreads the feed over more rows: with 29 um straps, a
150 um pin took the worst rail at placement from 0.164 to 0.144 mA against a 20 um pin (run ``grid-13``,
record "Supply grid trials within the TopMetal1 slit limit"). The other straps are fed sideways from the tapped straps, and the rows next to the
tap, where the tapped strap's voltage is lowest, carry most of it (in the IR solution of ``signoff-7``, along a vertical cut
beside the first tapped pair of ``signoff-7`` the rail currents peak at the tap's height and halve within
30 um of it).

The fill, channel and edge pairs have no tap, so their current comes sideways from the tapped straps: in
each pitch the three fill pairs serve about three quarters of the cells, some 7.6 mA a net on each side of
a tapped pair at the workload's power. The Metal5 tie bars are to carry it, and the rails are not. A
1.2 um bar of Metal5 (0.103 ohm a square, 0.086 ohm/um) conducts 3.6 times as much as a 0.44 um Metal1 rail
(0.135 ohm a square, 0.307 ohm/um), and a rail's path also crosses two via stacks of about 10 ohm each.
With a bar of each net every eight rows the rails of a net outnumbered its bars four to one and took about
half of the lateral current (``signoff-7``: 2.78 mA on the rails and 2.88 mA on the bars across the cut at
x = 250 um). With a bar in every row there is a bar of each net for every rail of it, and the bars take
more than 3.6 / 4.6 = 78% before the stacks are counted. At 0.336 of the LEF figure, 7.6 mA needs
7.6 / 0.672 = 11.3 um of Metal5 across a vertical cut; the 209 bars of a net give 251 um. Bars wider than
1.2 um stopped ``pdngen`` (PDN-0179). Metal5 carried 8.5% of its routing capacity in ``signoff-7``; the
bars take 28% of it (736,108 to 532,119 tracks a gcell edge summed), which costs the signals little except in
the TM quad's slot, where the last incremental global route kept a few gcells of horizontal overflow and now
leaves them to the detailed router.

A rail carries what its own cells draw to the nearest strap of its net. With three fill pairs between two
tapped pairs, that is at most about 44 um of rail (110 um with one fill pair). Beyond the outermost pair a
rail is fed from one side only: with one edge pair halfway, the west band's rails ran 89 um to it and carried
the worst VDD current of ``signoff-8``; the edge pairs are now placed so that the one-sided run is no longer
than the half run between two fill pairs.

Each grid was first compared at placement (``scripts/grid_trial.tcl``, runs ``grid-11`` and ``grid-12``, record
"Supply grid trials on the placed block"): on the placed block of ``signoff-7``, at its sign-off instance powers, the worst rail
current fell from 0.298 / 0.308 mA (VDD / VSS) to 0.160 / 0.163 mA and the worst drop from 7.8 / 8.2 mV to
3.8 / 4.2 mV. The placed block reads worse than the routed one (``signoff-7``'s routed rails read 0.61 to 0.65
of ``grid-11``'s figures).

Evaluation
''''''''''

``make check-power-grid`` judges the routed block of each full run with the per-instance currents of the
sign-off command's IR analysis, scaled to 1.25 times peak power and fed at the five taps a rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-7``
     - ``signoff-8``
     - ``signoff-9``
   * - Grid
     - narrow rail stacks, Metal5 tie bars every 8 rows, 20 um tapped straps, one fill pair
     - as ``signoff-3``, with the west edge pair
     - 40 um tapped straps, three fill pairs, a tie bar in every row (commit ``68ed4b2``)
     - 29 um tapped straps, 150 um pins, two balanced west edge pairs (commit ``c4f187f``)
   * - IR drop at 1.25 times peak, VDD / VSS
     - 0.910% / 1.059%
     - 0.723% / 0.703%
     - 0.384% / 0.456%
     - 0.311% / 0.252%
   * - Worst Metal1 use at 1.25 times peak, VDD / VSS
     - 184.3% / 187.9%
     - 152.7% / 170.1%
     - 117.4% / 109.2%
     - 78.5% / 87.6%
   * - Segments and vias over the limit, VDD / VSS
     - 223 / 119
     - 101 / 101
     - 6 / 1
     - 0 / 0
   * - Worst use of any other layer or via
     - 35.5% (Metal5 tie bars)
     - 46.6% (Metal5 tie bars)
     - 17.9% (Metal5 tie bars)
     - 15.8% (Metal5 tie bars)

``signoff-2`` (full-width rail stacks, no Metal5 over the rows) read 174.1% / 145.1%. In ``signoff-3``
every segment over the limit lay in the west band beside the first tapped pair; the edge pair of
``signoff-5`` and ``signoff-7`` took the west band's rails from 187.9% to 170.1% (VSS), and the worst rails
were still those of the tap's rows beside the tapped straps, which the grid of commit ``68ed4b2`` addresses.
``signoff-8`` leaves 7 segments over: the worst VDD rails now lie beside the west edge pair (96.4 um),
the one VSS segment beside the first tapped pair (186.4 um). The 40 um tapped straps break the kit's
TopMetal1 slit rule (30 um without a slit, Slt.c.TM1, ten faults), so that grid could not stand.
``signoff-9`` has 29 um tapped straps, within the rule, with 150 um supply pins and edge pairs placed so that
no rail's one-sided run at the west edge is longer than the half run between two fill pairs: no segment or
via is over the limit, the worst rails (78.5% VDD at 231.0, 778.7 um and 87.6% VSS at 197.8, 835.4 um) lie
at the tapped straps' rail stacks within the pins' height, and the DRC run finds no Slt.c.TM1 fault.

Later builds moved the worst rails into the south channel, between the south macro row and the core's
edge, where the sample tree's ``sg13g2_buf_16`` buffers draw much of the current: ``signoff-17`` read
118.9% (VDD) and 119.6% (VSS) there, 8 and 10 segments over. The rails beside a tapped strap carry current
sideways to the straps without a tap as well as their own cells' current, and a rail stack of fewer cuts
is a worse way in for that lateral current; more fill pairs shorten every rail's run to a strap. Grid
trials on ``signoff-14``'s block (record "Release 1.2 rebuilt: the detour step at global route, and one
clean make signoff") found six fill pairs of four-column stacks within the limit (``grid-23``), and that is
the grid of commit ``0bc533c``. Its clean build ``signoff-18`` reads 87.3% (VDD, 649.02, 158.76 um) and
94.2% (VSS, 632.70, 147.42 um) on Metal1, none over, every via within 23.9% and Metal5 within 24.4%, and
an IR drop of 0.326% / 0.352% at 1.25 times peak (``make check-power-grid``).

The write-phase conversion's first layout (``signoff-22``) put one VSS piece at 101.1%, at the rail stack of
the tapped VSS strap in the slot between the south SRAMs, where the fill pairs on either side land on the
macros. The slot's VSS rails east of that strap reached their only stack from under the VDD tapped strap,
a one-sided run of 72.35 um. Drawing every fill pair in next to the tapped pairs made the runs equal but
sent more of the tap current sideways along the rails at the tapped stacks (trial ``grid-26``: VDD up by
44%), and fewer Via1 columns left that piece unchanged (``grid-27``), since its current is the slot's own
cells'. The slot strap of the table above halves it (``grid-30``). The clean build ``signoff-23`` reads
68.9% (VSS, 626.46, 154.98 um) and 68.0% (VDD, 1982.94, 347.76 um) on Metal1, none over, the slot's VSS
rails at most 36%, every via within 18.7% and Metal5 within 25.0%, and an IR drop of 0.328% / 0.346% at
1.25 times peak (``make check-power-grid``).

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

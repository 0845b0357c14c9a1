Minimum-area patches, read-path buffers and clock-tree leaves: runs patch-1 to signoff-7
========================================================================================

These runs followed ``signoff-5``. Four threads, twelve for the detailed route, on a machine with 15 cores.
Slack is for ``clk_sample`` at the slow corner: at global route on the flow's fitted wire model, in the
route stage on the block extracted with the kit's OpenRCX rules, and at sign-off on the command's own
extraction.

Metal2 minimum area: ``patch-1``
--------------------------------

Before (``signoff-5``): 19,276 Metal2 minimum-area faults in the routing check and 59,271 M2.d faults in
the DRC. Each is the island that two via pads make where the router's pin access stacks a ``Via2`` on its
``Via1`` with no wire between them:

.. code-block:: text

   - _00060_ ( ... D ) ( _72218_ Y ) + USE SIGNAL
     + ROUTED Metal1 ( 248640 1488480 ) Via1_YY Via2_YX_s ( 254880 * ) Via2_YX_s ( * 1494780 ) Via1_YY ;

   Metal2 island 0.21 x 0.29 um = 0.061 um2, against AREA 0.144 um2 in the technology LEF

Cause: pin access runs its checks with minimum area turned off, and the router leaves these islands
unpatched and reports no violation of its own (``Number of violations = 0`` at the end of ``7_route``).

Fix: the patch stage (``flow/scripts/patch.tcl`` and ``min_area.py``, commit ``795a1b0``) writes the routed
DEF, merges every shape of Metal2 to Metal5 with KLayout, takes each island of routing under the LEF's
AREA, and adds one rectangle to the owning net's wire as a DEF ``RECT`` patch: the island's width along
the layer's direction, 0.69 um long, at the first position that keeps 0.21 um to all other metal, or a
bridge to a neighbour of its own net. The owner is the net of the via inside the island that has a pad on
that layer; a first version took any net's via at the point, gave eight patches to a net whose ``Via4``
stood there, and the routing check read 11 shorts, which the layer test removed.

Run ``patch-1`` is the patch stage and the final stage of that commit on the routed database of
``signoff-5``, judged by ``signoff run --only routing`` and ``--only drc``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``patch-1``
   * - Metal2 islands under 0.144 um2 / patched / left
     - 
     - 59,396 / 59,384 / 12 (none on Metal3 to Metal5)
   * - Routing check, Metal2 minimum area
     - 19,276
     - 10
   * - Routing check, Metal2 spacing
     - 4
     - 3 (one net's notch, ``base_phase[9]`` at 1,612.8 and 736.9 um, drawn by the router)
   * - DRC M2.d
     - 59,271
     - 10
   * - DRC M2.b / M5.b
     - 2 / 1
     - 1 / 1

The twelve islands left are boxed in: another net's metal stands closer than 0.21 um plus a patch on
every side, for example ``u_sync_detect.peak_plus[11]`` with ``peak_minus[11]`` 0.175 um away. They need
the router to move a wire. The M5.b fault is a notch of 0.13 um between a Metal5 macro-grid strap of VSS
and the Metal5 pad of a rail stack of VSS at the TPL macro's halo (x 1,940.38 um, y 933.29 um); it is
not mended.

Read-path buffers at global route: ``grt-12`` and ``grt-13``
-------------------------------------------------------------

Before (``signoff-5``): two RM reads fail setup by up to 0.137 ns and six SRAM data inputs miss the
0.595 ns slew limit. On the global routes of ``signoff-5`` the worst read's first mux level, an
``a22oi_1`` (the kit has no larger size), drives 80 fF across the slot with a 1.06 ns slew; the repair on
the global routes only resizes. ``A_DIN[28]`` of ``u_tm_a_even`` still read 0.86 ns after that repair.

Tried: a ``sg13g2_buf_4`` beside each first-level cell whose output slew on the global routes exceeds
0.5 ns, and one at each SRAM input over 0.45 ns. On the global routes of ``signoff-5`` this took the worst
RM read from +0.039 to +0.676 ns on the placement estimate (10 and 36 buffers).

* ``grt-12``, a clean build of ``756e20c``: the 35 input buffers went into the TM channel's rows by the
  pins, the detailed placement that legalized them moved cells by up to 154.7 um, and nets of the channel
  then took global routes of 1.7 mm for 84 um (``_34225_``, a ``nand4_1`` to a ``nor2_1``). Global route
  read -3.81 ns (``u_mbist_sample.miss[0]``) and slews up to 4.91 ns; the route stage -4.31 ns. (An
  earlier build of ``795a1b0``, which made the new nets before the incremental route, stopped with a
  segmentation fault in the router's dirty-net hook.)
* ``grt-13``, a clean build of ``1ecff0f``, slot buffers only: global route read -1.00 ns at
  ``tm_read[8]`` and 1.32 ns at ``u_tm_b_even`` ``A_DIN[32]``. It was stopped there.

Neither is in the flow: commit ``255728f`` returns the global route stage to that of ``signoff-5``.

Clock-tree leaves: ``signoff-6`` and ``grt-14``
-----------------------------------------------

Before (``signoff-5``): sample skew 0.687 ns against 0.6 ns (earliest early arrival 1.935 ns, latest late
2.623 ns). The latest sinks were registers behind sink buffers, for example ``tm_read[37]`` behind
``clknet_leaf_132_clk_sample_branch_3_sink_buffer`` at 2.62 ns, against about 2.50 ns for other leaf
registers.

Cause: the step that gives registers on inner tree nets a leaf buffer of their own counted the tree
builder's dummy loads (``clkload`` buffers, whose output drives nothing) as tree loads. 66 of the 84 sink
buffers of ``signoff-5``, with 261 registers, stood on leaf nets that drive only such a dummy besides
their registers.

Fix, commit ``6c1ca2b``: a buffer whose output drives nothing is not a tree load. The clean build of
``255728f`` (this fix and the patch stage) then put 20 registers of 18 nets behind sink buffers. Its SRAM
clocks, however, moved: with real leaves the nearest leaf's parent was full for seven macros of the second
branch, and they went to leaf nets, a level after their registers, so that ``u_rm_a_even`` became the
latest sink at the clock-tree stage.

Run ``signoff-6`` is ``make final`` and then ``make signoff`` in a clean clone of ``255728f`` with an empty
build folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-6``
   * - Registers behind sink buffers
     - 281 on 84 nets
     - 20 on 18 nets
   * - Route stage, extracted setup WNS / failing endpoints
     - -0.179 ns / 6
     - -0.415 ns / 8 (TM reads)
   * - Patch stage: islands / patched / left
     - 
     - 59,263 / 59,254 / 9
   * - Sign-off verdict
     - OPEN, 26 passed
     - FAIL, 23 passed; failed ``antenna`` and ``record``; open routing, drc, slack, electrical
   * - ``func`` setup, slow corner
     - -0.137 ns, 2 endpoints
     - -0.365 ns, 7 endpoints (``u_tm_a_even`` ``A_DOUT[45]`` to ``tm_read[45]``)
   * - Slew misses, slow corner
     - 6 pins, worst 0.703 ns
     - 10 pins, worst 1.615 ns (``A_DIN[34]`` of the even TM macros)
   * - Routing check / DRC
     - 19,276 and 4 / 59,271 M2.d, 2 M2.b, 1 M5.b
     - 9 minimum-area and 2 spacing / 9 M2.d, 1 M2.b, 1 M5.b
   * - Antenna
     - pass
     - 1 net, ``tm_read[27]`` on Metal2 at ``tm_din[21]`` ``SCD``, ratio 257.89 against 200
   * - Sample insertion and skew (``make check-clock-tree``)
     - 1.935 to 2.623 ns, 0.687 ns
     - 1.941 to 2.595 ns, 0.655 ns
   * - Write insertion and skew
     - 1.702 to 2.057 ns, 0.355 ns
     - 1.707 to 2.055 ns, 0.349 ns
   * - Grid EM, worst Metal1 VDD / VSS (segments over)
     - 152.7% / 170.3% (102 / 101)
     - 152.9% / 168.2% (90 / 83)

The ``record`` failure is the setup figure's fall against ``runs/signoff.csv`` (-0.365 against -0.137 ns,
allowed 0.15 ns). The patch stage put five patches on ``tm_read[27]``, about 0.72 um2 of Metal2 on that
net; whether they raised its ratio over the limit after the route stage's antenna repair was not traced,
and the patch stage does not check antennas. The skew fell by 32 ps, short of the limit, and the reads got
worse, so the fix was reverted (commit ``4990b58``) to keep the committed flow that of the run of record.

``grt-14``, a clean build of ``d68fb8e``, tried the leaf buffer's input net before the leaf net for such
macros (every SRAM of the second branch then hung level with a leaf buffer, and the clock-tree stage read
1.861 to 2.310 ns). It stopped in the first incremental global route with GRT-0232 (routing congestion too
high). With no time left for another full run, commit ``228307f`` reverts it.

Run of record: ``signoff-7``
----------------------------

Run ``signoff-7`` is the flow of commit ``4990b58`` (that of ``2ab17fd`` with the patch stage), run with
``make signoff`` in a worktree of that flow on a build folder holding the stages of ``signoff-5`` up to
the detailed route, with their stamps. Make took the route of ``signoff-5`` as it stood, since no input of
those stages had changed, and ran the patch stage, the final stage, the sign-off command, every own check
and the views. It is therefore not a build from an empty folder: the stages up to the route are those of
``signoff-5``, whose folder was itself seeded from ``signoff-4``'s synthesis and floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-7``
   * - Patch stage: islands / patched / left
     - 
     - 59,396 / 59,384 / 12
   * - Sign-off verdict
     - OPEN, 26 passed; open routing, drc, slack, electrical
     - OPEN, 25 passed; open routing, drc, slack, electrical (``record`` not applicable: figures written)
   * - Routing check
     - 19,276 Metal2 minimum-area, 4 Metal2 spacing
     - 10 Metal2 minimum-area, 3 Metal2 spacing
   * - DRC
     - 59,271 M2.d, 2 M2.b, 1 M5.b
     - 10 M2.d, 1 M2.b, 1 M5.b
   * - ``func`` setup, slow corner
     - -0.137 ns, 2 endpoints, -0.151 ns in all
     - -0.134 ns, 2 endpoints, -0.147 ns in all (``u_rm_a_even`` ``A_DOUT[25]`` to ``rm_read[25]``)
   * - Hold, worst
     - +0.120 ns
     - +0.120 ns
   * - Slew misses
     - 6 pins, worst 0.703 ns
     - 6 pins, worst 0.703 ns (``u_tm_a_even`` ``A_DIN[29]``)
   * - Power (sign-off, workload)
     - 
     - 121.22 mW
   * - Scan, BIST, stuck-bit BIST, X-state, floorplan, SRAM pins
     - pass
     - pass: 9 chains, 4,912 shifts; BIST done after 28,235 and 2,575 cycles; stuck bit flagged after
       23,517 cycles; 1,245 X checks
   * - Sample / write insertion and skew
     - 1.935 to 2.623 ns, 0.687 ns / 0.355 ns
     - 1.935 to 2.622 ns, 0.687 ns / 1.701 to 2.056 ns, 0.355 ns
   * - IR at 1.25 times peak, VDD / VSS
     - 0.724% / 0.703%
     - 0.723% / 0.703%
   * - Grid EM, worst Metal1 VDD / VSS (segments over)
     - 152.7% / 170.3% (102 / 101)
     - 152.7% / 170.1% (101 / 101)
   * - Clock-trunk pieces at default width
     - 7
     - 7
   * - Views
     - built, each read back
     - built, each read back

``record-5`` is ``signoff run --record --only
design,bench,size,placement,routing,power,slack,exceptions,constrained`` on the build of ``signoff-7``,
which rewrote ``runs/signoff.csv`` (16 figures). ``release-2`` is ``signoff run --release`` on the same
build: SIGNOFF FAIL, 26 passed, failed routing, drc, slack and electrical.

What was not run: the repair stage on the routed block (``make eco``), a density check (the command does
not check density), and an antenna check of the patch stage's own.

Global routes across the TM quad's inner row
=============================================

The committed flow of ``a2e41d5`` (run ``grt-4``) left 871 overflow after repair, 565 of its congested
cells over the TM quad's inner row, and its detailed route levelled off at about 550 violations. The macros
block Metal2 to Metal4, so every net between the TM channel and the core must pass the slot between the
quad's columns, the gap at the east edge or the channel's west end. The nets that crossed the inner row on
the ``grt-4`` database were counted by script, 276 in all:

.. code-block:: text

   42 tm_read[*] RESET_B <- tie cell left in the core after its register moved into the channel
   27 freq_word[*] Q -> loop logic, scan input and output buffer
   27 BIST register inputs from the macros' outputs, through wire buffers
    9 burst_demod CORDIC nets, cells placed in the channel

Three changes followed, each judged at global route on four threads:

* Each register moved into a channel takes its tie cells with it.
* The BIST registers behind the channel macros, their compare and the miss bits are held in the channels
  too (``HOLD_BIST_COMPARE``). ``grt-3`` had tried this and overflowed, but its tie cells had stayed behind.
  The first try of the cone followed each register's output into the scan input of the next flop of its
  chain and pulled those flops into the channel (``grt-5``, ``grt-6``). The cone now stops at scan inputs.
* The slot and the east gap were widened.

.. list-table::
   :header-rows: 1

   * - Run
     - Slot / east gap (um)
     - What else changed
     - Overflow, first / after repair
     - Setup ``clk_sample`` WNS, first / after repair (ns)
   * - ``grt-4``
     - 48 / 30
     - Read logic held, BIST registers free
     - 776 / 871
     - -0.763 / -0.663
   * - ``grt-5``
     - 48 / 30
     - BIST cone held, ties follow, cone through the scan path
     - 2,592 / stopped
     - -1.022 / stopped
   * - ``grt-6``
     - 96 / 30
     - As ``grt-5``
     - 1,015 / stopped
     - -4.118 / stopped
   * - ``grt-7``
     - 48 / 30
     - Cone stops at scan inputs, write-tree delay, ``scan_en`` free in repair
     - 2,634 / stopped
     - -3.306 / stopped
   * - ``grt-8``
     - 96 / 30
     - As ``grt-7``
     - 730 / 1,067
     - -3.868 / -1.852
   * - ``grt-9``
     - 96 / 30
     - As ``grt-7``, frequency-word pins south of the quad
     - 587 / stopped
     - -3.944 / stopped
   * - ``grt-10``
     - 144 / 60
     - As ``grt-7``
     - 39 / 45
     - -1.789 / -1.966

On ``grt-8`` 224 nets still crossed the inner row, 211 of them for their function (read and write words,
addresses, controls, BIST pins, the frequency word), 4 only for the scan path and 9 clock nets. A slot of
96 um and a gap of 30 um hold about 350 vertical tracks on Metal2 and Metal4 after the layer adjustments,
but the cells placed in them use the same tracks for their own wiring, and the overflow sat in the slot
and over the inner row beside it. Moving the frequency-word pins south of the
quad (``grt-9``) took off about 60 nets but left 587. ``grt-10`` widens the slot to 144 um and the east gap
to 60 um, which moves the quads and the MEAS column west. The die stays
2,200.44 x 1,580.04 um. ``grt-10`` is the flow of commit ``fb60acb``, and its detailed route was started on
these routes.

What ``grt-10`` leaves
----------------------

The TM reads miss setup by up to 1.97 ns on the global routes, 33 endpoints:

.. code-block:: text

   5.488  7.987 v u_tm_b_even.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x48_c2_bm_bist)
   0.139  8.127 v wire25053/X (sg13g2_buf_16)
   2.019 10.146 ^ _58839_/Y (sg13g2_a22oi_1)        0.204 pF, slew 2.635 ns
   0.974 11.120 v _58841_/Y (sg13g2_nand2_1)
                                                     slack -1.966

The bank mux's second level is placed near the odd column, so an ``a22oi_1`` at the even column drives
740 um of wire, and the SRAM's clock arrives 0.25 ns after the read register's. Repair on the global routes
did not resize or buffer it. Hold is met (+0.024 ns), and the write clock has 0.669 ns of setup slack.

Global routes after the floorplan change
========================================

The first global routes (run ``grt-1``) overflowed at the west mouths of the two macro channels. Four
changes followed, each judged at global route on a clean build folder with four threads:

* ``mbist`` compares each macro's word beside the macro and keeps one miss bit a macro, so 192 read nets
  a quad no longer leave the channels (commit ``e4e032a``).
* Each quad has a 48 um slot between its two macro columns and a 30 um gap to the core's east edge, and
  signals and clocks stay on Metal2 to Metal5.
* The SRAM clock pins are held out of the tree and get a buffer of their own on the register tree.
* Repair runs on the first global routes, and the block is then routed again from scratch.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Overflow, first / after repair
     - Setup ``clk_sample`` WNS (ns)
     - Hold ``clk_sample`` (ns)
   * - ``grt-1``
     - First floorplan, Metal2 to Metal5
     - 20,598 / not run
     - not timed
     - not timed
   * - ``grt-2``
     - Slots, per-macro BIST compare, SRAM buffer on the leaf's parent net
     - 40 / 59 congested cells
     - -1.568 / -1.235
     - -0.050 / +0.043
   * - ``grt-3``
     - As ``grt-2``, with the read logic and the BIST registers held in the channels
     - 3,490 / 4,423
     - -0.927 / -0.871
     - -0.278 / -0.297
   * - ``grt-4``
     - Read logic alone held in the channels, SRAM buffer one level higher, Metal5 tap bars
     - 776 / 871
     - -0.763 / -0.663
     - -0.493 / +0.012

``grt-2`` routed almost clean, but the TM reads missed by up to 1.57 ns. The 4:1 bank mux spans the 644 um
between a quad's even and odd columns, the placer drew the read registers toward the logic they feed, and
the routes then detoured round the macros::

    5.473  7.982 v u_tm_b_odd.u_macro/A_DOUT[38] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.576  8.558 ^ _58732_/Y (sg13g2_a22oi_1)
    1.769 10.327 v _58733_/Y (sg13g2_nand2_1)       0.201 pF, slew 1.877 ns
                                                    slack -1.568

The SRAM clock also came 0.4 ns after the read register's, because its buffer hung on the parent of a leaf
in another subtree. ``grt-3`` held every cell behind the channel macros' outputs in the channels, the BIST
registers and their compare too, and the channels overflowed. ``grt-4`` holds only the bank muxes and read
registers (192 cells north, 256 south) and hangs the SRAM buffer one level higher. Its worst paths are now
the BIST compare from the free BIST registers to the miss bits and two loop paths:

.. code-block:: text

   u_mbist_sample.miss[8]$_DFF_P_/D                          -0.66 (VIOLATED)
   u_mbist_sample.miss[3]$_DFF_P_/D                          -0.59 (VIOLATED)
   u_loop_core.u_harmonic_ident.harm_phase[31]$_DFFE_PN0P_/D -0.31 (VIOLATED)
   u_burst_demod.cordic_x[0][0]$_DFF_P_/D                    -0.18 (VIOLATED)

Of the 761 congested cells of ``grt-4``, 565 lie over the TM quad's inner row (y 1,200 to 1,400 um),
where the routes into the channel cross the macros. Detailed
routing was started on ``grt-4`` with this overflow, because a detailed route of ``grt-2`` with 59
congested cells ended with no violation, and there was no time for another floorplan pass. ``grt-2`` and
``grt-3`` ran on scripts between commits ``e4e032a`` and ``a2e41d5``; ``grt-4`` is the flow of ``a2e41d5``.

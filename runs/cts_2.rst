Channel clock trees for the routed skew
=======================================

The sample clock's skew is the one target of the clock trees still open: 0.686 ns against 0.6 ns on the
extracted block of ``signoff-10``. This record traces where it comes from and gives the trials of a tree
for each macro channel. They ran the tree stage onward on copies of ``signoff-10``'s placement (stages 1
to 4 copied from its build folder), with ``THREADS`` 4, from the commits named below.

Cause
-----

``make check-clock-tree`` on ``signoff-10`` (slow corner, sign-off's extraction, 5% derates)::

    check_clock_tree: FAIL clk_sample, 9326 sinks, insertion 1.956 to 2.642 ns (limit 3.0), skew 0.686 ns (limit 0.6)

Run ``arrivals-10`` is ``make report-clock-arrivals`` (commit ``6c629f7``) on the same database and
parasitics, and on its tree-stage database with the placement estimate. With the derates at 1 the sinks
spread from 6.883 ns (``u_rm_b_odd``'s clock pin) to 7.290 ns (``u_mbist_sample.dout_q[60]``), median
6.959 ns. 141 sinks come more than 0.15 ns after the median, and 115 of them lie in the five channels
between facing macro rows. The tree nets whose stage (driver input to latest load) grew most from the
placement estimate to the extracted wires are the level-6 nets that feed those channels from below or
above a macro, and the leaf buffers behind them (ns, extracted / placement estimate)::

    clknet_6_58_0_clk_sample_branch_2     driver at (1121.8, 1255.0)   0.346 / 0.200
    clknet_6_59_0_clk_sample_branch_2     driver at (1197.1, 1255.0)   0.317 / 0.191
    clknet_6_20_0_clk_sample_branch_2     driver at (1392.0,  340.2)   0.304 / 0.207
    clknet_6_43__leaf_clk_sample_branch_3 driver at (1692.5, 1255.0)   0.291 / 0.165
    clknet_leaf_143_clk_sample_branch_2   driver at (1076.2, 1421.3)   0.231 / 0.143

The TM quad's inner channel lies between y = 1388.9 and 1447.7 um and the RM pair's between 130.1 and
189.0 um; the drivers stand outside them and their wires go round the macros' ends. The balance step
levels the branches on the placement estimate, which takes the straight line.

Trials
------

Commit ``6c629f7`` adds three switches, all off in the flow of record: ``CLOCK_CHANNELS`` (a tree for
each channel, fed from its slice by repeaters beside the macros' ends), ``SRAM_HANG_BY_ARRIVAL`` (each SRAM
clock hung on the tree net whose arrival puts it 0.1 ns ahead of the registers near it) and
``GRT_LEGALIZE_FIRST`` (legalize the pre-route repair's buffers before the first global route). The forms
before ``ch7`` were the same code written inline, each a step of the one before.

- ``ch1``: roots fed from the branch drivers by one unbuffered wire of up to 900 um; the channels came
  last, and the balance step delayed the branches by up to 0.37 ns to meet them. Stopped at global route.
- ``ch2``: repeaters from the branch nets; the tree builder took each chain for a sink and hung it a level
  or two down (tree stage 0.707 ns); first global route -1.890 ns.
- ``ch3``: chains from the trunk taps; the balance step stopped on the trunk's ``dont_touch`` (ODB-0372).
- ``ch4``: as ``ch3``, balanced after the first repeater; tree stage 0.537 ns. Its global-route stage, run
  to the first route with the worst paths written (``ch4p``)::

      timing: placed clk_sample setup wns -0.230 ns tns -2.453 ns, 23 failing
      timing: first_routes clk_sample setup wns -4.818 ns tns -13.928 ns, 31 failing
      Total          2089000        618379           29.60%             8 /  5 / 334
           1    0.412    5.304    3.629   11.854 ^ _60530_/Y (sg13g2_a22oi_1)

  The TM read into ``tm_read[40]``: the bank mux's ``a22oi_1`` drove 412 fF where the root and balance
  buffers of the inner channel stood at its east end, the exit of the TM reads (103 of the 334 of total
  overflow lie in that 200 um square). Hold buffers of the measurement SRAMs' inputs stood
  unlegalized on the sine macro, and their nets ran through blocked gcells (128 of the overflow).
- ``ch5``: each root at the end with more room beside it, and ``GRT_LEGALIZE_FIRST``: tree stage 0.566 ns,
  first route -2.017 ns, overflow 181.
- ``ch6``: the chains moved onto the branch nets after the build (no new trunk pin): tree stage
  0.584 ns (raw spread 0.312 ns), first route -1.924 ns, overflow 542. Worst paths (``ch6p``)::

      timing: first_routes clk_sample setup wns -1.924 ns tns -8.722 ns, 37 failing
           1    0.296    3.802    2.904   10.349 ^ _76436_/Y (sg13g2_a22oi_1)     -> u_mbist_sample.miss[3]
           1    0.334    2.114    1.539   10.092 ^ place28634/X (sg13g2_buf_1)    -> tm_read[0]

- ``ch7``: ``ch6`` from the committed switches (``make final CLOCK_CHANNELS=1 SRAM_HANG_BY_ARRIVAL=1
  GRT_LEGALIZE_FIRST=1``); its tree-stage database is the same file as ``ch6``'s, and so are its figures up
  to the first route. Repair on the global routes then buffered 313 nets (68 slew and 27 capacitance
  violations, 303 long wires), and the incremental route after it stopped the stage, 45 minutes in::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  ``signoff-10``'s global-route stage took 11 minutes and routed.
- ``off-1``: the committed flow with the switches off, tree and global-route stages: ``5_cts.odb`` and
  ``6_grt.odb`` have the md5 sums of ``signoff-10``'s (``a3d31f43...``, ``3fa28e33...``), once before and
  once after the SRAM hang's two forms were made to share their procedures; ``ch7b`` did the same for the
  tree stage with the switches on (``150b1f48...``, as ``ch7``).

Verdict
-------

The channel trees take the late tail away on the placement estimate, but they put a tree's buffers and
wires into the channels that hold the bank muxes, and every form made the first global route worse than
``signoff-10`` (-1.9 to -4.8 ns against -0.595 ns, total overflow 181 to 542 against 141), and the one
taken on through the stage (``ch7``) stopped there with too much congestion. The switches stay off, and ``clock_tree_skew`` stays open in ``signoff/pending`` with this as its fourth
attempt.

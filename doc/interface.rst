kamacite-ssw interface specification
====================================

This specification gives everything that can be seen at the ports of ``kamacite_ssw`` and in its
registers and memories, fully enough to verify the block from. The numerics of each unit are given in the
sections that follow the port list.

Ports
-----

Every synchronous input is registered by a flop near its pin, and every output is driven directly by a flop.
Budgets count from the mean clock arrival at the registers. Every input is driven by ``sg13g2_buf_4`` and
every output carries 20 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - West
     - ``clk_sample``, ``rst_sample_n``
     - in
     - 1 each
     -
     -
   * - West
     - ``smp_valid``, ``smp_data``
     - in
     - 1, 64
     - ``clk_sample``
     - input 3.0 ns max, 0 ns min
   * - North
     - ``cmd_valid``, ``cmd_first``, ``cmd_data``
     - in
     - 1, 1, 32
     - ``clk_sample``
     - input 3.4 ns
   * - North
     - ``cmd_ready``
     - out
     - 1
     - ``clk_sample``
     - output 3.4 ns
   * - North
     - ``res_valid``, ``res_data``
     - out
     - 1, 48
     - ``clk_sample``
     - output 3.8 ns
   * - East
     - ``clk_write``, ``rst_write_n``
     - in
     - 1 each
     -
     -
   * - East
     - ``freq_load``, ``freq_word``
     - out
     - 1, 32
     - ``clk_sample``
     - output 3.4 ns
   * - East
     - ``wr_gate``, ``wr_nibble``
     - out
     - 1, 4
     - ``clk_write``
     - output 4.0 ns
   * - South
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     -
   * - South
     - ``scan_in_sample``, ``scan_out_sample``
     - in, out
     - 8 each
     - ``scan_clk``
     - 25% of the period
   * - South
     - ``bist_start``
     - in
     - 1
     - asynchronous
     - synchronized in each domain
   * - South
     - ``bist_done_sample``, ``bist_fail_sample``
     - out
     - 1 each
     - ``clk_sample``
     - 25% of the period
   * - East
     - ``scan_in_write``, ``scan_out_write``
     - in, out
     - 1 each
     - ``scan_clk``
     - 25% of the period
   * - East
     - ``bist_done_write``, ``bist_fail_write``
     - out
     - 1 each
     - ``clk_write``
     - 25% of the period

``smp_data[31:0]`` is reader 0 and ``smp_data[63:32]`` is reader 1, four signed 8-bit samples each with the
earliest in the low byte. The sample bus has no backpressure. The command stream is a valid/ready stream of
in-band packets, and the result port has no backpressure. ``LANES`` (2, 4 or 6) is the top's only parameter.

Resets
------

Each domain has its own active-low reset pin (``rst_sample_n``, ``rst_write_n``), which must be held low
for at least two cycles of that domain's clock. A reset of one domain alone leaves the other domain
running. While a domain is in reset no port of that domain accepts a transfer: ``cmd_ready`` is low, samples
are dropped, and ``wr_gate`` is low. These port flops clear from the first instant of the reset. With ``e``
the first clock edge after the pin rises, the rest of the domain is first active at edge ``e + 3`` and the
port flops at edge ``e + 5``. ``cmd_ready`` is first high, and the sample-reset notice is first on the
result port, in the cycle that starts at edge ``e + 5``. The other domain sees the reset through a
synchronizer and returns its side of every crossing to idle.

After a reset of the sample domain the first word on the result port is the sample-reset notice (tag 3),
and the command decoder drops words until the next one marked by ``cmd_first``. After a reset of the write
domain the result port carries the write-reset notice (tag 4), ``wr_gate`` stays low until the write-phase
loop is locked again, and a write-domain packet waits until the crossing is idle. The SRAM contents survive
a reset of either domain, and the maps, the sine table and the templates need not be reloaded. The outcome of
each reset for every unit is given in the unit sections below.

.. include:: spec/control.rst
.. include:: spec/timing.rst
.. include:: spec/demodulation.rst
.. include:: spec/loop.rst
.. include:: spec/writer.rst
.. include:: spec/pattern.rst

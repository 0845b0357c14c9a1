Commands, registers and read-back
---------------------------------

You configure the block through the command stream on the north edge. ``cmd_decode`` parses it into
packets, writes the configuration registers over the register bus, writes and reads the memories through
their owners, and passes template and write-domain register writes to the write clock through the
configuration crossing. Read-back words and error words leave on the result port, between the wedge
results. ``cmd_decode`` runs on the sample clock.

Command stream
~~~~~~~~~~~~~~

A word (``cmd_data`` and ``cmd_first``) is transferred in every cycle in which ``cmd_valid`` and
``cmd_ready`` are both high. ``cmd_valid`` may rise and fall in any cycle, and ``cmd_ready`` can fall while
``cmd_valid`` is high. ``cmd_ready`` comes straight from a flop, and the inputs are registered at the pins.

A packet is a header word, marked by ``cmd_first`` high, followed by its data words with ``cmd_first`` low.
A word with ``cmd_first`` high always starts a new packet. A data word that arrives when no write packet is
open is dropped, so after a reset, a bad header or a read header the decoder drops words until the next
one marked by ``cmd_first``.

The decoder holds up to four words between the port and the packet parser. While the parser takes a word
in every cycle, as it does for a ``REG`` packet, ``cmd_ready`` stays high, and a data word reaches
``reg_wr`` three cycles after it was transferred. ``cmd_ready`` falls when the parser stalls, for example
on a memory that does not grant, on a full read-back buffer or on the write domain.

Header
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [31:30]
     - Operation
     - 1 write, 2 read. 0 and 3 are errors
   * - [29:26]
     - Target
     - 0 ``REG``, 1 ``TM``, 2 ``RM``, 3 ``MEAS``, 4 ``SINE``, 5 ``TPL``, 6 ``WREG``. 7 to 15 are errors
   * - [25]
     - Buffer
     - Map buffer of ``TM`` and ``RM`` (0 is A, 1 is B), ignored for the other targets
   * - [24:16]
     - Start index
     - Index of the first entry
   * - [15:8]
     - Count
     - Number of entries minus one (1 to 256 entries)
   * - [7:0]
     - Reserved
     - Write zero. The decoder ignores these bits

Entry ``n`` of a packet goes to index ``start + n``. Each target uses only the low bits of the index, and
the index wraps within that width, so a packet never reaches past the end of its target.

.. list-table::
   :header-rows: 1

   * - Target
     - Index
     - Width
     - Data words per entry
     - Read
   * - ``REG``
     - Register address
     - 7
     - 1, all 32 bits
     - yes
   * - ``TM``
     - Wedge
     - 9
     - 2, entry bits [31:0] first, then [47:32] in bits [15:0] of the second word
     - yes
   * - ``RM``
     - Wedge
     - 9
     - 1, all 32 bits
     - yes
   * - ``MEAS``
     - Wedge
     - 9
     - none, read only
     - yes
   * - ``SINE``
     - Row
     - 8
     - 1, sine in [31:16] and cosine in [15:0]
     - yes
   * - ``TPL``
     - Row
     - 8
     - 1, template word in [15:0]
     - no
   * - ``WREG``
     - Write-domain register
     - 8
     - 1, register value in [15:0]
     - no

Bits of a data word that the target does not use are ignored. A write packet of ``count + 1`` entries to
``TM`` therefore has ``2 (count + 1)`` data words.

A header is an error when its operation is 0 or 3, its target is above 6, or it writes ``MEAS`` or reads
``TPL`` or ``WREG``. The decoder sends one error word for it and drops the data words that follow until
the next header. Nothing is written.

A write packet that is cut short by the next header keeps the entries that were complete and drops the
rest without an error word. A ``TM`` entry whose second word is missing is not written.

Result words
^^^^^^^^^^^^

A read packet gives one read-back word per entry, two for a ``TM`` entry, in index order. The words of one
packet and of successive packets leave in the order of the requests.

.. list-table::
   :header-rows: 1

   * - Word
     - [47:44]
     - [43:41]
     - [40:32]
     - [31:0]
   * - Read-back
     - 2
     - Target of the header (0 to 4)
     - Index after the wrap
     - Entry, or entry bits [31:0] of a ``TM`` entry
   * - Read-back, upper half of a ``TM`` entry
     - 2
     - 7
     - Index after the wrap
     - Entry bits [47:32] in [15:0], zero in [31:16]
   * - Error
     - 5
     - 0
     - 0
     - The offending header

The other tags on the result port are the wedge result (1), the sample-reset notice (3) and the
write-reset notice (4), all sent by ``result_out``.

Order of work
~~~~~~~~~~~~~

Packets are carried out one after another. The decoder starts a packet only when every request of the
packet before has been taken by its owner and every read-back or error word of it has been sent on the
result port. Inside a packet the entries go in index order, and each request is taken before the next one
is issued. When a ``REG`` write packet waits in the input buffer behind a read, its first ``reg_wr`` comes
two cycles after the cycle in which the read's last word is on the result port.

A ``TPL`` or ``WREG`` entry counts as taken once the configuration crossing is idle again, after the
write side has acknowledged the word. Each word takes about 15 sample cycles to cross at the nominal
clocks, and the words behind it wait in the input buffer, so a packet that you send after a ``TPL`` or
``WREG`` packet can start well after the last word was transferred. A ``STATUS`` read sent that way
finds ``WRITE_IDLE`` set. While ``write_in_reset_s`` is high the decoder does not wait for the crossing,
so the other targets stay reachable during a write-domain reset.

A write followed by a read of the same entry returns the new value. A register write takes effect at the
end of its ``reg_wr`` cycle, which comes before the read is issued, and every memory owner serves command
requests in the order it takes them. A read followed by a write returns the old value.

Register bus
^^^^^^^^^^^^

``cmd_decode`` is the only master of the register bus. A register write is one ``reg_wr`` cycle with
``reg_addr`` and ``reg_wdata``, and it takes effect at the end of that cycle. A read is one ``reg_rd``
cycle, and the owner drives ``reg_rdata`` in the next cycle. Every owner drives zero in every other
cycle and for every address outside its range, and the top forms ``reg_rdata`` as the OR of all owners.
The bus never stalls, so a ``REG`` packet moves one entry per cycle. An address that no owner decodes
reads as zero and ignores writes.

Memory requests
^^^^^^^^^^^^^^^

A memory entry is requested with ``cmd_mem_req`` together with ``cmd_mem_we``, ``cmd_mem_target`` (the
header's target code), ``cmd_mem_buf``, ``cmd_mem_index`` and ``cmd_mem_wdata``. The request is taken in a
cycle in which ``cmd_mem_req`` and the owner's grant are both high, and the fields hold until then. The
owner is ``feedforward`` for ``TM`` and ``RM`` (``map_gnt``, ``map_rvalid``, ``map_rdata``),
``result_out`` for ``MEAS`` (``meas_*``) and ``harmonic_ident`` for ``SINE`` (``sine_*``). Read data comes
back with the owner's ``rvalid``, three cycles after the grant for ``MEAS`` and ``SINE`` and four for
``TM`` and ``RM``. The decoder takes ``rdata`` in the ``rvalid`` cycle of the owner of the packet's
target and ignores the others. A ``TM`` write carries the whole 48-bit entry, and the other targets use
``cmd_mem_wdata[31:0]``.

A new request is raised two cycles after the grant at the earliest, so there is at most one memory request
every second cycle. This keeps the owners' grant logic off the decoder's paths. The decoder keeps at most
four read entries in flight or waiting for the result port, counting a ``TM`` entry once, and issues no
further read while four are held. A long read with prompt grants and a free result port therefore gives
about one read-back word every second cycle, and one word per cycle for ``TM``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Command access and the per-wedge map read or a builder write (``TM``, ``RM``)
     - The unit goes first and the command waits for ``map_gnt``. The order and the effect on the built
       flags are given in the runout loop section under Memory access order
   * - Command read and the identifier read or the result write (``MEAS``)
     - The units go first and the command waits for ``meas_gnt``
   * - Command access and the identifier or builder read (``SINE``)
     - The command waits for a cycle without a unit read
   * - Command access and memory BIST
     - No owner grants while ``bist_busy`` is high. A memory packet waits until the run ends, and the
       packets behind it wait as well. Check ``STATUS.BIST_BUSY`` before you send one
   * - Read-back word and wedge result or write-reset notice
     - The wedge result goes first, then a queued notice. A read-back word leaves in a cycle in which
       ``result_out`` raises ``rb_ready`` and waits in the decoder until then
   * - ``TPL`` or ``WREG`` write and the configuration crossing
     - The decoder takes a data word of the packet only while ``write_in_reset_s`` is low and
       ``write_xfer_idle`` is high. The words wait in the input buffer and ``cmd_ready`` falls, so no word
       is taken and then lost. One word passes the crossing at a time

Resets
~~~~~~

While the sample domain is in reset ``cmd_ready`` is low, from the first instant of the reset, because
its flop is cleared by the port reset. The reset clears the decoder, its input buffer, the read-back words
that were waiting and every register of this section, so ``run`` falls. A packet in progress when the reset
began can be partly carried out. Once ``cmd_ready`` rises (see the interface's Resets section), the decoder
drops words until one marked by ``cmd_first``, and the first word on the result port is the sample-reset
notice (tag 3), sent by ``result_out``. Resend the packet that the reset cut off.

A reset of the write domain alone clears ``WGEN_CTRL`` and the write side of the crossing, and
``result_out`` sends the write-reset notice (tag 4). ``cmd_decode`` keeps running, and a ``TPL`` or
``WREG`` packet waits, holding ``cmd_ready`` low once its words fill the input buffer, until the write
domain is out of reset and the crossing is idle again. The sample domain learns of the reset two to three
cycles late. A word that entered the crossing in those cycles is sent again after the reset, so it can
arrive twice. After the write-reset notice, rewrite ``WGEN_CTRL``.

Registers
~~~~~~~~~

The registers at 0x00 to 0x0F belong to ``cmd_decode``. Unlisted bits and addresses read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0
     - ``RUN``
     - 0
     - Starts the sequencer (``run``)
   * - 0x01
     - ``ID``
     - 31:0
     - ``ID``
     - 0x4B535357
     - Fixed identification value, read only
   * - 0x02
     - ``STATUS``
     - 0
     - ``BIST_BUSY``
     -
     - Memory BIST is running (``bist_busy``), read only
   * -
     -
     - 1
     - ``BIST_DONE``
     -
     - BIST of the sample-domain memories has finished, read only
   * -
     -
     - 2
     - ``BIST_FAIL``
     -
     - BIST of the sample-domain memories found a fault, read only
   * -
     -
     - 3
     - ``BIST_DONE_WRITE``
     -
     - BIST of ``TPL`` has finished, read only
   * -
     -
     - 4
     - ``BIST_FAIL_WRITE``
     -
     - BIST of ``TPL`` found a fault, read only
   * -
     -
     - 8
     - ``WRITE_RESET``
     -
     - The write domain is in reset (``write_in_reset_s``), read only
   * -
     -
     - 9
     - ``WRITE_IDLE``
     -
     - The configuration crossing is idle (``write_xfer_idle``), read only

``STATUS`` holds no state of its own. Its bits show their signals as they are in the cycle after
``reg_rd``, when the read data is taken. ``BIST_DONE`` and ``BIST_FAIL`` are the flags of the
sample domain's ``mbist``, which also drive ``bist_done_sample`` and ``bist_fail_sample``.
``BIST_DONE_WRITE`` and ``BIST_FAIL_WRITE`` are ``bist_done_write`` and ``bist_fail_write``, the flags of
the write domain's ``mbist``, taken through a two-flop synchronizer on the sample clock. They, ``WRITE_RESET``
and ``WRITE_IDLE`` lag the write domain by two to three sample cycles, and a sample-domain reset reads them
as zero for the first two cycles after it.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Owner
     - Defined in
   * - 0x00 to 0x0F
     - ``cmd_decode``
     - this section
   * - 0x10
     - ``sample_align``
     - Sample timing, sync marks and wedge sequence, Registers
   * - 0x11, 0x12
     - ``sync_detect``
     - Sample timing, sync marks and wedge sequence, Registers
   * - 0x13 to 0x1C
     - ``wedge_seq``
     - Sample timing, sync marks and wedge sequence, Registers
   * - 0x20 to 0x27
     - ``burst_demod``
     - the demodulator section, Registers
   * - 0x28 to 0x2E
     - ``harmonic_ident``
     - Runout loop, Registers
   * - 0x30 to 0x36
     - ``write_phase``
     - Runout loop, Registers
   * - 0x1D to 0x1F, 0x2F, 0x37 to 0x7F
     - none
     - read as zero

The write domain has its own register space, written with ``WREG`` packets and never read back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``WGEN_CTRL``
     - [3:0] idle nibble, [4] nibble invert
     - 0
     - Owned by ``wedge_gen``, defined in the wedge generator section
   * - 1 to 255
     - none
     -
     -
     - Writes are ignored

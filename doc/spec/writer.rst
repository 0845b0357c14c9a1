Wedge generator
---------------

``wedge_gen`` is the only unit on the write clock. It keeps its own timebase in write clocks, places one
event point per wedge from the descriptors that ``write_phase`` sends, and at each event point it can open
the write gate and serialize a template from ``TPL`` onto ``wr_nibble``. Descriptors and configuration words
reach it from the sample domain through two four-phase crossings, and ``TPL`` is tested by the write
domain's own ``mbist``. The reference model is ``model/writer.py``.

All times in this section are counted in write clocks. A signal arrives at the clock edge at which
``wedge_gen`` samples it high, and a registered output changes at an edge and holds until the next.

Descriptors
~~~~~~~~~~~

``write_phase`` sends one 48-bit descriptor per wedge, in the format given in the Write-phase loop section.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [47]
     - Gate enable
     - The loop's lock state. The event point opens the gate only when it is set
   * - [46:43]
     - Template ``t``
     - The template starts at ``TPL`` row ``16 t``
   * - [42:35]
     - Length ``L``
     - The pattern is ``L + 1`` words of 16 bits
   * - [34:16]
     - Zero
     - Ignored
   * - [15:0]
     - Interval
     - Write clocks from the previous event point to this one

Timebase and event points
~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is held from its arrival until its event point. Each event point lies exactly one interval,
taken from its own descriptor, after the previous event point. The first descriptor after a reset of either
domain has no previous event point, so its event point lies one interval after its arrival. The loop sends
each descriptor soon after it has measured the previous event point, about a wedge ahead, so the latency of
the crossing never moves a written wedge.

Three cases fall outside normal running:

* A descriptor that arrives after its event point has passed gets its event point at the next clock edge.
* A descriptor that arrives while another is still held replaces it, and the interval still counts from the
  previous event point. Until the first event point after a reset, a replacing descriptor counts from the
  arrival of the first.
* The count of clocks since the last event point stops at 65,535.

At every event point ``gate_event`` toggles, whether or not the gate opens. The top turns each change into
a one-cycle ``gate_event_s`` pulse in the sample domain, timed as the Runout loop's Write-phase loop states.

Write gate and pattern
~~~~~~~~~~~~~~~~~~~~~~

The gate opens at an event point when the descriptor has its gate enable set, the gate is armed (see
Resets below) and ``bist_busy`` is low in the clock that ends at the event point. ``wr_gate`` then rises exactly
three clocks after the event point and stays high for ``4 (L + 1)`` clocks. The pattern is read from
``TPL`` rows ``(16 t + n) mod 256`` for word ``n = 0 .. L``, and each word is sent as four nibbles, most
significant first, one per clock. Nibble ``k`` of word ``n`` is on ``wr_nibble`` in clock ``4 n + k`` of the
gate. When ``WGEN_CTRL.invert`` is set, every template nibble is inverted. Whenever ``wr_gate`` is low,
``wr_nibble`` carries ``WGEN_CTRL.idle`` as it is, without the inversion.

A template may span up to 16 rows before it runs into the next template, and a longer pattern simply runs
on through the rows that follow. Choose the length so that the gate closes before the next event point.
If it does not, the next event point ends the pattern, and ``wr_gate`` is low for the three clocks before
the next gate can rise. A clock in which ``bist_busy`` is high also ends a pattern, and ``wr_gate`` is low
from the edge that ends that clock.

``wr_gate`` and ``wr_nibble`` come straight from flops that are cleared by the port reset, so both are low
from the first instant of a write-domain reset.

Configuration words
~~~~~~~~~~~~~~~~~~~

``cmd_decode`` turns ``TPL`` and ``WREG`` packets into 32-bit configuration words, which pass the
configuration crossing one at a time.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - 1 for a write-domain register, 0 for a ``TPL`` row
   * - [30:24]
     - Zero
   * - [23:16]
     - Register address or ``TPL`` row
   * - [15:0]
     - Data

The write domain has one register. Writes to addresses 1 to 255 are ignored, and no register or ``TPL``
row can be read back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``WGEN_CTRL``
     - [3:0] idle, [4] invert
     - 0
     - Nibble driven while the gate is closed, and inversion of the template nibbles

A ``WGEN_CTRL`` write reaches ``wr_nibble`` at the first clock edge after the word arrives. A ``TPL`` row
is written at the second edge after its word arrives, or one clock later if the pattern reads ``TPL`` in
the clock after arrival. A ``TPL`` word that arrives while ``bist_busy`` is high is dropped. Do not write a row
that an open gate is about to read, because the pattern then carries the old or the new word.

Crossings
~~~~~~~~~

Descriptors (48 bits) and configuration words (32 bits) each cross from the sample domain on their own
four-phase handshake. ``xfer_send`` is the sample side and ``xfer_recv`` the write side. Request and
acknowledge each pass a two-flop synchronizer, and the data is qualified by the handshake, so its wires
only need a delay bound.

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Dir
     - Width
     - Meaning
   * - ``xfer_send``
     - ``in_valid``, ``in_data``, ``in_ready``
     - in, in, out
     - 1, ``WIDTH``, 1
     - Word from the unit, taken in a cycle where ``in_valid`` and ``in_ready`` are both high
   * -
     - ``xfer_req``, ``xfer_data``
     - out
     - 1, ``WIDTH``
     - Request and held word, each straight from a flop
   * -
     - ``xfer_ack``
     - in
     - 1
     - Acknowledge from the write side, unsynchronized
   * -
     - ``far_in_reset``
     - in
     - 1
     - Reset state of the write domain, synchronized inside
   * -
     - ``idle``
     - out
     - 1
     - Nothing held, the acknowledge has read low for two cycles, and the write domain is out of reset
   * - ``xfer_recv``
     - ``xfer_req``, ``xfer_data``
     - in
     - 1, ``WIDTH``
     - From the sender, ``xfer_req`` unsynchronized
   * -
     - ``xfer_ack``
     - out
     - 1
     - Acknowledge, straight from a flop
   * -
     - ``out_valid``, ``out_data``
     - out
     - 1, ``WIDTH``
     - One-cycle pulse and the word, which holds until the next pulse

A transfer runs as follows:

#. The sender loads the word into its data register and, one cycle later, raises ``xfer_req``.
#. The receiver sees the synchronized request, registers ``xfer_data``, pulses ``out_valid`` and raises
   ``xfer_ack`` at the same edge.
#. The sender sees the synchronized acknowledge and drops ``xfer_req``.
#. The receiver sees the request low and drops ``xfer_ack``.
#. The sender sees the acknowledge low and releases the word. Once the acknowledge has read low for two
   cycles, ``in_ready`` and ``idle`` rise.

The sender's data register has no reset and loads only in a cycle in which ``xfer_req`` and the
synchronized acknowledge are both low. After a reset of either side, the sender raises ``xfer_req`` again
only when its synchronized acknowledge has read low for two cycles. Readings taken before its synchronizer
has filled after a sample-domain reset do not count. A request that was already in the receiver's
synchronizer when the sender was reset therefore captures a held, unchanged word, and a late acknowledge of
that word cannot be taken for the next one. This needs each side's ``rst_n`` to stay low for at least two
cycles, which a reset pin held low for two cycles of its clock gives.

A word stays held in the sender until its acknowledge has come and gone. When the sender sees the write
domain in reset before then, it drops ``xfer_req``, keeps the word, and sends it again once the write domain
is out of reset and the acknowledge has read low for two cycles. No configuration word that ``cmd_decode``
handed over is lost. A word that the receiver took just before its reset can arrive twice, and since every
configuration word writes a fixed register or row, a repeat changes nothing.

``cmd_decode`` uses two signals of the sample domain to hold off ``TPL`` and ``WREG`` packets.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Meaning
   * - ``write_in_reset_s``
     - Two-flop synchronizer on the write domain's port reset
     - The write domain is in reset
   * - ``write_xfer_idle``
     - ``idle`` of the configuration crossing's sender
     - A configuration word can be handed over now
   * - ``sample_in_reset_w``
     - Two-flop synchronizer on the sample domain's port reset, to ``wedge_gen``
     - The sample domain is in reset

Resets
~~~~~~

A reset of the write domain alone drops ``wr_gate`` and sets ``wr_nibble`` to zero at once. It clears
``WGEN_CTRL``, the timebase, any held descriptor, a pattern in progress, ``gate_event`` and the
receivers. ``TPL`` keeps its contents, and a row write that was already issued to the macro completes. In
the sample domain ``write_in_reset_s`` rises, both senders drop their requests and keep their words, the
write-phase loop starts again, and ``result_out`` queues the write-reset notice. ``gate_event`` can change
once as it clears. That change reaches the sample domain after ``write_in_reset_s`` has risen, so the loop
does not take it for an event point.

A reset of the sample domain alone clears both senders, and a word that was held but not yet taken by the
receiver is lost with the packet or loop state that it belonged to. A word whose request was already in the
receiver's synchronizer still arrives. In the write domain, ``sample_in_reset_w`` clears the timebase, any
held descriptor and the arming of the gate, and descriptors that arrive while it is high are dropped. A
pattern already being written runs to its end. ``WGEN_CTRL`` and ``TPL`` keep their contents.

After a reset of either domain the gate is disarmed. It is armed by the first descriptor that arrives with
its gate enable clear. A descriptor with its gate enable set that comes before it can only be one that the
loop sent before the reset, and it opens no gate. The loop's first descriptor after a restart always has its
gate enable clear and sets it only once it is locked, so ``wr_gate`` stays low while the write domain is in
reset and after either reset until the write-phase loop is locked again.

Checking the gate against the printed pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench checks each rise of ``wr_gate`` against the printed sync mark of its wedge. A bench model of
the synthesizer turns each ``freq_word`` into the ``clk_write`` period, so the bench knows the write period
``T_w`` at every rise and subtracts the three write clocks from the event point to the rise. The
Write-phase loop section bounds the event point: while the loop is locked, it lies within
``LOCK_TOL / 256 + 3`` sample cycles of the printed sync mark plus ``GATE_DELAY - E - 2.5`` sample cycles,
less the wedge's write-start offset. A rise of ``wr_gate`` therefore passes when it lies within that
tolerance of the same target plus ``3 T_w`` (24 ns at 125 MHz, or 3.19 sample cycles). Only gates that
open are checked, and every one of them must pass.

Memory BIST
-----------

Each domain has its own ``mbist``. ``u_mbist_sample`` tests the eleven macros of the sample domain one
after another, and ``u_mbist_write`` tests ``TPL``. A run starts at a rising edge of ``bist_start`` after
its two-flop synchronizer, so both instances start together, and at most two macros of the block are under
test at any time. Run BIST while the block is idle, because functional memory traffic is held off for the
whole run.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Sample domain
     - Write domain
     - Meaning
   * - ``MACROS``
     - 11
     - 1
     - Macros tested in turn, macro 0 first
   * - ``WIDTH``
     - 48
     - 16
     - Width of the shared data bus and of each macro's slot in ``bist_dout``
   * - ``MASKS``
     - ``48'hFFFF_FFFF_FFFF`` for TM, ``48'h0000_FFFF_FFFF`` for the rest
     - ``16'hFFFF``
     - ``MACROS`` x ``WIDTH`` bits, macro ``m`` in bits ``[m WIDTH +: WIDTH]``, a one for each data bit
       that the macro has

Algorithm
~~~~~~~~~

Each macro runs March C- with solid backgrounds, one operation per cycle, so a macro takes 2,560 cycles.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - rows 0 to 255
     - write 0
   * - 1
     - rows 0 to 255
     - read 0, write 1
   * - 2
     - rows 0 to 255
     - read 1, write 0
   * - 3
     - rows 255 to 0
     - read 0, write 1
   * - 4
     - rows 255 to 0
     - read 1, write 0
   * - 5
     - rows 0 to 255
     - read 0

A write drives every bit of ``bist_din`` to the written value with ``bist_bm`` all ones. A read is compared
one bit at a time with the expected value under the macro's mask. Every ``A_DOUT`` is registered inside
``mbist`` in every cycle, and the comparison works from that register, so the path from each macro ends at
a flop next to it. After a run every row of every tested macro holds zero, so you must load the templates,
the sine table and the maps again.

Sequence and hold-off
~~~~~~~~~~~~~~~~~~~~~

The macro forbids any access in the cycle before and the cycle after ``A_BIST_EN`` changes. ``mbist``
keeps its own enables low around each change, and ``busy`` holds off the functional units. With ``s`` the
first cycle in which ``start`` is high after being low, ``M`` the number of macros and
``v(m) = s + 5 + 2566 m``:

.. list-table::
   :header-rows: 1

   * - Cycles
     - State
   * - ``s + 1`` onwards
     - ``busy`` high, ``done`` and ``fail`` low
   * - ``v(m)`` to ``v(m) + 2563``
     - ``bist_en[m]`` high
   * - ``v(m) + 2`` to ``v(m) + 2561``
     - The 2,560 operations of macro ``m``, with ``bist_men`` high
   * - ``v(M - 1) + 2568`` onwards
     - ``busy`` low and ``done`` high

``busy`` therefore rises four cycles before the first ``bist_en`` and falls four cycles after the last one,
and ``bist_men`` is low for two cycles on each side of every change. Every unit that owns a macro must drive
its memory enables low from the second cycle after ``busy`` rises and keep them low while ``busy`` is high.
``bist_men``, ``bist_wen`` and ``bist_ren`` are low outside the operations, and ``bist_addr`` and
``bist_din`` then hold their last values. The SRAM wrappers assert the macro's rule for the functional
enables, and ``mbist`` asserts it for its own.

A failing read sets ``fail`` four cycles after the read is on the pins, and ``fail`` stays set to the end of
the run. ``done`` and ``fail`` then hold until the next start. A rising edge of ``start`` during a run is
ignored. A reset of the domain stops a run at once: ``busy``, ``done`` and ``fail`` clear, every ``bist_en``
falls at the next edge, and the contents of the macros are undefined. When ``bist_start`` is held high
through a reset, its synchronizer restarts from zero and the domain runs BIST again after the reset.

Burst demodulation
------------------

The burst demodulator turns the printed bursts of each wedge into one radial and one timing measurement.
``LANES`` correlator lanes work in reader pairs. ``wedge_seq`` starts a pair on each field's window, and
each lane correlates its reader's samples with a sine and a cosine at the field's frequency. When a pair
is done, ``burst_demod`` takes its two results, forms the phase of position field A against field B for
each reader with a complex product and a CORDIC, and combines the readers into ``pos_raw``. The phase of
the timing burst refines the sync mark's timing error into ``timing_raw``.

Every number below is an integer. ``>>`` is an arithmetic shift right (floor), ``~`` is the bitwise
complement, and a value taken "mod 2^16" is read back as signed 16 bits. The reference model is
``model/demod.py``.

Correlator lane
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bus_valid``, ``bus_data``
     - in
     - 1, 32
     - The lane's reader from the broadcast register, four signed samples, the earliest in the low byte
   * - ``start``
     - in
     - 1
     - Starts a window, with ``field``, ``len``, ``freq`` and ``phase`` valid in the same cycle
   * - ``field``, ``len``
     - in
     - 2, 8
     - Field code (0 timing, 1 A, 2 B) and window length in bus words (0 stands for 256)
   * - ``freq``, ``phase``
     - in
     - 16, 16
     - Phase increment per sample and phase of the window's first sample (65536 is one turn)
   * - ``busy``
     - out
     - 1
     - High from the cycle after ``start`` to the cycle of ``done``
   * - ``done``, ``done_field``
     - out
     - 1, 2
     - One-cycle pulse when the results are ready, and the field code of the window
   * - ``acc_i``, ``acc_q``
     - out
     - 26, 26
     - Sine and cosine correlations, signed

The window is the first ``len`` bus words from the cycle of ``start`` on, that cycle included, counting
only cycles with ``bus_valid`` high. Sample ``n`` of the window (``n = 4k + i`` for sample ``i`` of its
``k``-th word) has the phase ``ph = (phase + freq * n) mod 2^16``. The lane keeps the phase of the next
word in a phase accumulator that adds ``4 * freq`` per bus word, and forms the four sample phases from it.

The reference levels come from the table index ``u = ph >> 8``, its quadrant ``q = u >> 6`` and its
offset ``j = u & 63``. With ``T(j) = round(127 sin(2 pi j / 256))`` for ``j = 0 .. 64``, which is

.. code-block:: text

   0 3 6 9 12 16 19 22 25 28 31 34 37 40 43 46 49 51 54 57 60 63 65 68 71 73 76 78 81 83 85 88
   90 92 94 96 98 100 102 104 106 107 109 111 112 113 115 116 117 118 120 121 122 122 123 124
   125 125 126 126 126 127 127 127 127

the sine and cosine levels are:

.. list-table::
   :header-rows: 1

   * - ``q``
     - sine ``sn``
     - cosine ``cs``
   * - 0
     - ``T(j)``
     - ``T(64 - j)``
   * - 1
     - ``T(64 - j)``
     - ``-T(j)``
   * - 2
     - ``-T(j)``
     - ``-T(64 - j)``
   * - 3
     - ``-T(64 - j)``
     - ``T(j)``

With ``x[n]`` the signed sample, the results are exact sums that cannot overflow 26 bits:

.. code-block:: text

   acc_i = sum over the window of x[n] * sn[n]
   acc_q = sum over the window of x[n] * cs[n]

For a burst ``a sin(ph + alpha)`` the angle of ``acc_i + j acc_q`` is ``alpha``. The lane is pipelined in
four stages (phase and table, eight 8x8 products, adder tree, accumulate), so ``done`` rises exactly four
cycles after the cycle of the window's last bus word. ``acc_i``, ``acc_q`` and ``done_field`` change in
the cycle of ``done`` and hold until the next ``done``. A ``start`` while ``busy`` is high abandons the
window in progress, which gives no ``done``. A reset clears ``busy`` and ``done`` and zeroes the results.

Hand-off
~~~~~~~~

``burst_demod`` keeps a pending flag for every lane, set by its ``done``. In every cycle it serves one
pending lane, a ``done`` of the same cycle included. Lanes of field B go first, then field A, then the
timing burst, and within a field the lower lane first, so reader 0 of a pair is served in the cycle of
``done`` and reader 1 in the next. A lane with field code 3 is served and ignored. The reader of lane
``l`` is ``l mod 2``.

The served lane's results are normalised to 12-bit mantissas. With ``v' = v`` for ``v >= 0`` and
``v' = ~v`` otherwise, and ``bits(v')`` the number of bits of ``v'`` (0 for zero):

.. code-block:: text

   e     = max(bits(acc_i'), bits(acc_q'))      # 0 .. 25
   s     = max(0, e - 11)
   mi    = acc_i >> s                            # 12 bits signed
   mq    = acc_q >> s
   weak  = e <= AMP_MIN

A field A result is stored for its reader and marks reader ``r`` as having field A in this wedge. A timing
burst or field B result enters the complex product.

Complex product and CORDIC
~~~~~~~~~~~~~~~~~~~~~~~~~~

For field B of reader ``r`` the operands are ``P = (mi_A, mq_A)``, the stored field A of the same
reader, and ``V = (mi, mq)``. For the timing burst ``P = (2047, 0)``. The product ``P conj(V)`` is
exact, then scaled and turned into the right half plane:

.. code-block:: text

   re = P.i * V.i + P.q * V.q
   im = P.q * V.i - P.i * V.q
   x0 = re >> 7                                  # 18 bits signed
   y0 = im >> 7
   x, y, z = x0, y0, zi                          if x0 >= 0
           = y0, ~x0, zi + 16384                 if x0 < 0 and y0 >= 0
           = ~y0, x0, zi - 16384                 otherwise

The start angle ``zi`` is 0 for the timing burst and, for field B of reader ``r``,
``zi = H - (OFFSET_Rr << PITCH_SHIFT) mod 2^16`` with ``H = 2^(PITCH_SHIFT - 1)`` (0 when
``PITCH_SHIFT`` is 0), which removes the reader's offset and rounds the position to the nearest unit.

The CORDIC runs 12 vectoring iterations, ``i = 0 .. 11``, two per cycle, on 18-bit ``x`` and ``y`` and a
16-bit ``z`` that wraps:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
   else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]

   ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5      # atan(2^-i) in 2^-16 turn

The final ``z`` is the reader's angle. For field B it is the phase of A against B, plus ``zi``. For the
timing burst it is minus the burst's phase, which grows with a late burst.

Combination
~~~~~~~~~~~

The two readers of a field are combined once reader 1's angle leaves the CORDIC. Reader ``r`` is usable
when ``COMBINE`` allows it (0 or 3 both readers, 1 reader 0 only, 2 reader 1 only) and its result is not
weak. For field B it also needs a field A of the same reader in this wedge that is not weak. With the
angles ``z0`` and ``z1``:

.. code-block:: text

   a, b = z0, z0        if only reader 0 is usable
        = z1, z1        if only reader 1 is usable
        = z0, z1        otherwise
   sum  = a + b                                  # 17 bits, exact
   diff = b - a
   avg  = (sum >> 1) mod 2^16, with bit 15 inverted when diff < -32768 or diff > 32767

``avg`` is the mean of the two angles on the circle. For field B, ``pos_raw = avg >> PITCH_SHIFT``
(sign-extended), in 1/1024 track pitch, and the radial measurement is valid when at least one reader is
usable. With ``PITCH_SHIFT = 5`` one turn is two track pitches and ``pos_raw`` covers -1024 to 1023.

For the timing burst, ``avg`` is kept as the burst angle ``tz``, valid when at least one reader is usable.

Timing
~~~~~~

The timing result combines the sync mark and the timing burst. The mark gives ``sync_err`` without
ambiguity, and the burst, whose period is ``2^(16 - TIMING_SHIFT)`` in 1/64 sample (8 samples for
``TIMING_SHIFT = 7``), gives the fine value within that period. With ``se = sync_err`` when the wedge's
mark was found and 0 otherwise:

.. code-block:: text

   d          = (tz - (se << TIMING_SHIFT)) mod 2^16
   fine       = (d + 2^(TIMING_SHIFT - 1)) >> TIMING_SHIFT        # d when TIMING_SHIFT is 0
   timing_raw = (se + fine - TIMING_OFFSET) mod 2^16

With ``SYNC_ONLY`` set, ``fine`` is 0 and the timing burst is not needed. Because only the burst's phase
against the mark counts, an error of the mark's interpolation of up to a quarter period does not reach
``timing_raw``. The timing measurement is valid when the mark was found, and, unless ``SYNC_ONLY`` is set,
the burst angle is valid and ``|fine| <= TIMING_TOL``.

Results and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

The unit gives at most one position and one timing result per wedge. Its state is cleared by
``wedge_tick`` and held clear while ``seq_running`` is low, and an input in the cycle of ``wedge_tick``
counts for the new wedge.

.. list-table::
   :header-rows: 1

   * - Output
     - Rises
   * - ``pos_valid``
     - Exactly 11 cycles after the ``done`` of field B, which the hand-off serves first. In the cycle after ``OVERRUN_B`` (``wedge_flags[4]``) is first seen, with the radial
       measurement invalid and ``pos_raw`` zero
   * - ``timing_valid``
     - Two cycles after the first cycle in which the wedge's sync result has arrived and either the burst
       angle is ready, ``OVERRUN_T`` (``wedge_flags[2]``) is set, or ``SYNC_ONLY`` is set. The burst angle
       is ready 11 cycles after the timing burst's reader 0 is served

A missed sync mark leaves the time base running free, so the windows still fall on their bursts and the
radial measurement stays valid, while the timing measurement is invalid. A field that found no free lane
pair gives no result. Field B then ends the wedge's position at once, field A leaves field B without a
partner, and the timing burst leaves the timing axis invalid.

``meas_flags`` is a register that collects the wedge's status. Bits 0 and 1 change with ``pos_valid``
and ``timing_valid``, and the other bits are set by their events.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``RADIAL_VALID``
     - ``pos_raw`` is a valid measurement
   * - 1
     - ``TIMING_VALID``
     - ``timing_raw`` is a valid measurement
   * - 2
     - ``SYNC_MISSED``
     - ``sync_missed`` arrived in this wedge
   * - 3
     - ``TIMING_LOST``
     - the timing burst found no free lane pair (``OVERRUN_T``)
   * - 4
     - ``POSITION_LOST``
     - field A or B found no free lane pair, or field B arrived without a field A for a reader
   * - 5
     - ``WEAK_R0``
     - a field of reader 0 was weak
   * - 6
     - ``WEAK_R1``
     - a field of reader 1 was weak
   * - 7
     - ``TIMING_SPLIT``
     - ``|fine| > TIMING_TOL``, the burst and the mark disagree. It is judged whenever the timing burst was
       demodulated and ``SYNC_ONLY`` is clear, including a missed mark (``se = 0``) and a burst with
       neither reader usable

Configuration rules
~~~~~~~~~~~~~~~~~~~

* Field B must end at least 16 bus words before the end of the wedge, so that ``pos_valid`` falls in its
  own wedge.
* Field A must end at least four bus words before field B, because the product of field B reads the
  stored field A of each reader.
* ``PITCH_SHIFT`` and ``TIMING_SHIFT`` follow from the printed pattern. One turn of the phase of A against
  B spans ``2^(6 - PITCH_SHIFT)`` track pitches, and the timing burst's period is
  ``2^(10 - TIMING_SHIFT)`` samples.

Registers
~~~~~~~~~

Registers are written at the end of the ``reg_wr`` cycle, and ``reg_rdata`` carries the read value in the
cycle after ``reg_rd``. Unused bits and addresses 0x26 and 0x27 read as zero. Change 0x20 to 0x23 between
fields or while ``run`` is 0. A burst field in flight can take the old or the new value of each register
field.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x20
     - ``DEMOD_CTRL``
     - 1:0
     - ``COMBINE``
     - 0
     - Readers used for both axes: 0 or 3 both, 1 reader 0, 2 reader 1
   * -
     -
     - 4
     - ``SYNC_ONLY``
     - 0
     - Timing from the sync mark alone
   * -
     -
     - 10:8
     - ``PITCH_SHIFT``
     - 5
     - Angle units (2^-16 turn) per 1/1024 pitch, as a power of two
   * -
     -
     - 14:12
     - ``TIMING_SHIFT``
     - 7
     - Angle units per 1/64 sample, as a power of two
   * - 0x21
     - ``READER_OFFSET``
     - 15:0
     - ``OFFSET_R0``
     - 0
     - Radial offset of reader 0, subtracted before combination (1/1024 pitch, signed)
   * -
     -
     - 31:16
     - ``OFFSET_R1``
     - 0
     - Same for reader 1
   * - 0x22
     - ``TIMING_OFFSET``
     - 15:0
     - ``OFFSET``
     - 0
     - Subtracted from ``timing_raw`` (1/64 sample, signed)
   * - 0x23
     - ``QUALITY``
     - 4:0
     - ``AMP_MIN``
     - 0
     - A field with ``e <= AMP_MIN`` is weak, so a zero result is always weak
   * -
     -
     - 24:16
     - ``TIMING_TOL``
     - 511
     - Largest ``|fine|`` for a valid timing measurement (1/64 sample)
   * - 0x24
     - ``READER_ANGLES``
     - 15:0, 31:16
     - ``Z0``, ``Z1``
     - 0
     - Read only. Angles of readers 0 and 1 for the last field B, including ``zi`` and including a field B
       that ends after ``run`` falls
   * - 0x25
     - ``DEMOD_STATUS``
     - 7:0
     - ``FLAGS``
     - 0
     - Read only. ``meas_flags`` of the last wedge, taken at ``wedge_tick``
   * -
     -
     - 12:8, 20:16
     - ``EXP_R0``, ``EXP_R1``
     - 0
     - Read only. ``e`` of the last field B result of each reader, including a field B that ends after
       ``run`` falls

To calibrate the readers' offsets, set ``COMBINE`` to one reader at a time and average ``pos_raw``, or
read ``READER_ANGLES`` and divide by ``2^PITCH_SHIFT``.

Resets
~~~~~~

A reset of the sample domain clears every register above, the pending flags and the per-wedge state, so
no result comes from a field whose ``done`` arrived before the reset. The lanes' and the demodulator's
datapath registers are not reset, because every value is written before it is used.

Dihing-HIF specification
========================

Dihing-HIF is the holographic image former of a coherent imaging ladar. It
takes 256x256 detector frames of 14-bit pixels, forms the complex image of the
off-axis sideband of each frame, and adds the intensity of that image into a
32-bit sum over 1 to 256 frames. The summed 128x128 image leaves on a stream.

The design is built in ASAP7 for a core clock of 1.41 GHz. It has one top
level, ``hif_top``, and four instances of one hardened partition,
``hif_partition``. The top holds the transpose memory (TM), the sensor ingest,
the pass sequencer, the image output, the AHB-Lite slave with its register
file, and the MBIST controller. Each partition holds two FFT lanes, the
coefficient table, detection and accumulation into its quarter of the image
sum, and its own MBIST controller. Ports and registers are given in the
Interface chapter.

Processing
----------

A frame is processed in four passes over the TM. All eight lanes (two in each
partition) work on the same pass at the same time, each on its own rows or
columns. Lane ``i`` is lane ``h`` of partition ``p``, with ``i = 2p + h``.

===== ===================== ================================ ============== =====================================
pass  lanes read            transform                        coefficient    result
===== ===================== ================================ ============== =====================================
1     raw rows              forward, 256 points, real input  none           128 bins around ``cx``, to the TM
2     TM columns, 256 rows  forward, 256 points              none           128 bins around ``cy``, to the TM
3     TM columns, 128 rows  inverse, 128 points              ``Cy``         128 rows, to the TM
4     TM rows, 128 columns  inverse, 128 points              ``Cx``         intensity, into the sum banks
===== ===================== ================================ ============== =====================================

Crop and recentering
~~~~~~~~~~~~~~~~~~~~

Pass 1 keeps the 128 bins ``kx = (cx - 64 + t) mod 256`` for ``t = 0..127``
and stores bin ``kx`` at column ``kx' = (kx - cx) mod 128``. The carrier bin is
therefore column 0. Pass 2 does the same along the rows with ``cy``, giving row
``ky'``. Carrier offsets ``cx`` and ``cy`` take any value from 0 to 255. Passes
3 and 4 neither crop nor reorder, so the image pixel ``(y, x)`` is output index
``y`` of pass 3 and output index ``x`` of pass 4.

Lane work assignment
~~~~~~~~~~~~~~~~~~~~

===== ================================================= ===================
pass  transform ``j`` of lane ``i``                      transforms per lane
===== ================================================= ===================
1     row ``8j + i`` (row group ``m = j``)              32
2     column ``kx' = 8j + i`` (column group ``n = j``)  16
3     column ``kx' = 8j + i``                           16
4     row ``y = 32p + 2j + h``                          16
===== ================================================= ===================

Partition ``p`` therefore accumulates image rows ``32p`` to ``32p + 31``.

Lane arithmetic
---------------

The lane arithmetic is exact integer arithmetic and the reference model
reproduces it bit for bit. ``>>>`` is an arithmetic shift right (floor
division by a power of two) and ``rnd(v, s) = (v + 2^(s-1)) >>> s`` for
``s > 0``, ``rnd(v, 0) = v``.

Input sample
  In pass 1 the sample is the pixel's low 14 bits as ``re``, with ``im = 0``.
  In passes 2 to 4 it is a TM sample, 16-bit two's complement ``re`` (bits
  15:0) and ``im`` (bits 31:16).

Coefficient multiply
  In passes 3 and 4 the sample at position ``k`` of its transform (input
  order, ``k = 0..127``) is multiplied by the coefficient ``c = Cy[k]`` (pass 3)
  or ``Cx[k]`` (pass 4). Coefficients are 16-bit two's complement ``re`` and
  ``im`` with 14 fraction bits (16384 is 1.0). The product is
  ``re' = rnd(re*c.re - im*c.im, 14)`` and ``im' = rnd(re*c.im + im*c.re, 14)``.
  In passes 1 and 2 the sample passes unchanged.

Direction
  An inverse transform negates ``im`` after the coefficient multiply and again
  at the transform output. No 1/N scaling is applied.

Transform
  The transform is a decimation-in-frequency radix-2^2 FFT of ``N = 256`` or
  ``N = 128`` points, natural order in, bit-reversed order out. It is defined
  below on a block ``x[0..L-1]``, first with ``L = N``, and it is exact except
  for the rounding of the twiddle products.

  * Radix-2^2 step on a block of length ``L`` (``L`` = 256, 64, 16 or 4). For
    ``n = 0..L/4-1`` take ``a = x[n]``, ``b = x[n + L/4]``, ``c = x[n + L/2]``,
    ``d = x[n + 3L/4]``. The first butterfly gives ``s0 = a + c``,
    ``s1 = b + d``, ``d0 = a - c``, ``d1 = b - d``. The second gives
    ``y[n] = s0 + s1``, ``y[n + L/4] = s0 - s1``,
    ``y[n + L/2] = d0 - j*d1`` and ``y[n + 3L/4] = d0 + j*d1``. The four
    quarter blocks are then multiplied by ``W_L^(n*e)`` with ``e = 0, 2, 1, 3``
    for the quarters at offsets ``0, L/4, L/2, 3L/4``, and each quarter is
    transformed recursively as a block of length ``L/4``. A block of length 4
    has ``n = 0`` only and no twiddle.
  * Radix-2 step, used once at the start of ``N = 128``. For ``n = 0..63``,
    ``y[n] = x[n] + x[n + 64]`` and ``y[n + 64] = (x[n] - x[n + 64]) * W_128^n``.
    Each half is then transformed by radix-2^2 steps as a block of length 64.
  * Output ``t`` of the block, in time order, is bin ``k = bitrev(t)`` over
    ``log2 N`` bits.

  ``W_L^e`` is the twiddle ``exp(-2*pi*j*e/L)`` quantized to 16-bit components
  with 14 fraction bits, ``w.re = floor(16384*cos(2*pi*e/L) + 0.5)`` and
  ``w.im = floor(-16384*sin(2*pi*e/L) + 0.5)``, computed in IEEE double
  precision. The product of a sample ``v`` and a twiddle ``w`` is
  ``rnd(v.re*w.re - v.im*w.im, 14)`` and ``rnd(v.re*w.im + v.im*w.re, 14)``.
  The multiply is made for every sample, so ``W^0`` passes its sample exactly.

Growth
  Lane inputs are at most ``2^17`` per component after the coefficient
  multiply, and the transform adds at most 8 bits and one rounding step.
  Every internal value fits in 28-bit two's complement, and the lane carries
  full growth with no saturation before its output stage.

Output stage
  For each output sample ``v`` (after the inverse's conjugation), the output is
  ``sat16(rnd(v, s))`` for each component, where ``s`` (0 to 31) is the pass's
  output shift and ``sat16`` clips to -32768..32767. A clip of either component
  is one saturation event. The lane's magnitude for the peak is
  ``max(|v.re|, |v.im|)`` of the unshifted value.

Delay memories
  Each lane's two longest delay lines (128 and 64 samples) are 1R1W register
  file macros of 64-bit words, ``re`` in bits 31:0 and ``im`` in bits 63:32,
  each sign-extended from 28 bits. Shorter delays are flip-flops.

Block floating point
--------------------

Block floating point is frame-wide. Each pass ``k`` of a frame has one output
shift ``s_k`` for all lanes. The cumulative exponent of pass ``k`` is
``C_k = s_1 + ... + s_k`` and ``C_0 = 0``. The peak ``P_k`` of pass ``k`` is
the largest lane magnitude (defined above) over every output sample of the
pass in the frame, before the shift.

The first frame of a sum uses the programmed shifts. After each frame that
completes pass 4, the sequencer computes the exponents of the next frame from
the peaks of this frame:

#. ``need_k = bitlen(P_k) - 14``, where ``bitlen(v)`` is the number of bits
   of ``v``. This aims at one bit of headroom below the 16-bit output range,
   and it may be negative.
#. ``E_k = C_(k-1) + need_k`` for a nonzero peak, and ``E_k = C_k`` for a
   zero peak (the exponent is kept).
#. If any pass before ``k`` had a saturation event in this frame, the peak of
   pass ``k`` understates its true input, so ``E_k = E'_(k-1) + G_k`` instead,
   where ``G_k`` is the worst-case growth of the pass (10 bits for passes 1
   and 2, 9 for passes 3 and 4) and ``E'_(k-1)`` is the value that step 4 has
   given the pass before.
#. In order ``k = 1..4``: ``E'_k = max(E_k, E'_(k-1))`` with ``E'_0 = 0``,
   then ``E'_k = min(E'_k, E'_(k-1) + 31)``. This keeps every shift in 0..31.
#. The next frame's shifts are ``s_k = E'_k - E'_(k-1)``.

Raising ``E_k`` to the exponent of the pass before it removes negative shifts
after a pass that clipped. Taking the worst-case growth after a clip keeps the
next frame free of saturation, at the cost of a few bits of resolution in that
one frame. A still scene settles in at most four frames. Once passes 1 to
``k - 1`` have settled, the shift of pass ``k`` is fixed from the next frame,
so frame 5 and later use one set of shifts. A dropped or aborted frame leaves
the exponents unchanged.

Detection
  Pass 4 output samples (after the pass 4 shift) give
  ``v = re^2 + im^2`` (at most 2^31). With the frame's total exponent ``C_4``
  and the programmed output exponent ``E_out``, ``d = 2*(C_4 - E_out)``,
  which the sequencer limits to -32..32 (this changes no result, because
  ``v`` is below 2^32). The
  scaled intensity is ``min(v * 2^d, 2^32 - 1)`` for ``d >= 0`` (a clip is an
  accumulate saturation event) and ``v >>> -d`` for ``d < 0``. Every frame of
  a sum therefore adds in the same unit.

Accumulation
  The first frame of a sum writes the scaled intensity. Later frames add it to
  the stored value and saturate at 2^32 - 1 (a clip is an accumulate
  saturation event). The first frame of a sum does not read the sum banks.

The add with saturation closes in one cycle, from the registered bank read
data to the bank's write port.

The output exponent, the total exponent ``C_4`` and the first-frame flag of a
frame are latched by each partition at the start of that frame's pass 4 and
held until the pass is complete, so a change of settings for the next sum
never reaches rows of the previous one.

Transpose memory
----------------

The TM is sixteen banks of 256 words of 256 bits (``fakeram7_256x256``,
single port). A word holds eight complex samples (sample ``j`` in bits
``32j+31:32j``, ``re`` in the low half) or sixteen raw pixels (pixel ``j`` in
bits ``16j+15:16j``).

========================== ====================================== ===============================
content                    bank                                   address
========================== ====================================== ===============================
raw word ``w`` of row      ``w`` (pixels ``16w..16w+15``)         ``32*(r mod 8) + floor(r/8)``
``r``
pass 1 result, rows        ``floor(kx'/8)``                       ``32*(kx' mod 8) + m``
``8m..8m+7`` of column
``kx'``
pass 2 result, row         ``n`` (columns ``8n..8n+7``)           ``ky'``
``ky'``
pass 3 result, row ``y``   ``n`` (columns ``8n..8n+7``)           ``y``
========================== ====================================== ===============================

A raw word of row group ``m`` and the pass 1 result of row group ``m`` use the
same 128 slots, so a result overwrites raw words of its own group, which have
all been read by then.

Read path
~~~~~~~~~

A read reaches a partition's input register within 5 cycles of its bank
address register: the address register, the bank, the read register of the
bank's column pair (four banks whose pins face one channel), the central read
register, the spine read register beside the partition's pins and the
partition input register. It arrives at the fifth edge, so the limit is met
exactly and no further stage can be added to this path.

Read schedule
~~~~~~~~~~~~~

The sequencer reads the TM as follows. Position counts cycles from the first
read of the transform group; the lane that receives a word is tagged on the
read port.

===== ======================================================== ====================================
pass  read at position                                         word
===== ======================================================== ====================================
1     ``2*(8w + i)``, ``w = 0..15``, ``i = 0..7``              raw word ``w`` of row ``8m + i``, to
                                                               lane ``i``
2     ``8q + i``, ``q = 0..31``                                bank ``n``, address ``32i + q``, to
                                                               lane ``i`` (rows ``8q..8q+7``)
3     ``ky'``, ``ky' = 0..127``                                bank ``n``, address ``ky'``, to all
                                                               lanes; lane ``i`` takes sample ``i``
4     ``8q + i``, ``q = 0..15``                                bank ``q``, address ``y`` of lane
                                                               ``i``, to lane ``i``
===== ======================================================== ====================================

Each lane therefore receives exactly one sample a cycle while its pass runs.
Round-robin reads skew lane ``i`` by ``2i`` cycles in pass 1 and by ``i``
cycles in passes 2 and 4. In pass 3 all lanes run in step. Groups follow one
another without a gap, except that pass 1 group ``m + 1`` starts only once all
its raw words are in the TM.

Write assembly
~~~~~~~~~~~~~~

Partitions return every real lane output with its bin index. The top delays
lane ``i`` by the largest skew less its own (``14 - 2i`` cycles in pass 1,
``7 - i`` in pass 2, none in pass 3), so that all eight samples of a write word
carry one bin. An assertion checks this. Pass 1 and 2 words are written only
for bins inside the crop window. In pass 1 a word is written once its bank is
free of a raw read in that cycle, through a write queue. In passes 2 and 3 the
write goes to the bank of the previous or an earlier group, never to the bank
being read.

Bank arbitration
~~~~~~~~~~~~~~~~

During pass 1 a bank can be asked for a raw read (every second cycle), a pass 1
write (at most one every second cycle on average) and an ingest write (one
every second cycle at the sensor's full rate). Raw reads have priority, then
queued pass 1 writes, then the ingest. The ingest is the only unit that waits,
and it waits in its FIFO with ``sensor_ready`` low. No bank is ever asked for
two accesses in one cycle, and an assertion checks it.

The arbitration is decided in the central band, and its result is registered
at each bank (address, direction and source) on the next edge, when the word
to be written is also copied into a register at the bank's column pair. The
bank is accessed at the edge after that. The queue head and the ingest's word
are copied every cycle that they hold a word, so the copy always holds the
word granted in the cycle before.

Raw words of the next frame are written only after the last pass 4 read of the
current frame has been issued. The ingest may run ahead of the lanes by any
number of row groups within a frame.

Schedule
--------

Each pass ends with a flush. The partitions feed their lanes flush samples (in
the pass's transform size) until every real output has left the lanes, then
report the pass done. The next pass starts once all partitions report done
and the last write has reached the TM.

A lane releases its last real output 30 samples after the last input of a
256-point transform's second half, so a flush takes N + 30 samples, and the
gaps below follow from it with the deskew and the TM write pipeline. The
frame total was measured on the RTL from one accepted ``sensor_sof`` beat to
the next, with frames sent back to back. It depends on the carrier offset
``cx``. The gaps are derived, not measured one by one.

===== ===================== ============================================= ============
pass  input cycles          gap before the next pass                      source
===== ===================== ============================================= ============
1     8192                  flush of 286, deskew 14, write queue, ~310    derived
2     4096                  flush of 286, deskew 7, ~300                  derived
3     2048                  flush of 158, ~165                            derived
4     2048                  overlaps the next frame's first row group     derived
total                       17,506 to 17,811 cycles a frame, by ``cx``    measured
===== ===================== ============================================= ============

Most values of ``cx`` give 17,506 to 17,518 cycles. Bands near ``cx`` 1 to 15,
68 and 69, 121 to 143, 177 to 215 and 249 to 255 give about 17,570 to 17,750,
and the longest frames, 17,805 to 17,811 cycles, come at ``cx`` 211 and 212.
The limit is 18,000 cycles, so at least 189 cycles (1.05%) remain. The
sustained workload's carrier (``cx`` 40) gives 17,512.

Control
-------

Software loads the coefficient table, the carrier offsets, the frame count of
a sum (1 to 256), the programmed shifts and the output exponent, then sets the
run bit. The engine then waits for a frame. The settings are sampled when the
port takes the sum's first ``sensor_sof`` beat, so a write while a sum runs
takes effect at the next sum. The run bit is read, and the frame starts, when
that beat leaves the ingest FIFO. The FIFO holds five beats (four entries and
its head register), and it can hold them for thousands of cycles while the TM
holds the previous frame. A setting written while the beat waits there is
used from the sum after it, and a run bit cleared in that time drops the
waiting frame.

After a sum's last frame has finished pass 4, its image is drained while the
next frame runs passes 1 to 3, and the sum ends when its drain ends. If
``image_ready`` holds the drain back, the sequencer waits before pass 4 of the
next frame. ``sensor_ready`` falls when the TM holds a frame and the ingest
FIFO is full.

Clearing the run bit stops the engine at the end of the current sum, after its
drain. Setting the abort bit drops any frame still in the ingest, stops issuing
reads, flushes the lanes, discards the partial sum without a drain, clears the
run bit and counts the abort. The drain of a sum whose last frame has finished
pass 4 runs to its end. The engine is stopped once the lanes are empty and no
drain is running.

A ``sensor_sof`` in the middle of a frame drops that frame, discards any of its
results still in the lanes, and starts a new frame with that beat. A dropped
frame is no part of its sum, so when a sum's first frame is dropped, the new
frame samples the settings again. Beats before the first ``sensor_sof`` and
beats after a completed frame that do not carry ``sensor_sof`` are dropped.
Both events are counted. In a beat taken into a frame, a pixel whose bits
15:14 are not zero is used as its low 14 bits, and the beat is counted as a
format error.

The coefficient table can be written only while ``STATUS`` shows none of
``BUSY``, ``STOPPING``, ``ABORTING`` and ``MBIST_BUSY``, which includes the
wait for a sum's first frame with the run bit set. A table write at another
time gets an ERROR response.

Clocks, resets and modes
------------------------

================= ============ =========================================================
clock             period       use
================= ============ =========================================================
``clk_core``      0.709 ns     the engine, the register file, both levels
``hclk``          2.5 ns       AHB-Lite slave, asynchronous to ``clk_core``
================= ============ =========================================================

The design has two modes. In the functional mode (``func``) both clocks run
at their periods. In scan shift (``shift``) ``test_mode`` is 1, a clock mux
selects ``clk_core`` as the ``hclk`` domain's clock, and the one test clock
runs at 10 ns. MBIST runs in the functional mode.

``rst_core_n`` resets the ``clk_core`` domain and ``hresetn`` the ``hclk``
domain, both active low. Each is asserted asynchronously and released through
a two-flop synchronizer in its own domain. Every other flop has a synchronous
reset or none, so all of them can be scan flops. The synchronized core reset
reaches the partitions through a register in the top and is registered again
inside each partition (about 8 ``clk_core`` cycles from the pin to the gated
flops).

Every clock gate is enabled while the registered reset of its domain is
asserted, so that the synchronous resets behind it take effect, and every
enable register comes out of reset open. Two groups are exempt, because they
must hold their value through a reset of their own domain: the core's AHB
response register (read data and error bit, whose gate opens only to answer an
access) and the held address, write data and direction of an access (they load
only at the start of an access).

A reset must be held for at least 20.6 ns, which is 8 ``hclk`` cycles and 29
``clk_core`` cycles. That covers both synchronizers, the reset pipeline into
the partitions, and the other domain's view of it. ``sensor_ready`` and
``image_valid`` are low from the first ``clk_core`` edge after ``rst_core_n``
falls until the core logic has left reset.

A reset of one domain alone has these effects.

* ``rst_core_n`` alone: the engine stops, the frame in progress and the sum are
  lost, the settings and counters return to their reset values, and the
  coefficient table keeps its contents (SRAM contents are never cleared). The
  AHB side answers every access that reaches the core during the reset with
  ERROR, except one whose acknowledge it has already seen.
* ``hresetn`` alone: the AHB slave returns to idle. A write whose request the
  core sampled before the reset reached the request is done, and otherwise it
  is not. The engine keeps running.

Power and clock gating
----------------------

Each partition's clock enters through a root clock gate. Its enable is true
while the partition's registered reset is asserted, or the top's
``part_enable`` is high, or the partition has a pass, a drain, an MBIST run or
a table write in progress. The enable is launched from a flop clocked at the
root and placed beside the gate. Lanes and register groups have their own
gates below it. In idle (configured, clock running, no frames) the partitions'
root gates and the top's TM path gates are off, and only the top's control,
the AHB domain and the ungated trunk toggle.

No SRAM is enabled in a cycle without an access. A read is issued only when
its data will be used.

Size
----

``LANES_PER_PARTITION`` is 2, the planned value. The first synthesis of the
complete RTL gave the counts below (slow corner, before placement).

=================================== ========= =========
unit                                cells     area um2
=================================== ========= =========
partition, lane (each of two)       29,678    4,347
partition, detection and sum banks  12,038    1,598
partition, TM port and table        2,733     451
partition, other                    1,012     159
partition total                     75,139    10,903
top, transpose memory               29,396    4,698
top, sequencer                      3,376     513
top, image output                   3,121     695
top, ingest                         1,613     301
top, register file                  1,454     228
top, AHB slave and MBIST            578       98
top, other                          2,621     262
top total (own logic)               42,159    6,796
=================================== ========= =========

The partition is within 2% of its estimate of 74,000 cells, so two lanes are
kept and the one-lane word map is not designed. The top's own logic is 50%
over its estimate of 28,000 cells, mostly the 4,096 column read registers and
the lane deskew of the transpose memory, and its planned size is taken as
42,000 cells. Both stay within the specification's ceilings (148,000 and
56,000 cells).

The RTL at freeze (below) synthesizes to 79,236 cells for the partition and
41,998 for the top's own logic.

RTL freeze
----------

The RTL was frozen at commit ``ce46e16``, after the timing closure of the
top at the slow corner (runs top-8 to top-10) and the gate-level runs from
random starts. The last changes were the write word copies at each column
pair, the central read register (the read path now uses all five cycles
that it is allowed), the registered selects and enables along the spine,
the port registers that take ``sensor_valid`` and ``image_ready`` at their
data inputs, and the assertion guards of the partition. From here on the RTL
changes only as an ECO patch applied to a copy, with a sign-off configuration
of its own.

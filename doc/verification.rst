Verification plan
=================

The top-level testbench checks ``hif_top`` against the reference model in
``model/``. The model is written from the Specification chapter alone and computes
the exact image, exponents, peaks and saturation counts of every frame that
the bench sends. The bench compares what leaves the ports and what the
registers report, and asserts the SRAM and TM rules inside the design's
boundary through its ports alone.

Test frames
-----------

Frames are generated, not stored. The bench and the model use the same
integer generator, so a frame is named by a scene record of eleven integers:

``dc a1 fx1 fy1 ph1 a2 fx2 fy2 ph2 mask seed``

Pixel ``(r, c)`` of a frame, for rows and columns 0 to 255, is

``clamp(dc + ((a1 * cos256[(fx1*c + fy1*r + ph1) mod 256]) >>> 15)
+ ((a2 * cos256[(fx2*c + fy2*r + ph2) mod 256]) >>> 15) + (noise & mask), 0, 16383)``

where ``cos256[k] = floor(32767*cos(2*pi*k/256) + 0.5)`` and ``noise`` is a
32-bit xorshift state. The state starts at ``seed`` (nonzero) and is advanced
once before each pixel, in raster order (row 0 first, column 0 first), by
``x ^= x << 13; x ^= x >> 17; x ^= x << 5``, all modulo 2^32. A scene whose
``fx1`` and ``fy1`` equal the carrier puts the fringe energy at the carrier.

Files in ``tests/cases``
------------------------

================================ ====================================================================
file                             content
================================ ====================================================================
``cos256.hex``                   the 256 values of ``cos256``, four hex digits each (generated)
``scenes.txt``                   one scene a line: an identifier, then the eleven integers, decimal
``coef_N.hex``                   coefficient table ``N``: 128 lines of 16 hex digits, table word
                                 ``{Cy.im, Cy.re, Cx.im, Cx.re}`` (generated)
``CASE.txt``                     a case: lines ``set cx cy frames s1 s2 s3 s4 e_out coef`` (the
                                 settings written, used from the next sum's first frame) and
                                 ``frame SCENE`` (one frame sent), in order. Lines starting with
                                 ``#`` are comments
``CASE.expect``                  the model's results for the case (generated): a line
                                 ``F index C1 C2 C3 C4 P1 P2 P3 P4 sat acc_sat`` for each frame, and
                                 for each sum a line ``S index`` and 128 lines ``R row hash``
``CASE.image``                   for the basic case only, the first sum's 16384 pixels in raster
                                 order, eight hex digits each (generated)
================================ ====================================================================

Generated files start with a comment line (``#`` in text files, ``//`` in
hex files). Frame and sum indices count from 0 over the whole case. The row
hash is ``h = (31*h + pixel) mod 2^32`` over pixels 0 to 127 of the
row, from ``h = 0``, printed as eight hex digits. All decimal values in
``.expect`` are unsigned. ``make cases`` regenerates every generated file, and
the generator's header line says so.

Required runs
-------------

The bench has at most twelve runs, each under about three seconds, with a
watchdog. Together they cover:

* a sustained workload of back-to-back frames that prints
  ``FIGURE frame_cycles N`` (steady-state cycles between frame starts) and
  gives the activity for power, plus half-rate (one frame every 36,000
  cycles) and idle (configured, running, no frames) workloads;
* each reset alone in mid-traffic, both together, at the minimum length of
  8 ``hclk`` cycles, from a random start state, in each cycle of an AHB
  transfer, and an access in the first cycle after each reset ends;
* image back-pressure and sensor stalls, ``sensor_sof`` errors, abort of a
  partial sum followed by a table load and a new sum, frame counts 1 and 256
  (256 as a model check with shortened timing where the bench cannot fit it),
  carrier offsets at the window edges (``cx`` and ``cy`` of 0, 63, 64, 191,
  192 and 255);
* block floating point: a still scene over several frames with badly
  programmed shifts (no saturation after frame 1), an all-zero frame followed
  by a full-scale one, a large jump in level within one sum, and the
  single-bright-row case of a clipped pass 1;
* a change of ``OUT_EXP`` during sum A with sums A and B back to back;
* a coefficient table whose entries all differ;
* MBIST passing, and catching a fault injected through the macro models'
  fault package;
* AHB size, alignment, unmapped address, busy-table and busy-MBIST errors.

Assertions in the bench and in the RTL: no SRAM is enabled in a cycle
without an access, no TM bank is asked for two accesses in one cycle, and
every TM write word holds one bin.

Partition bench
---------------

``tb/hif_partition_tb.sv`` drives one partition (``partition_id`` 1) through
its own ports, as the Rules of the partition port allow. It reaches a rule
that the top-level bench cannot, because the top holds the pass settings
steady for the whole pass: the partition takes ``pass_num``, ``pass_shift``,
``pass_det_shift`` and ``pass_first`` in the ``pass_start`` cycle alone.
Pass 2, and pass 4 with its drain, each run twice with the same data and the
same settings in the ``pass_start`` cycle. In the second run the four
settings take random values in every other cycle, most detection shifts
large enough to clip every pixel, and both runs must give the same TM writes
with their cycle offsets, saturation events, peak and drained image.

The bench also checks results that follow from the Lane arithmetic section
alone.

================================================ ===========================================================
case                                             expected
================================================ ===========================================================
impulse ``x`` at index 0 of pass 2, shift 3      ``sat16(rnd(x, 3))`` in every bin
constant ``x`` over a pass 2 transform, shift 3  ``sat16(rnd(256x, 3))`` in bin 0 and 0 elsewhere, one
                                                 ``sat_event`` a lane with the clipped sample
pass 2 order                                     256 samples a transform in bit-reversed bins, lane 1 one
                                                 cycle after lane 0, ``pass_peak`` the largest unshifted
                                                 component
impulse rows of pass 4, ``d = 0``                every pixel ``sat16(rnd(p.re, 3))^2 + sat16(rnd(p.im, 3))^2``
                                                 with ``p = rnd(x * Cx[0], 14)``
sum of two frames, ``d = -2`` then ``d = 4``     every pixel ``min((v >>> 2) + min(16v, 2^32 - 1), 2^32 - 1)``
                                                 for the ``d = 0`` intensity ``v``, one ``acc_sat_event``
                                                 a clipped pixel, none in the first frame
drain                                            1024 beats, ``image_sof`` on the first, ``image_eof`` on the
                                                 last, at most 4 beats after ``image_ready`` falls
outside any operation                            ``mbist_done`` and ``mbist_fail`` low with no MBIST start, no
                                                 ``tm_wr_valid``, ``sat_event`` or ``acc_sat_event`` outside a
                                                 pass, one ``pass_done`` a pass
================================================ ===========================================================

It runs with seeds 1 and 2, about 17,000 cycles each. The sign-off
configuration of the partition lists it as an extra bench, which the
sign-off command counts for coverage and mutants but not at a release. At a
release the partition's control mutants are those of the top-level bench
alone, 13 of 20 against the bar of 14, so a release run of the partition
fails that check.

Completeness
------------

The sign-off command measures how much of the RTL the benches reach and how
many drawn mutants they catch, at each level. The partition's figures count
both benches (runs part-11 and top-11).

=================================== ================ ================ =========================
measure                             partition        top              bar
=================================== ================ ================ =========================
lines reached                       99.8%            99.4%            90%
branches reached                    99.5%            98.7%            90%
mutants caught, over all modules    28 of 30         27 of 30         26 of 30
mutants caught, control logic       15 of 20         16 of 20         14 of 20
=================================== ================ ================ =========================

Coverage runs in CI at both levels. The bench also runs on the synthesized
and final netlists of both levels from three random start states and from all
ones.

Five control mutants survive both benches in the partition. Each was traced
one by one. Each changes a register that is loaded again before it is used,
or only keeps a clock running, and none changes what the ports or registers
show under the stimulus that the specification allows. They are within the
bar. A core reset reaches the partition a few cycles after the top's and
restarts every lane with a first sample, which the reasons below rely on.

=============================================== ===============================================================
mutant                                          why no port shows it
=============================================== ===============================================================
``hif_tm_port`` ``pass4_start`` in every pass   Detection loads its settings at every pass start, and pass 4
                                                loads them again before its first sample. Detection input is
                                                still gated by ``pass4_active``.
``hif_lane_bf_ram`` ``u_a1.index`` not reset    Every transform starts with a first sample, which clears the
                                                index. Until then the stage carries only the reset's non-real
                                                tags, which bypass the memory.
``hif_lane_bf_flop`` ``u_d2.block_start``       The one-sample stage takes each sample's tag in place of the
inverted                                        tag at its block start. Its input tag changes only at block
                                                starts and its blocks are never shorter than two samples, so
                                                the output tag is the same.
``hif_part_mbist`` clock gate always enabled    Every register behind the gate holds its value while
                                                ``start`` and ``busy`` are low.
``hif_part_mbist`` ``busy`` set whenever the    ``busy`` stays high after the first run, so the MBIST and
gate is clocked                                 root clocks keep running. The sequence holds with
                                                ``running`` clear, and the compare outputs stay low without
                                                ``bist_active``, so ``done`` and ``fail`` keep their values.
=============================================== ===============================================================

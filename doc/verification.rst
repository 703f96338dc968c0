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

Completeness
------------

The sign-off command measures how much of the RTL the twelve runs reach and
how many drawn mutants they catch, at each level.

=================================== ================ ================ =========================
measure                             partition        top              bar
=================================== ================ ================ =========================
lines reached                       99.8%            99.4%            90%
branches reached                    99.5%            98.7%            90%
mutants caught, over all modules    27 of 30         27 of 30         26 of 30
mutants caught, control logic       13 of 20         16 of 20         14 of 20
=================================== ================ ================ =========================

Coverage runs in CI at both levels. The bench also runs on the synthesized
and final netlists of both levels from three random start states and from all
ones.

The seven control mutants that survive in the partition were traced one by
one. Each changes a register that is loaded again before it is used, or only
keeps a clock running, and none changes what the ports or registers show
under the stimulus that the specification allows. They stay listed as open.
The partition's settings (``pass_num``, ``pass_shift``, ``pass_det_shift``
and ``pass_first``) change only with a pass start or a core reset, and a core
reset reaches the partition a few cycles later and restarts every lane with a
first sample, which the reasons below rely on.

=============================================== ===============================================================
mutant                                          why no port shows it
=============================================== ===============================================================
``hif_tm_port`` lane settings load on every     The lane settings take the pass's values one cycle later.
cycle but ``pass_start``                        The first sample of a pass reaches the lanes at least five
                                                cycles after the start.
``hif_tm_port`` ``pass4_start`` in every pass   Detection loads its settings at every pass start, and pass 4
                                                loads them again before its first sample. Detection input is
                                                still gated by ``pass4_active``.
``hif_detect_lane`` lane 1 ``over_mask`` loads  The mask follows ``det_shift``, which holds from the pass
on every cycle but the pass 4 start             start on, so it is right from the next cycle, long before
                                                the first detection sample.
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

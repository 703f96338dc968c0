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
``partition_TEST.trace``         the ports of partition 0 in the main bench's run ``+test=TEST``,
                                 for the partition bench (generated)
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
  gives the activity for power, plus half-rate (the same frames, one every
  36,000 cycles) and idle (configured, running, no frames) workloads, all
  three on case ``count1`` and its settings. The sustained workload also
  prints ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, the times at
  which the second and the last frame start are accepted. These bound the
  power window, which then holds frames 2 and 3 of the default four and
  leaves out the configuration and the pipeline fill;
* each reset alone in mid-traffic, both together, at the minimum length of
  8 ``hclk`` cycles, from a random start state, in each cycle of an AHB
  transfer, and an access in the first cycle after each reset ends;
* image back-pressure and sensor stalls, ``sensor_sof`` errors, format
  errors enough to carry ``FORMAT_COUNT`` into its second byte, abort of a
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

While ``test_mode`` and ``scan_en`` are 0, every run drives ``scan_in`` with
a random value in each ``clk_core`` cycle, from ``$urandom`` seeded with
``+seed``. Assertion ``partition_scan_out_held`` checks that
``scan_out[71:8]``, the partitions' chain heads, never changes after the
power-on reset. ``scan_out[7:0]`` are not checked, because in the final
netlist they are the top's own chain tails and follow functional flops.
Both facts back the multicycle paths of the functional mode (see the
Exceptions section of the Constraints chapter).

Partition bench
---------------

``tb/hif_partition_tb.sv`` is the partition's own bench. It drives one
partition through its ports alone, in five runs. Three runs replay the
traffic that the main bench gives partition 0, and two (seeds 1 and 2) are
directed runs.

A replay drives the recorded inputs in every cycle and compares each output
in the cycles where the Interface chapter defines it: ``tm_wr_bin`` and
``tm_wr_data`` of a lane with its ``tm_wr_valid``, ``pass_peak`` with
``pass_done``, ``image_sof``, ``image_eof`` and ``image_data`` with
``image_valid``, ``mbist_fail`` with ``mbist_done``, and the valid, done and
event outputs in every cycle. The bench holds ``rst_n`` low for 8 cycles
before the trace starts, and comparison begins after the trace's own reset
has held for 4 cycles, so no output is judged before the reset has acted.
Any difference fails the run.

While ``test_mode`` is 0 a replay drives ``scan_in`` with a random value in
every cycle in place of the recorded one, from ``$urandom`` seeded with
``+seed``, as the directed runs do. The output comparison therefore also
shows that ``scan_in`` reaches no result. Once ``rst_n`` has been low for
4 cycles, assertion ``scan_out_held`` checks in every run that ``scan_out``
never changes while ``test_mode`` and ``scan_en`` are 0.

============ ==================================== ======= ======= ==============================================
run          traffic                              cycles  trace   covers
============ ==================================== ======= ======= ==============================================
``workload`` main bench ``workload`` (``count1``, 84,009  3.0 MB  sustained workload and the activity for
             four frames)                                         power, ``FIGURE frame_cycles`` (17,512 at
                                                                  the case's carrier, ``cx`` 40)
``mbist``    main bench ``mbist``, up to the      61,425  7 KB    MBIST clean and with each stuck bit of the
             first pass                                           main bench's run, the table load after it
``bfp``      main bench ``bfp``, first frame      26,303  0.7 MB  shifts of 0 over a still scene, saturation in
                                                                  every pass
seed 1, 2    directed                             17,000          pass settings taken with ``pass_start``
                                                                  alone, lane arithmetic
============ ==================================== ======= ======= ==============================================

``make cases`` records the traces. ``tests/gen/partition_trace.sv``
instantiates ``hif_tb`` in the four-state simulator and samples the ports of
``hif_tb.dut.u_partition_0``, and the fault settings of the macro models, at
each falling edge of ``clk_core``. A trace is hex text with one line for each
cycle in which something changed: the cycles since the previous line, a mask
of the groups that changed and their new values. ``+passes=N`` ends a trace
before the next pass starts. A trace is kept only when the main bench's test
passes and no defined output is unknown. The expected outputs come from the
RTL in a run whose image the main bench checks against the reference model,
so the replays check that the partition still matches that run, not its
results on their own. ``make cases`` must be run again after any change to
the partition, to the top's partition ports or to these three main bench
tests. The recorder keeps ``scan_in`` only while ``test_mode`` is 1, so the
random values of the main bench do not enter the traces. The partition's
power is taken from the ``workload`` replay,
between its second and its last pass 1 start. The replay prints the first
as ``FIGURE steady_from_ns`` when it is driven, and the second as
``FIGURE steady_to_ns`` at the end of the trace, with the time at which it
was driven.

The replays leave out a reset in mid-traffic, sums of more than two frames,
detection shifts of 32 or more at a pass start, and the flow, half-rate and
abort traffic. The main bench covers these at the top, where the partition
runs as RTL.

The directed runs reach a rule that the main bench cannot, because the top
holds the pass settings steady for the whole pass: the partition takes
``pass_num``, ``pass_shift``, ``pass_det_shift`` and ``pass_first`` in the
``pass_start`` cycle alone. Pass 2, and pass 4 with its drain, each run twice
with the same data and the same settings in the ``pass_start`` cycle. In the
second run the four settings take random values in every other cycle, most
detection shifts large enough to clip every pixel, and both runs must give
the same TM writes with their cycle offsets, saturation events, peak and
drained image.

The directed runs also check results that follow from the Lane arithmetic
section alone.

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

The directed runs take about 17,000 cycles each.

Completeness
------------

The sign-off command measures how much of the RTL each level's own bench
reaches and how many drawn mutants it catches, which is what counts at a
release (runs part-12 and top-13, both release runs).

=================================== ================ ================ =========================
measure                             partition        top              bar
=================================== ================ ================ =========================
own bench                           partition bench  main bench
lines reached                       99.6%            99.4%            90%
branches reached                    99.4%            98.7%            90%
mutants caught, over all modules    28 of 30         27 of 30         26 of 30
mutants caught, control logic       15 of 20         16 of 20         14 of 20
=================================== ================ ================ =========================

Coverage runs in CI at both levels. The bench also runs on the synthesized
and final netlists of both levels from three random start states and from all
ones.

Seven mutants survive the partition's own bench, two of the draw over all
modules and five of the control draw. Each was traced one by one. Each
changes a register that is loaded again before it is used, or only keeps a
clock running, and none changes what the ports or registers show under the
stimulus that the specification allows. They are within the bars. A core
reset reaches the partition a few cycles after the top's and restarts every
lane with a first sample, which the reasons below rely on.

=============================================== ===============================================================
mutant                                          why no port shows it
=============================================== ===============================================================
``hif_lane_input`` reset value of ``count``     Every sample after a reset carries a first flag, which sets
(bit 1 inverted)                                the index to 0, so the count's reset value is never used.
``hif_lane_bf_flop`` ``u_c1.cur_tag[5]``        The tag flips in every cycle, but the next stage reads it only
inverted                                        at even positions, where it is right.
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

Seven mutants survive the main bench at the top, three of the draw over all
modules and four of the control draw. Each was traced one by one, and none
changes what the ports or registers show under the stimulus that the
specification allows within the bench's time.

=============================================== ===============================================================
mutant                                          why no port shows it
=============================================== ===============================================================
``hif_image_out`` ``pushing`` stuck at 1        Partition 0 sees ``image_ready`` high outside a drain, where its
                                                drain does not read it.
``hif_ahb_slave`` ``taken`` inverted            ``taken`` toggles in every ``clk_core`` cycle, which only adds
                                                wait states (transfers of 7 to 12 ``hclk`` cycles against 7 or
                                                9). The flag matters only when an AHB reset ends before the core
                                                answers, and the shortest reset outlasts every answer.
``hif_lane_bf_ram`` ``stage_pending`` reset     One write after a reset, to address 0 of the 128-sample line,
to 1 (partition 3, lane 0)                      which the first sample of a transform writes again before any
                                                read.
``hif_lane_bf_ram`` ``stage_pending`` set for   The 64-sample line is also written in blocks that carry no real
every sample (partition 1, lane 1)              data, each write after the last read of its address. Reads
                                                follow the tag of the block that wrote the address, so none
                                                takes these words.
``hif_top_counter`` bit 1 of the increment of   The top byte of ``FORMAT_COUNT`` changes only after 2^24 format
``FORMAT_COUNT[31:24]`` stuck at 1              errors, 2,048 frames with every beat flagged, about half an hour
                                                of simulation. The flow run's 1,890 format errors reach the
                                                second byte only.
``hif_mbist`` ``running`` ignored at a start    The register file answers MBIST_START with ERROR from the
                                                request to the end of the run, so no start reaches a running
                                                MBIST.
``hif_mbist`` ``part_mbist_start`` also in the  The partitions take an extra start eight cycles early and
first cycle of a run                            restart at the usual one, so their results and timing do not
                                                change.
=============================================== ===============================================================

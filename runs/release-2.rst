Release 1.1, run release-2
==========================

Release 1.1 was built from a clean clone of commit ``6a1b0e8`` with an empty
``build/`` (a new folder outside the checkout) and the locked limits beside
the clone, by ``make -k -j2 signoff`` at the default thread counts (4 for
placement and sign-off, 8 for detailed routing). It ran from 05:33:52 to
09:01:49 (208 minutes, exit 0). ``make handoff HANDOFF_RUN=release-2`` ran
beside it once both layouts stood (13 minutes, from 06:21). ``make
handoff-check`` started after the whole run and had not ended when this
record was written.

Both final DEFs and netlists, and the partition's GDS, are byte for byte
those of the working checkout's runs part-13 and top-14, and so is every
hand-off file (below). Both layouts took 12 minutes, synthesis included.

========================================= ============== ==============================
step                                      ended          time
========================================= ============== ==============================
both levels, synthesis to GDS and views   05:46          12 minutes
own checks except ``check-power``         06:05          about 19 minutes after the layouts
partition, whole sign-off, ``--release``  06:29          51 minutes after its layout
``check-power``                           07:04          78 minutes (netlist simulation build
                                                         about 40)
top, whole sign-off, ``--release``        09:01          117 minutes, most of it mutants and DRC
``make handoff``                          06:34          13 minutes, beside the sign-off
``make handoff-check``                    not ended      started at 09:02
========================================= ============== ==============================

Verdicts::

  SIGNOFF PASS hif_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hif_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check-fourstate: rtl passed
  check-fourstate: synth.v passed
  check-sram-enables: passed
  check-vt: passed
  check-scan: 16 chains shift / 72 chains shift
  check-flat: pass
  check-power: passed
  check_floorplan hif_partition: all passed
  check_floorplan hif_top: all passed (working checkout, same layout)

The release bars compared every figure with ``runs/signoff.csv`` and
passed at both levels (``record 17 of 17`` and ``19 of 19``). The top's
lines and branches reached 99.4% and 98.7%, its mutants 27 of 30 and 16 of
20, and gatesim 24 of 24 runs.

Hand-off comparison
-------------------

``make handoff-compare`` held the release's manifest to the one that
``make handoff`` wrote in the working checkout from the layouts of runs
part-13 and top-14 (its label names commit ``8e6d01b``, the state of the
checkout when the manifest was written; every view came from the same
layouts)::

  this run:  build/handoff/manifest.tsv (run release-2, commit 6a1b0e874699)
  reference: manifest-part13-top14.tsv (run part-13+top-14, commit 8e6d01bfb5b9)
  equal    hif_partition/hif_partition.gds    2f325915446fd55a241c073084570b609f335d163453b4712f338e5516fd2bd5
  equal    hif_top/hif_top.gds                fc6b18400343d961b520484b0ebde9921796dbcbe1e3957291f61c3138e73450
  equal    hif_top/hif_top.spef               04f49c71151e84c22defc796c2de22f7141bd4fbc7c21b626b67f9520c7e16f2
  handoff-compare: passed (23 equal, 0 differ, 0 in this run only, 0 in the reference only)

Every file of the hand-off, GDS, SPEF and SDC included, repeated byte for
byte from a second build. A first call of the comparison raced the
hand-off's own manifest step and rewrote the manifest with the default run
name; the manifest was written again with ``HANDOFF_RUN=release-2`` and
compared again, with the result above.

Figures
-------

================================= ================== ==================
figure                            release-1          release-2
================================= ================== ==================
partition setup / hold (ps)       +12.7 / +5.7       +6.1 / +6.9
top setup / hold (ps)             +19.1 / +4.7       +8.5 / +9.0 (run top-14)
partition power, sign-off (mW)    123.37, whole run  138.39, steady frames
top power, sign-off (mW)          724.77, whole run  793.3, steady frames
static drop, partition (sign-off) 0.375% / 0.34%     0.34% / 0.33%
static drop, top (sign-off)       1.61% / 1.75%      1.80% / 1.96%
own drops at the steady power     0.459% / 0.416%,   0.277% / 0.278%,
(partition, top)                  0.991% / 1.076%    1.188% / 1.087%
partition lines / branches        99.6% / 99.4%      99.6% / 99.4%
partition mutants, all / control  28 / 15            28 / 15
standard cells, sustained (mW)    339.3              340.7
idle, half rate                   1.6%, 50.3%        2.0%, 50.6%
SLVT share, gated flops           10.46%, 99.56%     7.79%, 99.55%
================================= ================== ==================

The top's timing, power and drop figures equal those of run top-14, whose
layout this run rebuilt byte for byte.
``make power-report`` ran on this run's layouts and ``check-power`` reports
(25 minutes, beside the top's sign-off) and gave the tables of the Checks
chapter.

What failed or went unchecked
-----------------------------

``make handoff-check`` had not ended when this record was written, so the
hand-off views of release 1.1 are compared with the working checkout's
(all equal) but not yet read into fresh timing sessions. DRC is judged on
sampled windows (470 at the top). A
first hand-off comparison raced the manifest step (see above). CI was not
run again on a fresh clone. The layout steps took 12 minutes here, against
the hours that the rest takes, so a release's time is set by the
sign-off and ``check-power``.

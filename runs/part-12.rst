Partition release sign-off, run part-12
=======================================

Run part-12 is the partition's first release run. At a release the sign-off
command counts only the design's own bench for coverage and mutants. Until
this run that bench was the top-level bench through ``u_partition_0``, which
catches 13 of 20 control mutants against the bar of 14, and the partition
bench was an extra bench, which a release leaves out. So a release of the
layout of run part-11 would have failed ``mutants``.

The partition bench (``tb/hif_partition_tb.sv``) is now the partition's own
bench. Beside its two directed seed runs it replays three traces of
partition 0's ports that ``make cases`` records from the main bench's
``workload``, ``mbist`` and ``bfp`` runs, and it compares every output in
the cycles where the Interface chapter defines it (Verification, Partition
bench). The ``workload`` replay is the sustained workload's traffic, so the
partition's power keeps that activity: a run of ``power`` alone with the new
bench gave 123.37 mW against 123.38 mW with the top-level bench, and
``runs/signoff.csv`` was renewed from it.

The outline is now a fixed setting of the flow (122.688 x 246.240 um, the
one the layout already had). The partition was rebuilt from synthesis with
the new settings, and its final DEF and netlist are identical to those of
run part-11. The RTL is unchanged. The whole run was
``signoff run signoff/hif_partition.toml -j 4 --release`` (38 minutes, at
commit ``050fe23``).

::

  PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
        coverage, parasitics, electrical, slack, corners, bench, rtl, routing,
        power, exceptions, clocks, constrained, sdc, macros, gatesim, ir,
        drc, mutants, goals, record
  PASS  coverage     lines 99.639 % (at least 90), 1380 of 1385 covered
                     branches 99.377 % (at least 90), 798 of 803 covered
  PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught
                     control: 75 % (at least 70), 15 of 20 caught
  PASS  record       power_mw 123.37, recorded as 123.37 (within 2.47)
  SIGNOFF PASS hif_partition: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

================================== ================== ==================
figure                             part-11            part-12 (release)
================================== ================== ==================
own bench                          top-level bench    partition bench
runs, all together                 12 + 2, 47 s       5, 1.4 s
setup WNS, SS (ps)                 +12.7              +12.7
hold WNS (ps)                      +5.7               +5.7
static IR drop, VDD / VSS          0.375% / 0.34%     0.375% / 0.34%
power at the workload (mW)         123.4              123.4
lines / branches reached           99.8 / 99.5        99.6 / 99.4
mutants, all / control             28 / 15            28 / 15
control mutants at a release       13 (fails)         15
mutant check (s)                   3259               2279
================================== ================== ==================

What the own bench does not reach: detection shifts of 32 or more at a
pass start (``hif_detect_lane.sv`` lines 117, 118 and 272, which the main
bench reaches in its ``edges`` run), the scan heads loaded in test mode
(``hif_partition.sv`` line 188, which ``check-scan`` shifts on the
netlists), an idle branch of the MBIST controller and a default entry of a
twiddle ROM. The replays check that the partition still
matches the recorded run, whose image the main bench checks against the
reference model. They leave out a reset in mid-traffic, sums of more than
two frames, and the flow, half-rate and abort traffic, which the main bench
covers at the top. The seven surviving mutants and why no port shows them
are listed in the Verification chapter (Completeness). DRC ran on 65 of the
die's 325 windows, and 42,714 markers in the 12 rules that stock blocks also
break were not judged. The IR and power figures rest on the SRAM power
estimates.

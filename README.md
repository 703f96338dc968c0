# Dihing-HIF

Dihing-HIF is the holographic image former of a coherent imaging ladar. It
takes 256x256 frames of 14-bit pixels from the sensor, crops and recenters the
off-axis sideband of each frame's 2-D spectrum, applies apodization and
Fresnel phase correction, transforms it back, and adds the intensity into a
32-bit sum over 1 to 256 frames. The 128x128 summed image leaves on a stream.
It is built in ASAP7 for a core clock of 1.41 GHz as one top level
(`hif_top`, the transpose memory of sixteen SRAM banks, ingest, sequencer,
AHB-Lite slave and MBIST) and four copies of one hardened partition
(`hif_partition`, two FFT lanes, coefficient table, detection and a quarter of
the image sum), 52 SRAMs in all.

<img src="doc/images/hif_top_routed.png" width="240" alt="hif_top, routed, with its four partitions and the transpose memory spine">

## Release 1.1

Release 1.1 is the design at commit `6a1b0e8`. From a clean checkout of
that commit with an empty `build/` and the locked limits beside it,
`make -k -j2 signoff` rebuilt both levels to GDS, ran each level's whole
sign-off with `--release` and then the project's own checks, and ended in
SIGNOFF PASS at both levels (partition 29 checks passed, top 30) with every
own check passing, in 208 minutes, exit 0 (run release-2,
`runs/release-2.rst`). `make handoff` wrote the hand-off views from the
release's layouts, and `make handoff-compare` found all 23 files byte for
byte equal to the views that the same layouts gave in the working
checkout. `make handoff-check` had not ended when this was written. The
final DEFs and netlists are those of runs part-13 and top-14. The commits
after `6a1b0e8` change only documents and records. `signoff/pending` holds
no open item.

Against release 1.0 (commit `9167d80`, run release-1), release 1.1 judges
power and IR over the steady-state frames, has a strap pair on the
partition's west core edge, spare-cell islands at both levels, bench
assertions for the two functional-mode multicycle paths, a routed ECO that
keeps the top's port registers near their mean clock arrival, repeatable
GDS, SPEF and SDC, and no Liberty model of the top. The RTL is unchanged.

At a release only each level's own bench counts: the partition's is
`tb/hif_partition_tb.sv`, which replays the main bench's traffic at
partition 0's ports (Verification, Partition bench). The top's static IR is
fed at the 50 um bump array (Floorplan, Power grid). The RTL is frozen at
commit `ce46e16` (Specification, RTL freeze).

The chip team takes the views that `make handoff` writes to
`build/handoff/` (GDS, abstract LEF, netlist, SPEF and SDC for each mode and
corner of both levels, the partition's Liberty at three corners, and a
manifest), and integrates from the Integration chapter of `doc/`. The top
has no Liberty view: a model of it was up to 53 ps optimistic in setup and
108 ps in hold (run handoff-1), so chip timing reads its netlist, SPEF and
SDC. `make handoff-check` reads the views into fresh timing sessions, and
`make handoff-compare HANDOFF_REFERENCE=FILE` holds a repeated run to the
manifest of the run it repeats.

## Targets

Figures come from run release-2 unless another run is named: `runs/` records
the layout runs, the bench figures come from `signoff run --only
design,bench`, and the own checks from `make check-*` (results in the
Checks chapter of `doc/`).

| target | limit | measured | source |
|---|---|---|---|
| frame time, back to back | 18,000 cycles | 17,506 to 17,811 cycles, depending on `cx` (the longest at `cx` 211 and 212), so at least 189 cycles (1.05%) remain; 17,512 at the workload's carrier | RTL over every `cx` (Specification, Schedule); bench `+test=workload` at `cx` 40 |
| `clk_core` setup, SS with 5% OCV, both modes | 0.709 ns | partition +6.1 ps; top +8.5 ps | release sign-off |
| hold, all corners | 0 | partition +6.9 ps; top +9.0 ps | release sign-off |
| flat timing, both levels together | met between registers, partitions within 30 ps of the top's clock | met on every path between registers in both modes at both corners; partitions 5.4 to 7.8 ps ahead of the top (slow); one port path (`scan_out[6]`) 20.2 ps short against the whole chip's mean arrival, which the top's sign-off passes | `check-flat` |
| router DRC, overflow | 0 | 0 and 0 at both levels | layout runs |
| DRC, LVS, clocks, electrical, crossings | pass | pass at both levels | release sign-off |
| equivalence, final netlist against RTL | proved | proved at both levels (functional mode) | sign-off `equiv` |
| gate-level runs from random starts | every run | partition 10 of 10; top 24 of 24 | sign-off `gatesim` |
| coverage, lines and branches, own bench | 90% | partition 99.6% and 99.4%; top 99.4% and 98.7% | sign-off `coverage` (also in CI) |
| mutants caught, all and control, own bench | 26 of 30, 14 of 20 | partition 28 and 15; top 27 and 16 | sign-off `mutants` (also in CI) |
| static IR drop at the workload's steady-state power | 0.4% partition, 2.0% top | partition 0.34% (VDD), 0.33% (VSS); top 1.80% (VDD), 1.96% (VSS), fed at the bumps (estimates) | sign-off `ir` |
| static IR drop, both levels, at 1.25 x the workload's power | 3% | 2.68% (VDD), 2.86% (VSS) from the sign-off's drops; 1.83% and 1.71% in the own analysis (estimates) | release sign-off, scaled; `make power-report` |
| flops behind clock gates | at least 95% | 99.55% (partition 99.95%, top 97.48%) | `check-vt` |
| SLVT cells | at most 35% | 7.79% (partition 5.41%, top 15.87%) | `check-vt` |
| idle standard-cell power | at most 14% of sustained | 2.0% (6.83 of 340.72 mW) | `check-power` |
| half-rate standard-cell power, the workload's frames | at most 62% of sustained | 50.6% (172.27 of 340.72 mW) | `check-power` |
| SRAM enabled only with an access | every workload | exact access counts, none in idle | `check-sram-enables` |
| scan chains | 16 a partition, 8 at the top, balanced | 64 of 1,197 to 1,198 flops; 8 of 1,847 to 1,848 | `check-scan` |
| spare cells | about 1% of the cells, an island within a stated reach | 1,144 in the partition (1.2%), 13.0 um; 1,111 at the top, 29.7 um | layout runs part-13 and top-14 |
| partition outline | 29,900 to 30,300 um2, 2:1, 63% starting utilization | 122.688 x 246.240 um (30,211 um2), 2.007, 63.3% | `check-floorplan-hif_partition` |
| top outline | at most 231,000 um2 | 456.624 x 505.440 um (230,796 um2) | sign-off `record` |
| sign-off | SIGNOFF PASS at both levels, release | SIGNOFF PASS at both levels with `--release` | release sign-off |

## Power and static IR

Standard-cell and memory power at the typical corner and the static drop of
each level at that workload's power (run release-2, `make power-report`,
mW). Memory power is each SRAM's estimate at one access a cycle times its
accesses, and every figure marked (est.) rests on it, the drops too. The
partition row is the busiest copy. The tables by group, and at 1.25 times,
are in the Checks chapter.

| workload | level | clock | sequential | combinational | leakage | cells | SRAMs (est.) | VDD drop (est.) | VSS drop (est.) |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| sustained | top, own cells | 8.87 | 13.82 | 26.22 | 0.30 | 49.21 | 11.23 | 1.188% | 1.087% |
| sustained | one partition | 13.04 | 40.56 | 19.28 | 0.07 | 72.95 | 8.33 | 0.277% | 0.278% |
| sustained | whole block | 60.91 | 175.95 | 103.31 | 0.59 | 340.76 | 44.56 | 1.465% | 1.366% |
| half rate | top, own cells | 5.97 | 7.29 | 13.33 | 0.32 | 26.91 | 5.46 | 0.877% | 0.931% |
| half rate | one partition | 6.61 | 20.32 | 9.41 | 0.08 | 36.42 | 4.05 | 0.166% | 0.146% |
| half rate | whole block | 32.34 | 88.46 | 50.91 | 0.64 | 172.35 | 21.67 | 1.043% | 1.077% |
| idle | top, own cells | 3.05 | 0.84 | 1.11 | 0.40 | 5.41 | 0.00 | 0.775% | 0.781% |
| idle | one partition | 0.13 | 0.02 | 0.10 | 0.11 | 0.36 | 0.00 | 0.150% | 0.126% |
| idle | whole block | 3.58 | 0.91 | 1.51 | 0.84 | 6.83 | 0.00 | 0.925% | 0.908% |

The whole block's drop is the sum of the two levels. At 1.25 times the
sustained power it is 1.83% (VDD) and 1.71% (VSS), against 3%. The
sign-off's own power model draws more in the memories (138.4 mW for a
partition, 66.3 mW of it memories), so its drops are higher, and they too
sum to within 3% at 1.25 times (2.68% and 2.86%).

## Closed and open

Closed at release 1.1, with the run that shows each:
- Power and IR are judged over the steady-state frames at both levels. The
  benches print `steady_from_ns` and `steady_to_ns`, and `[power]` takes
  that window. On the part-13 layout the partition's power rose from
  123.36 to 138.39 mW and its drop from 0.32% to 0.34% (VDD). The top reads
  793.3 mW and 1.80% (VDD) and 1.96% (VSS), within its 2.0% (runs part-13,
  top-14).
- The partition's IR share: its worst drop sat on the row ends west of the
  first M5 pair. A strap pair on the west core edge took the own analysis
  at the steady-state power from 0.459% to 0.277% (VDD) and the sign-off to
  0.34% (Floorplan, Power grid, with the drop map).
- Spare cells: 104 islands at each level, 1,144 and 1,111 cells, placed,
  tied, clocked and counted as the Floorplan chapter (Spare cells) states.
  The sign-off's structure check does not report them, and an allowance
  naming `spare_*` failed it as matching no finding, so none is listed.
- The top's Liberty model is out of the hand-off (Integration, Top's timing
  model).
- The two functional-mode multicycle paths have bench assertions,
  `scan_out_held` and `partition_scan_out_held`, with random `scan_in`, and
  both failed on a copy of the RTL whose chain heads load in functional
  mode (Constraints, Exceptions; Design review, C6).
- The GDS, SPEF and SDC repeat byte for byte from the same layouts, and the
  release record compares every hand-off file with the working checkout's.
- The partition's clock spread is explained in the Floorplan chapter
  (Arrival spread in the partition): the tail is the sum-bank branch, and
  the reading gave no reason to change the tree.

Open, and noticed:
- The top's drop is 1.96% (VSS) against its 2.0%, and the levels sum to
  2.86% (VSS) at 1.25 times against 3%. The margin went with the window,
  which raised each partition's power by 12%.
- Setup margins are smaller than in release 1.0: +6.1 ps in the partition
  (was +12.7) and +8.5 ps at the top (was +19.1).
- In flat timing `scan_out[6]`, the tail of the top's chain 6, is 20.2 ps
  short at the slow corner against the whole chip's mean arrival. It carries
  functional data in that mode, which nothing reads, and the top's sign-off
  passes it against the top's own mean.
- 33 of the top's islands have no flop, since no register lies within
  25 um of them, and some spare flops hang on ungated leaves.
- The benches drive `scan_in` with random values in every cycle, so the
  power figures include that switching, which a tied-off scan input would
  not have.
- DRC is judged on sampled windows. The memories have typical Liberty views
  only, derated by 10%, and their power rests on the specification's
  estimates.
- CI was not run again on a fresh clone this session; its last measured
  time was 32 minutes against the aim of 30. The top bench's runs take
  62 s together, over the 40 s that keeps gatesim and mutants fast.
- The partition's own bench replays recorded traffic and leaves out a reset
  in mid-traffic, long sums, flow, half-rate and abort traffic, which the
  main bench covers at the top.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, interface, microarchitecture, constraints, floorplan, verification plan, checks, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL: `common/` cells behind wrappers, `macros/` SRAM wrappers, `partition/`, `top/` |
| `models/` | the project's own simulation models of the five SRAM macros and their fault package |
| `model/` | the bit-exact reference model and frame generator |
| `tb/` | the self-checking top-level testbench and the partition's own bench |
| `tests/` | unit benches, the four-state bench, and `cases/` (generated and hand-written test cases) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow: a Tcl library and setup, floorplan, power grid, placement, clock and ECO files per level, and the hand-off rules (`flow/handoff.mk`, `flow/handoff/`) |
| `scripts/` | the project's own checks, and the power and IR reports (`scripts/reports/`, `reports.mk`) |
| `signoff/` | sign-off configuration per level, the locked limits, and `pending` |
| `tools/` | everything that names a particular tool: the make include, synthesis script, hooks and tool versions |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |

## Use

The project needs the machine's sign-off command `signoff` (version 1.6d), the
tools listed in `tools/README.rst`, Verilator 5, OpenROAD, KLayout and Python
3 with NumPy.

| command | what it does |
|---|---|
| `make cases` | regenerates the test cases from the reference model, and the partition's port traces from the main bench |
| `make bumps` | writes the top's IR feed points at the bump sites from its final layout |
| `make bench` | `signoff run --only design,bench` at both levels |
| `make place` | synthesis, floorplan, scan flops and placement of both levels, partition first |
| `make gds-hif_partition views gds-hif_top` | clock tree, routing, routed ECO and GDS, with the partition's views for the top |
| `make check-fourstate check-sram-enables check-power check-vt check-scan check-flat` | the project's own checks, on the latest layouts |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make early` | the sign-off command's early checks on each level's placed layout |
| `make -k -j2 signoff` | rebuilds every level from a clean checkout, runs the whole sign-off of each level at the release bars and the project's own checks, and lists each part that failed |
| `make handoff` | writes the hand-off views of both levels and their manifest to `build/handoff/` (`HANDOFF_RUN` names the run) |
| `make handoff-check` | reads the hand-off views into fresh timing sessions and compares them with the sign-off and with flat timing |
| `make handoff-compare HANDOFF_REFERENCE=FILE` | compares this run's hand-off manifest with another's, file by file |
| `make power-report` | the power and static IR of the three workloads, from `check-power`'s reports, in `build/reports/power_ir.md` |
| `bash .ci/run` | what CI runs on every landing: 32 minutes for 21 steps on a fresh checkout of commit `37a92a9` with an empty home, with independent steps side by side; the top's routing check alone takes 22 to 26 minutes after its layout |

Build outputs go to `build/`, which is never committed.

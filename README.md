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

Both levels are signed off at the release bars. The partition's release run
part-12 and the top's release run top-13 end in SIGNOFF PASS on the final
layouts, in both modes at the slow and fast corners, and the project's own
checks pass on the same layouts. At a release only each level's own bench
counts: the partition's is `tb/hif_partition_tb.sv`, which replays the main
bench's traffic at partition 0's ports (Verification, Partition bench). The
top's static IR is fed at the 50 um bump array (Floorplan, Power grid). The
figures below come from commit `920442e`, at which the top's run started;
the partition's run started at `050fe23`, whose inputs for it are the same.
The RTL is frozen at commit `ce46e16` (Specification, RTL freeze). The
table gives the state of each target, and `signoff/pending` holds no open
item.

## Targets

Figures name the run that made them: `runs/` records the layout runs, the
bench figures come from `signoff run --only design,bench` and the own checks
from `make check-*` (results in the Checks chapter of `doc/`).

| target | limit | measured | source |
|---|---|---|---|
| frame time, back to back | 18,000 cycles | 17,512 cycles | bench `+test=workload`, RTL |
| `clk_core` setup, SS with 5% OCV, both modes | 0.709 ns | partition +12.7 ps; top +19.1 ps | release sign-off, runs part-12, top-13 |
| hold, all corners | 0 | partition +5.7 ps; top +4.7 ps | release sign-off, runs part-12, top-13 |
| flat timing, both levels together | met between registers, partitions within 30 ps of the top's clock | met on every path between registers in both modes at both corners; partitions 7 to 11 ps ahead of the top (slow); one port path 2.7 ps short against the whole chip's mean arrival, which the top's sign-off passes | `check-flat`, runs part-12 and top-13 |
| router DRC, overflow | 0 | 0 and 0 at both levels | runs part-12, top-13 |
| DRC, LVS, clocks, electrical, crossings | pass | pass at both levels | release sign-off, runs part-12, top-13 |
| equivalence, final netlist against RTL | proved | proved at both levels (functional mode) | `make equiv-LEVEL` and sign-off `equiv`, runs part-12, top-13 |
| gate-level runs from random starts | every run | partition 10 of 10; top 24 of 24 | sign-off `gatesim`, runs part-12, top-13 |
| coverage, lines and branches, own bench | 90% | partition 99.6% and 99.4%; top 99.4% and 98.7% | sign-off `coverage`, runs part-12, top-13 (also in CI) |
| mutants caught, all and control, own bench | 26 of 30, 14 of 20 | partition 28 and 15; top 27 and 16 | sign-off `mutants`, runs part-12, top-13 (also in CI) |
| static IR drop at the workload's power | 0.4% partition, 2.0% top | partition 0.375% (VDD), 0.34% (VSS); top 1.61% (VDD), 1.75% (VSS), fed at the bumps (estimates) | sign-off `ir`, runs part-12, top-13 |
| static IR drop, both levels, at 1.25 x the workload's power | 3% | 2.48% (VDD), 2.61% (VSS) (estimates) | runs part-12 and top-13, scaled |
| flops behind clock gates | at least 95% | 99.56% (partition 99.95%, top 97.50%) | `check-vt`, final layouts of runs part-12 and top-13 |
| SLVT cells | at most 35% | 10.46% (partition 7.86%, top 19.06%) | `check-vt`, final layouts of runs part-12 and top-13 |
| idle standard-cell power | at most 14% of sustained | 1.4% (4.5 of 329.5 mW) | `check-power`, final netlists of runs part-12 and top-13 |
| half-rate standard-cell power, the workload's frames | at most 62% of sustained | 50.2% (165.4 of 329.5 mW) | `check-power`, final netlists of runs part-12 and top-13 (run halfrate-1) |
| SRAM enabled only with an access | every workload | exact access counts, none in idle | `check-sram-enables`, RTL and final netlists of runs part-12 and top-13 |
| scan chains | 16 a partition, 8 at the top, balanced | 64 of 1,197 to 1,198 flops; 8 of 1,847 to 1,848 | `check-scan`, final netlists of runs part-12 and top-13 |
| partition outline | 29,900 to 30,300 um2, 2:1, 63% starting utilization | 122.688 x 246.240 um (30,211 um2), 2.007, 63.3% | `check-floorplan-hif_partition` |
| top outline | at most 231,000 um2 | 456.624 x 505.440 um (230,796 um2) | sign-off `record`, run top-13 |
| sign-off | SIGNOFF PASS at both levels, release | SIGNOFF PASS at both levels with `--release` | release sign-off, runs part-12, top-13 |

Macro power rests on the SRAM power estimates of the specification and is
kept apart from the standard-cell figures above. The partition's sign-off
power at the workload is 123.4 mW, of which 62.7 mW is the memories'
estimate.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, interface, microarchitecture, constraints, floorplan, verification plan, checks and design review (reStructuredText) |
| `rtl/` | SystemVerilog RTL: `common/` cells behind wrappers, `macros/` SRAM wrappers, `partition/`, `top/` |
| `models/` | the project's own simulation models of the five SRAM macros and their fault package |
| `model/` | the bit-exact reference model and frame generator |
| `tb/` | the self-checking top-level testbench and the partition's own bench |
| `tests/` | unit benches, the four-state bench, and `cases/` (generated and hand-written test cases) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow: a Tcl library and setup, floorplan, power grid, placement, clock and ECO files per level |
| `scripts/` | the project's own checks |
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
| `make -k signoff` | rebuilds every level from a clean checkout, runs the whole sign-off of each level and then the project's own checks, and lists each part that failed |
| `bash .ci/run` | what CI runs on every landing: 37 minutes for 21 steps on a fresh checkout of this state (41 while other work shared the machine), with independent steps side by side; the top's routing check alone takes 23 to 26 minutes after its layout |

Build outputs go to `build/`, which is never committed.

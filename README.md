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

Both levels are signed off. The partition's whole sign-off run part-11 and
the top's run top-12 end in SIGNOFF PASS on the final layouts, in both modes
at the slow and fast corners, and the project's own checks pass on the same
layouts. The partition's control mutants count its own bench,
`tb/hif_partition_tb.sv`, which the sign-off command leaves out at a
release: there the partition has 13 of 20 against 14, so a release run of the
partition would fail that check (Verification, Partition bench). The RTL is
frozen at commit `ce46e16` (Specification, RTL freeze). The table below gives
the state of each target, and `signoff/pending` holds no open item.

## Targets

Figures name the run that made them: `runs/` records the layout runs, the
bench figures come from `signoff run --only design,bench` and the own checks
from `make check-*` (results in the Checks chapter of `doc/`).

| target | limit | measured | source |
|---|---|---|---|
| frame time, back to back | 18,000 cycles | 17,512 cycles | bench `+test=workload`, RTL |
| `clk_core` setup, SS with 5% OCV, both modes | 0.709 ns | partition +12.7 ps; top +10.4 ps | whole sign-off, runs part-11, top-12 |
| hold, all corners | 0 | partition +5.7 ps; top +4.5 ps | whole sign-off, runs part-11, top-12 |
| flat timing, both levels together | met, partitions within 30 ps of the top's clock | met on every path in both modes at both corners; partitions 3 to 6 ps ahead of the top (slow) | `check-flat`, runs part-11 and top-12 |
| router DRC, overflow | 0 | 0 and 0 at both levels | runs part-11, top-12 |
| DRC, LVS, clocks, electrical, crossings | pass | pass at both levels | whole sign-off, runs part-11, top-12 |
| equivalence, final netlist against RTL | proved | proved at both levels (functional mode) | `make equiv-LEVEL` and sign-off `equiv`, runs part-11, top-12 |
| gate-level runs from random starts | every run | partition 24 of 24; top 24 of 24 | sign-off `gatesim`, runs part-11, top-12 |
| coverage, lines and branches | 90% | partition 99.8% and 99.5%; top 99.4% and 98.7% | sign-off `coverage`, runs part-11, top-12 (also in CI) |
| mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 15 with its own bench (13 of 20 by the top-level bench alone); top 27 and 16 | sign-off `mutants`, runs part-11, top-12 |
| static IR drop | 0.4% partition, 2.0% top | partition 0.375%; top 1.14% on VDD, 1.57% on VSS (estimates) | sign-off `ir`, runs part-11, top-12 |
| flops behind clock gates | at least 95% | 99.56% (partition 99.95%, top 97.50%) | `check-vt`, final layouts of runs part-11 and top-12 |
| SLVT cells | at most 35% | 9.78% (partition 7.86%, top 16.27%) | `check-vt`, final layouts of runs part-11 and top-12 |
| idle standard-cell power | at most 14% of sustained | 1.4% (4.5 of 329.5 mW) | `check-power`, final netlists of runs part-11 and top-12 |
| half-rate standard-cell power | at most 62% of sustained | 32.5% | `check-power`, final netlists of runs part-11 and top-12 |
| SRAM enabled only with an access | every workload | exact access counts, none in idle | `check-sram-enables`, RTL and final netlists of runs part-11 and top-12 |
| scan chains | 16 a partition, 8 at the top, balanced | 64 of 1,197 to 1,198 flops; 8 of 1,847 to 1,848 | `check-scan`, final netlists of runs part-11 and top-12 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | whole sign-off, runs part-11, top-12 |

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
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | `signoff run --only design,bench` at both levels |
| `make place` | synthesis, floorplan, scan flops and placement of both levels, partition first |
| `make gds-hif_partition views gds-hif_top` | clock tree, routing, routed ECO and GDS, with the partition's views for the top |
| `make check-fourstate check-sram-enables check-power check-vt check-scan check-flat` | the project's own checks, on the latest layouts |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make early` | the sign-off command's early checks on each level's placed layout |
| `make -k signoff` | rebuilds every level from a clean checkout, runs the whole sign-off of each level and then the project's own checks, and lists each part that failed |
| `bash .ci/run` | what CI runs on every landing |

Build outputs go to `build/`, which is never committed.

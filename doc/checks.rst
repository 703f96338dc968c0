Own checks
==========

The sign-off command judges timing, layout, the testbench and the power of
the sustained workload. The checks in this chapter measure the targets that
it leaves out: the unknown states after reset, the SRAM enables of all three
workloads, the idle and half-rate power, the share of SLVT cells and of gated
flops, and the scan chains. Each is a make target in ``checks.mk``. The
simulator command lines are in ``tools/sim.mk``, the scripts in
``scripts/checks/`` and the benches in ``tests/``. Results go to
``build/checks/``.

=========================== ================================================= ============================
target                      measures                                          source of the design
=========================== ================================================= ============================
``check-fourstate``         control outputs after reset, in four states       RTL, ``synth.v`` of both
                                                                              levels
``check-sram-enables``      enabled cycles of every memory macro              RTL (``SRAM_SIM=netlist``:
                                                                              the latest netlists)
``check-power``             standard-cell power of the three workloads        latest netlists and layouts
``check-vt``                SLVT cells and flops behind clock gates           latest layouts
``check-scan``              shift through every scan chain                    latest netlists
``check-flat``              setup, hold and clock arrival of the whole chip   final netlists and parasitics
                                                                              of both levels
=========================== ================================================= ============================

The latest layout of a level is ``final`` where ``build/LEVEL/final.def``
exists and ``placed`` otherwise. A check only reads the layout's files, so it
never starts a layout step. A check that cannot run (a missing file, a
simulation that does not finish, a report without its table) fails.

Kit cells are simulated from models that ``scripts/checks/cell_models.py``
makes from the typical Liberty files of all three threshold flavours. The
Liberty files give the integrated clock gates no function, so the script
adds them as a latch that is open while ``CLK`` is low, enabled by ``ENA``
or ``SE``.

Four states after reset
-----------------------

``tests/fourstate/hif_fourstate_tb.sv`` starts ``hif_top`` with every flop
and every data input unknown. Both resets are held together for the
minimum of 8 ``hclk`` cycles (20.561 ns). The control inputs are unknown
during the reset and idle from its release, and ``test_mode`` and
``scan_en`` are 0. The bench then watches the control outputs at every edge
of their clock for 400 ``clk_core`` cycles, makes an ``IRQ_ENABLE`` write
and a ``STATUS`` read, and watches for 400 more.

The check passes when no control output (``sensor_ready``, ``image_valid``,
``image_sof``, ``image_eof``, ``hreadyout``, ``hresp``, ``irq``) is unknown
or floating at the end of the reset or at any edge after it, the two
accesses end with OKAY and the simulator exits without an error. The
design's own assertions are held off until the reset ends, because they
see an unknown registered reset until it has passed its pipeline.

Enabled SRAM cycles
-------------------

``tests/activity/activity_top.sv`` places the main testbench beside a
window that counts, at the design's ports, the frame starts accepted, the
images drained and the coefficient table words written.
``tests/activity/sram_enables.sv`` binds a counter into every memory macro,
which counts the reads and writes at the macro's own clock inside the
window (``ce_in`` with ``we_in`` for the single-port macros, ``ren_in`` and
``wen_in`` for the register files). An unknown enable counts as enabled.

The window is set by plusargs. Without one it opens at the release of the
core reset and closes at the end of the run.

======================== ==========================================================================
plusarg                  window
======================== ==========================================================================
``+from_sof=N``          opens at the Nth frame start that the design accepts
``+to_sof=N``            closes there, which ends the run
``+from_ns=T``           opens at T ns (``+to_ns=T`` closes)
``+from_idle``           opens where the testbench starts its idle check (``+to_idle`` closes)
``+saif=FILE``           dumps the toggles of the design from the opening
======================== ==========================================================================

The ``workload`` and ``halfrate`` runs are counted from the release of the
core reset to the end, and ``idle`` from the start of the testbench's idle
check, after the configuration and the run bit, to the end.

Accesses
~~~~~~~~

The accesses below follow from the specification (sections Processing,
Transpose memory and Lane arithmetic) and the memory organization of the
microarchitecture. ``F`` is the number of frames, ``I`` the number of images
drained and ``T`` the number of table words written.

==================== ===== ===================================== ====================
macro                count reads                                 writes
==================== ===== ===================================== ====================
fakeram7_256x256     16    12288 F                               12288 F
fakeram_256x128      16    16384 I + 4096 (F - I)                4096 F
fakeram7_128x64      4     16384 F                               4 T
fakeregfile_128x64   8     98304 F                               98304 F
fakeregfile_64x64    8     131072 F                              131072 F
==================== ===== ===================================== ====================

Transpose memory
  A frame of 65536 pixels is 4096 raw words of 16 pixels, written by the
  ingest and read once in pass 1. Pass 1 writes 256 rows of 128 bins, 4096
  words of 8 samples, which pass 2 reads. Pass 2 writes 128 columns of 128
  bins, 2048 words, pass 3 reads and writes 2048 and pass 4 reads 2048. A
  frame therefore makes 12288 reads and 12288 writes.

Delay memories
  Each lane's 128-sample line is read and written once for every sample of
  a 256-point transform and is passed over by 128-point transforms. The
  64-sample line is read and written once for every sample of either size.
  A lane takes 8192 samples of 256-point transforms in pass 1, 4096 in
  pass 2 and 2048 of 128-point transforms in each of passes 3 and 4, so a
  frame gives 12288 accesses of each kind to the 128-sample line and 16384
  to the 64-sample line, for each of the eight lanes.

Coefficient table
  Passes 3 and 4 read one table word for each sample position, 16
  transforms of 128 positions each. Both lanes of a partition use that
  word: in pass 3 they run in step, and in pass 4 the second lane takes a
  held copy one cycle later. A frame makes 4096 reads in each partition. A
  table write (``Cy`` at ``0x804 + 8k``) writes one word in every
  partition.

Sum banks
  A partition's 4096 sums of 32 bits are 1024 words over four banks. Every
  frame writes each word once, and a frame after the first of its sum reads
  it once before. A drain sends 1024 beats, each with one pixel from each of
  the four banks, so it reads 4096 words.

The check passes when no macro kind has more reads or more writes than its
accesses in any of the three runs, which leaves zero for every macro in the
idle window. It also needs the count of instances of each kind, the
testbench's pass line, and no assertion failure after the window opens.

Power
-----

The netlists of both levels run the main testbench in a Verilator build
that counts the toggles of every net of the two netlists (SAIF). The three
workloads run case ``count1`` with the same settings, and ``halfrate``
differs from ``workload`` only in its frame interval. They are measured in
windows of the steady state:

============ =============================================== =====================
run          window                                          cycles
============ =============================================== =====================
workload     second to fifth frame start, of five frames     3 x 17,512
halfrate     second to fifth frame start, of five frames     3 x 36,000
idle         the testbench's idle check                      8,000
============ =============================================== =====================

The workload's frame period of 17,512 cycles is that of the case's carrier
(``cx`` 40). Other carriers give 17,506 to 17,811 (Specification, Schedule).

The toggle counts start when the window opens, while the simulator counts
the time at each value from zero, so ``scripts/checks/saif_window.py`` sets
the duration to the window and scales those times to it. The power tool
takes a SAIF's activities for the pins of cells, not for nets, so
``scripts/checks/saif_pins.py`` gives each net's activity to every cell pin
on it, for the top and for each partition instance.
``scripts/checks/power.tcl`` reads each level's layout at the typical
corner, with its extracted parasitics where it has them and otherwise with
parasitics estimated from placement, and reports the power of each
partition instance and of the top's own cells. ``scripts/checks/power.py``
adds the sequential, combinational and clock groups of the top and the four
partitions.

The standard-cell power of ``idle`` must be at most 14% of that of
``workload``, and that of ``halfrate`` at most 62%. At least 90% of the
pins of each report must carry activity from the simulation. The macros'
own power is given beside it as an estimate, from each macro's accesses per
cycle in the window and the SRAM power at one access a cycle (8 mW for the
transpose memory banks, 4.5 mW for the sum banks, 2 mW for the table and
the delay memories, with a read and a write of a register file in one cycle
taken as one access).

Power and static IR by workload
-------------------------------

``make power-report`` (``reports.mk``, ``scripts/reports/``) turns the
reports of ``check-power`` into one table for each workload and adds the
static drop of each level at that workload's power. It is a report and
judges nothing, but it fails where an input is missing, where a line
cannot be read, or where the cell power rests on parasitics other than the
final layout's.

The memories' power is each SRAM's estimate at one access a cycle (8, 4.5
and 2 mW) times its accesses per cycle, counted in the same simulation and
window as the activity. The static drop is solved with OpenROAD's
``analyze_power_grid`` on the final layout of each level, with every cell
at its power in the workload and every memory, and at the top every
partition copy, at its given power. The top is fed at the 405 bump points
of each net on M9 (``signoff/hif_top.bumps.toml``), and the partition over
its M6 supply pins. Wires take the platform's RC settings, and M8 and M9,
which those leave without resistance, the extraction rules' values. The
partition is solved with the copy that drew the most power. The drops of
the levels add, and the sustained workload's are also given at 1.25 times
its power against the 3% limit.

SLVT cells and gated flops
--------------------------

``scripts/checks/vt_gating.tcl`` counts the cells of a level's layout by
threshold flavour (the ``_L``, ``_R`` and ``_SL`` suffixes of ASAP7) and
traces the clock pin of every flop back through buffers and inverters to an
integrated clock gate. Tap, filler and decap cells and the macros are not
counted, while tie cells are. ``scripts/checks/vt_gating.py`` adds the top
and four partitions. SLVT cells must be at most 35% of the cells, and at
least 95% of the flops must be behind a clock gate, for each level and for
the whole design. The floorplan check reports the gated share of each placed
level as well.

Scan chains
-----------

``tests/scan/scan_shift.sv`` drives the test clock with ``scan_en`` and
``test_mode`` at 1 and shifts a different pseudo-random sequence into every
chain, 4000 cycles in four states from an unknown start. It is used by one
bench for each level: ``hif_partition_scan_tb`` (16 chains) and
``hif_top_scan_tb`` (72 chains, the top's 8 and each partition's 16).
``scripts/checks/scan_chains.py`` finds for every chain the delay and
polarity with which ``scan_out`` follows ``scan_in``.

A chain passes when its output follows its input with one fixed delay and
polarity from the chain's length on, allowing two further edges of
unknown output. The chains of one group (the top's own, or one partition's)
must differ in length by at most one flop. For the partition, the lengths
and inversions must also agree with the layout's chain report. Every SDFH
flop gives ``QN``, so a chain inverts once for each of its flops and for any
inverter the stitching added.

Flat timing
-----------

Sign-off times the top against the partition's Liberty views, so its slack
leaves out the paths inside the partitions and its clock figures count only
the top's own registers. ``scripts/checks/flat_timing.tcl`` times the whole
chip in one session. It reads the final netlists of both levels
(``build/hif_top/final.v`` and ``build/hif_partition/final.v``), links
``hif_top`` with its hierarchy kept, and reads the top's extracted
parasitics and then the partition's once for each of ``u_partition_0`` to
``u_partition_3``. The libraries are the kit's cells of the corner and the
Liberty views of all five memories, the lists that the layout flow reads.
The partition's own timing views are not read. The top's SDC of the mode
is read after the parasitics, because it chooses the reference pins of the
port budgets from the clock arrivals it sees. One session runs for each
mode (``func``, ``shift``) and corner (slow, fast) in the layout tool's
timer at four threads, and ``make -j2 check-flat`` runs two at a time.
``FLAT_TOP`` and ``FLAT_PARTITION`` name other folders with the two
levels' ``final.v`` and ``final.spef``.

============================================== ==========================================================
file in ``build/flat/``                        content
============================================== ==========================================================
``MODE_CORNER.txt``                            summary: slack figures, boundary paths, clock arrivals,
                                               run time and peak memory
``MODE_CORNER/CHECK.rpt``                      20 worst endpoints of each path group, with clock paths
``MODE_CORNER/CHECK_failing.rpt``              every failing endpoint
``MODE_CORNER/boundary_DIRECTION_CHECK.rpt``   20 worst endpoints through the partitions' input (``into``)
                                               or output (``out``) ports
``MODE_CORNER/clocks.rpt``                     clock arrival by register group, the timer's latency and
                                               skew reports
``MODE_CORNER.log``                            the session's log
============================================== ==========================================================

``CHECK`` is ``setup`` or ``hold``.

The setup figures (worst and total negative slack, failing endpoints) cover
every late check, which includes recovery, clock gating and the SDC's
maximum delays. The hold figures cover every early check. A boundary path
is one that passes a port of a partition instance, so a path from one
partition to another counts in both directions.

The clock arrival of a register is the arrival of its active edge at its
clock pin, taken midway between the early and the late arrival so that the
derates do not widen the spread. For each clock the summary gives the
count, minimum, maximum, mean and skew (maximum less minimum) over every
edge-triggered register of the chip, over the top's own and over each
partition's. These are the clock pins that the timer lists as registers
(``all_registers -clock_pins``), which include the memory macros beside the
flops, while the clock gates are not counted. A register counts
under a clock only where that clock reaches it in the mode, so the
``hclk`` registers do not count under ``clk_core`` in ``func``.

The port budgets differ from sign-off's. The SDC measures them from the
register nearest the mean arrival of all the registers in the session,
here the whole chip's rather than the top's own (Constraints, Port
budgets). The two differ by the partitions' offset from the top's mean
arrival, so port paths read slightly differently from sign-off's. The
summary gives the figures of all paths and, apart, those of the paths that
start and end at registers (memories and partition pins inside the path
included). Only the second are judged here. Port paths are judged by each level's sign-off.

The check fails when any session has negative setup or hold slack between
registers, when a partition's mean clock arrival lies more than 30 ps from
the mean of the top's own registers under a clock that reaches both
(``FLAT_BALANCE_PS``, from Constraints, Partition ports), when no clock
reaches both, when a driver with a load has no parasitics, when a session stops
or runs longer than ``FLAT_TIMEOUT`` (1800 s), or when a summary lacks a
figure or holds a line that ``scripts/checks/flat_timing.py`` does not
understand. Drivers without a load have no parasitics either and are only
counted: 180 in each partition (unused adder outputs and repair buffers left
without a load) and 3 in the top.

Results
-------

The figures below were taken by run release-2 on the final layouts of runs
part-13 and top-14. Figures marked RTL come from the RTL, the others from the
final netlists or layouts.

========================= ======== =============================================================
check                     result   figures
========================= ======== =============================================================
``check-fourstate``       pass     RTL and ``synth.v`` of both levels: no unknown control output
                                   in the 800 cycles after the reset
``check-sram-enables``    pass     RTL and final netlists: every macro at its accesses, exactly,
                                   and no enabled cycle in the 8,189 cycles of idle
``check-power``           pass     idle 2.0% and halfrate 50.6% of the workload's standard-cell
                                   power, 99.0% of each partition's pins and 96.3% of the top's
                                   annotated
``check-vt``              pass     SLVT 7.79% of the design's cells, 99.55% of flops gated
``check-scan``            pass     72 chains shift at the top, lengths as below
``check-flat``            pass     every path between registers meets in both modes at both
                                   corners, partitions 5.4 to 7.8 ps ahead of the top's mean
                                   clock arrival (slow)
========================= ======== =============================================================

Standard-cell power at the typical corner, with the extracted parasitics
(mW, run release-2). The macro figures are estimates from the accesses and
the SRAM power at one access a cycle.

============ ========= ============ ========= =========== ============ ========
run          cycles    partitions   top       cells       macros       ratio
============ ========= ============ ========= =========== ============ ========
workload     52,536    291.5        49.2      340.7       44.6         100%
halfrate     108,000   145.4        26.9      172.3       21.7         50.6%
idle         7,999     1.4          5.4       6.8         0.0          2.0%
============ ========= ============ ========= =========== ============ ========

Each partition drew 72.8 to 73.0 mW in the workload, of which 40.5 to
40.6 mW was sequential, and 0.36 mW in idle, where its root gate is closed.
The top's idle power (5.4 mW) is mostly its clock (3.1 mW), the ungated
trunk and the AHB domain. The top's combinational power in idle rose from
0.01 mW (run power-ir-1) to 1.1 mW. The main bench now drives ``scan_in``
with random values in every cycle outside test mode (Verification), and
its buffer trees to the chain heads and the partitions' pins are the likely
cause. That was not traced further.

Power and static IR of the three workloads (run release-2, mW, typical
corner, 0.70 V). Figures marked (est.) rest on the SRAM power estimates,
and so does every drop. The partition rows are the busiest copy.

Sustained workload, 52,536 cycles:

=================== ======= ========== ============= ======= ======= ============ =============== ===============
level               clock   sequential combinational leakage cells   SRAMs (est.) VDD drop        VSS drop
=================== ======= ========== ============= ======= ======= ============ =============== ===============
top, own cells      8.87    13.82      26.22         0.30    49.21   11.23        1.188%          1.087%
one partition       13.04   40.56      19.28         0.07    72.95   8.33         0.277%          0.278%
four partitions     52.04   162.13     77.09         0.29    291.55  33.33
whole block         60.91   175.95     103.31        0.59    340.76  44.56        1.465% (sum)    1.366% (sum)
=================== ======= ========== ============= ======= ======= ============ =============== ===============

Half rate, 108,000 cycles:

=================== ======= ========== ============= ======= ======= ============ =============== ===============
level               clock   sequential combinational leakage cells   SRAMs (est.) VDD drop        VSS drop
=================== ======= ========== ============= ======= ======= ============ =============== ===============
top, own cells      5.97    7.29       13.33         0.32    26.91   5.46         0.877%          0.931%
one partition       6.61    20.32      9.41          0.08    36.42   4.05         0.166%          0.146%
four partitions     26.37   81.17      37.58         0.32    145.44  16.21
whole block         32.34   88.46      50.91         0.64    172.35  21.67        1.043% (sum)    1.077% (sum)
=================== ======= ========== ============= ======= ======= ============ =============== ===============

Idle, 7,999 cycles:

=================== ======= ========== ============= ======= ======= ============ =============== ===============
level               clock   sequential combinational leakage cells   SRAMs (est.) VDD drop        VSS drop
=================== ======= ========== ============= ======= ======= ============ =============== ===============
top, own cells      3.05    0.84       1.11          0.40    5.41    0.00         0.775%          0.781%
one partition       0.13    0.02       0.10          0.11    0.36    0.00         0.150%          0.126%
four partitions     0.53    0.07       0.39          0.44    1.43    0.00
whole block         3.58    0.91       1.51          0.84    6.83    0.00         0.925% (sum)    0.908% (sum)
=================== ======= ========== ============= ======= ======= ============ =============== ===============

At 1.25 times the sustained power the drops are 1.485% (VDD) and 1.359%
(VSS) at the top and 0.346% and 0.348% in a partition, 1.831% and 1.707%
together against the limit of 3%. The partition is within its share of
0.4% at the sustained power of these steady-state frames, with the strap
pair on its west core edge (Floorplan, Power grid). In run power-ir-1,
before that pair, it read 0.459% and 0.416%. The sign-off reads higher
drops, since its memories draw the specification's estimates at one access
a cycle on top of their Liberty power: 0.34% and 0.33% in the partition
and 1.80% and 1.96% at the top (runs part-13 and top-14). The group
figures are those of the report files, whose cell totals are rounded to
three digits, so the groups do not always add exactly.

Enables per frame (``workload``, four frames of one-frame sums, RTL and
final netlists alike):

==================== ============ ============ ============ ============
macro                reads        accesses     writes       accesses
==================== ============ ============ ============ ============
fakeram7_256x256     12288        12288        12288        12288
fakeram_256x128      16384        16384        4096         4096
fakeram7_128x64      16384        16384        128          128
fakeregfile_128x64   98304        98304        98304        98304
fakeregfile_64x64    131072       131072       131072       131072
==================== ============ ============ ============ ============

The coefficient table's 128 writes are the one table load of the run, 512
writes over four partitions. ``halfrate`` runs the same four frames and
gave the same counts.

Cells and flops of the final layouts:

============== ======== ======== ======== ======== ========
level          copies   cells    SLVT     flops    gated
============== ======== ======== ======== ======== ========
hif_partition  4        92,839   7.86%    19,167   99.95%
hif_top        1        112,494  19.06%   14,787   97.50%
design                  483,850  10.46%   91,455   99.56%
============== ======== ======== ======== ======== ========

Scan chains of the final netlists. Each partition chain holds one inversion
beside its flops, as the layout's chain report counts, so its chains of
1,198 flops invert and chain 0, of 1,197, does not.

============================= ========= ===============
chains                        count     flops
============================= ========= ===============
partition, own ports          16        1,197 to 1,198
top, its own                  8         1,847 to 1,848
top, through each partition   4 x 16    1,197 to 1,198
============================= ========= ===============

Flat timing figures
~~~~~~~~~~~~~~~~~~~

``check-flat`` passes on the final layouts of runs part-12 and top-13, the
top with the partition clock chains (Floorplan, Clock tree). No path between
registers misses setup or hold in any session. One port path reads 2.7 ps
short in ``func`` at the slow corner: the two-cycle path from partition 1's
chain head through ``u_partition_1/scan_out`` to the top's ``scan_out[1]``,
which carries a constant in that mode (Constraints, Exceptions). Its budget
here counts from the whole chip's mean clock arrival, and the top's
sign-off, which counts from the top's own registers, passes it. Each
session took 17 to 19 s and at most 2.3 GB.

============ ========== =========== ========= ========= ========= =========
session      setup ps   setup TNS   failing   hold ps   hold TNS  failing
============ ========== =========== ========= ========= ========= =========
func slow    -2.7       -2.7        1         16.8      0         0
func fast    177.0      0           0         10.4      0         0
shift slow   4,866.2    0           0         18.0      0         0
shift fast   5,933.1    0           0         8.4       0         0
============ ========== =========== ========= ========= ========= =========

Clock arrival of ``clk_core`` in ``func`` (ps). ``shift`` gives the same
figures for ``clk_test``, which reaches the 93 ``hclk`` registers as well.

============== ========= ======= ======= ======= ======= ======= ======= ======= =======
registers      count     slow                            fast
-------------- --------- ------------------------------- -------------------------------
\                         min     max     mean    skew    min     max     mean    skew
============== ========= ======= ======= ======= ======= ======= ======= ======= =======
whole chip     91,414    634.3   742.4   645.8   108.1   398.8   471.4   410.1   72.6
top's own      14,710    634.8   703.3   653.5   68.5    399.9   449.9   412.2   50.1
u_partition_0  19,176    635.7   740.7   644.5   105.0   401.0   470.2   410.5   69.2
============== ========= ======= ======= ======= ======= ======= ======= ======= =======

The counts include the memories. The 19,176 of a partition are its 19,167
flops and 9 memories, and the top's 14,710 are its 14,694 ``clk_core`` flops
and 16 transpose banks. The other three copies lie within 3 ps of
``u_partition_0``. The partitions' mean arrival lies 7.2 to 10.3 ps ahead of
the top's at the slow corner and 0.5 to 3.9 ps ahead at the fast corner,
inside the 30 ps that the constraints allow (Constraints, Partition ports).
The 93 ``hclk`` registers arrive between 224.8 and 240.4 ps (slow) and
between 144.5 and 159.0 ps (fast).

Worst paths across the partition boundary in ``func``:

========= ====== ====== ======== ===================================================================
through   check  corner slack ps path
========= ====== ====== ======== ===================================================================
input     setup  slow   94.3     ``u_tm.part_rd_valid[1]`` to ``u_partition_1/u_read_gate.u_icg/ENA``
output    setup  slow   19.9     ``u_partition_1/u_detect.u_drain.image_data[97]`` to
                                 ``u_image_out.g_port[1].data_q[97]``
input     hold   fast   54.9     ``u_tm.g_spine[1].spine_q[122]`` to ``u_partition_1/tm_rd_data_q[122]``
output    hold   fast   37.9     ``u_partition_1/u_tm_port.tm_wr_data[21]`` to
                                 ``u_tm.u_write.g_port[1].g_lane[0].data_q[21]``
========= ====== ====== ======== ===================================================================

Failures seen
~~~~~~~~~~~~~

Each check was run once on a scratch copy with a fault put in, and failed:

====================== =================================================== ===============================================
check                  fault                                               report
====================== =================================================== ===============================================
``check-fourstate``    reset of ``sensor_ready`` removed in ``hif_ingest`` ``sensor_ready x`` from the end of the reset on
``check-sram-enables`` coefficient read enabled for all of pass 3          800 table reads a frame over the accesses
``check-sram-enables`` simulator missing                                   no window line in any of the three runs
``check-power``        idle reports replaced by the workload's             idle at 100% of the workload
``check-vt``           the partition's RVT cells renamed to SLVT           84.13% SLVT in the partition
``check-vt``           a placed top older than the partition's abstract    no result for ``hif_top``
``check-scan``         a partition flop's scan input moved two flops back  chain 4 of 1,196 flops, unbalanced
``check-scan``         a partition flop's scan input tied low              chain 4 does not follow its input
``check-flat``         the partition's ``final.spef`` missing              ``PARTITION_SPEF`` missing, no summary
``check-flat``         a partition instance misnamed (``u_partition3``)    ``read_spef -path``: no instance, no summary
``check-flat``         the partition's SPEF cut to its first 2.5M lines    93,788 loaded drivers without parasitics
``check-flat``         a time-out of 5 s                                   no summary, the session did not finish
``check-flat``         a summary figure replaced by ``n/a``                line not understood
``check-flat``         ``u_partition_0``'s mean arrival moved 50 ps later  +45.6 ps from the top's own mean, over 30 ps
``check-flat``         the partitions' arrival lines taken out (fast)      no clock reaches both the top and a partition
====================== =================================================== ===============================================

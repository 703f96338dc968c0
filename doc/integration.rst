Integration
===========

Dihing-HIF is delivered as one hard block, ``hif_top``, which holds four
placed copies of the hard partition ``hif_partition``. The chip team takes
the top with the partitions inside it, together with the partition's own
views, which flat analysis of the block needs. The partition was signed off
in its release run part-12 (commit ``050fe23``) and the top in its release
run top-13 (commit ``920442e``). Every figure in this chapter names the run
whose layout or reports it comes from. Flat figures come from ``make
check-flat`` on the final layouts of both runs (Checks, Flat timing).

Outline and placement
---------------------

=================== ====================== ============ ============ =========== =========== ============
level               outline (um)           area (um2)   core margin  routes      grid        supply pins
=================== ====================== ============ ============ =========== =========== ============
``hif_partition``   122.688 x 246.240      30,210.7     0.54 um      M1 to M6    M1, M2,     M6
                                                                                 M5, M6
``hif_top``         456.624 x 505.440      230,796.0    1.08 um      M1 to M7    M1, M2,     M9
                                                                                 M5 to M9
=================== ====================== ============ ============ =========== =========== ============

Signals run on M2 to M6 in the partition and on M2 to M7 at the top, with
clocks from M4 up. M1 holds only the cells' pins and the rails. M8 and M9
carry the top's grid and no signal wire. The wire length of each layer is
given below (sign-off routing figures of runs part-12 and top-13, um).

=================== ========= ========= ========= ========= ========= =========
level               M2        M3        M4        M5        M6        M7
=================== ========= ========= ========= ========= ========= =========
``hif_partition``   91,579    148,456   100,248   96,249    60,379    0
``hif_top``         192,808   362,763   337,520   397,421   232,310   201,982
=================== ========= ========= ========= ========= ========= =========

The partition's abstract has one obstruction over its whole outline on M1 to
M6, so at the top only M7 and the grid cross a partition. Inside the top's
outline every layer from M1 to M9 is in use, so the chip reaches the top only
at its edge pins and at the bump sites (see `Supply`_).

Partitions at the top
~~~~~~~~~~~~~~~~~~~~~

The four copies are fixed as below in the top's final DEF (run top-13). The
lower left is that of the placed, oriented copy, and the pin span is that of
the partition's pin centres in the top's coordinates.

================= ================== ============ ================= =======================
instance          lower left (um)    orientation  pin edge (um)     pin span (um)
================= ================== ============ ================= =======================
``u_partition_0`` 1.080, 258.096     R0           east, x 123.768   y 260.172 to 325.068
``u_partition_1`` 1.080, 1.128       MX           east, x 123.768   y 180.396 to 245.292
``u_partition_2`` 332.856, 258.096   MY           west, x 332.856   y 260.172 to 325.068
``u_partition_3`` 332.856, 1.128     R180         west, x 332.856   y 180.396 to 245.292
================= ================== ============ ================= =======================

All four pin groups face the central band of the spine. The copies flipped in
y stand at an origin that keeps the partition's M4 pins on the top's M4
tracks (Floorplan, Partitions).

Keep-outs and channels
~~~~~~~~~~~~~~~~~~~~~~

====================== ======================================================= =========
keep-out               rule                                                    level
====================== ======================================================= =========
macro halo             no rows within 2.0 um of a memory or a partition copy   both
memory pin strip       rows cut for a further 3.0 um beside a memory's pin     both
                       edge
partition obstruction  M1 to M6 over the whole partition outline (abstract)    top
blockages              none in either final DEF                                both
====================== ======================================================= =========

The channel between the north and south partition copies is 10.728 um high in
the final DEF (y 247.368 to 258.096), and the sensor and image pins stand
level with it. A partition's pin edge lies 13.608 um (west copies) and
13.190 um (east copies) from the nearest transpose bank. The spine and its
channels are given in Floorplan, Top. No halo is defined outside the top's
outline. Its pins lie on the outline, and its rows start at the 1.08 um core
margin.

Pins
----

Top
~~~

The top has 500 signal pins and no pin on its north edge (final DEF of run
top-13). Positions are pin centres from the lower left corner of the outline,
in y on the west and east edges and in x on the south edge. Pins on M4 and
M5 are 0.084 um deep and 0.024 um wide, pins on M6 and M7 0.069 um deep and
0.032 um wide, and pins on one layer stand at least two tracks apart.
Directions and functions are those of Interface, Top ports.

======= ================================================== ========== ======================
edge    ports                                              layers     span (um)
======= ================================================== ========== ======================
west    ``sensor_data[127:0]``                             M4, M6     248.412 to 257.104
west    ``sensor_ready``                                   M6         248.400
west    ``sensor_sof``                                     M4         249.756
west    ``sensor_valid``                                   M4         252.732
east    ``image_data[127:0]``                              M4, M6     248.400 to 257.104
east    ``image_valid``                                    M4         252.348
east    ``image_eof``                                      M4         252.444
east    ``image_sof``                                      M6         252.752
east    ``image_ready``                                    M4         254.940
south   ``scan_in[39:8]``                                  M5, M7     145.692 to 147.408
south   ``scan_out[39:8]``                                 M5, M7     147.420 to 149.148
south   ``hwdata[31:0]``                                   M5, M7     174.288 to 191.696
south   ``hrdata[31:0]``                                   M5, M7     174.928 to 188.880
south   ``hclk``                                           M7         188.496
south   ``hresetn``                                        M5         188.892
south   ``irq``                                            M5         189.564
south   ``hsize[2:0]``, ``haddr[11:0]``, ``htrans[1]``,    M5, M7     190.428 to 192.080
        ``hready``, ``hsel``, ``hreadyout``, ``hresp``,
        ``hwrite``
south   ``rst_core_n``                                     M7         194.128
south   ``scan_out[7:0]``                                  M5, M7     196.092 to 198.096
south   ``test_mode``                                      M7         205.648
south   ``scan_en``                                        M5         214.236
south   ``clk_core``                                       M7         223.056
south   ``htrans[0]``                                      M5         303.420
south   ``scan_in[7:0]``                                   M5, M7     303.440 to 303.824
south   ``scan_out[71:40]``                                M5, M7     307.452 to 309.180
south   ``scan_in[71:40]``                                 M5, M7     309.200 to 310.908
======= ================================================== ========== ======================

``htrans[0]`` is not read by the design, because NONSEQ and SEQ start an
access alike and IDLE and BUSY are answered at once. Its pin stands apart
from the other AHB pins. Bits 8 to 39 of the scan ports belong to the west
partitions and bits 40 to 71 to the east ones (see `Scan`_).

Partition
~~~~~~~~~

In its own coordinates every signal pin of the partition is on M4 at the east
edge (x 122.688 um), between y 2.076 and 66.972 um (final DEF of run
part-12). The pins are 0.084 um deep and 0.024 um wide, at a pitch of
0.096 um, and the buses interleave within that stretch. The table gives the
first and last pin centre of each bus, in order along the edge. Directions
are those of Interface, Partition ports.

====================== ===================================================================
span y (um)            ports
====================== ===================================================================
2.076 to 4.956         ``scan_in[15:0]``
2.556 to 5.244         ``scan_out[15:0]``
3.996                  ``test_mode``
5.820 to 41.532        ``tm_rd_data[255:0]``
13.788 to 14.364       ``tm_wr_valid[1:0]``
14.460 to 30.396       ``tm_wr_data[63:0]``
30.780 to 34.620       ``tm_wr_bin[15:0]``
34.716 to 35.484       ``tm_rd_valid``, ``tm_rd_lane[2:0]``
41.628 to 42.012       ``scan_en``, ``sat_event[1:0]``, ``rst_n``, ``pass_start``
42.108 to 42.492       ``pass_shift[4:0]``
42.588 to 45.372       ``pass_peak[27:0]``
42.876 to 43.644       ``partition_id[1:0]``
45.468 to 45.852       ``pass_num[1:0]``, ``image_ready``, ``pass_first``, ``pass_done``
45.948 to 46.620       ``pass_det_shift[7:0]``
46.716 to 47.388       ``part_enable``, ``mbist_start``, ``mbist_fail``, ``mbist_done``,
                       ``image_valid``, ``image_sof``, ``pass_flush``, ``image_eof``
47.484 to 66.396       ``image_data[127:0]``
47.964 to 48.252       ``coef_wr_valid``, ``drain_start``, ``clk_core``
49.212 to 66.300       ``coef_wr_data[63:0]``
61.980 to 66.780       ``coef_wr_addr[6:0]``
66.876 to 66.972       ``acc_sat_event[1:0]``
====================== ===================================================================

Supply
------

The supply enters the top from a bump array over the whole outline and runs
down through M9 and M8 to M7, which joins the top's own grid and, over each
partition, the partition's M6 supply pins. The layers that meet another level
or the chip are given below. The rest of both grids is given in Floorplan,
Power grid.

========= =========== =================================================================
layer     level       straps
========= =========== =================================================================
M6        partition   horizontal, 0.288 um wide at a 5.4 um pitch, across the whole
                      outline. 46 of each net, the partition's supply pins.
M7        top         vertical, 0.544 um wide at a 10.8 um pitch. Joined to the
                      partitions' M6 pins by vias at a cut pitch of 0.078 um.
M8        top         horizontal, 1.8 um wide at a 6.25 um pitch, VDD and VSS 3.125 um
                      apart.
M9        top         vertical, as M8, from y 1.071 to 504.369 um. 72 VDD and 73 VSS
                      straps, the top's supply pins.
========= =========== =================================================================

Bump map
~~~~~~~~

The array has 9 columns and 10 rows at a 50 um pitch, centred on the outline.
The site in column ``i`` and row ``j`` (both from 0) stands at
x = 28.312 + 50i um and y = 27.720 + 50j um, and it is VDD where ``i + j`` is
even and VSS where it is odd, 45 sites of each net.

=========== =====================================================================
axis        site centres (um)
=========== =====================================================================
x, columns  28.312, 78.312, 128.312, 178.312, 228.312, 278.312, 328.312, 378.312,
            428.312
y, rows     27.720, 77.720, 127.720, 177.720, 227.720, 277.720, 327.720, 377.720,
            427.720, 477.720
=========== =====================================================================

A pad is taken as 20 um across. Because eight strap pairs fall in one bump
pitch, every pad covers three straps of its net on each of M8 and M9, and the
drop analysis feeds each bump at the nine crossings of its net's straps under
the pad, 405 points a net. ``make bumps`` writes these points from the final
DEF (``scripts/bump_map.py``, ``signoff/hif_top.bumps.toml``).

Static drop
~~~~~~~~~~~

The limit is a static drop of 3% a rail at 1.25 times the sustained power,
over both levels together. That is 2.4% at the workload's power, shared as
2.0% for the top and 0.4% for a partition. The sign-off takes the
workload's steady-state frames: 138.4 mW for a partition (run part-13) and
793.3 mW for the top with its four partitions (run top-14), both at the
typical corner and 0.70 V. The partition is fed over all of its M6 supply
pins, and the top at the bump points.

=================================== ========= ================= ================= ==========
level                               share     VDD               VSS               run
=================================== ========= ================= ================= ==========
top, at the workload's power        2.0%      1.80% (12.6 mV)   1.96% (13.7 mV)   top-14
partition, at the workload's power  0.4%      0.34% (2.38 mV)   0.33% (2.34 mV)   part-13
top, at 1.25 times                              2.25%             2.45%             scaled
partition, at 1.25 times                        0.43%             0.41%             scaled
both levels, at 1.25 times          3%        2.68%             2.86%             scaled
=================================== ========= ================= ================= ==========

Static drop is linear in the current, so the scaled rows are the measured ones
times 1.25. The sum takes the worst partition drop and the worst top drop
together, wherever they lie. The worst top drop of both nets is at the
supply of ``u_partition_3`` and ``u_partition_2``, the east partitions, and
it leaves the top 0.04% (VSS) inside its share.

The project's own analysis takes each workload's steady-state frames, and
each memory at its estimate times its accesses per cycle (run release-2,
Checks, Power and static IR by workload). It gives these drops, all of them
estimates:

================ =================== =================== ===================
workload         top, VDD and VSS    partition, VDD and  both levels, VDD
                                     VSS                 and VSS
================ =================== =================== ===================
sustained        1.188%, 1.087%      0.277%, 0.278%      1.465%, 1.366%
sustained x 1.25 1.485%, 1.359%      0.346%, 0.348%      1.831%, 1.707%
half rate        0.877%, 0.931%      0.166%, 0.146%      1.043%, 1.077%
idle             0.775%, 0.781%      0.150%, 0.126%      0.925%, 0.908%
================ =================== =================== ===================

Both levels are within their shares in both analyses, and the sum of both
stays within 3% at 1.25 times. The top reads less here than in its
sign-off, whose memories and partitions draw more power.

What the chip must give
~~~~~~~~~~~~~~~~~~~~~~~

Both analyses take every feed point as an ideal source, VDD at 0.70 V and VSS
at 0 V, with no resistance ahead of it. The block spends the
whole 3% itself, so the chip has no share of it. Whatever drop the chip has
ahead of the bump sites (package, bumps and its own distribution) is outside
these figures and must be budgeted by the chip.

The chip must land a bump of the right net on the top's M9 straps at each of
the 90 sites, at least as large as the 20 um pad that the analysis assumes. A
chip grid that feeds the M9 straps in place of bumps must feed them at least
at the same points. The drop was not analysed for any other feed. Only static
drop is judged, and neither dynamic drop nor electromigration was checked.

Clocks
------

===================== ============ ===============================================================
port                  period       use
===================== ============ ===============================================================
``clk_core``          709 ps       core clock of both levels in ``func``. In ``shift`` the one test
                                   clock (``clk_test``) enters here at 10 ns.
``hclk``              2500 ps      AHB-Lite clock of the top in ``func``, asynchronous to
                                   ``clk_core``. In ``shift`` a test clock mux selects
                                   ``clk_core`` for the ``hclk`` domain (``test_mode`` at 1).
===================== ============ ===============================================================

Both clocks are timed with a 50% duty cycle and an uncertainty of 21 ps for
setup and 8 ps for hold. The constraints give no separate figure for jitter.
They drive each clock pin with a ``BUFx8_ASAP7_75t_R``
(Constraints, Clocks and margins).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command measures the clock arrival of each of a level's own
edge-triggered registers, midway between its early and late arrival, with
memories and clock gates left out. The mean is the level's insertion delay
and the reference of its port budgets. The table gives the ``func`` figures
of runs part-12 and top-13 (``clock_arrival_*`` in the reports), and the
reports' ``clock_latency_ns`` and ``clock_skew_ns`` are its slow mean and
spread. In ``shift`` the means of ``clk_test`` are the same within 0.1 ps.

=================== ============= ========= ======== ======== ======== ========
level               clock         corner    mean     min      max      spread
=================== ============= ========= ======== ======== ======== ========
``hif_partition``   ``clk_core``  slow      315.7    308.2    355.2    47.0
``hif_partition``   ``clk_core``  typical   236.1    227.8    266.0    38.1
``hif_partition``   ``clk_core``  fast      193.6    184.7    219.3    34.7
``hif_top``         ``clk_core``  slow      660.3    642.3    696.8    54.4
``hif_top``         ``clk_core``  typical   504.4    492.4    535.5    43.1
``hif_top``         ``clk_core``  fast      418.7    407.3    447.4    40.1
``hif_top``         ``hclk``      slow      232.8    228.1    244.2    16.0
``hif_top``         ``hclk``      typical   179.8    177.3    191.7    14.4
``hif_top``         ``hclk``      fast      150.5    148.3    163.0    14.7
=================== ============= ========= ======== ======== ======== ========

Times are in ps. Every register on a port path lies within 35.45 ps (5% of
the period) of the mean at every corner. The worst are 33.6 ps in the
partition (``rst_n_q``, slow) and 19.3 ps for ``clk_core`` and 5.1 ps for
``hclk`` at the top. The clock slew at the typical corner is at most 35.4 ps
in the partition and 43.4 ps at the top, against a limit of 60 ps.

The flow's ``final_clock.rpt`` gives the early and late latency from the
pin to every clock pin, memories and partition pins included, with the
derates applied. In the partition it runs from 282.4 to 440.4 ps (slow) and
170.1 to 269.6 ps (fast), the latest being a sum bank. At the top
``clk_core`` runs from 309.9 ps at ``u_partition_2/clk_core`` to 743.9 ps at
transpose bank 3 (slow) and from 203.4 to 475.7 ps (fast), and ``hclk`` from
209.3 to 255.6 ps (slow) and 134.3 to 168.7 ps (fast).

Flat timing reads both netlists together and gives the arrival over the
whole chip (``build/flat/*.txt``). Its means are the ones below. Its minimum,
maximum and spread also count the memories' clock pins, so they are not
comparable with the sign-off figures above.

=================== ========= ========= =========
registers           count     slow      fast
=================== ========= ========= =========
whole chip          91,414    645.8     410.1
top's own           14,710    653.5     412.2
``u_partition_0``   19,176    644.5     410.5
``u_partition_1``   19,176    646.3     411.7
``u_partition_2``   19,176    643.2     408.4
``u_partition_3``   19,176    643.5     408.3
``hclk``, top       93        229.4     146.9
=================== ========= ========= =========

The flat means of the top's own registers are 6.8 ps (slow) and 6.5 ps
(fast) earlier than the sign-off's, which reads the partitions' timing views
in place of their netlists.

What the chip's clock must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each clock pin the chip must deliver a transition no slower than that of
the ``BUFx8_ASAP7_75t_R`` the block was timed with. The pins' loads and those
transitions in the sign-off of run top-13 (run part-12 for the partition)
are given below.

======================================= ============ =========== ============ ===========
pin                                     load, slow   slow        typical      fast
======================================= ============ =========== ============ ===========
``clk_core`` of the top                 17.5 fF      47.0 ps     30.1 ps      20.3 ps
``hclk`` of the top                     2.5 fF       15.2 ps     10.3 ps      7.8 ps
``clk_core`` of the partition           2.7 fF       15.5 ps     10.5 ps      7.9 ps
======================================= ============ =========== ============ ===========

The port budgets count from the mean clock arrival at the level's own
registers, so the insertion delay is not part of them (Constraints, Port
budgets). The chip's registers that exchange data with the top must be
clocked at the top's mean arrival, and the chip's tree must reach the top's
``clk_core`` and ``hclk`` pins earlier than those registers by the top's
insertion delay at each corner (660.3, 504.4 and 418.7 ps for ``clk_core``,
232.8, 179.8 and 150.5 ps for ``hclk``). Any difference comes out of the
chip's own share of the budget. Note that the insertion delay does not scale
alike at every corner, so a balance made at one corner must be checked at the
others.

The partition's timing views declare a minimum period at ``clk_core`` of
707.0 ps (slow), 560.0 ps (typical) and 517.9 ps (fast). That leaves 2.0 ps
at the slow corner (sign-off ``min_period``, run top-13), so ``clk_core`` has
no room to run faster there. The smallest pulse-width slack is 192.5 ps at
the slow corner, at ``u_partition_0/clk_core``.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

At the top the partitions stay sinks of the clock tree, which balances each by
the latest clock pin in its timing view (``max_clock_tree_path``, about 418 ps
at the slow corner). The mean of the partition's registers lies near the
earliest, at 315.7 ps slow and 193.6 ps fast. The top's clock stage therefore
puts a chain of ``BUFx4_ASAP7_75t_SL`` in front of each partition's
``clk_core`` pin, sized to the gap that the top's settings give
(``block_clock_gap``, 91 ps slow and 54 ps fast). In run top-13 each pin has
four buffers, which delay it by 84.3 to 91.2 ps at the slow corner and 51.8 to
56.9 ps at the fast corner (``cts.log``).

Flat timing then puts each partition's mean 7.2 to 10.3 ps ahead of the top's
own at the slow corner and 0.5 to 3.9 ps ahead at the fast corner, inside the
30 ps that the constraints allow (Constraints, Partition ports). A chip that
places the partitions itself must deliver each partition's ``clk_core`` pin
early by the mean latency of its registers at every corner, and must measure
the gap again whenever either level's tree changes (Floorplan, Clock tree).

Resets
------

=================== ========== ======================================================
port                domain     behaviour
=================== ========== ======================================================
``rst_core_n``      clk_core   active low, asserted asynchronously, released through
                               a two-flop synchronizer
``hresetn``         hclk       active low, asserted asynchronously, released through
                               a two-flop synchronizer
``rst_n``           clk_core   the partition's reset, registered in the top and taken
                               as a synchronous reset
=================== ========== ======================================================

A reset must be held for at least 20.6 ns, which is 8 ``hclk`` cycles and 29
``clk_core`` cycles, and both clocks must run while it is held, because the
reset reaches most flops as a synchronous reset behind clock gates. The core
reset reaches the partitions' flops about 8 ``clk_core`` cycles after the
pin. After ``hresetn`` rises, the first AHB transfer may start at the third
rising edge of ``hclk``. The effects of each reset alone are given in
Specification, Clocks, resets and modes, and the outcome of a reset during an
AHB access in Interface, Reset during an AHB access.

In ``func`` the reset pins reach only the synchronizers' asynchronous clears.
Their paths are bounded to 709 ps with the clock latency ignored and have no
hold check. The recovery slack at the core synchronizer is 413.1 ps at the
slow corner (run top-13). In ``shift`` ``test_mode`` bypasses the
synchronizers, so both pins drive the synchronized resets and are timed as
inputs against the test clock. Removal at the ``hclk`` synchronizer's first
stage passes with 4.7 ps at the fast corner, the top's smallest hold-type
slack. The chain check shifts with both resets held high (see `Scan`_).

Port timing
-----------

Each budget is the input or output delay, counted from the mean clock
arrival of the level's own registers. Every minimum delay is 0. Every input
but the clocks is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives
4 fF. The
budgets are derived in Constraints, Port budgets.

=================== ======= ========================================== ========= ===========
level               mode    ports                                      clock     budget
=================== ======= ========================================== ========= ===========
``hif_top``         func    ``sensor_valid``, ``sensor_sof``,          clk_core  320 ps
                            ``sensor_data``, ``sensor_ready``
``hif_top``         func    ``image_ready``, ``image_valid``,          clk_core  280 ps
                            ``image_sof``, ``image_eof``,
                            ``image_data``
``hif_top``         func    ``hsel``, ``hwrite``, ``hready``,          hclk      1100 ps
                            ``haddr``, ``htrans``, ``hsize``,
                            ``hwdata``, ``hreadyout``, ``hresp``,
                            ``hrdata``, ``irq``
``hif_top``         func    ``scan_in``, ``scan_out``                  clk_core  213 ps
``hif_top``         func    ``rst_core_n``, ``hresetn``                          709 ps bound
``hif_top``         func    ``scan_en``, ``test_mode``                           held at 0
``hif_top``         shift   every port but ``clk_core`` and            clk_test  3000 ps
                            ``test_mode``, ``hclk`` and the resets
                            included
``hif_top``         shift   ``test_mode``                                        held at 1
``hif_partition``   func    every port but ``clk_core``, ``scan_en``   clk_core  400 ps
                            and ``test_mode``
``hif_partition``   func    ``scan_en``, ``test_mode``                           held at 0
``hif_partition``   shift   every port but ``clk_core`` and            clk_test  3000 ps
                            ``test_mode``
``hif_partition``   shift   ``test_mode``                                        held at 1
=================== ======= ========================================== ========= ===========

Exceptions
~~~~~~~~~~

The partition has 3 exceptions and the top 13, which cover 452 endpoints at
the top and none in the partition (sign-off figures of runs part-12 and
top-13). Their reasons are given in full in Constraints, Exceptions.

======== ========== ============================================ =============================================
mode     level      exception                                    reason
======== ========== ============================================ =============================================
func     both       ``test_mode`` held at 0                      tied low outside scan
func     both       ``scan_en`` held at 0                        low outside scan, shift timed in ``shift``
shift    both       ``test_mode`` held at 1                      tied high by the tester
func     top        two cycles of setup from ``scan_in``, hold   only deselected scan inputs and chain heads
                    at the same edge                             take them in this mode
func     top        two cycles of setup through                  the partitions' chain heads hold while
                    ``u_partition_*/scan_out``, hold at the      ``test_mode`` is 0
                    same edge
func     top        709 ps from ``rst_core_n`` and               asserted at any time, released through the
                    ``hresetn``, no hold check                   synchronizers
func     top        709 ps between ``hclk`` and ``clk_core``     two-flop synchronizers and data held by the
                    both ways, no hold check                     handshake
======== ========== ============================================ =============================================

The two multicycle paths rest on the equivalence of each level's final
netlist with its RTL, which is proved with ``scan_en`` and ``test_mode`` at
0. The sign-off command lists them as exceptions that it does not prove.

Scan
----

=============== ============ ============ ==================================================
signal          shift        capture      note
=============== ============ ============ ==================================================
``test_mode``   1            1            held for the whole test, 0 in functional use
``scan_en``     1            0            timed as an input in ``shift``, 3 ns
``clk_core``    10 ns        10 ns        the one test clock, 100 MHz, also clocks the
                                          ``hclk`` domain through the test clock mux
``hclk``        not used     not used     timed as an input in ``shift``, held low in the
                                          chain check
=============== ============ ============ ==================================================

Every flop is a scan flop except the four flops of the two reset
synchronizers, which have an asynchronous clear. The ASAP7 scan flop
(``SDFHx1`` to ``x3``) gives only ``QN``, and its ``SI`` takes the ``QN`` of
the flop before, so a chain inverts once at every flop. A partition chain
ends on the RTL's ``scan_out[i]`` register and one inverter more
(``flow/lib/stitch.tcl``). Its polarity follows from the count of inversions
in ``build/LEVEL/scan_chains.rpt``, which also names each chain's first and
last flop.

================== ========== ============ ============= ==================================
top port bits      chains     owner        flops         polarity
================== ========== ============ ============= ==================================
0                  1          top          1,847         inverting
1 to 7             7          top          1,848         not inverting
8, 24, 40, 56      4          partition    1,197         not inverting (partition chain 0)
other bits 8 to 71 60         partition    1,198         inverting (partition chains 1 to 15)
================== ========== ============ ============= ==================================

Bits ``8 + 16p`` to ``23 + 16p`` carry chains 0 to 15 of partition ``p``,
which pass through the top with no flop or inversion added. The lengths and
polarities are those that ``check-scan`` found by shifting the final
netlists of runs part-12 and top-13, in agreement with the layout's chain
reports. Loading the longest chain takes 1,848 shift cycles (18.48 us). The
top's chains start in the ``clk_core`` domain, against which the scan ports
are timed, and its ``hclk`` flops come last. A synchronizer's first stage is
always followed by its second in the same chain.

The ``shift`` constraints leave ``scan_en`` free, so both shift and capture
paths are timed at 10 ns, those between the two clock domains included.
Equivalence is proved only in the functional mode, and the chains were
simulated only in shift, with ``scan_en`` and ``test_mode`` at 1 for 4,000
cycles.

Spare cells
-----------

Each level holds 104 islands of spare cells for fixes in metal alone, 1,144
cells in the partition and 1,111 at the top (the Floorplan chapter, Spare
cells, gives the mix and the placement rule). An island holds NAND2, NOR2,
two inverters, two buffers, AO22, AOI21, OAI21 and, where a register lies
within 25 um, a scan flop (``SDFHx1``), all RVT, with every input on the
island's own ``TIELOx1``. All 104 islands of the partition and 71 of the
top's have the flop. They are named ``spare_N_KIND``, the tie nets
``spare_N_low``, and they stand in the netlists, DEF, GDS and SPEF of the
hand-off like any other cell. Every point of the partition's rows lies within
13.0 um of an island, and of the top's within 29.7 um. A spare flop is clocked
from a leaf buffer within 25 um, that of its nearest gated register's branch
where one is that near, so it can take over a register nearby without a new
clock wire. It
holds no data, since D, SE and SI are tied low, and it is in no scan chain. A
fix that uses a spare must cut its input from the tie net and route the new
connections on the layers of that level.

MBIST
-----

MBIST runs March C- over all 52 memories in the functional mode. The top's
controller tests the sixteen transpose banks and starts each partition's
controller, which tests its nine macros with both data backgrounds. The
registers are defined in Interface, Registers.

====== ================================================ ==================================================
step   access                                           note
====== ================================================ ==================================================
1      write 1 to ``IRQ_ENABLE`` bit 2                  optional, for an interrupt at the end
2      write 1 to ``CTRL`` bit 2 (``MBIST_START``)      ERROR, and nothing started, while ``STATUS``
       alone, while ``RUN`` is 0                        shows ``BUSY`` or ``MBIST_BUSY``. Written while
                                                        ``RUN`` is 1, or with ``RUN = 1`` or ``ABORT`` in
                                                        the same write, it is forbidden
3      read ``STATUS`` until bit 4 (``MBIST_DONE``)     or wait for ``irq``. ``MBIST_BUSY`` (bit 3) is
       is 1                                             1 until then
4      read ``STATUS`` bits 5, 9:6 and 10               any fail, fail of partitions 0 to 3, fail of
                                                        the transpose banks
5      write 1 to ``IRQ_STATUS`` bit 2                  clears the interrupt
6      load the coefficient table again                 MBIST writes every macro
====== ================================================ ==================================================

While MBIST runs, a write of ``RUN = 1`` or of the coefficient table also
ends with ERROR. The results stay until the next start or a core reset.

A run takes about 5,140 ``clk_core`` cycles (3.6 us). The figure is derived
from the controllers. A partition's march is 10 operations on each of 256
addresses for each of two backgrounds, 5,120 cycles, and the start, the
hand-over to the partitions and the collection of their results add about
20 cycles. The transpose banks finish earlier, after 2,560 cycles. The main
bench's ``mbist`` run agrees with it. Its runs follow each other about 5,250
cycles apart, with the register accesses and the polling included (bench of
run top-13).

================================================= ==========
fault put in by the bench (run top-13)             ``STATUS``
================================================= ==========
none                                               0x010
a stuck bit in the transpose banks                 0x430
a stuck bit in one macro kind of every partition   0x3F0
a stuck bit in one macro kind of partition 2       0x130
================================================= ==========

Hand-off views
--------------

``make handoff`` builds the views of each level under
``build/handoff/<level>/`` and lists every file, with its checksum, the run
and the commit, in ``build/handoff/manifest.tsv``.

================================== =================================================================
file                               content
================================== =================================================================
``<level>.gds``                    the final layout. The top's includes the partitions. The memories
                                   have no layout and stay empty cells.
``<level>.lef``                    the abstract: outline, pins and obstructions
``hif_partition_<corner>.lib``     the partition's timing model seen from its ports, for corner
                                   ``slow``, ``typical`` and ``fast``. The top has no Liberty view
                                   (see `Top's timing model`_).
``<level>.v``                      the final netlist without fill and tap cells. The top's
                                   instantiates ``hif_partition`` four times.
``<level>.spef``                   the parasitics of the level's own wires, extracted from the final
                                   layout with the kit's rules and the platform's via resistance
``<level>_<mode>_<corner>.sdc``    the constraints of mode ``func`` or ``shift`` at corner ``slow``,
                                   ``typical`` or ``fast``, six files a level
================================== =================================================================

Corners
~~~~~~~

The conditions below are the ``nom_voltage``, ``nom_temperature`` and
``operating_conditions`` of the kit's NLDM libraries in
``$PLATFORM_DIR/lib/NLDM``. The partition's timing views carry the same. The
memories have a typical view only, which every corner uses with its cell
delays derated by 10% each way (Constraints, Clocks and margins).

============ =========== ========== ============== =====================
corner       libraries   voltage    temperature    operating conditions
============ =========== ========== ============== =====================
slow         SS          0.63 V     100 °C         ``PVT_0P63V_100C``
typical      TT          0.70 V     25 °C          ``PVT_0P7V_25C``
fast         FF          0.77 V     0 °C           ``PVT_0P77V_0C``
memories     typical     0.70 V     25 °C          ``tt_1.0_25.0``
============ =========== ========== ============== =====================

The kit has one set of extraction rules, so one SPEF serves every corner and
the wire capacitance is the same at all three (81.8 pF in the partition,
321.8 pF at the top).

Constraints in numbers
~~~~~~~~~~~~~~~~~~~~~~

The signed-off constraints set each port delay against the register whose
clock arrival lies nearest the level's mean, which they find in the layout
at each corner. The hand-off constraints write every clock, delay, case and
exception in numbers instead. Since the arrival differs by corner, there is
one file for each mode and corner. A ``-max`` delay has the reference
register's late clock arrival at that corner added to it and a ``-min`` delay
its early one, which is how the timer reads a reference pin, and the file's
first lines name the register and both arrivals. The table gives the level's
mean at each corner (sign-off of runs part-12 and top-13).

=================== =================== ========= ========= =========
level               clock               slow      typical   fast
=================== =================== ========= ========= =========
``hif_partition``   ``clk_core``,       315.7     236.1     193.6
                    ``clk_test``
``hif_top``         ``clk_core``        660.3     504.4     418.7
``hif_top``         ``hclk``            232.8     179.8     150.5
``hif_top``         ``clk_test``        660.4     504.5     418.8
=================== =================== ========= ========= =========

Times are in ps. Midway between its early and late arrival, the reference
register of each clock lies within 1 ps of the mean.

The parasitics are extracted again for the hand-off with OpenROAD's
extraction, the kit's rules and the platform's resistance of each via, as
the sign-off extracts them. The flow's own extraction, which the layout
steps and the partition's timing views used, reads about 10% more wire
capacitance (89.7 pF against 81.8 pF in the partition), which put the
partition's setup slack at +2.0 ps where the sign-off reads +12.7 ps.

Checking the views
~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the hand-off netlist, SPEF and SDC of each
level into a fresh OpenSTA session a mode and corner, with the kit's
libraries and, at the top, the partition's hand-off Liberty. Every mode and
corner gives the signed-off slack within 3 ps, and every port the slack of
the project's constraints within 0.5 ps. On the layouts of runs part-12 and
top-13 the largest difference was 1.6 ps (``hif_top``, ``shift``, fast,
setup and hold) and every port agreed to 0.001 ps.

Partition timing model
~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views stand in for its netlist at the top. The
views are written from the final layout in the functional mode, one corner
to a session, from the constraints without their input drivers. So
``scan_en`` and ``test_mode`` have no timing arcs, and in ``shift`` only flat
timing times ``scan_en`` into the partitions. The views give the earliest and
latest clock pin behind ``clk_core`` (``min_clock_tree_path`` and
``max_clock_tree_path``) but not the mean of the registers (see `Partition
clock pins`_).

No path through a partition's data pins may show more than 10 ps more slack
through the views than in flat timing of both netlists. A view that shows
less slack is on the safe side and is reported but not held to the margin.
``make handoff-check`` times every such path at the slow and fast corners in
``func``, each once through the views at the top and once flat, both with
the hand-off SPEF, and matches them by the top register at their other end
(and by the partition copy, for paths into a partition). Clock and scan pins
are left out, because flat timing counts port budgets from the mean arrival
of the whole chip. The table gives the view's slack less the flat slack on
the layouts of runs part-12 and top-13, in ps.

============================ ======= ============== ============== =====================
paths                        paths   slow           fast           worst slack, slow,
                                                                   flat and view
============================ ======= ============== ============== =====================
into a partition, setup      1,420   -52.7 to 3.3   -40.7 to 1.2   96.3 and 96.5
into a partition, hold       1,420   -3.6 to 3.2    -1.6 to 2.5    156.0 and 153.3
out of a partition, setup    967     -9.7 to 2.0    -4.2 to 2.6    25.7 and 21.5
out of a partition, hold     967     -2.2 to 8.4    -3.5 to 3.5    58.0 and 60.3
============================ ======= ============== ============== =====================

The views are at most 8.4 ps more optimistic than flat timing. The eight
paths that differ by more than 10 ps all run from ``u_tm.part_rd_lane``
into a partition's lane tag register, where the view's setup arc is 40 to
53 ps more pessimistic than the netlist. Flat timing gives these paths more
than 300 ps of slack at the slow corner.

Top's timing model
~~~~~~~~~~~~~~~~~~

The top is handed off without a Liberty view. A model written from its
ports and read as one cell in place of the netlist was up to 53 ps
optimistic in setup and 108 ps in hold at the slow corner (run handoff-1).
That model left out the on-chip variation derate of the top's 660 ps
clock insertion, the multicycle paths of the scan ports and the bounds on
the reset ports. Chip-level timing reads the top's netlist, SPEF and SDC,
with the partitions' Liberty views or their netlists and SPEF. With the
views, these give the signed-off slack (see `Checking the views`_).

Repeating a run
~~~~~~~~~~~~~~~

A run repeated from the same layouts must give the checksums of the run it
repeats. For this reason the GDS is written with zero time stamps in its
library and structure headers, the SPEF with an empty ``*DATE``, and the
constraints with the memories' derates in the order of their cells. The
views of release 1.0 were written before these changes. Compared with a
repeat of that release by ``make handoff-compare``, both GDS and both SPEF
files differ in their time stamps only, and the partition's six constraint
files in the order of the derates only.

``make handoff-compare HANDOFF_REFERENCE=<manifest>`` compares
``build/handoff/manifest.tsv`` with the reference manifest file by file. It
prints each file as ``equal`` or ``differs`` with both checksums, lists the
files that only one manifest holds, and fails when any file differs or is
missing from either side.

Not checked, or resting on estimates
------------------------------------

==================================== ===================================================================
item                                 state
==================================== ===================================================================
DRC                                  The deck ran on sampled windows, 65 of the partition's 325 (run
                                     part-12) and 470 of the top's 2,346 (run top-13). Markers in rules
                                     that stock blocks also break were not judged, 42,714 in 12 rules
                                     in the partition and 500,084 in 16 rules at the top, the M8 and M9
                                     spacing rules among them.
memories                             The five memory kinds have no layout and stay empty cells in the
                                     GDS. DRC and LVS take them as their LEF pins. Their Liberty views
                                     are typical only and are derated by 10% each way at every corner.
LVS                                  The kit has no LVS deck. The GDS's metal and vias were traced to
                                     the cells' pins and no device was extracted. The top traces the
                                     partitions to their pins only.
antenna                              The kit has no antenna rules.
power and IR                         The memories' power is an estimate of 8 mW for a transpose bank,
                                     4.5 mW for a sum bank and 2 mW for the table and each delay
                                     memory at one access a cycle. Activity comes from a simulation
                                     without cell delays, so glitch power is left out. The partition's
                                     123.4 mW counts 62.7 mW for its memories (run part-12).
grid resistance                      The platform gives M8 and M9 no resistance. The top's grid sets
                                     them to the extraction rules' values for the drop analysis.
IR                                   Static drop only, fed ideally at the bumps and at the partition's
                                     M6 pins. No dynamic drop or electromigration was analysed.
extraction                           One set of RC rules serves every corner.
exceptions                           The two multicycle paths on the scan ports rest on the equivalence
                                     argument (see `Exceptions`_), which the sign-off does not prove.
flat port path                       In ``func`` at the slow corner the path from partition 1's chain
                                     head through ``u_partition_1/scan_out`` to ``scan_out[1]`` reads
                                     2.7 ps short against the whole chip's mean arrival. It carries a
                                     constant in that mode, and the top's sign-off passes it against
                                     the top's own mean.
timing model                         The views are held to flat timing on the optimistic side only.
                                     On eight lane-tag paths they are up to 52.7 ps more pessimistic
                                     (see `Partition timing model`_).
flat timing                          Run at the slow and fast corners only, not at the typical one.
scan                                 Equivalence covers the functional mode only. The chains were
                                     shifted in simulation, and capture was timed but not simulated.
partition bench                      The partition's own bench replays the main bench's traffic and
                                     leaves out a reset in mid-traffic, sums of more than two frames,
                                     detection shifts of 32 or more, and flow, half-rate and abort
                                     traffic. The main bench covers these at the top with the
                                     partition as RTL (Verification, Partition bench).
==================================== ===================================================================

Floorplan
=========

Dihing-HIF is laid out in two levels. The partition ``hif_partition`` is
hardened once and placed four times in the top ``hif_top``, mirrored so that
the pins of all four copies face the central band of the top's spine. Both
levels are ASAP7, with the slow corner for timing and 4 threads for every
layout step. The scripts are in ``flow/`` (``flow/lib/`` for the steps,
``flow/<level>/`` for the settings of each level) and the tools that run
them are listed in ``tools/``.

The layout is built by make, one level at a time:

================================= ==================================================================
target                            result
================================= ==================================================================
``synth-LEVEL``                   ``build/LEVEL/synth.v``, cells per unit in ``synth_units.rpt``
``floorplan-LEVEL``               ``build/LEVEL/floorplan.{odb,def}``: outline, macros, pins, taps,
                                  power grid
``scan-LEVEL``                    ``build/LEVEL/scan.{odb,def}``: plain flops swapped to scan flops
``place-LEVEL``                   ``build/LEVEL/global_place.*`` and ``placed.{odb,def}``, with
                                  ``place_setup.rpt``, ``place_hold.rpt``, ``place_metrics.txt``
``check-floorplan-LEVEL``         the floorplan check on ``placed.def``
``picture-LEVEL``                 ``doc/images/LEVEL_placed.png``
================================= ==================================================================

``synth``, ``floorplan``, ``scan``, ``place``, ``check-floorplan`` and
``pictures`` run both levels. The top's floorplan needs the partition's
abstract (``build/hif_partition/abstract.lef``) and its synthesis reads the
partition's timing view when one has been written; both come from the placed
partition.

Partition
---------

Outline
~~~~~~~

The outline is derived from the first synthesis. Standard cells and macros
fill 63% of a rectangle twice as tall as wide:

=============================== ============
quantity                        value
=============================== ============
standard cells (75,139)         10,902.5 um2
macros (9)                      7,009.0 um2
target area at 63%              28,430 um2
outline                         119.232 x 237.600 um
utilization of the outline      63.2%
core margin                     0.54 um
=============================== ============

The width is rounded to a multiple of 1.728 um, which is a common multiple of
the site (0.054 um) and the M2 to M7 pitches. The height is rounded to a
multiple of 2.16 um, a common multiple of the row (0.27 um) and the M4 pitch
(0.048 um). The top can then put each mirrored copy with its pins on the M4
tracks.

In its own coordinates the partition's port edge is east. All 639 signal pins
are on M4 at the south end of that edge (2.0 to 67.0 um, two tracks apart).

Macros
~~~~~~

Macros are found by master name, and the delay memories are assigned to a
lane by the lane index in their instance path. Origins are snapped to 0.432 um
in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks), so the
memories' left-edge M4 pins lie on M4 tracks. The fakeram pins are on one
vertical edge, so only R0 and MY are used, and each memory faces its pins to
the logic that drives it.

=============================== ================== ======= ======================== ======================================
macro                           master             orient  lower left (um)          placement
=============================== ================== ======= ======================== ======================================
``u_detect.g_bank[0]``          fakeram_256x128    MY      0.864, 151.200           west pair, pins east into the channel
``u_detect.g_bank[1]``          fakeram_256x128    R0      38.016, 151.200          west pair, pins west into the channel
``u_detect.g_bank[2]``          fakeram_256x128    MY      63.936, 151.200          east pair, pins east into the channel
``u_detect.g_bank[3]``          fakeram_256x128    R0      101.952, 151.200         east pair, pins west into the channel
``u_tm_port.u_coef``            fakeram7_128x64    R0      101.952, 71.280          east edge, between the lane bands
lane 0 ``u_a1`` (128 words)     fakeregfile_128x64 R0      66.528, 19.440           input end of lane band 0
lane 0 ``u_a2`` (64 words)      fakeregfile_64x64  R0      79.488, 21.600           input end of lane band 0
lane 1 ``u_a1`` (128 words)     fakeregfile_128x64 R0      66.528, 92.880           input end of lane band 1
lane 1 ``u_a2`` (64 words)      fakeregfile_64x64  R0      79.488, 97.200           input end of lane band 1
=============================== ================== ======= ======================== ======================================

The sum banks stand along the north edge as two facing pairs. The channels
between the banks of a pair (about 20 um) hold the accumulate logic of
``u_detect``. Below them the two lanes run as bands of about 73 um from the
port edge westward, lane 0 beside the pins. Each lane's delay memories stand
at its input (east) end, 14 um inside the coefficient table's column so that
the port registers keep a strip along the pins. The coefficient table is
flush with the east edge between the two bands and above the pins.

Every macro has a 2.0 um keep-out: no rows are made within it, so no cell can
be placed there. Rows are cut around the macros and each row segment gets a
tap cell at both ends and every 25 um (taps reach 30 um in ASAP7).

Power grid
~~~~~~~~~~

================ ========================================================== ==========
layer            shapes                                                     pitch
================ ========================================================== ==========
M1, M2           rails on the rows, 0.018 um
M5               straps 0.12 um, 0.072 um apart                             5.4 um
M6               straps 0.288 um, 0.096 um apart, out to the outline;       5.4 um
                 the partition's supply pins
================ ========================================================== ==========

Vias join M1 to M2, M2 to M5 and M5 to M6. The memories' supply bars on M4
are joined to the M5 straps that cross them. The partition routes signals on
M2 to M6.

Top
---

Outline
~~~~~~~

The top is built around the four partition copies and the spine between
them:

=============================== ================================================
quantity                        value
=============================== ================================================
core margin                     1.08 um
partition to spine channel      11.9 um (9.72 um and the spine margin)
channel between the partitions  10.8 um, level with the sensor and image pins
bank columns                    4 x 33.25 um
channel inside a column pair    18.0 um
gap between the column pairs    4.32 um
spine width                     177.6 um
south end strip                 25.92 um
outline                         437.832 x 488.160 um
=============================== ================================================

Partitions
~~~~~~~~~~

=================== =========== ============ ==========================================
instance            corner      orientation  pins face
=================== =========== ============ ==========================================
``g_partition[0]``  north-west  R0           east edge, south end
``g_partition[1]``  south-west  MX           east edge, north end
``g_partition[2]``  north-east  MY           west edge, south end
``g_partition[3]``  south-east  R180         west edge, north end
=================== =========== ============ ==========================================

All four pin groups therefore face the central band. A copy that is flipped
in y (MX, R180) has its origin at ``0.024 - H`` modulo 0.048 um, and the others
at a multiple of 0.048 um, so the partition's M4 pins stay on the top's M4
tracks (offset 0.012 um, pitch 0.048 um).

Transpose banks
~~~~~~~~~~~~~~~

The 16 ``fakeram7_256x256`` banks stand in two groups, north and south of the
central band, each two rows of four columns. Banks are taken in index order:
banks 0 to 7 in the north group (top row first), 8 to 15 in the south group.
In each row the columns form two pairs, the left bank MY and the right bank R0,
so the pins of a pair face the 18 um channel between them, where the column
read registers and write logic sit. The north group is flush with the top
edge. The south group stands on a 25.9 um strip at the south edge, which holds
the AHB slave, the register file and the MBIST controller beside the south
pins. The central band (about 115 um tall) holds the crossbar and spine
registers, with the ingest on its west side, the image output on its east
side and the sequencer.

Pins
~~~~

=========================== ======= ================================================= ==========
ports                       edge    stretch                                           layers
=========================== ======= ================================================= ==========
``sensor_*``                west    the channel between the west partitions            M4, M6
``image_*``                 east    the channel between the east partitions            M4, M6
clocks, resets, ``h*``,     south   under the spine                                   M5, M7
``irq``, ``scan_*``,
``test_mode``
=========================== ======= ================================================= ==========

Power grid
~~~~~~~~~~

================ ========================================================== ==========
layer            shapes                                                     pitch
================ ========================================================== ==========
M1, M2           rails on the rows, 0.018 um
M5               straps 0.12 um                                             5.4 um
M6               straps 0.288 um                                            5.4 um
M7               straps 0.544 um                                            10.8 um
M8, M9           straps 1.6 um, VDD and VSS 12.5 um apart                   25 um
================ ========================================================== ==========

M8 and M9 form the mesh under the 50 um bump array, with one strap of each
net under every bump row and column, and M9 carries the top's supply pins. M7
joins the mesh to the top's own grid and, over each partition, to the
partition's M6 supply pins. The M6 to M7 vias use a cut pitch of 0.078 um and
the M8 to M9 vias 0.114 um, because the default via arrays break the cut
spacing rules there. The platform gives M8 and M9 no resistance, so the top's
grid script sets them to the extraction rules' values for drop analysis. The
banks' M4 supply bars join the M5 straps. The top routes signals on M2 to M7.

Scan
----

After the floorplan, every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the scan flop of the same drive and threshold (``SDFHx1`` to ``x3``). Both
give only QN, so D, CLK and QN keep their nets and the function is unchanged
while ``scan_en`` is 0. ``SE`` is joined to ``scan_en`` and ``SI`` to the flop's
own QN until the chains (16 in each partition, 8 at the top) are stitched by
location after a first placement. Synthesis does not use ``DFFHQx4``, which
has no scan twin. The reset synchronizer flops have an asynchronous clear and
stay plain.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a level's placed DEF with its flow
settings and fails on any of these:

* an unplaced instance, or cells filling more than 75% of the core outside
  the macros
* a partition outline that is not twice as tall as wide (within 0.05)
* a macro outside the core, off the manufacturing grid, not fixed, or in an
  orientation other than R0 or MY (MX and R180 are allowed for partition
  copies at the top)
* a standard cell within the 2.0 um keep-out of a macro
* a signal pin off its planned layers, or a partition pin away from the south
  third of the east edge
* supply pins off the planned layer (M6 in the partition, M9 at the top), or
  a signal pin above the level's top routing layer (M6 in the partition, M7 at
  the top)
* fewer than 99% of the flops being scan flops, or fewer than 95% behind a
  clock gate

Floorplan
=========

Dihing-HIF is laid out in two levels. The partition ``hif_partition`` is
hardened once and placed four times in the top ``hif_top``, mirrored so that
the pins of all four copies face the central band of the top's spine. Both
levels are ASAP7. Placement is timed at the slow corner, and the clock tree
and later stages at the slow and fast corners together. The scripts are in ``flow/`` (``flow/lib/`` for the steps,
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
``cts-LEVEL``                     ``build/LEVEL/cts.{odb,def}``: clock tree, memory clocks, repair in
                                  the functional and then the shift mode
``grt-LEVEL``                     ``build/LEVEL/grt.{odb,def}``: global route, repair, route again
``route-LEVEL``                   ``build/LEVEL/routed.{odb,def}``: detailed route, ``route_drc.rpt``
``eco-LEVEL``                     ``build/LEVEL/eco.{odb,def}``: routed repair on extracted wires,
                                  functional and shift rounds
``final-LEVEL``                   ``build/LEVEL/final.{odb,def,v,spef}``: fill, checks, extraction,
                                  ``final_clock.rpt``
``gds-LEVEL``                     ``build/LEVEL/final.gds``
``views``                         the partition's ``abstract.lef`` and
                                  ``hif_partition_{slow,typical,fast}.lib``
``check-floorplan-LEVEL``         the floorplan check on ``placed.def``
``picture-LEVEL``                 ``doc/images/LEVEL_placed.png``
``picture-routed-LEVEL``          ``doc/images/LEVEL_routed.png``
``script-LEVEL SCRIPT=FILE``      a layout script of one's own in the level's settings, for example
                                  ``scripts/clock_report.tcl`` (``STAGE`` names the database)
================================= ==================================================================

Each stage reads the database of the one before and writes its own, so a
change reruns only the stages behind it. Placement, clock tree and global
routing run on 4 threads, detailed routing and the ECO on 8
(``ROUTE_THREADS``). ``synth``, ``floorplan``, ``scan``, ``place``,
``check-floorplan`` and ``pictures`` run both levels. The top's floorplan
needs the partition's abstract and its synthesis reads the partition's slow
timing view; both come from the routed partition.

Partition
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze and is a setting of the flow
(``die_width`` and ``die_height`` in ``flow/hif_partition/setup.tcl``). It was
derived from the frozen netlist, with standard cells and macros filling 63% of
a rectangle twice as tall as wide:

=============================== ============
quantity                        value
=============================== ============
standard cells, synthesized     12,105.4 um2
macros (9)                      7,009.0 um2
target area at 63%              30,340 um2
outline                         122.688 x 246.240 um
outline area                    30,210.6 um2
starting utilization            63.3%
height over width               2.007
core margin                     0.54 um
=============================== ============

The width of the target area (123.17 um) was rounded to the nearest multiple
of 1.728 um, which is a common multiple of the site (0.054 um) and the M2 to
M7 pitches. The height that then gives the target area (247.30 um) was
rounded to the nearest multiple of 2.16 um, a common multiple of the row
(0.27 um) and the M4 pitch (0.048 um). The top can then put each mirrored copy with its pins on the M4
tracks.

In its own coordinates the partition's port edge is east. All 640 signal pins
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
``u_detect.g_bank[0]``          fakeram_256x128    MY      2.160, 159.840           west pair, pins east into the channel
``u_detect.g_bank[1]``          fakeram_256x128    R0      37.584, 159.840          west pair, pins west into the channel
``u_detect.g_bank[2]``          fakeram_256x128    MY      66.960, 159.840          east pair, pins east into the channel
``u_detect.g_bank[3]``          fakeram_256x128    R0      105.408, 159.840         east pair, pins west into the channel
``u_tm_port.u_coef``            fakeram7_128x64    R0      105.408, 71.280          east edge, between the lane bands
lane 0 ``u_a2`` (64 words)      fakeregfile_64x64  R0      80.784, 4.320            input end of lane band 0, lower
lane 0 ``u_a1`` (128 words)     fakeregfile_128x64 R0      80.784, 36.720           input end of lane band 0, upper
lane 1 ``u_a2`` (64 words)      fakeregfile_64x64  R0      80.784, 84.240           input end of lane band 1, lower
lane 1 ``u_a1`` (128 words)     fakeregfile_128x64 R0      80.784, 116.640          input end of lane band 1, upper
=============================== ================== ======= ======================== ======================================

The sum banks stand along the north edge as two facing pairs. The channels
between the banks of a pair (about 20 um) hold the accumulate logic of
``u_detect``. Below them the two lanes run as bands of about 73 um from the
port edge westward, lane 0 beside the pins. Each lane's two delay memories
stand one above the other at its input (east) end, with their pin edges in
line, 14 um inside the coefficient table's column so that the port registers
keep a strip along the pins. Side by side, the nets of the eastern memory
would cross the western one's pin edge. The coefficient table is flush with
the east edge between the two bands and above the pins.

Memories are placed on a lattice of the first grid's strap pairs: before it
is placed, a memory moves away from its pins in steps of 0.432 um until the
pin edge is clear of the window that starts at 0.972 + 5.4k um in the
partition (1.512 + 5.4k um at the top) and reaches 0.312 um past it. At the
top this keeps the M5 strap pairs at least 1 um from the pins. The
partition's present grid keeps its straps off the pin edges by itself.

Every macro has a 2.0 um keep-out: no rows are made within it, so no cell can
be placed there. Beside the pin edge of every memory the rows are cut for a
further 3 um, so the router can leave each pin on M4. Rows are cut around the
macros and each row segment gets a tap cell at both ends and every 25 um
(taps reach 30 um in ASAP7).

The register files' LEF views leave a 0.076 um gap between their pins and
their M4 obstruction. The router puts min-area patches into that gap and
breaks the end-of-line rules against the supply bars and the body, so the
layout reads run-time copies (``build/macros/fakeregfile_*.lef``) whose M4
obstruction starts at the edge, as in the memories' own views. Pins, supply
bars and size are unchanged.

Power grid
~~~~~~~~~~

================ ========================================================== ==========
layer            shapes                                                     pitch
================ ========================================================== ==========
M1, M2           rails on the rows, 0.018 um
M5, core         straps 0.12 um, 0.072 um apart, offset 1.92 um, stopping   2.7 um
                 within the keep-out of every memory
M5, west edge    one more pair of the same straps, offset 0.12 um
M5, sum banks    straps 0.12 um, 0.072 um apart, over the memory only,      2.7 um
                 more than 1 um from its pin edge
M5, delay        straps 0.312 um, 0.096 um apart, over the memory only,     1.08 um
memories, table  more than 1 um from its pin edge
M6               straps 0.288 um, 0.096 um apart, out to the outline;       5.4 um
                 the partition's supply pins
================ ========================================================== ==========

Vias join M1 to M2, M2 to M5 and M5 to M6. The memories' supply bars on M4
are joined to the M5 straps that cross them, which meet M6 above. The delay
memories and the coefficient table draw 3.6 to 7 mW each, five to ten times
a sum bank, so their straps are wider and closer. The core straps are placed
so that a pair lies within 0.8 um of every row end beside a memory. That
lattice puts its first pair 1.92 um inside the west core edge, and the rows
ran out to the edge past it. In run power-ir-1 the partition's worst drop,
3.22 mV (0.46%) on VDD and 2.91 mV on VSS at the steady-state power, sat on
such a row end at y = 135.27 um, under the clock leaf buffer
``clkbuf_leaf_11_g_lane_1__u_lane_u_b2__0770_`` 1.4 um west of the first
M2-to-M5 via stack and 1 um below an M6 strap. The sign-off of run part-12
found its worst node at the same place. A pair of straps on the west core
edge now feeds those row ends from both sides. The east row ends lie
0.9 um from their last pair and were not among the worst.

=============================================== ================ ================
static drop (VDD, VSS)                          run part-12       run part-13
                                                and power-ir-1    (edge pair)
=============================================== ================ ================
own analysis, steady-state frames               0.459%, 0.416%    0.277%, 0.278%
sign-off, its own window and memory estimates   0.375%, 0.34%     0.34%, 0.33%
=============================================== ================ ================

The sign-off of run part-12 averaged the whole workload run (123.4 mW), and
that of run part-13 the steady-state frames (138 mW), so its drop fell while
its power rose. The picture shows the worst VDD drop in each square micron,
red at 2.8 mV (0.4%), run power-ir-1 on the left and part-13 on the right
(``scripts/reports/drop_map.py``, see run part-13).

.. image:: images/hif_partition_drop_map.png
   :width: 360
   :alt: worst VDD drop per square micron of the partition, before and after the west edge straps

The partition routes signals on M2 to M6.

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
channel between the partitions  10.728 um, level with the sensor and image pins
bank columns                    4 x 33.25 um
channel inside a column pair    24.0 um
gap between the column pairs    4.32 um
spine width                     189.6 um
south end strip                 25.92 um
outline                         456.624 x 505.440 um
=============================== ================================================

Partitions
~~~~~~~~~~

=================== =========== ============ ==========================================
instance            corner      orientation  pins face
=================== =========== ============ ==========================================
``u_partition_0``   north-west  R0           east edge, south end
``u_partition_1``   south-west  MX           east edge, north end
``u_partition_2``   north-east  MY           west edge, south end
``u_partition_3``   south-east  R180         west edge, north end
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
so the pins of a pair face the 24 um channel between them, where the column
read registers, the write word copies and the write logic sit. At 18 um,
with the write copies added, global routing overflowed at the pins of banks
6 and 7 (run top-8), so the channel is 24 um. The north group is flush with the top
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
M8, M9           straps 1.8 um, VDD and VSS 3.125 um apart                  6.25 um
================ ========================================================== ==========

The supply enters from a 50 um bump array over the whole die. The array has
9 columns and 10 rows, centred on the die (first site at 28.312, 27.720 um),
and its nets alternate in both directions: the site in column i and row j is
VDD where i + j is even and VSS where it is odd. Each net then has 45 bumps,
and its nearest bumps are 70.7 um apart on the diagonals. The bump pads are
taken as 20 um across.

M8 and M9 carry no signals at the top, so they are filled as far as the deck
allows. Their straps are 1.8 um wide (the maximum width is 2.0 um), and eight
pairs fall in one bump pitch. Every pad therefore covers three straps of its
own net on each layer, and the same pattern under every bump, whatever the
bump's place. The M8 to M9 vias fill each crossing of a net's straps (cut
pitch 0.114 um). Static IR at the top is fed at the bumps
(``signoff/hif_top.bumps.toml``, written by ``scripts/bump_map.py`` from the
final DEF with ``make bumps``): each bump is a source at every crossing of
its net's M8 and M9 straps within its pad, nine points a bump.

M9 carries the top's supply pins. M7 joins the mesh to the top's own grid
and, over each partition, to the partition's M6 supply pins. The M6 to M7
vias use a cut pitch of 0.078 um, because the default via arrays break the
cut spacing rules there. The platform gives M8 and M9 no resistance, so the
top's grid script sets them to the extraction rules' values for drop
analysis. The banks' M4 supply bars join the M5 straps. The top routes
signals on M2 to M7.

Scan
----

After the floorplan, every plain flop (``DFFHQNx1`` to ``x3``) is replaced by
the scan flop of the same drive and threshold (``SDFHx1`` to ``x3``). Both
give only QN, so D, CLK and QN keep their nets and the function is unchanged
while ``scan_en`` is 0. Synthesis does not use ``DFFHQx4``, which has no scan
twin. The reset synchronizer flops have an asynchronous clear and stay plain.

The chains are stitched after the first global placement
(``flow/lib/stitch.tcl``). The flops are walked in bands of 2.16 um,
alternately east and west, domain by domain, and the walk is cut into chains
of equal length. Each chain starts at ``scan_in[i]`` and ends at
``scan_out[i]``:

=============== ======= ============ =================================================
level           chains  flops each   chain end
=============== ======= ============ =================================================
partition       16      1,197-1,198  the RTL's ``scan_out[i]`` register, then an inverter
top             8       1,847-1,848  the cell that drove the tied-off ``scan_out[i]``
=============== ======= ============ =================================================

The partitions' chains pass through the top on ``scan_in``/``scan_out``
bits 8 to 71. SI takes the QN of the flop before, so a bit is inverted at
every flop. ``build/LEVEL/scan_chains.rpt`` gives each chain's first and last
flop, its length and its number of inversions, from which the tester's
expected polarity follows. A synchronizer's first stage (``meta``) is always
followed by its own second stage, so that no chain ends on it and the
metastable flop feeds nothing else. At the top the chains start in
``clk_core``, against which ``scan_in`` is timed, and the ``hclk`` flops
come last.

``scan_en`` reaches every SE pin, of the flops and of the clock gates, through
a tree built by location: BUFx4 for each 6 um square of loads, BUFx8 for
each 40 um square of those and BUFx12 above, until eight loads are left for
the port. Buffers that placement had already put on ``scan_en`` are removed
first. The shift mode's repair sizes the tree for its slew limit.

Equivalence of the final netlist with the RTL is proved with ``scan_en`` and
``test_mode`` held at 0 and the scan outputs taken off both sides (``make
equiv-LEVEL``; ``tools/`` names the checker).

Spare cells
-----------

Both levels carry islands of spare cells, so that a functional fix after
tape-out can be made by changing metal alone. ``flow/lib/spares.tcl`` adds
them after the first global placement and the chain stitching, and the
detailed placement that follows legalizes them with the rest. Each island
holds one cell of each kind below in one row, every input on one tie cell of
its own:

========= ========================= ===========================================
name      cell                      use in a fix
========= ========================= ===========================================
``tie``   TIELOx1                   ties the inputs of the island low
``nand2`` NAND2x1
``nor2``  NOR2x1
``inv_0``, INVx2                    also drives a select for the AO22
``inv_1``
``buf_0``, BUFx2                    repeater or hold delay
``buf_1``
``ao22``  AO22x1                    two-input mux with an inverter (the kit has
                                    no mux cell)
``aoi21`` AOI21x1
``oai21`` OAI21x1
``flop``  SDFHx1                    a register, with scan input
========= ========================= ===========================================

Instances are named ``spare_N_KIND`` and the tie net ``spare_N_low``. The
islands sit at the centres of a square grid over the core. Where a macro or
partition (with its halo) covers a centre, the island moves to the free point
of that square nearest to it, and a square without one gets no island. The
script samples the rows every 2 um and stops the flow if any point lies
farther from an island than the level's reach:

========================= ============ ============
figure                    partition    top
========================= ============ ============
grid pitch                16.2 um      36.0 um
reach allowed             14.0 um      32.0 um
islands                   104          104
islands with a flop       104          71
farthest row point        13.0 um      29.7 um
spare cells (with ties)   1,144        1,111
========================= ============ ============

The gates and ties are dont_touch, so that repair neither removes nor sizes
them. The spare flop is left free, because the tree builder stops on a
dont_touch sink. An island gets a flop only where a register lies within
25 um (Manhattan), since the flop's clock must come from a leaf buffer
nearby. The flop's clock pin is put on the gated clock of the nearest
register behind a clock gate, taken off again while the tree is built (an
island can stand half a grid pitch from the rest of that branch), and then
hung on the nearest leaf buffer of that branch that clocks registers. Where
that leaf lies more than 25 um away, the flop takes the nearest leaf of any
branch that clocks registers, gated or not. D, SE and SI are tied low, so
the flop holds no data and only its clock pin draws power.

Two layouts of the top led to these rules (run top-14). With the spare
flops inside the tree, the flow's final timing missed setup by 14.9 ps on a
transpose read path whose launching branch carried six of them, and met by
5.4 ps with the flops hung after the tree. Islands in the channels beside
the partitions and at the north and south ends were then up to 116 um from
their branch's nearest leaf, and the sign-off's clock slew check failed at
``spare_5_flop/CLK`` (63.4 ps against 60 ps at the typical corner). At the
top 33 islands have no register within 25 um and carry no flop, and the
farthest spare flop hangs 25.2 um from its leaf. Every island of the
partition has a register within 4.6 um and its flop's own branch within
19.4 um.

The spares are not in the synthesized netlist. They are therefore outside
the starting utilization, which is taken at the floorplan (the partition
stays at 63% in its frozen outline), and outside ``synth_cells``. They are
counted in every later figure: cell counts and area, final utilization,
power, the SLVT share (all spares are RVT, so they add to the cells and not
to the SLVT count) and the clock-gating share, where a spare flop counts as
gated exactly when its leaf is behind a clock gate (every one in the
partition). The spare cells take 126 um2 in the partition (0.9% of its cell
area) and 114 um2 at the top. The sign-off's structure check does not report them,
since their outputs are left open and no net of theirs is a constant output,
so they need no allowance there. A trial allowance for ``spare_*`` failed
that check as a name that matches no finding.

Clock tree
----------

Both levels build the tree on the slow corner with SLVT buffers (BUFx16f at
the root, BUFx4 to BUFx12 below), a slew aim of 50 ps, so that the 60 ps
limit at the typical corner holds, and a skew bound of 30 ps. The clock wire
is priced on M5 (``set_wire_rc -clock -layer M5``), because the platform's
clock value overstates its delay nearly threefold.

The partition's root clock gate ``u_root_gate.u_icg`` is the clock gate on
the ``clk_core`` port net, and its enable flop ``root_enable`` is the flop
behind the gate's enable. Both are fixed beside the clock pin before global
placement, so the tree starts at the gate.

Memory clock pins are taken off the clock nets before the tree is built, since
the tree builder would otherwise put them on a tree of their own that clocks
them far from their registers. Afterwards each memory gets a BUFx8 beside its
clock pin, first fed from the input of the leaf buffer nearest the pin. The
registers that launch into the memory or capture from it are then traced
through the logic (807 per transpose bank at the top), and the buffer is
moved to the tree net that brings the memory's clock closest to their median
arrival. Candidates are the buffers of the memory's own ungated branch within
60 um of its clock pin (``memory_clock_reach``), and the six best by arrival
are timed in place, so that the wire to each counts. A clock gate that drives
memories directly (the partition's sum-bank gate) is made ICGx4 first.

At the top the partitions stay sinks of the tree. The tree builder balances
each by the latest register in its timing view, which leaves the partition's
registers 91 ps (slow) and 54 ps (fast) ahead of the top's mean arrival
(``block_clock_gap``). Once the memories hang on the tree, BUFx4 SLVT buffers
are put in front of each partition's ``clk_core`` pin, one at a time, for as
long as the worse corner comes closer to its gap. Four buffers are used (84
to 91 ps slow, 52 to 57 ps fast). The gaps must be measured again whenever
either level's tree changes. Each is the difference between the means in the
flat clock arrival table (``make check-flat``) plus the delay that
``cts.log`` prints for the chains.

Once the tree stands, ``::clock_tree_built`` is set and the constraints are
read again, so the port budgets count from the tree's mean arrival. Setup and
hold are then repaired with the hold margins below, and the cells are
legalized. A second session reads the shift constraints, where ``scan_en`` is
free, and repairs the ``scan_en`` tree and the chains' hold.

=================================== ============ ============
figure                              partition    top
=================================== ============ ============
hold margin, functional (ps)        10           5
hold margin, shift (ps)             10           0
insertion delay, typical (ps)       225 to 345   141 (partition pins) to 563
=================================== ============ ============

The sign-off holds every register on a port path within 5% of the period
(35.45 ps) of the mean arrival of its clock's port registers. The ends of
the top's own scan chains are such registers, and the stitching places them
with no regard to the tree. In run top-14 the first flop of chain 4,
``u_tm.read_q[86]``, was clocked 36.35 ps after the mean on the routed
layout, while the estimate after the tree had it only 9 ps late. The top's
first functional ECO round (``flow/hif_top/eco.tcl``) therefore takes the
registers whose data a port reaches, or that drive a port, through buffers
and inverters alone, finds each one further than 20 ps
(``port_skew_target``) from its clock's mean on extracted wires, and moves
its clock pin to the leaf of its own branch within 40 um
(``port_skew_reach``) whose arrival brings it closest to the mean. The two
clock nets are then rerouted. It moved two flops, ``u_tm.read_q[86]`` from
+39.8 to about +23 ps. A register stays on its own branch, so its clock
gate and function are unchanged.

``scripts/clock_report.tcl`` writes each clock's insertion delay, spread and
skew at every corner (``build/LEVEL/cts_clock.rpt`` and
``final_clock.rpt``, or ``make script-LEVEL SCRIPT=scripts/clock_report.tcl``).

Arrival spread in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures here are from the layouts of run part-12 (release 1.0), timed in
OpenSTA on ``final.v`` with ``constraints/hif_partition_func.sdc``, the cell
libraries of one corner from ``flow/flow.mk`` and either the flow's
``final.spef`` or the sign-off's extraction
(``build/signoff/hif_partition/parasitics/SS.spef``). Each register counts
midway between its early and late arrival, as in the flat timing check. The
flat session clocks every partition register 327.9 ps later (the top's delay
to the clock pin), so its range of 635.7 to 740.7 ps is the partition's own
307.8 to 412.8 ps.

Clock arrival at the slow corner with ``final.spef`` (ps, flat = partition +
327.9):

=========================== ======= ================ ================ ==========================================
registers                   count   partition        flat             clock path
=========================== ======= ================ ================ ==========================================
other flops and memories    19,151  307.8 to 333.5   635.7 to 661.4   tree leaves behind the root and unit gates
reset and enable flops      9       339.4 to 350.5   667.3 to 678.4   ungated branch ahead of ``u_root_gate``
sum-bank flops              12      357.7 to 358.4   685.6 to 686.3   ``u_detect.u_bank_gate``, one BUFx16f
sum-bank memory clocks      4       411.1 to 412.8   739.0 to 740.7   ``u_detect.u_bank_gate``, a BUFx8 each
all, mean                   19,176  316.7
=========================== ======= ================ ================ ==========================================

The tail is the sum banks' branch. ``u_detect.u_bank_gate`` stands at 68.1,
154.4 um, about 160 um from the root gate, behind seven tree buffers of which
the last three have fanout one. When the tree was built the gate drove only
a BUFx16f for the twelve bank flops (``check_data``, ``check_pending`` and
``bist_error`` of each bank), and ``cts.log`` gives a skew of 10.3 ps over
the 19,167 sinks. The memory clock step then hangs the four banks' BUFx8
buffers on the gate's output, 108 to 137 um away at the north edge. With
23.6 fF of wire on that net the gate's output slew reaches 126 ps, the bank
flops come 41 ps after the mean and the memories 94 to 96 ps after it. The
step finds no earlier net for these buffers, because all candidates of the
memory's own branch lie behind the gate (``cts.log``: registers 932 at
median 370.0, pin 482.9, was 482.9).

The spread was not chosen by repair. Neither ``flow/lib/cts.tcl`` nor the
level's ``clock.tcl`` sets a clock latency or buffers chosen clock pins, and
``cts_extra_args`` is empty. The 853 clock buffers, gates and memory clock
buffers of ``final.def`` keep the masters and places of ``cts.def``, except
one leaf buffer moved 0.27 um by legalization.

Worst paths into ``u_detect.g_bank[0].u_bank.u_ram`` (``report_checks``,
ps), setup from ``u_detect.g_lane[0].u_lane.scaled_7[8]`` to ``wd_in[108]``
and hold from ``u_detect.g_lane[0].u_lane.gathered[83]`` to ``wd_in[84]``:

=============================== ============ ============ ============ ============
figure                          setup, slow  setup, slow  hold, fast   hold, fast
                                sign-off RC  final.spef   sign-off RC  final.spef
=============================== ============ ============ ============ ============
launch clock                    347.7        349.6        184.7        185.0
capture clock at ``clk``        385.3        385.2        272.1        269.5
clock uncertainty               21.0         21.0         8.0          8.0
reconvergence pessimism         16.1         16.1         9.0          9.0
library setup or hold time      50.0         50.0         50.0         50.0
hold buffers on the path        142.1        142.7        21.4         21.7
slack                           12.7         2.5          11.1         16.5
=============================== ============ ============ ============ ============

Setup takes the late launch against the early capture, so the banks'
lateness counts 37.6 ps in the setup check and 87.4 ps in the hold check. A
path from ``g_lane[0].u_lane.stored[108]`` must then take 135.1 ps to
``wd_in[108]`` at the fast corner (86.1 ps of lateness, 8.0 ps uncertainty
less 9.0 ps pessimism, 50.0 ps hold), and through one adder stage it takes
118.2 ps. This is why ``hold9770`` (repair after the tree) and
``hold26783``, ``hold26951`` and ``hold26952`` (repair on global routes)
stand on the adder's output. They leave that path 36.3 ps of hold and cost
the path from ``scaled_7[8]`` 142.1 ps at the slow corner. The partition's
worst hold, 5.7 ps, runs from ``gathered[83]`` into ``g_bank[2]``. The
memories have a single Liberty view, characterized at the typical corner and
read at every corner, so their setup and hold times are 50 ps at both
corners. The 0.90 and 1.10 derate in the SDC is a cell delay derate, which
scales the memories' output arcs and leaves these checks as the view gives
them.

The reading gives no reason to change the tree. The tree is balanced, the
repair stages left it alone, and every path into and out of the banks meets
timing at both corners (the worst from ``g_bank[0]`` to a register has
52.8 ps of setup at the slow corner with ``final.spef``). The lateness comes
from the memory clock step on the gated bank branch. A change there would
pay only if the accumulate path needed more setup margin, since an on-time
bank clock would give back most of the 142.1 ps of hold buffers, less the
37.6 ps that the late capture now gives.

Routing
-------

Signals route on M2 to M6 in the partition and M2 to M7 at the top, clocks
from M4, with the platform's 0.25 global routing adjustment. A global route
that leaves an edge without a free track stops the stage. Repair on global
routes is followed by a second global route, and detailed routing starts
from a fresh global route of the saved stage. The last violations are left to
the routed repair on the routed database, which repairs on extracted wires
(rules ``rcx_patterns.rules``, with the kit's via resistances set on the cut
layers) and reroutes what it changed. The partition runs a functional round
and then a shift round. The top runs functional, shift, functional and
shift again, because a shift round cannot see functional setup and its hold
buffers landed on the sensor port's data paths (run top-8). The shift rounds
at the top mend hold alone. Before each functional round the top removes the
hold buffers on paths that miss setup. Every routed report reads the SPEF
that the stage extracted back into the timer, because extraction alone
leaves the timer without wires.

The final stage fills the rows with the filler cells of all three threshold
flavours, checks placement, antennas (ASAP7 has no rules) and the router's
rules, writes the netlist without fill and taps, and extracts the SPEF.

Before that, the final stage narrows the M4 landing of each grid via that
lands on a memory's supply bar. The grid generator sizes the landing to the
bar, 96 nm high, and the memories have no layout, so the landing stands alone
in the GDS. The kit's rules refuse an M4 to M7 shape whose width across its
direction is an even multiple of the minimum (M4.W.3 and its like). Each such
landing loses one minimum width, half on either side, and still encloses its
cuts. In the partition these are the 1x4 and 1x5 arrays under the 0.312 um
straps (2,474 vias). The top's grid has none.

GDS and views
-------------

``flow/lib/gds.py`` streams the final DEF with KLayout and the platform's
technology file, and takes each cell's layout from the kit's GDS files (and,
at the top, from the partition's GDS). The memories ship without a layout and
stay empty cells. In the partition's GDS every pin shape (datatype 251) is
also drawn on its metal (datatype 0), so that the top's wires meet metal at
the partition's edge.

The partition's abstract LEF and its Liberty views come from the final
database, each corner in a layout session of its own with only that corner
loaded, and from a copy of the constraints without ``set_driving_cell``,
which would otherwise count the clock port's driver into every arc.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a level's placed DEF with its flow
settings and fails on any of these:

* an unplaced instance, or cells filling more than 75% of the core outside
  the macros
* a partition outline that is not twice as tall as wide (within 0.05), that
  differs from the frozen outline, or that is off its 1.728 x 2.16 um grid
* a partition starting utilization outside 62% to 64% (one point either side
  of the specification's 63%), counted as the synthesized cells of the
  floorplan stage and the macros over the outline; a new netlist outside that
  band needs a new outline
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

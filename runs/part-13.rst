Partition with spare cells, west edge straps and a windowed power, run part-13
==============================================================================

Run part-13 rebuilt the partition from synthesis with three changes: spare
cell islands (Floorplan, Spare cells), one more M5 strap pair on the west
core edge (Floorplan, Power grid), and the sign-off's power judged over the
steady-state frames of the workload replay. The RTL is unchanged and the
synthesized netlist is the one of run part-12 (79,236 cells). The layout
ran at 4 threads (8 for detailed routing and the routed repair) and the
sign-off figures come from ``signoff run signoff/hif_partition.toml -j 4
--only bench,size,placement,routing,power,ir,slack,constrained,exceptions,clocks,electrical
--record`` (22 minutes), which renewed the partition's rows of
``runs/signoff.csv``.

Static drop
-----------

In run power-ir-1 the partition's worst drop was 3.22 mV (VDD) and 2.91 mV
(VSS) at the steady-state power, against 2.8 mV for the 0.4% share. The
worst nodes of both analyses, the project's own and the sign-off's, lay on
the row at y = 135.27 um at the west core edge, under the clock leaf buffer
``clkbuf_leaf_11_g_lane_1__u_lane_u_b2__0770_`` (x = 1.08 um)::

  clkbuf_leaf_11_g_lane_1__u_lane_u_b2__0770_   VDD M1    1.080  135.270 3.216 mV
  PHY_EDGE_ROW_498_a_Left_1996                  VDD M1    0.594  135.270 3.179 mV
  g_lane\[1\].u_lane.u_b2.line_im\[6\]\[2\]$_DF VDD M1    1.323  135.270 2.928 mV
  clkbuf_leaf_2_g_lane_1__u_lane_u_tb__0255_    VDD M1    1.944  123.390 2.001 mV

The core's M5 pairs start 1.92 um inside the core (the first at x = 2.46 um),
because their lattice follows the memories' placement, so every row runs
1.9 um west of its first M2-to-M5 via stack with no feed at its end. The
nearest M6 strap lies 1 um above that row. Among the 3,000 worst nodes,
623 (VDD) lay within 5 um of the west edge, against 38 near the east edge,
whose last pair is 0.9 um from the row ends. One pair of straps on the west
core edge (offset 0.12 um) now feeds those row ends from both sides.

============================================ ===================== =====================
static drop                                  before                after (part-13)
============================================ ===================== =====================
own analysis (``ir.tcl``), steady frames     3.22 mV, 2.91 mV      1.94 mV, 1.95 mV
                                             0.459%, 0.416%        0.277%, 0.278%
  cells, memories (mW)                       72.95, 8.33           72.90, 8.33
  worst node                                 west row end, 135.27  ``clkbuf_0`` of lane
                                                                   1's ``u_a1``, x 71.9
sign-off ``ir``                              0.375%, 0.34%         0.34%, 0.33%
  power (mW)                                 123.37, whole run     138.39, steady frames
============================================ ===================== =====================

The own analysis before is run power-ir-1 (part-12 layout). After, it was
solved with the same activity and memory loads on the part-13 layout
(``make build/reports/workload.hif_partition.VDD.ir.json`` and ``VSS``), so
the placement changed with the grid. The drop map of the Floorplan chapter
(``doc/images/hif_partition_drop_map.png``) was drawn from the two VDD
voltage files with ``scripts/reports/drop_map.py --net VDD --width 122.688
--height 246.24 --scale-mv 2.8``, and the two pictures joined side by side
with ImageMagick (``convert A -border 4 B -border 4 +append -colors 64``).
The first grid change met the share in both analyses, so no second one was
tried.

Power window
------------

The partition bench's workload replay now prints ``FIGURE steady_from_ns``
at its second pass 1 start (18,655.2 ns) and ``FIGURE steady_to_ns`` at its
last (43,487.2 ns), and ``[power]`` takes that window::

  PASS  power        3 of 3 items passed, 838 s
        note: activity is counted from 18655.2 to 43487.2 ns of the run's 59575.9

============================================ ===================== =====================
sign-off power and drop, part-13 layout      whole run             steady frames
============================================ ===================== =====================
power (mW)                                   123.36                138.39
drop, VDD and VSS                            0.32%, 0.31%          0.34%, 0.33%
============================================ ===================== =====================

The whole-run column comes from a copy of the configuration without
``from_ns`` and ``to_ns``, run with ``--only power,ir`` on the same layout.
The window adds 12% to the partition's power, as the steady frames hold no
configuration and no pipeline fill, and 0.02% to its drop.

Spare cells and layout
----------------------

``flow/lib/spares.tcl`` placed 104 islands of 11 cells (1,144 cells) on a
16.2 um grid, every row point within 13.0 um of an island. A first layout
had one router violation left, a V5 cut spacing on ``net3503`` where it
crossed the coefficient table's M5 straps with a 48 nm jog on M6. Rerouting
the net alone gave the same jog 5 um further south, so the route stage now
puts a short obstruction on the metal at each violation before it reroutes
the net, and the second route was clean::

  route: round 1, 1 violations on 1 nets rerouted: net3503

================================== ================== ==================
figure                             part-12            part-13
================================== ================== ==================
cells (final netlist)              91,709             92,715
cell area (um2)                    14,640.6           14,741.3
SLVT share (flow)                  8.0%               5.5%
setup WNS, SS, sign-off (ps)       +12.7              +6.1
hold WNS, sign-off (ps)            +5.7               +6.9
router DRC, antennas               0, 0               0, 0
power, sign-off (mW)               123.37             138.39 (steady)
wire length (um)                   496,911            509,901
================================== ================== ==================

The structure, equivalence and RTL checks passed on the part-13 netlist
(``--only structure,equiv,rtl``), as did ``make equiv-hif_partition``. A
trial configuration with an ``[[allow]]`` entry for ``spare_*`` as constant
outputs failed ``structure`` (``[[allow]] names that match no finding:
constant_output spare_*``), since the islands' outputs are left open, so no
entry was added. Not run here: DRC, LVS, mutants, coverage and gatesim,
which the release run covers.

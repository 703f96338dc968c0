Top with balanced partition clocks, run top-11
=============================================

Run top-11 takes the top of run top-10 and changes two things: the
partition's GDS of run part-10, whose grid via landings no longer break
M4.W.3, and buffer chains in front of the partitions' clock pins.

Clock balance
-------------

Flat timing of run top-10 put the partitions' registers 89 to 92 ps ahead
of the top's own at the slow corner and 52 to 56 ps at the fast corner,
against the 30 ps of the constraints chapter. The tree builder balances each
partition by the latest register of its timing view (``max_clock_tree_path``,
418 ps slow), while the mean of its registers lies near the earliest (317 ps
slow against 298). The clock stage now puts BUFx4 SLVT buffers in front of
each partition's ``clk_core`` pin, one at a time, while the worse corner comes
closer to the measured gap. Four buffers a pin gave 84 to 91 ps slow and 52
to 57 ps fast (``cts.log``)::

  clock: u_partition_0/clk_core behind 4 BUFx4_ASAP7_75t_SL, delay slow 90.3, fast 56.3, worst error 2.3
  clock: u_partition_1/clk_core behind 4 BUFx4_ASAP7_75t_SL, delay slow 84.3, fast 51.8, worst error 6.7

======================================= ============= =============
figure (flat, ``check-flat``)           top-10        top-11
======================================= ============= =============
top's own mean arrival, slow / fast     650.1 / 411.5 644.9 / 407.5
partitions' mean arrival, slow          557.9 to 561  638.9 to 642
partitions' mean arrival, fast          355.3 to 359  405.9 to 409.5
least boundary setup, slow (ps)         12.6          6.1
least boundary hold, fast (ps)          38.3          43.3
all paths incl. ports, func slow setup  -53.2         +2.0
all paths incl. ports, func slow hold   -27.8         +19.4
top cells                               116,645       109,586
======================================= ============= =============

The least boundary setup is now on the image data out of partition 1 into
the top's port registers, whose wire takes about 450 ps through ten small
buffers. The partitions' early clock had hidden that, and the routed repair
now covers it. The top came out with 7,059 fewer cells. Which repairs fell
away was not traced.

Whole run
---------

The top was rebuilt with ``make gds-hif_top`` (6 minutes, with the
partition's layout files marked old) and judged with
``signoff run signoff/hif_top.toml -j 4 --record`` (97 minutes). Setup was
+10.4 ps (func, SS), hold +4.5 ps, and the DRC deck found no judged marker
in its 470 windows, where run top-10 had 883 of M4.W.3. The verdict still
read FAIL, because the run took the pending list as it stood when it
started, with the row for those markers:

::

  FAIL  drc          3 of 4 items passed, 5803 s
        fail pending/*: nothing fails under the pending row hif_top:drc: remove the row
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL hif_top (not signed off): 27 passed; failed: drc; open: levels

The row was removed and the whole run repeated on the same layout. The
first repeat stopped after 51 minutes, when the disk ran full and the sign-off
command could not write its DRC results (``OSError: [Errno 28] No space left
on device``). Old scratch builds were deleted, and the second repeat ran to
the end (97 minutes)::

  PASS  lock, size, structure, design, equiv, placement, bench, grid, coverage, lvs,
        power, macros, crossings, electrical, parasitics, slack, corners, ir, gatesim,
        exceptions, constrained, clocks, sdc, routing, rtl, mutants, drc, goals
  PASS  drc          3 of 3 items passed, 5715 s
        note: the deck ran on 470 of the die's 2346 windows; --seed draws others
        note: 373486 markers lie in 16 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 1 items passed, 0 s
        fail hif_partition: build/signoff/hif_partition/report.json says OPEN
  SIGNOFF OPEN hif_top (not signed off): 28 passed; open: levels

================================== ============ ============
figure                             top-10       top-11
================================== ============ ============
setup WNS, func SS (ps)            +9.4         +10.4
hold WNS (ps)                      +5.6         +4.5
DRC markers judged                 883          0
static IR drop, VDD / VSS          1.14% / 1.57% 1.14% / 1.57%
lines / branches reached           99.4 / 98.8  99.4 / 98.7
verdict                            FAIL         OPEN
mutants, all / control             27 / 16      27 / 16
gate-level runs                    24 of 24     24 of 24
================================== ============ ============

Reproduction
------------

CI's script (``bash .ci/run``, 20 steps, 50 minutes with the mutant runs now
beside the layout) was run on a fresh checkout with an empty build folder
and an empty home. It passed every step, and its final DEF of both levels and
the top's final netlist were identical to the ones judged here.

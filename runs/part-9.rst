Partition whole sign-off, run part-9
====================================

Run part-9 is a fresh build of the partition with the grid of run part-8,
the routed stages reading their extraction back and the routed repair in
its hook (``make gds-hif_partition views`` into an empty folder, 3 minutes
37 seconds). It is the first whole sign-off run of the partition, made with
``signoff run signoff/hif_partition.toml -j 4 --record`` (56 minutes).

::

  PASS  lock, placement, size, structure, grid, design, equiv, crossings, lvs,
        parasitics, electrical, slack, corners, rtl, bench, power, routing,
        exceptions, constrained, clocks, sdc, coverage, macros, ir, gatesim, drc
  OPEN  mutants      1 of 2 items passed
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row hif_partition:record: remove the row
  SIGNOFF FAIL hif_partition (not signed off): 26 passed; failed: record; open: mutants;
        not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run recorded its figures in ``runs/signoff.csv``, so the record check
itself passed, and the pending row that waited for it was stale. The row
was removed after the run, which was not repeated; with the present pending
list the same run reads SIGNOFF OPEN, on the control mutants alone.

================================== ============ ============
figure                             part-7       part-9
================================== ============ ============
setup WNS, SS (ps)                 +5.8         +12.7
hold WNS, FF (ps)                  +7.6         +5.7
static IR drop, worst rail         1.43%        0.375%
standard-cell and macro power (mW) 123.7        123.4
clock skew / port skew (ps)        not read     47.0 / 39.5
clock slew (ps)                    not read     35.4
cells placed                       91,465       92,839
lines / branches reached           99.8 / 99.5  99.8 / 99.5
gate-level runs                    not passed   24 of 24
================================== ============ ============

The IR figure rests on the memories' power estimates. DRC ran on 65 of the
325 windows, and 42,714 markers in the 12 rules that stock blocks also break
were not judged. LVS traced metal and vias to the cells' pins, since ASAP7
has no LVS deck. The seven control mutants that survive are listed in
``signoff/pending`` with their reasons.

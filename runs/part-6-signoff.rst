Partition sign-off checks on run part-6
=======================================

The routed partition of run part-6 was judged by the sign-off command in
groups, one at a time, since a whole run of a level this size needs most of
the machine's memory and other layout work was running beside it.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeram7_128x64, fakeram_256x128, fakeregfile_128x64 and 1 more are estimates: the timing views are typical only
  PASS  routing      6 of 6 items passed
  figures: wire_length_um=4.9208e+05 period_ns=0.709 setup_slack_ns=0.006763 hold_slack_ns=0.009931
  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  drc          3 of 4 items passed (the fourth is the stale pending row)
        note: the deck ran on 65 of the die's 325 windows; --seed draws others
        note: 28171 markers lie in 12 rules that stock blocks break too, and are not judged
  clocks       10 of 11 items passed (the fourth is the stale pending row)

Slack covers both modes at the slow, typical and fast corners with the
extracted parasitics. The pending rows for DRC and clocks had nothing under
them and were removed. The slack on paths into and out of the memories rests
on their typical-only views with a 10% derate, and is marked as an estimate.

Not run in this record: the whole run (gate-level simulation, IR drop and
the record of figures), which waits for a machine free of other layout work.

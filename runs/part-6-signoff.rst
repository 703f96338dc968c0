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

Power and IR drop were judged afterwards on the same layout::

  PASS  power        3 of 3 items passed
        note: the power of fakeregfile_128x64, fakeregfile_64x64, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  ir           0 of 2 items passed
        fail drop/VDD: 1.4334 % (at most 0.4), 10 mV at g_lane[1].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 98.16)
        fail drop/VSS: 1.357 % (at most 0.4), 9.5 mV at g_lane[0].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 18.24)
  figures: power_mw=123.66

The drop is worst at the 64-word delay memories in the middle of the
outline, fed over the M6 pin shapes alone. The partition's share of the drop
is 0.4%, so its grid needs denser M5 and M6 straps over the lane bands before
the next run. The figure rests on the SRAM power estimates.

A fresh build of the same flow (as CI makes it) gave the same slack within
1 ps (setup +5.8 ps, hold +7.6 ps), but its electrical check found two ports
without a buffer (``scan_in[0]`` and ``tm_rd_lane[1]``), which the build of
this run had. That is listed as open until the step that drops them is found.

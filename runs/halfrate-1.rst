Half-rate power on the sustained workload's frames, run halfrate-1
==================================================================

The half-rate figure of the signed-off state (32.5% of the sustained
workload's standard-cell power) was taken on other data. ``+test=workload``
runs case ``count1`` (scenes A and B, fringe scenes, four frames back to
back), while ``+test=halfrate`` ran case ``bfp_clip``: three single-row
frames, mostly dark, in one sum. The lanes toggled far less, so the figure
understated the half-rate power. With the workload's duty (17,512 busy
cycles in every 36,000) about 49% was to be expected.

``test_halfrate`` now runs case ``count1`` with the workload's repeat count
and settings, and only the frame interval changed to 36,000 cycles. It
checks that every frame starts 36,000 cycles after the one before and that
all frames start. ``check-power`` measures it over the same frames as the
workload, the second to the fifth start of five frames (three intervals,
108,000 cycles), where it took the first to the third start before.
``test_idle`` already used case ``count1`` and the workload's four settings.
It does not load the coefficient table, which no idle cycle reads.
``bfp_clip`` moved into the ``edges`` run, so the clipped pass 1 stays
covered. The flow run now flags every 13th beat, 1,890 format errors, and
fails unless ``FORMAT_COUNT`` passes 255. A scratch copy of the bench with
the old spacing of 97 beats failed it (``flow: FORMAT_COUNT stayed within
its first byte`` at 252 format errors).

``make check-power`` ran on the final netlists and extracted parasitics of
runs part-12 and top-13 (83 minutes, most of it the Verilator build of the
whole chip's netlist, which had changed with the top's new grid)::

  workload   standard cells 329.49 mW, macros 44.56 mW (estimate)
  halfrate   standard cells 165.41 mW, macros 21.67 mW (estimate)
  idle       standard cells 4.51 mW, macros 0.00 mW (estimate)
  ok   idle/workload standard-cell power 1.4% (at most 14%)
  ok   halfrate/workload standard-cell power 50.2% (at most 62%)
  check-power: passed

======================================= ================== ==================
figure                                  before (top-12)    after (top-13)
======================================= ================== ==================
half-rate case                          ``bfp_clip``       ``count1``
half-rate window (cycles)               72,000             108,000
workload, standard cells (mW)           329.5              329.5
half-rate, standard cells (mW)          107.2              165.4
half-rate over workload                 32.5%              50.2%
idle, standard cells (mW)               4.5                4.5
idle over workload                      1.4%               1.4%
half-rate macros, estimate (mW)         19.9               21.7
======================================= ================== ==================

Both targets hold: idle 1.4% against 14%, half rate 50.2% against 62%. At
half rate each partition drew 35.6 to 35.8 mW against 71.7 to 71.8 mW in the
workload, close to half, because the root gates of the partitions close
between frames. The top's own cells drew 22.6 mW against 42.5 mW. Its
clock (4.1 mW against 6.1 mW) and the ungated trunk run in every cycle.
The macro figures are estimates from the accesses in the window and the
SRAM power at one access a cycle.

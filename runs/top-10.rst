Whole sign-off of the top, run top-10
=====================================

Run top-10 takes the top from the findings of run top-9 to a whole sign-off
run on the RTL at freeze (``ce46e16``) and the partition of run part-9. It
took three builds in a scratch folder.

The first build packed the write copies, gave ``scan_in`` two cycles of
setup and ended every chain on a ``clk_core`` flop. Its routed repair ended
at -27 ps: the chain end that the first build kept back lay in the central
band (``scan_out[0]``), and the partitions' chain heads missed their 240 um
to the south pins by up to 9 ps. The second build ends each chain on the
southmost flop of its strip and checks setup through the partitions' scan
outputs over two cycles. It ended at -15 ps inside the transpose memory,
because every functional routed round that also repaired slew and load lost
60 to 80 ps and was undone:

::

  [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack,
    hold or limits: setup slack -85.476, total -659.728, hold slack 12.254, pins at or over limits 2

The third build repairs timing alone in the routed rounds, keeps a port
buffer on ``hresetn``, and has M8 pairs 12.5 um apart. Its final stage read
+7.4 ps setup and +10.9 ps hold, and it went to the whole run
(``signoff run signoff/hif_top.toml -j 4 --record``).

::

  PASS  lock, size, structure, design, equiv, crossings, bench, placement, coverage,
        grid, rtl, power, gatesim, lvs, macros, electrical, parasitics, slack, corners,
        ir, exceptions, clocks, constrained, sdc, routing, mutants

================================== ============ ============
figure                             top-9        top-10
================================== ============ ============
setup WNS, func SS (ps)            +6.7         +9.4
hold WNS (ps)                      +7.9         +5.6
static IR drop, VDD / VSS          pass / 2.23% 1.14% / 1.57%
rtl check                          error        pass
crossings                          2 fail       pass
electrical (hresetn port buffer)   fail         pass
exceptions                         fail         pass
gate-level runs                    24 of 24     24 of 24
================================== ============ ============

The IR figures rest on the memories' power estimates. Slack at the top is
timed against the partition's Liberty views, and flat timing of both levels
together (``check-flat``) meets setup and hold on every path between
registers.

The mutants caught 27 of 30 over all modules (one more proved equivalent and
replaced) and 16 of 20 in control logic. DRC failed, and levels is open on
the partition's control mutants::

  FAIL  drc          3 of 4 items passed, 5515 s
        fail rule/M4.W.3: 883 of 'M4 vertical width may not be an even integer multiple
             of its minimum width' at (118.84, 335.95) in hif_top and 880 more
        note: the deck ran on 470 of the die's 2346 windows
  OPEN  levels       0 of 1 items passed
  SIGNOFF FAIL hif_top (not signed off): 27 passed; failed: drc; open: levels

The markers lie at the pin edge of ``u_partition_0``, where the top's M4
wires meet the partition's M4 pins. Their cause was not traced before
landing. The run's figures are in ``runs/signoff.csv``.

Partition placement, run part-2
===============================

The partition was synthesized from the first complete RTL (75,139 cells,
10,902.5 um2, 14,812 flops) and placed in an outline of 119.232 x 237.6 um,
63.2% filled by cells and macros. Run part-1 had rounded the height up to a
multiple of 8.64 um (241.92 um, 61.5%). That made the top about 500 um tall,
so the height is now rounded to the nearest multiple of 2.16 um and the top
places each mirrored copy on the M4 tracks by its origin instead.

Synthesis estimated a miss of 76 ps on the coefficient multiply in each
lane's input stage (``g_lane[h].u_lane/u_input/held_first`` through the
coefficient select into ``u_multiply/save_im[2]``). Timing-driven placement
and repair closed it: the worst path at placement is now a carry-save
reduction in the twiddle multiply, met by 6.9 ps.

::

  Startpoint: g_lane[0].u_lane.u_tc.factor_im[18]$_DFF_P_
  Endpoint: g_lane[0].u_lane.u_tc.u_multiply.save_re[2][30]$_DFF_P_
     1    0.6   21.4   53.5   53.5 ^ ...factor_im[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    52   28.4  104.1   58.8  112.4 ^ rebuffer1679/Y (BUFx3_ASAP7_75t_SL)
    50   24.6   86.8   52.1  165.2 v ...u_multiply._5340_/Y (INVx3_ASAP7_75t_SL)
                             627.5   data arrival time
                               8.8   slack (MET)

================================ =========== ===========
figure                           part-1      part-2
================================ =========== ===========
outline (um)                     119.2x241.9 119.2x237.6
setup WNS (ps)                   +9.5        +6.9
setup TNS (ps)                   0           0
hold WNS (ps, ideal clock)       +10.3       +10.6
cell area after repair (um2)     12,461      12,441
core utilization (%)             68.4        69.6
global placement overflow        0.099       0.099
SLVT share of cells (%)                      4.4
================================ =========== ===========

The trial route of a copy says the design will route: 4% of the die asks for
more than 100% of the easy capacity, the worst spot (133%) at the south-west
corner of the bank channel of the west pair. The floorplan check passes
(every flop a scan flop, 99.94% behind clock gates, no cell in a keep-out,
all 639 pins on M4 at the south end of the east edge).

Not checked yet: hold and skew behind a real clock tree, routing, IR drop,
and the shift mode's constraints.

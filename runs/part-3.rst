Partition placement, run part-3
===============================

Synthesis of run part-2 read up to 105 ps short of the clock before layout
repair, in the lane multipliers, the delay memory read and the detection
products. The lane multipliers now have three stages with the partial
product rows registered, the delay memory's read data is registered before
the butterfly, and detection keeps the squares in carry-save form for a
stage. Lane latency stays two cycles and the lane holds six more samples.

The outline grows with the synthesized area (same 63% starting fill). The
worst path at placement is now a detection partial product.

::

  Startpoint: u_detect.g_lane[1].u_lane.part_1[3][0][2]$_DFF_P_
  Endpoint: u_detect.g_lane[1].u_lane.low_low_2[0][11]$_DFF_P_
                               17.3   slack (MET)

================================ =========== ===========
figure                           part-2      part-3
================================ =========== ===========
synthesized cells                75,139      79,236
flops                            14,812      19,167
outline (um)                     119.2x237.6 122.7x246.2
setup WNS (ps, ideal clock)      +6.9        +17.3
hold WNS (ps, ideal clock)       +10.6       +11.4
cells after repair               about 80k   83,951
core utilization (%)             69.6        70.6
SLVT share of cells (%)          4.4         4.4
================================ =========== ===========

The margin is for the clock tree and extraction, which this run does not
have. The 4,300 extra flops cost clock power, which the idle and half-rate
power figures will show once the workloads run on the final netlist.

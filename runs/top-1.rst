Top placement, run top-1
========================

The top was synthesized with the partition as a black box timed by the
placed partition's view (42,159 cells of its own, 6,796 um2, 14,376 flops)
and placed in 440.0 x 490.3 um with the four partition copies and 16 banks of
the customer's floorplan. Placement ends 652 ps short, and 192 ps short on
``clk_core`` paths alone. Repair added about 40,000 buffers, which puts the
top over its ceiling of 56,000 cells. Two causes account for nearly all of it.

The test clock mux of the ``hclk`` domain is built as one ``OA222x2`` cell,
with a consensus term ``(clk_core | hclk)`` that keeps ``clk_core`` on the
mux output while ``test_mode`` is held at 0. Timing then clocks every
``hclk`` register by ``clk_core`` as well, and the AHB ports' 1.1 ns budgets
meet the ``hclk`` to ``clk_core`` bound of 709 ps (83 ends, worst -652 ps).
The fix belongs in the RTL. ``hif_clock_mux`` should instantiate its gates
(an ``AO22`` with an inverter, say) so that case analysis can cut the arc.

::

  OA222x2_ASAP7_75t_R _7217_ (.A1(_3794_), .A2(clk_core), .B1(test_mode),
                              .B2(hclk), .C1(clk_core), .C2(hclk));
  Startpoint: hsize[1] (input port clocked by hclk)
  Endpoint: u_ahb_slave.ahb_state[2]$_DFF_P_ (... clocked by clk_core)
                      709.0  709.0   max_delay
                            -652.2   slack (VIOLATED)

The TM read path is the other cause. The bank select register drives a
buffer tree to 256 mux gates at each bank, and the selected word then crosses
the spine to the spine registers in the same cycle. About 230 ps of the path
is repeaters on that wire.

::

  Startpoint: u_tm.tag3_bank[12]$_DFF_P_
  Endpoint: u_tm.g_spine[0].spine_q[8]$_DFF_P_
    22   14.7   17.2   23.1  337.0 v rebuffer34236/Y (BUFx12f_ASAP7_75t_SL)
     1    5.9   35.6   43.0  381.3 v u_tm._15808_/Y (OA22x2_ASAP7_75t_L)
     1    8.8   33.2   39.1  423.8 v load_slew54031/Y (BUFx3_ASAP7_75t_L)
     ...  four more BUFx3 repeaters ...
     2   11.0   35.8   29.0  827.1 ^ rebuffer31275/Y (BUFx4f_ASAP7_75t_SL)
                            -192.2   slack (VIOLATED)

The RTL should register the selected word at its bank group before it
crosses the spine, or give each column pair its own copy of the select.

================================ ============
figure                           top-1
================================ ============
setup WNS, all groups (ps)       -652.2
setup WNS, clk_core (ps)         -192.2 (984 ends, -69.1 ns)
setup TNS, all groups (ps)       -110,766
hold WNS (ps, ideal clock)       +1.2
cell area after repair (um2)     12,040
cells after repair               81,726
core utilization (%)             79.6
global placement overflow        not kept
SLVT share of cells (%)          18.0
================================ ============

The trial route says the design will route, with about 4,500 violations
expected after a first detailed route. Its worst spot (121%) is at the
north-west corner of the central band. The channels between the partitions
and the spine came out 12.7 um wide, and the one between the west partitions
12.9 um, both over the 12 um allowed. Run top-2 narrows them.

Partition power grid and port buffers, run part-8
=================================================

Run part-6 dropped 1.43% on VDD and 1.36% on VSS at the workload's power
(123.7 mW), against the partition's share of 0.4%. The worst drop was at the
two 64-word delay memories, which draw 7.0 mW each on a footprint 8.36 um
wide. Only two VDD and two VSS straps of the M5 grid (0.12 um, 5.4 um pitch)
crossed each of them, so every supply bar carried its current up to 2.9 um
along M4 to a two-cut via. The bars and their vias gave about 8 of the
10 mV. Away from the memories the cells dropped 2 to 3 mV, and up to 4.6 mV
where rails ran 3 to 4 um past their last strap beside a pin strip.

::

  fail drop/VDD: 1.4334 % (at most 0.4), 10 mV at g_lane[1].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 98.16)
  fail drop/VSS: 1.357 % (at most 0.4), 9.5 mV at g_lane[0].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 18.24)

The grid now has three parts (``flow/hif_partition/pdn.tcl``):

============================ ========================================= ==========
grid                         M5 straps                                 pitch
============================ ========================================= ==========
core                         0.12 um, 0.072 um apart                   2.7 um
sum banks                    0.12 um, 0.072 um apart, over each bank   2.7 um
delay memories, coefficients 0.312 um, 0.096 um apart, over each macro 1.08 um
============================ ========================================= ==========

The M1 and M2 rails and the M6 straps (0.288 um, 5.4 um pitch, the supply
pins) are unchanged. Each memory's straps start more than 1 um from its pin
edge, and the core straps stop within the 2 um halo on either side of a
memory over its height, so every strap stays more than 1 um from the pins.

A first build with the core pairs on the old positions passed at the memories
(2.2 mV) but not beside them:

::

  fail drop/VDD: 0.45643 % (at most 0.4), 3.19 mV at memory_clock_7_buf (78.3, 112.59)
  fail drop/VSS: 0.609 % (at most 0.4), 4.26 mV at memory_clock_1_buf (78.3, 70.74)

The rows just above and below a delay memory end 2 um short of its pin edge,
and the nearest strap pair stood 2.2 um back from that end. The memory clock
buffers (BUFx8) sit at the row end and drew their current along the 18 nm
rails. The core pairs now stand 1.62 um further east, which puts a pair
within 0.8 um of every row end beside a memory, and the coefficient table
(3.6 mW, 2.8 mV in that build) takes the dense straps too. The macro
placement lattice in ``setup.tcl`` is unchanged, so no macro moved.

::

  drop/VDD: 0.31586 % (at most 0.4), 2.21 mV at g_lane[1].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 98.16)
  drop/VSS: 0.31057 % (at most 0.4), 2.17 mV at g_lane[0].u_lane.u_a2.g_ram_64.u_ram.u_ram (84.964, 18.24)

A fresh build leaves ``scan_in[0]`` and ``tm_rd_lane[1]`` without a port
buffer. Both had one after placement. At the clock-tree stage the setup
repair replaced the buffer of ``scan_in[0]`` with a hold buffer and the hold
repair then moved an AO22 onto the port's net, and the shift-mode hold repair
did the same to ``tm_rd_lane[1]``, whose loads global-route repair later
moved onto the port. The repairs of a later session do not know the port
buffers as such. The placement stage now marks them dont_touch where the
level sets ``keep_port_buffers`` (the partition does, the top does not), and
637 were kept. A hold buffer can still go in front of a port buffer, which
the check accepts.

With the new grid the routed ECO's shift round added 203 hold buffers at a
5 ps margin, where the functional round had stopped at 2 ps. Some sat on the
sum banks' write data, which the shift round cannot see is critical in the
functional mode:

::

  fail setup/func/SS: -0.060321 ns, u_detect.g_lane[0].u_lane.scaled_7[4]$_DFF_P_/QN to u_detect.g_bank[1].u_bank.u_ram/wd_in[120]

Both rounds now keep a hold margin of 5 ps, so the functional round pads the
shared paths where it can weigh their setup, and the shift round added 19
buffers.

=================================== ============ ============
figure                              part-7       part-8
=================================== ============ ============
IR drop, VDD (%)                    1.43         0.316
IR drop, VSS (%)                    1.36         0.311
setup WNS, sign-off SS (ps)         +5.8         +6.9
hold WNS, sign-off (ps)             +7.6         +9.9
electrical                          2 ports      pass
global route overflow               0            0
edges over adjusted capacity        83           124
router violations                   0            0
M5 and M6 wire (um)                 97,908 and   97,895 and
                                    58,538       62,390
cells                               91,465       92,139
cell area without fill (um2)        14,643.1     14,642.8
=================================== ============ ============

The IR figures of part-7 are those of run part-6's layout, which has the same
grid. Sign-off's ir, grid, routing, slack and electrical groups were run on
this layout. Grid, routing and slack passed, and the ir and electrical items
passed with only their pending rows left to remove. The drc, lvs and macros
groups passed as well. The DRC deck ran on 65 of the 325 windows, and the
markers in the 12 rules that are not judged rose from 28,171 (run part-6) to
44,635, which was not traced further. The drop rests on the SRAM power
estimates, as before.

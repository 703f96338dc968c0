Top with spare cells and a windowed power, run top-14
=====================================================

Run top-14 rebuilt the top from synthesis on the partition of run part-13,
with spare cell islands (Floorplan, Spare cells) and the sign-off's power
judged over the steady-state frames of the workload (11,855.5 to
36,687.6 ns). The RTL is unchanged. Three layouts were made before the
spare flops' rules settled:

============================== ============ ============ ============ ============ ============
layout                         release 1.0  first        second       third        top-14
============================== ============ ============ ============ ============ ============
spare flops in the tree build  none         yes          no           no           no
spare flops                    none         104          104          71           71
farthest flop from its leaf    none         (in tree)    116 um       25.2 um      25.2 um
port register step             none         none         none         none         routed ECO
setup WNS, flow's final (ps)   +17.0        -14.9        +5.4         +5.4         +5.4
hold WNS, flow's final (ps)    +10.9        +2.3         +7.1         +9.5         +9.5
sign-off ``clocks``            pass         not run      slew fails   port skew    pass
                                                         63.4 ps      fails 36.35
============================== ============ ============ ============ ============ ============

In the first layout the spare flops joined the gated clock of their nearest
register before the tree was built. The worst path ran from
``u_tm.g_group[2].group_q[172]`` to ``u_tm.read_q[172]``, with the launch
clock 108 ps later than the capture clock, and the launching branch
(``u_tm__08395_``) carried six spare flops from islands away from its
registers. The flops now leave the tree build and are hung on a leaf
afterwards, as the memory clock pins are.

In the second layout the sign-off's clock check failed::

  FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 63.354 ps (at most 60), spare_5_flop/CLK; 3 of 14891 pins over

``spare_5_flop`` stood at (310.2, 18.9) um in the south strip and hung on
``clkbuf_leaf_4_u_tm__08396_`` at (277.7, 83.2) um, 96.8 um away, because
its nearest gated register belonged to that branch. Of the 104 spare flops
45 were more than 20 um from their leaf, the farthest 116 um; in the
partition the farthest was 19.4 um. Taking the nearest leaf of any branch
still left flops 83 um from a leaf in the channels beside the partitions and
at the north and south ends, where no register stands. So an island now
gets a flop only where a register lies within 25 um, and a flop whose own
branch has no leaf within 25 um takes the nearest leaf that clocks
registers. 33 of the top's islands have no flop, and the partition's layout
is unchanged by the rule (identical final DEF).

The third layout failed the clock check on a port register::

  FAIL  clocks       12 of 13 items passed
        fail port_skew/func/SS/clk_core: 0.03635 ns (at most 0.03545), u_tm.read_q[86]$_DFF_P_/CLK at 0.6539, mean 0.6176; 1 of 415 port registers over

``u_tm.read_q[86]`` is the first flop of the top's scan chain 4, so its SI
pin takes ``scan_in[4]`` and the check counts it among the port registers.
The stitching picks chain ends by location, with no regard to the tree. A
first attempt moved such registers to another leaf of their branch after
the tree was built, from estimated wires. It moved nothing: at that stage
``u_tm.read_q[86]`` was 714.8 ps against a mean of 705.9 ps, only 9 ps late,
and the lateness came with the routed clock wires. The step now runs in the
first functional round of the top's routed ECO on extracted wires
(``flow/hif_top/eco.tcl``)::

  eco: port register u_tm.read_q\[86\]$_DFF_P_ at 689.0 against mean 649.2 of clk_core, to clknet_leaf_12_u_tm__08392_ for about 672.4
  eco: port register u_tm.u_write.g_deskew\[6\]...line_data\[0\]\[12\]$_DFF_P_ at 669.7 against mean 649.2 of clk_core, to clknet_leaf_2_u_tm_u_write__03601_ for about 668.6
  eco: 2 port registers to other leaves

Each register stays on its own branch, so its clock gate is the same, and
both clock nets were rerouted. The final timing of the flow kept +5.4 ps of
setup and +9.5 ps of hold.

Sign-off figures
----------------

The partition's whole run was not repeated here, and the top's sign-off
takes each partition's power from that run. The top's figures were
therefore recorded with a copy of the configuration that names the
partition's power from run part-13 (``[power.macro_mw] hif_partition =
138.388``), ``signoff run ... -j 8 --only
bench,size,placement,routing,power,ir,slack,constrained,exceptions,clocks,electrical
--record``, which renewed the top's rows of ``runs/signoff.csv``. The
release run checks them against its own whole runs.

::

  PASS  size, placement, bench, electrical, slack, exceptions, constrained,
        clocks, power, routing
  PASS  ir           2 of 2 items passed, 2541 s
        note: static, with ideal supplies: VDD at the 405 points of power.sources; VSS at the 405 points of power.sources
        note: activity is counted from 11855.5 to 36687.6 ns of the run's 59562.7
  figures: power_mw=793.3 setup_slack_ns=0.008511 hold_slack_ns=0.009049

================================== ================== ==================
figure                             top-13             top-14
================================== ================== ==================
cells (flow's count)               112,476            110,787
cell area (um2)                    14,060.4           14,014.8
setup WNS, SS, sign-off (ps)       +19.1              +8.5
hold WNS, sign-off (ps)            +4.7               +9.0
router DRC, antennas               0, 0               0, 0
power, sign-off (mW)               724.77, whole run  793.3, steady frames
static drop, VDD / VSS             1.61% / 1.75%      1.80% / 1.96%
wire length (um)                   1,724,800          1,676,630
================================== ================== ==================

The top's drop stays within its 2.0%, by 0.04% on VSS. Its worst nodes are
the east partitions' supply, whose power rose from 123.37 to 138.39 mW each
with the window, and a scratch run on the second layout gave the same
1.80% and 1.96%. The routed ECO and the spare flops left the setup margin at
+8.5 ps, against +19.1 ps in release 1.0.

Not run here: DRC, LVS, equivalence, coverage, mutants and gatesim, which the
release run covers. ``make equiv-hif_top`` passed on the second layout.

Constraints
===========

Both levels are timed in two modes, at the slow (SS), typical (TT) and fast
(FF) corners of the kit. The functional mode (``func``) runs ``clk_core`` at
0.709 ns and ``hclk`` at 2.5 ns. The scan mode (``shift``) holds
``test_mode`` at 1 and runs one 10 ns test clock (``clk_test``) into the
``clk_core`` port, which also clocks the ``hclk`` domain through the test
clock mux. Each mode and level has one SDC file:

================== ====================================== =======================================
level              ``func``                               ``shift``
================== ====================================== =======================================
``hif_top``        ``constraints/hif_top_func.sdc``       ``constraints/hif_top_shift.sdc``
``hif_partition``  ``constraints/hif_partition_func.sdc`` ``constraints/hif_partition_shift.sdc``
================== ====================================== =======================================

Times are in ps and loads in fF, the units of the cell libraries. The files
name ports and leaf pins only, because sign-off reads the layout flat. Each
file is read again after the clock tree is built, and the port delays then
count from the registers' mean clock arrival (see `Port budgets`_).

Clocks and margins
------------------

================ ============ ================ ========================================
clock            period       uncertainty      source
================ ============ ================ ========================================
``clk_core``     709 ps       21 ps setup,     port ``clk_core`` (``func``)
                              8 ps hold
``hclk``         2500 ps      21 ps setup,     port ``hclk`` (``func``)
                              8 ps hold
``clk_test``     10000 ps     21 ps setup,     port ``clk_core`` (``shift``)
                              8 ps hold
================ ============ ================ ========================================

On-chip variation is covered by a derate of 5% early and late on every cell
and net, clock and data paths alike. The SRAM and register-file macros have
a single, typical Liberty view, so their cell delays are derated by 10% each
way instead. These are ``fakeram7_256x256`` at the top and
``fakeram_256x128``, ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
``fakeram7_128x64`` in the partition. The partition's own views, which the
top reads, are written for each corner and take the ordinary 5%.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. The clock ports are driven by a ``BUFx8_ASAP7_75t_R``.

Port budgets
------------

A budget is the part of a clock period that is spent outside the level. It is
given as the input or output delay, measured from the mean clock arrival at
the level's own registers, so the clock tree's insertion delay is not part of
it. The level keeps the rest of the period less the setup uncertainty.

================================ ======== ========== ====================
ports                            clock    outside    inside
================================ ======== ========== ====================
``sensor_*``                     clk_core 320 ps     368 ps
``image_*``                      clk_core 280 ps     408 ps
``h*`` (AHB-Lite), ``irq``       hclk     1100 ps    1379 ps
``scan_in``, ``scan_out``        clk_core 213 ps     475 ps
================================ ======== ========== ====================

Every minimum delay is 0, so each input also keeps its hold check against an
outside register that changes right at the clock edge. The scan ports carry
30% of the period in ``func``, where they are idle. In ``shift`` every port
carries 3 ns of the test clock's 10 ns. ``scan_en`` and ``test_mode`` are held
at 0 in ``func`` and carry no delay there.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and its other end is
registered in the top, so each crossing of the boundary is one 709 ps hop
from a register to a register. The hop is split into 400 ps outside the
partition and 288 ps inside it, with the 21 ps setup uncertainty left over.
The split follows from the slow corner (SS, RVT):

============================================ ========== =====================
item                                         delay      side
============================================ ========== =====================
launch flop, clock to output and inverter    81 ps      launching side
capture flop setup                           28 ps      capturing side
``BUFx4_ASAP7_75t_R`` driving 10 fF           52 ps      each repeater
150 um of M4 (20 ohm and 0.19 fF per um)      42 ps      wire, unbuffered
============================================ ========== =====================

The top's side of an input runs from a spine register in the central band to
the partition's pin group across a channel of at most 12 um, up to about
150 um in all. It needs the launch (81 ps), two repeaters with their wire
(about 150 ps) and up to 30 ps between the top's and the partition's mean
clock arrivals, about 260 ps of its 400. The partition's side is an input
buffer, at most 50 um of wire to its port register and the setup, about
80 ps of its 288.

For an output the partition needs the launch, an output buffer and its wire,
about 130 ps of 288. The top needs the wire with its repeaters, the arrival
difference and the setup, about 210 ps of 400. Each side thus keeps 140 to
210 ps for placement, repair and the 5% derate, and neither can spend the
other's share.

``tm_rd_valid`` and ``tm_rd_lane`` also reach the enable of the read
register's clock gate ahead of their port registers. That path, a compare
with the registered ``partition_id`` and the gate's setup, is held to the
same 288 ps.

================================ ======== ========== ========== ===========
ports                            clock    outside    driver     load
================================ ======== ========== ========== ===========
every input but ``clk_core``     clk_core 400 ps     BUFx4      
every output                     clk_core 400 ps                4 fF
``clk_core``                                         BUFx8
================================ ======== ========== ========== ===========

``rst_n`` and ``partition_id`` are registered at both ends like the data
ports and take the same budget. In ``shift`` every port carries 3 ns, as at
the top.

The top's flow must deliver the partition's ``clk_core`` pin early by the
mean clock latency of the partition's registers behind that pin, so that they
are clocked within 30 ps of the top's mean arrival. The timing views give
only the earliest and the latest register (``min_clock_tree_path`` and
``max_clock_tree_path``, 298 and 418 ps at the slow corner), and the mean
lies near the earliest (315.7 ps slow, 193.6 ps fast, run part-12).

Resets
------

``rst_core_n`` and ``hresetn`` are asserted at any time and released through
the reset synchronizers. In ``func`` they reach only the synchronizers'
asynchronous clears, and their paths are bounded to 709 ps with the clock
latency ignored and with no hold check. In ``shift`` the synchronizers are
bypassed, and both pins are timed against the test clock like any other
input, so recovery and removal at the synchronizers and the synchronous
resets behind them are checked there. ``rst_n`` of the partition is a
registered synchronous reset and is timed as data.

Clock domain crossings
----------------------

``clk_core`` and ``hclk`` are asynchronous. Every path between them is bounded
to one ``clk_core`` period (709 ps) by ``set_max_delay -ignore_clock_latency``
in each direction, and has no hold check. Apart from the interrupt level, all
of them belong to the AHB-Lite slave's four-phase handshake:

============================ ============== ================= ====================
signal                       from           into              scheme
============================ ============== ================= ====================
``request``                  hclk           clk_core          two-flop synchronizer
``ahb_up`` (hclk reset)      hclk           clk_core          two-flop synchronizer
``held_addr``,               hclk           clk_core          held while ``request``
``held_write``,                                               is high, loaded by the
``held_wdata``                                                synchronized request
``ack``                      clk_core       hclk              two-flop synchronizer
``taken``                    clk_core       hclk              two-flop synchronizer
``core_up`` (core reset)     clk_core       hclk              two-flop synchronizer
``irq_core``                 clk_core       hclk              two-flop synchronizer,
                                                              its output is ``irq``
``response_rdata``,          clk_core       hclk              held while ``ack`` is
``response_error``                                            high, loaded by the
                                                              synchronized ``ack``
============================ ============== ================= ====================

The bound keeps held data ahead of its request or acknowledge. The data is
launched at or before the edge that raises the request, and it is taken one
capture cycle after the request's second synchronizer stage, at least two
capture edges after the request reached the first stage. A bound of one
``clk_core`` period on both therefore leaves the data settled by the time it
is used, in either direction. The same bound keeps the status bits and
``irq`` from arriving later than a cycle of the fast clock.

In ``shift`` both domains share the test clock, so the same paths are timed
for setup and hold like any other. This is where scan capture is checked
between the domains (for example, the request flop drives the first
``clk_core`` synchronizer flop on the same clock edge). ``scan_en`` is left
free in that mode, so shift and capture paths are both timed.

Scan
----

Scan flops are swapped in and stitched during layout. The scan ports stand in
the RTL, where the top's own chain outputs are tied low. For equivalence and gate-level
simulation ``scan_en`` is held at 0, and ``scan_in`` and ``scan_out`` are not
compared. The flops of the reset synchronizers stay plain flops, and no chain
ends on a synchronizer's first stage.

Exceptions
----------

These are all the exceptions of both levels. Hold checks are cut only where
a maximum delay bounds the same paths, and two multicycle paths widen setup
where the paths carry nothing in that mode.

=========================================== ======== ================================================
exception                                   mode     reason
=========================================== ======== ================================================
``test_mode`` held at 0                     func     Tied low outside scan. The test clock mux then
                                                     passes ``hclk`` and the reset synchronizers are
                                                     not bypassed.
``scan_en`` held at 0                       func     Low outside scan. Shift paths are timed in
                                                     ``shift``.
two cycles of setup from ``scan_in``,       func     Only deselected inputs of scan flops and chain
hold at the same edge                                heads take them while ``scan_en`` and
                                                     ``test_mode`` are 0, which the equivalence of
                                                     both levels proves. Both benches also drive
                                                     ``scan_in`` with random values in this mode and
                                                     still match their expected results. The 240 um
                                                     from the south pins to the partitions' pin
                                                     groups does not fit in the 70% of a cycle that
                                                     a scan port leaves. A bound stays, so the ports
                                                     remain synchronous inputs of ``clk_core``.
two cycles of setup through the             func     The partitions' chain heads load only while
partitions' ``scan_out`` pins, hold at                ``test_mode`` is 1 and hold in this mode, which
the same edge                                        the same equivalence shows. The assertions
                                                     ``scan_out_held`` of the partition bench and
                                                     ``partition_scan_out_held`` of the main bench
                                                     check it in every run. The heads are 240 um
                                                     from the south pins.
``test_mode`` held at 1                     shift    Tied high by the tester, so ``clk_core`` clocks
                                                     the ``hclk`` domain and the reset pins drive the
                                                     synchronized resets.
709 ps from ``rst_core_n`` and ``hresetn``, func     Asserted at any time and released through the
no hold check                                        reset synchronizers (see `Resets`_).
709 ps between ``hclk`` and ``clk_core``,   func     Two-flop synchronizers and data held by the
both ways, no hold check                             handshake (see `Clock domain crossings`_).
=========================================== ======== ================================================

The 10% derate on the memory macros is a margin rather than an exception.

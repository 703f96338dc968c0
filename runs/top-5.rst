Top to GDS, run top-5
=====================

The top is built on the routed partition's views (run part-6) through the
clock tree, routing, the routed ECO and the GDS merge. The tree holds the
top's own registers back for the partitions' insertion delay, which their
views give as clock tree paths: at the slow corner the partitions' clock
pins are reached at 178 ps and the top's registers at up to 726 ps.

Routing closed with no overflow and no router violation, and sign-off's
electrical check and every hold check pass. Setup at the slow corner does
not:

::

  fail setup/func/SS: -0.23623 ns (at least 0), u_tm.g_bank[5].u_bank.u_ram/rd_out[220]
       to u_tm.g_bank[5].u_bank.bist_error$_DFF_P_/D; 623 of 30812 endpoints miss, by 29.44 ns in all
  fail output_setup/func/SS: -0.11574 ns (at least 0), ...line_data[1][9]$_DFF_P_/QN to scan_out[5]
  fail setup/func/TT: -0.060683 ns (at least 0), ...u_ram/rd_out[190] to ...bist_error$_DFF_P_/D
  figures: period_ns=0.709 setup_slack_ns=-0.23623 hold_slack_ns=0.010256

The misses are on the transpose banks: the self-test compare from a bank's
read data into ``bist_error``, the self-test select (``bank_bist_active``)
into all of a bank's inputs, and the write data from the queue and the write
heads across the spine. Each bank is clocked about 150 ps after the
registers around it, since its clock buffer hangs on the input of a leaf
buffer that serves registers up to 80 um away, and the write paths carried
chains of hold buffers from the estimated rounds. Three changes were made
between the first routed run and this one:

* the chains start in ``clk_core`` and the ``hclk`` flops come last, since
  ``scan_in`` is timed against ``clk_core`` and a chain that started on an
  ``hclk`` flop missed by 489 ps;
* the routed ECO removes hold buffers on paths that miss setup (551, then
  743) before it repairs again;
* the shift rounds repair only shift hold that misses, as padding past the
  need (the shift round's margin was 5 to 10 ps) had put 736 buffers on
  paths that the functional mode times too.

================================ ============ ============
figure                           first route  top-5
================================ ============ ============
setup WNS, signoff SS (ps)       -276.9       -236.2
setup TNS, signoff SS (ns)       -45.1        -29.4
failing endpoints, SS            651          623
setup WNS, signoff TT (ps)       -33.0        -60.7
output setup, signoff SS (ps)    -254.9       -115.7
hold WNS, signoff (ps)           +11.1        +10.3
cells                            101,047      99,626
cell area (um2)                  12,868.0     12,830.8
global route overflow            0            0
router violations                0            0
================================ ============ ============

The remaining misses need the banks' self-test paths shortened in the RTL
(a register after the compare and before the select's fanout) or the bank
clocks hung earlier, which would move the write paths' hold. Whether the
functional paths of the partitions' scan ports (``scan_in`` bits 8 to 71,
through 280 um) are among the 623 endpoints was not looked at. A whole
sign-off run of the top has not been made.

Top to GDS, run top-6
=====================

The top was rebuilt from synthesis to GDS with the two-step bank self-test
compare in the RTL, on the partition's views from run part-6, which were not
rebuilt. The compare from ``rd_out`` into ``bist_error`` no longer appears
among the misses, and routing again closed with no overflow and no router
violation.

The clock step now chooses where each bank's clock buffer hangs. The buffer
stands beside the bank's clock pin as before, and is first fed from the input
of the leaf buffer nearest that pin rather than the bank's centre. The registers that launch into the bank or
capture from it are then traced through the logic (807 per bank, most of
them shared by all sixteen), and the buffer is moved to the net of the
bank's own ungated branch, within 60 um of the pin, that brings the bank
closest to their median arrival. The six best nets by arrival are timed in
place. At the clock step, with estimated wires, the banks' clock arrivals
moved from between 692 and 752 ps to between 672 and 739 ps, against a
register median of 683 ps:

::

  clock: u_tm.g_bank\[2\].u_bank.u_ram/clk by memory_clock_8_buf from clknet_12_9__f_clk_core,
         registers 807 at median 683.1, pin 672.3, was 752.0
  clock: u_tm.g_bank\[6\].u_bank.u_ram/clk by memory_clock_12_buf from clknet_13_7__f_clk_core,
         registers 807 at median 683.0, pin 738.9, was 738.9

Bank 6 found no better net within reach. A target 50 ps ahead of the median,
for the banks' 50 ps hold time, was tried once and judged at global route.
It was worse (-177.1 ps and -37.9 ns against -157.1 ps and -27.3 ns) and was
dropped. In that trial the self-test select path into bank 2 still carried
twelve hold buffers, although the bank was clocked 71 ps before the select's
register. The hold they meet is likely set by the derated, unshared part of
the two clock paths together with the bank's hold time at the fast corner,
rather than by the nominal skew. This was not confirmed on a hold report.

Sign-off (slack and electrical, ``build/signoff/top6-slack``):

::

  fail setup/func/SS: -0.10703 ns (at least 0), scan_in[52] to u_partition_2/scan_in[12];
       237 of 31356 endpoints miss, by 5.659 ns in all
  fail output_setup/func/SS: -0.4941 ns (at least 0), u_image_out.g_entry[2].entry_q[46]$_DFF_P_/QN
       to scan_out[2]; 6 of 239 endpoints miss, by 1.391 ns in all
  pass setup/func/TT: 0.029245 ns (at least 0), sensor_valid to u_ingest.u_gate_control.u_icg/ENA
  fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
  figures: period_ns=0.709 setup_slack_ns=-0.4941 hold_slack_ns=0.010661

================================== ============ ============
figure                             top-5        top-6
================================== ============ ============
setup WNS at global route (ps)     -285.9       -157.1
setup TNS at global route (ns)     -63.6        -27.3
setup WNS, signoff SS (ps)         -236.2       -107.0
setup TNS, signoff SS (ns)         -29.4        -5.7
failing endpoints, SS              623          237
setup WNS, signoff TT (ps)         -60.7        +29.2
output setup, signoff SS (ps)      -115.7       -494.1
hold WNS, signoff (ps)             +10.3        +10.7
electrical check                   pass         fail
cells                              99,626       97,383
cell area (um2)                    12,830.8     12,847.7
global route overflow              0            0
router violations                  0            0
================================== ============ ============

The runs table carries sign-off's setup figure (-494.1 ps, on
``scan_out[2]``) and the TNS of the internal paths. The worst miss of each
group of bank paths at the slow corner:

============================================ ============ ============
path                                         top-5 (ps)   top-6 (ps)
============================================ ============ ============
``rd_out`` to ``bist_error``                 -236.2       gone
``bank_bist_active`` to ``wd_in``            -211.0       -39.2
``queue_word`` to ``wd_in``                  -173.7       -55.0
``raw_q`` to ``wd_in``                       -152.9       met
``raw_word`` to ``wd_in``                    -139.3       -44.8
``rd_out`` to ``group_q``                    -122.5       -67.5
``rd_out`` to ``slice_error``                (none)       -66.9
============================================ ============ ============

The worst path inside the top is now the functional path from ``scan_in``
to the partitions' scan ports (bits 8 to 71, all 64 of which miss by up to
107 ps). These ports sit on the south edge under the spine and the
partitions' pins near the middle of the outline. Four scan chains end far
from their ``scan_out`` pins, and their last flop reaches the pin through
about twenty buffers (up to -494 ps). The electrical check, which passed in
top-5, now fails because ``hresetn`` drives the AO22 bypass of its reset
synchronizer (``u_hclk_reset_sync.u_bypass``) with no buffer between. The
port buffering at placement already leaves ``hresetn`` unbuffered, and in
top-5 the hold buffers had taken every logic pin off the port net.
None of these was worked on in this run.

The old buffer choice was taken with the new RTL only through the clock step,
where it gave -136.8 ps and -7.37 ns against -133.3 ps and -7.44 ns with the
new choice, so the gains in the tables cannot be split between the RTL and
the clock change. The typical and fast corners of the clock step were not
compared bank by bank, and the partition, which shares the clock step, was
built before the new buffer choice.

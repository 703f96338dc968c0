Top placement on the routed partition, run top-4
================================================

The top is placed on the routed partition's abstract and slow timing view
(run part-6), with its 8 chains stitched by location. The worst paths at
placement, with ideal clocks:

::

  register                end                           start        slack  buffers  length
  u_partition_2/scan_in   u_partition_2/scan_in[12]     scan_in[52]  -65.9  18       284.08
  u_tm.g_bank[9]...       bist_error$_DFF_P_/D          u_ram/clk    -40.1  2        139.27
  scan_out                scan_out[52]                  u_partition_2/clk_core -35.0 18 292.06

The partitions' scan ports run about 280 um from the south pins to the
partitions' port edges, and the functional constraints give them 213 ps of
the period on the top's side. In the functional mode they reach only the
partitions' chain heads, whose scan inputs the flops' timing arcs keep live
with ``scan_en`` held at 0. The memory self-test compare of each transpose
bank (read data to ``bist_error``) is the worst path of the top's own logic.

================================ ============ ============
figure                           top-3        top-4
================================ ============ ============
partition views from             placed       routed
setup WNS (ps, ideal clock)      +44.9        -65.9
setup TNS (ns)                   0            -1.1
hold WNS (ps, ideal clock)       +44.8        +50.7
cells after repair               70,845       71,937
cell area (um2)                  10,771.3     10,407.7
================================ ============ ============

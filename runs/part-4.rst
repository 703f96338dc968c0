Partition placement with scan chains, run part-4
================================================

The partition is placed again with the scan chains stitched after the first
global placement, the root clock gate fixed at the clock pin and a scan_en
buffer tree. The flops are cut into 16 chains of 1,197 to 1,199 flops along
a serpentine walk over bands of 2.16 um, and each chain ends on the RTL's
``scan_out`` register of its index. The root gate ``u_root_gate.u_icg`` is
found as the clock gate on the ``clk_core`` port net, and its enable flop
``root_enable`` as the flop behind the gate's enable.

::

  root gate: u_root_gate.u_icg at 120.150 46.710
  root gate: root_enable$_DFF_P_ at 118.800 46.710
  scan: scan_en level 1, 388 buffers of BUFx4_ASAP7_75t_R for 19201 loads
  scan: 19151 flops and 16 head flops in 16 chains

The first stitch found only 261 scan_en loads, because timing-driven global
placement had already buffered scan_en with inverter pairs and the walk
followed buffers alone. The walk now follows buffers and inverters with
their parity and stops on a load that sees scan_en inverted.

================================ =========== ===========
figure                           part-3      part-4
================================ =========== ===========
setup WNS (ps, ideal clock)      +17.3       +22.4
hold WNS (ps, ideal clock)       +11.4       +10.9
cells after repair               83,951      83,688
cell area (um2)                  14,047.0    14,032.4
core utilization (%)             70.6        70.6
================================ =========== ===========

The chain report (``build/hif_partition/scan_chains.rpt``) gives each
chain's length and its number of inversions, which is odd or even by chain.

Top placement, run top-3
========================

Run top-2 missed by 654 ps for two causes, both mended in the RTL. The test
clock mux is now an AO22 and an inverter from the kit, so ``test_mode`` held
at 0 cuts the ``clk_core`` arc into the ``hclk`` registers. The TM read word
is registered at each column pair of four banks, in the channel that their
pins face, in place of a register at each bank. The 16-to-1 select and the
spine crossing are now two stages of a 4-to-1 each, and the read still reaches
a partition's input register four cycles after its bank address register.
This also removes 3,072 flops.

The partition is read from its run part-3 abstract, so the outline grows to
444.7 x 505.4 um. The worst ``clk_core`` path is now the shared write data bus
of the banks.

::

  Startpoint: u_tm.queue_word[158]$_DFF_P_
  Endpoint: u_tm.g_bank[0].u_bank.u_ram
                               44.9   slack (MET)

================================ ============ ============
figure                           top-2        top-3
================================ ============ ============
synthesized cells (own logic)    42,159       37,213
setup WNS, all groups (ps)       -654.5       +44.9
setup TNS (ns)                   -90.3        0
hold WNS (ps, ideal clock)       +20.9        +44.8
cells after repair               81,708       70,845
SLVT share of cells (%)          19.4         18.8
================================ ============ ============

About 33,000 repair buffers remain, most of them on the 256-bit read and
write buses across the spine. The floorplan check passes (99.25% of flops
gated, 99.97% scan flops).

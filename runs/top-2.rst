Top placement, run top-2
========================

Run top-2 narrows the channels of run top-1 to the customer's limit of 12 um.
The partition to spine channel is now 9.72 um plus the spine margin
(11.9 um to the first bank column), and the top's height is rounded to the
nearest 2.16 um rather than up, which leaves 10.8 um between the west
partitions for the sensor pins. The outline is 437.8 x 488.2 um.

================================ ============ ============
figure                           top-1        top-2
================================ ============ ============
outline (um)                     440.0x490.3  437.8x488.2
partition to bank channel (um)   12.7         11.9
channel between partitions (um)  12.9         10.8
setup WNS, all groups (ps)       -652.2       -654.5
setup WNS, clk_core (ps)         -192.2       -179.2
clk_core ends missing            984          788
setup TNS, all groups (ns)       -110.8       -90.3
hold WNS (ps, ideal clock)       +1.2         +20.9
cells after repair               81,726       81,708
SLVT share of cells (%)          18.0         19.4
================================ ============ ============

The shorter spine wires gave 13 ps on the TM read path, which is still the
worst ``clk_core`` path. The two causes of run top-1 stand, and both need RTL
changes: the clock mux that passes ``clk_core`` into the ``hclk`` domain, and
the TM read path that selects and crosses the spine in one cycle. The floor
plan check passes at both levels. About 40,000 repair buffers keep the top
over its ceiling of 56,000 cells until those two are mended.

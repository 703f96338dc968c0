Partition whole sign-off, run part-10
=====================================

Run part-10 is the layout of run part-9 with one change in the final stage.
The top's whole run top-10 had failed DRC on 883 markers of rule M4.W.3
inside the partition copies, which the partition's own run had not drawn
into its sample of windows. The markers are the M4 landings of the grid's
1x4 and 1x5 via arrays under the 0.312 um M5 straps over the delay memories
and the coefficient table. The grid generator sizes each landing to the
memory's supply bar, 96 nm high (four minimum widths), and the memories have
no layout, so the landing stands alone in the GDS:

::

  M4.W.3 118.84 335.904 118.84 336.0
  VIA_VIA45_1_5_58_58 2438  M4 0.312 x 0.096
  VIA_VIA45_1_4_58_58   36  M4 0.232 x 0.096

The final stage now narrows every grid via landing on M4 to M7 whose width
across the layer is an even multiple of the minimum by one minimum width
(``final: 2 grid vias narrowed, 2474 placed``). A pass of that one rule over
the whole partition GDS, and over the top's, then found no marker. The
netlist, SPEF, abstract and fast view are unchanged. The slow and typical
views differ in one rounded table entry.

The build is reproducible: ``make BUILD=build/p10chk gds-hif_partition
views`` into an empty folder gave the same DEF, netlist, SPEF and views, and
a GDS that differs only in its time stamps. The whole run was
``signoff run signoff/hif_partition.toml -j 4 --record`` (54 minutes).

::

  PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
        rtl, parasitics, electrical, slack, corners, coverage, bench, routing,
        macros, power, exceptions, constrained, clocks, sdc, ir, drc, gatesim
  OPEN  mutants      1 of 2 items passed
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
  SIGNOFF OPEN hif_partition (not signed off): 26 passed; open: mutants

================================== ============ ============
figure                             part-9       part-10
================================== ============ ============
setup WNS, SS (ps)                 +12.7        +12.7
hold WNS (ps)                      +5.7         +5.7
static IR drop, VDD / VSS          0.375%       0.375% / 0.34%
standard-cell and macro power (mW) 123.4        123.4
clock slew, TT (ps)                35.4         35.4
lines / branches reached           99.8 / 99.5  99.8 / 99.5
gate-level runs                    24 of 24     24 of 24
verdict                            FAIL         OPEN
================================== ============ ============

The IR figure rests on the memories' power estimates. DRC ran on 65 of the
325 windows, and 42,714 markers in the 12 rules that stock blocks also break
were not judged. The seven control mutants that survive were traced again
and driven with aborts and minimum-length core resets swept across two
frames in a scratch bench. None of them changes the ports or the registers
under the stimulus that the specification allows (Verification, Completeness).

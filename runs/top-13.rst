Top release sign-off with the supply fed at the bumps, run top-13
=================================================================

Until run top-12 the top's static IR was fed along the whole length of every
M9 strap, because each strap is a supply pin and the IR check feeds a net
over its pins on their highest layer. The specification's supply enters from
a 50 um bump array over the whole outline. The bump map is now part of the
floorplan (Floorplan, Power grid): 9 x 10 sites at 50 um, centred on the
die, with VDD and VSS alternating in both directions and pads taken as 20 um
across. ``scripts/bump_map.py`` writes each net's feed points, the crossings
of its M8 and M9 straps under each of its 45 pads, into
``signoff/hif_top.bumps.toml``, which the top's configuration includes as
``power.sources``.

Cause and fix
-------------

The signed-off grid had M8 and M9 straps of 1.6 um, one pair every 12.5 um
on M8 and every 25 um on M9. The same drop analysis (OpenROAD's
``analyze_power_grid`` with run top-12's power of each instance) was run
outside the sign-off command on that layout, with the feed points moved to
the net's M9 strap under each pad. VDD dropped 4.29%
(30.1 mV) and VSS 3.18% (22.3 mV), against the top's share of 2.0%. The
worst drops sat at partition pins between the bump columns, 13 to 19 mV
over the spine's cells, and fed along the straps the same layout had
dropped 1.14% and 1.57%. Almost all of the increase was spreading in M8 and
M9 from the bumps, which at one strap of each net per 25 um had about 6 and
3 ohm a square per net.

M8 and M9 carry no signals at the top, so they are now filled as far as the
deck allows: straps of 1.8 um (the maximum width is 2.0 um), 1.325 um
apart, a pair every 6.25 um on both layers, so eight pairs fall in one bump
pitch and every pad covers three straps of its net on each layer. The M8 to
M9 vias fill every crossing of a net's straps (cut pitch 0.114 um). M7 and
the levels below are unchanged. The top was rebuilt with ``make gds-hif_top``
(10 minutes). Placement is the same, and the router gave a slightly
different final netlist: wire length +0.9%, cells -0.2%. The same analysis
outside the sign-off command on the rebuilt layout, with the generated feed
points, gave 1.61% and 1.75%.

The whole run was ``signoff run signoff/hif_top.toml -j 4 --release`` (at
commit ``920442e``), after the partition's release run part-12 had passed.
The top's bench now also runs half rate on the workload's frames and 1,890
format errors in its flow test (run halfrate-1, Verification).

::

  PASS  lock, size, structure, design, equiv, placement, crossings,
        coverage, bench, lvs, grid, parasitics, electrical, slack, corners,
        rtl, power, gatesim, exceptions, constrained, clocks, sdc, macros,
        ir, routing, mutants, drc, levels, goals, record
  PASS  ir           drop/VDD 1.608 % (at most 2), 11.3 mV at u_partition_3
                     drop/VSS 1.7503 % (at most 2), 12.3 mV at u_partition_3
                     note: VDD at the 405 points of power.sources; VSS at the
                     405 points of power.sources
  PASS  drc          note: the deck ran on 470 of the die's 2346 windows
  PASS  levels       build/signoff/hif_partition/report.json says PASS
  PASS  record       cell_area_um2 14060, recorded as 13889 (within 278)
  SIGNOFF PASS hif_top: 30 passed; not applicable: frozen, antenna, rebuilt,
        faults

================================== ================ ================
figure                             top-12           top-13 (release)
================================== ================ ================
M8 and M9 straps                   1.6 um, 25 um    1.8 um, 6.25 um
IR feed                            every M9 strap   45 bumps a net
setup WNS, SS (ps)                 +10.4            +19.1
hold WNS (ps)                      +4.5             +4.7
static IR drop, VDD / VSS          1.145% / 1.572%  1.608% / 1.750%
power at the workload (mW)         724.9            724.8
signal wire length (um)            1,708,833        1,724,800
lines / branches reached           99.4 / 98.7      99.4 / 98.7
mutants caught, all / control      27 / 16          27 / 16
whole run (minutes)                95               106
================================== ================ ================

The run took 106 minutes, 11 more than run top-12, most of them in DRC
(6,365 s), whose windows now hold the dense M8 and M9 vias. DRC ran on 470
of the die's 2346 windows, and 500,084 markers in the 16 rules that stock
blocks also break were not judged (373,486 before; the M8 and M9 spacing
rules that stock grids break are among them). The worst drop of both nets
lies at a pin of ``u_partition_3``.

=========================================== =============== =============== ===============
static IR drop at the workload's power      VDD             VSS             feed
=========================================== =============== =============== ===============
top-12 grid, signed off (run top-12)        1.145%          1.572%          every M9 strap
top-12 grid, at the bumps, own analysis     4.29%           3.18%           bump pads
new M8/M9 grid, at the bumps, own analysis  1.61%           1.75%           bump pads
new M8/M9 grid, run top-13                  1.61%           1.75%           bump pads
=========================================== =============== =============== ===============

The drops add over the levels. Static drop is linear in the current, so at
1.25 times the sustained workload's power each figure grows by a quarter:

=========================================== =============== ===============
at 1.25 x the sustained workload's power    VDD             VSS
=========================================== =============== ===============
top, run top-13                             2.01%           2.19%
partition, run part-12                      0.47%           0.43%
sum, against 3%                             2.48%           2.61%
=========================================== =============== ===============

The partition's drop is its own run's, fed over its M6 supply pins, so the
sum takes the worst partition drop and the worst top drop together, wherever
they lie. All of these figures rest on the SRAM power estimates.

Reproduction
------------

``runs/signoff.csv`` was renewed from this layout afterwards with
``signoff run signoff/hif_top.toml -j 4 --only
placement,slack,routing,power,constrained --record`` (33 minutes). CI's
script was then run on a fresh checkout of commit ``4b17615`` with an empty
build folder and an empty home. It passed 21 of 21 steps in 37 minutes,
beside that run, and the final DEFs and netlists of both levels, and the
generated bump feed points, were identical to those signed off here.

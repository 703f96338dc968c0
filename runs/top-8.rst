Top timing closure, run top-8
=============================

Run top-8 is a series of top builds in one scratch folder, on the partition's
views from run part-7, each judged by sign-off's routing, slack and
electrical checks. It took the top from a 173 ps setup miss at the slow
corner to met setup in both modes. Three changes decided it: registers that
shorten the spine paths, the routed stages reading their extraction back,
and a functional repair round after the shift round.

RTL
---

The misses of run top-7 were long single-register paths along the 480 um
spine. The write word now has a copy of the queue head and of the raw word at
each column pair, the bank request registers load through their data inputs,
the read selects are held once per 32-bit slice, and the bank self-test
errors are gathered per pair. The sensor and image port registers open their
clocks on registered state and take ``sensor_valid`` and ``image_ready`` at
their data inputs. The ingest's control clock gained a term, because without
``sensor_valid`` in its enable ``port_ready`` could lag ``sensor_ready``: the
bench lost the first frame after each reset until it was added (the unit
bench of the top engine did not see it).

Floorplan
---------

With the write copies in the 18 um channels, global routing stopped with
overflow beside banks 6 and 7::

  [WARNING GRT-1285] 2620 nets must cross the edge of the area from (256.5, 348.8)
    to (275.9, 391.6) um, but at these settings the router counts 2401 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The channels are now 24 um, and the outline 456.624 by 505.440 um. Global
routing then closed with no overflow.

Timing seen by the flow
-----------------------

The first routed build read +7.4 ps at the flow's final stage, and sign-off
read -240 ps (``group_q`` to ``spine_q``, 283 endpoints). The same final
database with its own SPEF read back gave -253 ps. Extraction gives the
timer nothing until the SPEF is written and read again, so every routed
report of the flow, and the final report of runs top-5 to top-7, timed pin
loads alone::

  extract_parasitics: wns 7.6       Found 118934 unannotated drivers.
  read_spef:          wns -253.0    Found 156 unannotated drivers.

The routed stages now read their extraction back. The via resistances are
also set before extraction, since the technology LEF gives none (scan_in[27]
read -20 ps in the flow and -113 ps at sign-off on run top-7).

The repair's own rounds had seen the right wires. Its functional round ended
at -15 ps, and the shift round that followed added 766 repeaters for slew
and load on long spine nets whose functional slack it could not see, which
took them to -253 ps. The shift round no longer repairs slew and load, and
the central read register takes the 300 um from the column pairs to the
spine registers out of one cycle.

The next build ended the functional round at +6.2 ps and the final stage at
-91 ps: the shift round's hold buffers, most on ``scan_en``, had also landed
on the sensor port's data paths. A second functional round now follows the
shift round and takes back hold buffers that cost setup, and a second shift
round mends what that leaves.

Sign-off
--------

The builds below were judged by sign-off's slack and electrical checks (and
routing, which passed with no violation in each).

============================================ ============ ============ ============ ============
figure                                       top-7        first        fifth        last
============================================ ============ ============ ============ ============
setup WNS, func SS (ps)                      -173.4       -240.3       met          -1.2
setup WNS at output ports, func SS (ps)      -186.1       met          met          met
failing setup endpoints, func SS             552          283          0            2
hold WNS (ps)                                -1.1         +9.4         -0.2         +8.6
electrical                                   pass         pass         39 pins      pass
cells                                        100,531      112,370      114,818      120,204
============================================ ============ ============ ============ ============

The fifth build missed only 0.18 ps of hold at the fast corner in shift,
from ``u_regfile.irq`` into the first stage of the ``hclk`` synchronizer,
and a slew of 334 ps (limit 320 ps) on 39 ``scan_en`` pins of the AHB slave.
A repair had shrunk that leaf of the ``scan_en`` tree from BUFx4 to BUFx2.
The tree's buffers are now kept from later repairs, and a second shift round
covers the hold. The last build then missed 1.2 ps of setup on two paths
from ``image_ready`` to the output register, where the flow's final stage
read +4.5 ps, so the functional rounds now keep 5 ps of setup in hand.

Not judged in this run: power, IR drop, clocks, DRC and LVS, which wait for a
whole run of the top on the partition of run part-9.

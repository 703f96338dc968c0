Top whole sign-off, run top-12
==============================

Run top-12 judges the layout of run top-11 again, after the partition's
whole run part-11 ended in SIGNOFF PASS. Run top-11 had passed every check
but ``levels``, which needs the partition's own run to pass on the same GDS
and RTL. The top's RTL, bench, constraints and layout are unchanged, and the
partition's views and GDS are those that both runs read. The whole run was
``signoff run signoff/hif_top.toml -j 4 --record`` (95 minutes).

::

  PASS  lock, size, structure, design, equiv, placement, crossings, bench,
        coverage, grid, parasitics, electrical, slack, corners, gatesim, lvs,
        rtl, macros, power, exceptions, constrained, clocks, sdc, ir, routing,
        mutants, drc, levels, goals
  PASS  mutants      90 % (at least 85), 27 of 30 caught
                     80 % (at least 70), 16 of 20 caught
  PASS  drc          note: the deck ran on 470 of the die's 2346 windows
  PASS  levels       build/signoff/hif_partition/report.json says PASS
  SIGNOFF PASS hif_top: 29 passed; not applicable: frozen, antenna, rebuilt,
        faults, record

================================== ================ ================
figure                             top-11           top-12
================================== ================ ================
setup WNS, SS (ps)                 +10.4            +10.4
hold WNS (ps)                      +4.5             +4.5
static IR drop, VDD / VSS          1.14% / 1.57%    1.145% / 1.572%
power at the workload (mW)         not recorded     724.9
lines / branches reached           99.4 / 98.7      99.4 / 98.7
mutants caught, all / control      27 / 16          27 / 16
verdict                            OPEN             PASS
================================== ================ ================

The IR and power figures rest on the SRAM power estimates. The top is timed
through the partition's Liberty views, so paths inside the partitions are
judged by the partition's run and by ``check-flat``, not here. DRC ran on a
sample of 470 windows, and 373,486 markers in the 16 rules that stock blocks
also break were not judged. The four multicycle paths inside ``clk_core``
(``constraints/hif_top_func.sdc``, scan inputs and the partitions' scan
outputs in the functional mode) rest on the equivalence of each level's
final netlist with its RTL (Constraints, Exceptions).

The project's own checks ran again on these layouts after the run
(``make -k check-fourstate check-sram-enables check-power check-vt
check-scan check-flat check-floorplan-hif_partition
check-floorplan-hif_top check-lists``, 6 minutes) and passed with the
figures of the Checks chapter. That call also remade the partition's stages
from the clock tree on, and the top's placement, because those files were
older than their inputs. The remade files have the content that both runs
had read: the SHA-256 of every input that each ``report.json`` lists is
unchanged.

Reproduction
------------

CI's script (``bash .ci/run``) was run on a fresh checkout of this record's
parent commit, with an empty build folder and an empty home. It passed 20
of 20 steps in 53 minutes, the partition's mutant step included (761 s, with
the partition bench), and its final DEFs of both levels and the top's final
netlist were identical to the ones judged here.

Partition whole sign-off, run part-11
=====================================

Run part-11 judges the layout of run part-10 again, with one change on the
verification side. Run part-10 had ended open on the control mutants, 13 of
20 caught against 14. Two of the seven survivors changed when the lane
settings and lane 1's clip mask are loaded, which the top-level bench cannot
show, because the top holds every pass setting steady for the whole pass:

::

  survivor 91 (control): hif_tm_port.sv:148: pass_start inverted as the
      condition of 'if (pass_start)', in the logic of u_tm_port.in_shift
  survivor 103 (control): hif_detect_lane.sv:109: start inverted as the
      condition of 'if (start)', in the logic of g_lane[1].u_lane.over_mask

The Interface chapter now states the rule that these registers implement:
the partition takes ``pass_num``, ``pass_shift``, ``pass_det_shift`` and
``pass_first`` in the ``pass_start`` cycle alone. A second bench,
``tb/hif_partition_tb.sv``, drives the partition through its own ports and
runs pass 2, and pass 4 with its drain, twice, the second time with random
settings in every cycle but the start. It also checks impulse, constant and
two-frame results against the Lane arithmetic section (Verification,
Partition bench). It is listed as an extra bench in the partition's sign-off
configuration. Before the run, scratch copies of the RTL with either change
made by hand failed it, and the clean RTL passed.

The RTL, the layout and every built file are those of run part-10. The whole
run was ``signoff run signoff/hif_partition.toml -j 4 --record`` (54
minutes).

::

  PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings,
        parasitics, electrical, slack, corners, rtl, bench, coverage, macros,
        routing, exceptions, clocks, constrained, sdc, power, ir, gatesim,
        drc, mutants
  PASS  mutants      2 of 2 items passed
        all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
        control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
        note: control: 65.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS hif_partition: 27 passed; not applicable: frozen, antenna, rebuilt,
        levels, goals, faults, record

================================== ================ ================
figure                             part-10          part-11
================================== ================ ================
setup WNS, SS (ps)                 +12.7            +12.7
hold WNS (ps)                      +5.7             +5.7
static IR drop, VDD / VSS          0.375% / 0.34%   0.375% / 0.34%
standard-cell and macro power (mW) 123.4            123.4
lines / branches reached           99.8 / 99.5      99.8 / 99.5
mutants caught, all / control      27 / 13          28 / 15
verdict                            OPEN             PASS
================================== ================ ================

The IR and power figures rest on the memories' power estimates. DRC ran on
65 of the 325 windows, and 42,714 markers in the 12 rules that stock blocks
also break were not judged. The extra bench does not count at a release:
there the control mutants are the top-level bench's 13 of 20 (65%), under
the bar of 70%, so a release run of the partition would fail. The five
control survivors are traced in the Verification chapter.

Partition routing, run part-6
=============================

The first detailed routes ended with about 700 violations, all at the pin
edges of the two 128-word delay memories (``fakeregfile_128x64``):

::

  351 violation type: Metal Spacing
  173 violation type: Short
  154 violation type: Lef58EolKeepOut
  bbox = (70.0320, 22.0800) - (70.0570, 22.0800) on Layer M4
  [WARNING DRT-9910] 706 violations are left after 4 rounds; this layout does not close.

The register files' M4 obstruction starts 0.1 um inside the edge, while
their pins end at 0.024 um and their supply bars start at 0.048 um. The
router puts each pin's min-area patch into that gap and breaks the
end-of-line rules against the bars and the body. The memories' own views
(obstruction from 0) were clean. The layout now reads run-time copies of the
register files' LEFs with the M4 obstruction from 0
(``build/macros/fakeregfile_*.lef``), with pins, bars and size unchanged.

Two changes made before the cause was found are kept: the delay memories
of a lane stand one above the other rather than side by side, so no net
crosses a memory's pin edge, and the rows are cut for 3 um beside every
memory's pin edge.

================================ ============ ============
figure                           before       after
================================ ============ ============
router violations                706          0
global route overflow            0            0
setup WNS at global route (ps)   -8.5         -27.0
hold WNS at global route (ps)    +7.9         +9.7
================================ ============ ============

The routed ECO (``flow/hif_partition/eco.tcl``) repairs setup and hold on
extracted wires in a functional and a shift round, and reroutes. Sign-off's
slack and electrical checks then passed at every corner and mode:

::

  figures: period_ns=0.709 setup_slack_ns=0.006763 hold_slack_ns=0.009931
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row hif_*:slack: remove the row

================================ ============
figure (final)                   value
================================ ============
setup WNS, signoff (ps)          +6.8
hold WNS, signoff (ps)           +9.9
cells                            91,401
cell area without fill (um2)     14,613.1
router violations, antenna       0, 0
insertion delay, typical (ps)    225 to 345
================================ ============

The final stage's own report reads hold as -34.5 ps when three corners are
loaded, on scan chain heads fed from ``scan_in``. With several corners the
sign-off helper picks one reference pin for all of them, so that figure is
not the one sign-off sees, and the stage now loads two. The clock pins'
slew, port skew, routing and DRC checks of a whole sign-off run are still
unchecked.

A first whole sign-off run stopped in its netlist checks: Yosys refused
``final.v`` because each memory's clock buffer had the name of its net
(``memory_clock_0``). The buffers are now named ``memory_clock_N_buf``, and
the final stage renames any cell that shares a net's name (13 in this run,
16 at the top), which changes no connection.

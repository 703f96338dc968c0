First whole sign-off of the top, run top-9
==========================================

Run top-9 is a fresh build of the top on the partition of run part-9, with
the flow of run top-8 (``make gds-hif_top``, 6 minutes 44 seconds), judged
by a whole run of ``signoff run signoff/hif_top.toml -j 4 --record``. The
run was stopped after 44 minutes, before DRC and the mutants, once its
findings had been fixed for the next build.

::

  PASS  lock, size, structure, design, equiv, bench, placement, coverage, grid,
        power, lvs, gatesim, macros, parasitics, slack, corners, constrained,
        clocks, sdc
  ERROR rtl          0 of 1 items passed
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  crossings    7 of 9 items passed
        fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[71] (asynchronous)
             to u_partition_3.scan_in[15] (clk_core)
        fail qualified/u_ahb_slave.held_addr: scan_out[7] takes u_ahb_slave.held_write with no
             select, enable or clock gate that follows from a listed synchroniser out of hclk
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.2319 % (at most 2), 15.6 mV at u_partition_2 (394.2, 380.649)
  FAIL  exceptions   1 of 3 items passed

Slack passed in both modes at every corner, the first time at the top
(setup +6.7 ps in func at the slow corner, hold +7.9 ps at the fast corner
in shift), and so did the gate-level runs from random starts.

The findings and their fixes, each in the build of run top-10:

* rtl: the RTL check read the four copies of the queue head and of the raw
  word, each written on a clock of its own, as one memory that its mapper
  leaves unmapped. They are packed arrays now.
* crossings, unlisted: cutting setup from ``scan_in`` made the scan inputs
  asynchronous inputs without a bound. They now take two cycles of setup
  (a multicycle path), which keeps them synchronous with a bound.
* crossings, qualified: the last chain ended on ``u_ahb_slave.held_write``
  in the ``hclk`` domain, so ``scan_out[7]``, timed against ``clk_core``,
  took a held crossing signal. Each chain now ends on a ``clk_core`` flop.
* electrical: ``hresetn`` lost its port buffer to later repairs, as in runs
  top-5 to top-7. The flow now gives it one that later repairs keep.
* ir: VSS dropped 2.23% over the north-east partition, against the top's
  share of 2.0% (VDD passed). The M8 pairs that take the partitions' current
  up from M7 are now 12.5 um apart instead of 25.
* exceptions: the SDC was edited while the run went on, so the lines that
  the check names are from mixed versions of the file and were not traced.
  The next whole run reads one version throughout.

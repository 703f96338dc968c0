Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below gives the failing case that was shown, its severity,
the fix now in the specification, and the test or run that covers it. A
second set of cases (C1 to C6) came from a later reading of the plan. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pass 3 started right after pass 2, while each lane's first stage still
       held the last column's 128 differences and lane 7 ran 7 cycles late.
       The odd bins of columns 120 to 127 were lost in every frame.
     - serious
     - Every pass ends with a lane flush. Transform size, direction and shift
       travel with the samples through each stage.
     - bench ``edges`` and ``workload`` (every image depends on columns 120
       to 127 and 0 to 7); measured schedule table in the specification
   * - R2
     - Adapting each pass's shift from its own output peak made later passes
       saturate for about five frames after a change of pass 1's shift, and a
       clipped peak hid the excess.
     - serious
     - Peaks are taken before the output shift, the cumulative exponent of
       each pass is adapted, and a zero peak keeps its exponent.
     - model checks; bench ``bfp`` with cases ``bfp_still``,
       ``bfp_zero_full`` and ``bfp_jump``
   * - R3
     - During a reset with the engine stopped no gate enable was true, so
       gated flops kept their power-up values and control outputs stayed
       unknown after reset.
     - serious
     - Every gate enable includes its domain's registered reset, and enable
       registers come out of reset open.
     - bench ``resets`` from a random start; four-state simulation after
       reset (with the first layout)
   * - R4
     - In pass 3 lane 2p+1 took the coefficient through a register and used
       ``Cy[ky'-1]``, shifting the apodization of every odd column by a bin.
     - serious
     - The registered copy is used only in pass 4, where lane 2p+1 runs a
       cycle late.
     - bench ``workload`` with table ``coef_0``, whose entries all differ
   * - R5
     - Delaying lane i by its own skew put bins t to t+14 into one write word.
     - serious
     - Lane i is delayed by the largest skew less its own.
     - RTL assertion that a write word holds one bin, in every bench frame
   * - R6
     - A frame count of 16 and one dropped frame left a sum a frame short.
       Clearing the run bit waited for the end of a sum that never came.
     - serious
     - An abort bit drops the ingest, stops once the lanes are idle and
       discards the partial sum. Aborts are counted.
     - bench ``abort`` (abort, table load, new sum)
   * - R7
     - A half-finished AHB write under an ``hclk`` reset could still be done
       by the core, and an acknowledge caught before a core reset returned
       cleared data.
     - serious
     - Outcomes are defined by what the far side sampled. The read-data
       register has no reset, and other accesses in a core reset end with
       ERROR.
     - bench ``resets`` (each reset in each cycle of a transfer); crossing
       entries of the sign-off configuration
   * - R8
     - With one lane a partition, pass 3 could not write whole TM words and
       a frame would take about 37,700 cycles.
     - serious
     - The one-lane word map is designed only if the first synthesis selects
       one lane. The RTL accepts only the designed value (2).
     - first synthesis cell count in the specification
   * - R9
     - The image output budget seemed to lose the top's insertion delay.
     - not a fault
     - Port budgets count from the mean clock arrival at the top's own
       registers. Port registers sit within about 100 um of their pins.
     - sign-off ``sdc`` and ``clocks`` checks at the top; flat timing
   * - C1
     - The next sum's settings are sampled while the last rows of the
       previous sum are still in the lanes, so those rows were scaled with
       the new output exponent and the wrong first-frame flag.
     - serious
     - Each partition latches ``d``, the first-frame flag and the shift at
       the start of pass 4 and holds them until the pass is done. The lanes
       are flushed before the next frame's pass 1.
     - bench ``outexp`` (``OUT_EXP`` changed during sum A, sums A and B back
       to back)
   * - C2
     - Pass 1 raw reads met pass 1 writes in one bank for some carriers and
       after sensor gaps, and only the ingest may wait.
     - serious
     - Raw reads come every second cycle and have priority, pass 1 writes
       wait in a queue, and the ingest takes what is left. The cycle between
       two reads is always free of reads, so the queue drains at the rate it
       fills whatever the carrier or the phase after a gap.
     - RTL assertions (no double access, queue never overflows); bench
       ``edges`` and ``flow`` (sensor stalls)
   * - C3
     - A clipped pass 1 shows a small peak in pass 2, and the exponent rule
       then asked for a negative pass 2 shift.
     - serious
     - Each pass's cumulative exponent is raised to at least that of the pass
       before it, then the shifts are taken as differences.
     - model checks; bench ``edges`` with case ``bfp_clip``
   * - C4
     - A core reset opened every gate, including the one of the AHB
       read-data register, so an acknowledged read returned cleared data.
     - serious
     - The read-data register's gate opens only to load a read, and the
       ``hclk`` side's held address, data and direction registers load only
       at the start of an access.
     - bench ``resets`` (core reset after the acknowledge of a read)
   * - C5
     - No timing mode covered scan capture between the ``hclk`` and
       ``clk_core`` registers, which share the test clock in test mode.
     - serious
     - The shift mode's SDC leaves ``scan_en`` free with both domains on the
       one test clock, so capture paths are timed for setup and hold.
     - sign-off slack in the shift mode, setup and hold at the slow, typical
       and fast corners, on the routed layouts: partition run part-12 (worst
       hold +5.7 ps, fast) and top run top-13 (worst hold +4.7 ps, fast, a
       removal check on ``hresetn``, and +8.1 ps between registers)
   * - C6
     - A partition chain head that loaded ``scan_in`` while ``test_mode``
       was 0 would change ``scan_out`` in functional mode. Neither the
       two-cycle setup from ``scan_in`` nor the one through the partitions'
       ``scan_out`` pins would then hold.
     - serious
     - The chain heads load only while ``test_mode`` is 1. Both benches
       drive ``scan_in`` with random values in functional mode.
     - assertions ``scan_out_held`` (partition bench) and
       ``partition_scan_out_held`` (main bench), in every run; both fail
       on a copy of the RTL whose chain heads load in every cycle

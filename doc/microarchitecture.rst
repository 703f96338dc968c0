Microarchitecture
=================

This chapter gives the module structure and the internal interfaces between
units. Each module is in a file of its own name.

Modules
-------

========================= ================================================================
module                    function
========================= ================================================================
``hif_top``               top level: instances, partition boundary registers, test muxes
``hif_ingest``            sensor skid buffer, framing, packing of two beats, raw writes
``hif_tm``                sixteen bank wrappers, column pair read registers, read mux, spine
                          registers, lane deskew, write assembly, pass 1 write queue
``hif_sequencer``         pass and transform control, read schedule, bank arbitration,
                          block exponents, drain control, ``part_enable``
``hif_image_out``         drain FIFO, partition order, ``image_sof`` and ``image_eof``
``hif_regfile``           registers, counters, coefficient staging
``hif_ahb_slave``         AHB-Lite slave in ``hclk``, 4-phase handshake, core register bus
``hif_mbist``             top March C- controller, partition start and collection
``hif_partition``         partition level: port registers, root clock gate, instances
``hif_tm_port``           lane deserializers, coefficient read, flush feed
``hif_lane``              coefficient multiply, R2^2SDF 128/256, output stage, peak
``hif_detect``            intensity, exponent shift, read-modify-write of the sum banks,
                          drain
``hif_part_mbist``        partition March C- controller for its nine macros
``hif_clock_gate``        ICG wrapper
``hif_sync``              two-flop synchronizer
``hif_reset_sync``        reset synchronizer, asynchronous assert, bypassed in test mode
``hif_clock_mux``         test clock mux of the ``hclk`` domain
``hif_tm_bank``           ``fakeram7_256x256`` with MBIST mux and compare
``hif_sum_bank``          ``fakeram_256x128`` with MBIST mux and compare
``hif_coef_ram``          ``fakeram7_128x64`` with MBIST mux and compare
``hif_delay_ram_128``     ``fakeregfile_128x64`` with MBIST mux and compare
``hif_delay_ram_64``      ``fakeregfile_64x64`` with MBIST mux and compare
========================= ================================================================

Common cells
------------

``hif_clock_gate (clk, enable, test_enable, gated_clk)``
  Instantiates ``ICGx1_ASAP7_75t_R``. ``test_enable`` is ``scan_en``.

``hif_sync #(WIDTH) (clk, d, q)``
  Two flops in series, no reset, no logic between them.

``hif_reset_sync (clk, rst_async_n, test_mode, rst_sync_n)``
  Two flops with asynchronous clear, released by a constant 1. In test mode
  the output is ``rst_async_n``.

``hif_clock_mux (clk_func, clk_test, select, clk_out)``
  ``clk_out`` is ``clk_test`` while ``select`` is 1.

Memory wrappers
---------------

A single-port wrapper (``hif_tm_bank``, ``hif_sum_bank``, ``hif_coef_ram``)
has the ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata``, ``rdata`` and the
MBIST ports. A read with ``ce = 1`` and ``we = 0`` at edge ``t`` gives
``rdata`` after edge ``t`` (before edge ``t + 1``), held until the next read.
A write with ``ce = 1`` and ``we = 1`` writes the whole word.

A 1R1W wrapper (``hif_delay_ram_128``, ``hif_delay_ram_64``) has ``clk``,
``re``, ``raddr``, ``rdata``, ``we``, ``waddr``, ``wdata`` and the MBIST ports.
Both macro clocks are ``clk``. A read and a write of one address at the same
edge return the old word.

MBIST ports of every wrapper:

================= ===== ===================================================================
port              dir   function
================= ===== ===================================================================
``bist_active``   in    the MBIST ports drive the macro in place of the functional ones
``bist_ce``       in    single port: access enable. 1R1W: ``bist_re`` and ``bist_we``
``bist_we``       in    write
``bist_addr``     in    single port address. 1R1W: ``bist_raddr`` and ``bist_waddr``
``bist_data``     in    background bit: the word written, and the word expected, is all
                        zeros or all ones
``bist_check``    in    compare the data of this read with the background
``bist_error``    out   registered, high for one cycle when a compared word differed
================= ===== ===================================================================

The simulation models in ``models/`` carry the macros' names and signal pins.
They read ``hif_sram_fault_pkg``, whose variables let a bench hold one bit of
one word of every macro of a kind at a fixed value:

================= ========================================================================
variable          meaning
================= ========================================================================
``fault_kind``    0: no fault. 1: ``fakeram7_256x256``. 2: ``fakeram_256x128``.
                  3: ``fakeram7_128x64``. 4: ``fakeregfile_128x64``. 5: ``fakeregfile_64x64``
``fault_word``    word address
``fault_bit``     bit
``fault_value``   the value that the bit reads as
``fault_scope``   a part of an instance path; empty selects every macro of the kind
================= ========================================================================

The first four are ``int`` with the value 0 at time 0, and ``fault_scope`` is
an empty string. A model of the named kind whose instance path contains
``fault_scope`` returns the bit at ``fault_value`` on every read of
``fault_word``.

``hif_tm_bank`` takes ``bist_active`` as four equal copies. Bit 0 selects
``ce``, ``we`` and ``addr``, and bit ``q`` selects the data of bits
``64q`` to ``64q + 63``, so that no single flop drives the 256 data pins.
``hif_tm`` drives all four from flops of the bank's own.

Core register bus
-----------------

``hif_ahb_slave`` hands each AHB access that passes its own checks to the
register file in ``clk_core``:

================= ===== ===================================================================
signal            dir   function
================= ===== ===================================================================
``reg_req``       out   one-cycle pulse, an access
``reg_write``     out   write, held with the request
``reg_addr``      out   ``haddr[11:2]``, held
``reg_wdata``     out   write data, held
``reg_ack``       in    one-cycle pulse, in the request's cycle or later
``reg_rdata``     in    read data, with ``reg_ack``
``reg_error``     in    ERROR response, with ``reg_ack``
================= ===== ===================================================================

The register file answers within 64 cycles. The slave also reports the core
reset to the ``hclk`` side and ends accesses with ERROR while it is asserted.

Top MBIST bus
-------------

``hif_mbist`` drives one set of MBIST ports shared by all sixteen bank
wrappers. ``hif_tm`` registers them again at each bank, and registers the OR
of the four bank errors of each column pair, so the controller collects
``bist_error[3:0]`` one cycle after the banks report. It pulses ``part_mbist_start`` to
the partitions and waits for all four ``mbist_done``. It reports ``busy``,
``done``, ``fail``, the partition fail bits and the bank fail bit.

Lane interface
--------------

``hif_lane`` is the same for both lanes of a partition.

================= ===== ===================================================================
port              dir   function
================= ===== ===================================================================
``clk``           in    partition clock (after the root gate)
``rst_n``         in    registered reset, synchronous
``test_enable``   in    ``scan_en``, for the lane's own clock gates
``in_valid``      in    a sample enters (real or flush)
``in_first``      in    sample 0 of a transform, real or flush
``in_flush``      in    a flush sample: it advances the lane, its data is ignored, and the
                        outputs of a flush transform are not real
``in_re``         in    16 bits
``in_im``         in    16 bits
``in_size256``    in    transform size, taken with ``in_first``
``in_inverse``    in    direction, taken with ``in_first``
``in_coef_en``    in    multiply by the coefficient, taken with ``in_first``
``in_shift``      in    5-bit output shift, taken with ``in_first``
``coef_re``       in    coefficient of this sample, in the cycle of ``in_valid``
``coef_im``       in
``out_valid``     out   a real output sample
``out_first``     out   output 0 of a transform
``out_last``      out   last output of a transform
``out_bin``       out   8-bit bin index (natural), ``bitrev(t)``
``out_re``        out   16 bits after shift, rounding and saturation
``out_im``        out
``out_sat``       out   this sample saturated
``out_mag``       out   28-bit magnitude for the peak
``busy``          out   real samples are inside the lane
``bist_a_*``      in    MBIST ports of the 128-word delay memory (7-bit addresses)
``bist_b_*``      in    MBIST ports of the 64-word delay memory (6-bit addresses)
``bist_a_error``  out
``bist_b_error``  out
================= ===== ===================================================================

Rules of the lane interface
  * The lane takes a sample in every cycle of ``in_valid`` and never stalls
    its input. Input may pause at any point.
  * Every output leaves exactly ``LANE_LATENCY`` cycles after the input
    sample that releases it. With continuous input, the outputs of one
    transform leave in consecutive cycles.
  * After the last real transform of a pass, the partition feeds flush
    samples (``in_first`` every N of them) until ``busy`` is 0. The next
    pass's first sample may then start a transform of another size at once.

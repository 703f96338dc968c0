Interface
=========

This chapter gives what is seen at the ports and registers of ``hif_top`` and
``hif_partition``. Behaviour is defined at the rising edge of the port's
clock. Where two requests can meet on one address or resource, the outcome is
stated.

Top ports
---------

=============================== ===== ===== =========== ======= ==============================================
port                            dir   width clock       side    function
=============================== ===== ===== =========== ======= ==============================================
``clk_core``                    in    1                 south   core clock, 0.709 ns
``rst_core_n``                  in    1     async       south   core reset, active low
``hclk``                        in    1                 south   AHB clock, 2.5 ns
``hresetn``                     in    1     async       south   AHB reset, active low
``sensor_valid``                in    1     clk_core    west    beat valid
``sensor_ready``                out   1     clk_core    west    beat accepted when valid and ready
``sensor_sof``                  in    1     clk_core    west    first beat of a frame
``sensor_data``                 in    128   clk_core    west    pixels ``8b..8b+7`` of a row, pixel ``j`` in
                                                                bits ``16j+15:16j``
``image_valid``                 out   1     clk_core    east    beat valid
``image_ready``                 in    1     clk_core    east    beat taken when valid and ready
``image_sof``                   out   1     clk_core    east    first beat of an image (row 0, pixels 0 to 3)
``image_eof``                   out   1     clk_core    east    last beat (row 127, pixels 124 to 127)
``image_data``                  out   128   clk_core    east    pixel ``4b + j`` in bits ``32j+31:32j``
``hsel`` ``hwrite`` ``hready``  in    1     hclk        south   AHB-Lite
``haddr``                       in    12    hclk        south   byte address
``htrans``                      in    2     hclk        south
``hsize``                       in    3     hclk        south
``hwdata``                      in    32    hclk        south
``hreadyout`` ``hresp``         out   1     hclk        south
``hrdata``                      out   32    hclk        south
``irq``                         out   1     hclk        south   level, any enabled interrupt status bit
``scan_en`` ``test_mode``       in    1                 south   scan shift enable, test mode
``scan_in`` ``scan_out``        in    72                south   chains 0 to 7 are the top's, chains
                                out                             ``8+16p`` to ``23+16p`` are partition ``p``'s
=============================== ===== ===== =========== ======= ==============================================

Sensor stream
  A frame is 8192 beats in raster order, 32 beats a row. ``sensor_sof`` marks
  the first beat. A beat transfers at an edge where ``sensor_valid`` and
  ``sensor_ready`` are both 1. ``sensor_ready`` falls while the TM holds a
  frame and the FIFO is full, and while the core is in reset. While the run
  bit is clear and no frame is in progress, beats are accepted and dropped
  (DROP_COUNT).

Image stream
  One image is 4096 beats, rows 0 to 127 in order, 32 beats a row. A beat
  transfers at an edge where ``image_valid`` and ``image_ready`` are both 1.
  ``image_valid`` stays high and the beat stays unchanged until it transfers.

AHB-Lite
  The slave accepts 32-bit word accesses (``hsize = 2``, ``haddr[1:0] = 0``).
  Any other size or alignment, an unmapped address, a read of the coefficient
  table, a table write while ``STATUS`` shows ``BUSY``, ``STOPPING``,
  ``ABORTING`` or ``MBIST_BUSY``, and any access while the core is in reset
  end with an ERROR response (two cycles, the first with ``hreadyout`` low).
  Every access that reaches the core takes wait states while it crosses into
  ``clk_core`` by a 4-phase handshake. ``htrans`` IDLE and BUSY get a
  zero-wait OKAY. After ``hresetn`` rises, the first transfer may start at the
  third rising edge of ``hclk``, because the reset is released through a
  synchronizer. An access that finds the core in reset takes up to
  8 wait states while it waits for the reset to end, and then ends with
  ERROR. It is served if the fourth rising edge of ``clk_core`` after
  ``rst_core_n`` rises comes before the end of the sixth of them.

Registers
---------

All registers are in the ``clk_core`` domain and reset by the core reset.
Writes to read-only registers are ignored and get OKAY. Bits that no field
uses read 0.

====== ================== ====== ======================================================================
offset name               access fields
====== ================== ====== ======================================================================
0x000  CTRL               RW     [0] RUN. [1] ABORT, write 1 to abort, reads 0. [2] MBIST_START,
                                 write 1 to start, reads 0
0x004  STATUS             RO     [0] BUSY (a sum in progress, from its first frame's start to the
                                 end of its drain and between its frames too, and 0 while the
                                 engine waits for a sum's first frame). [1] STOPPING (RUN cleared
                                 before the sum's last frame has finished pass 4. It clears then,
                                 and BUSY stays set through the drain). [2] ABORTING. [3] MBIST_BUSY.
                                 [4] MBIST_DONE. [5] MBIST_FAIL. [9:6] MBIST_FAIL of partitions
                                 0 to 3. [10] MBIST_FAIL of the TM banks. [11] WAIT_SOF (RUN set or
                                 a sum whose last frame has not started, no abort running, and no
                                 frame in the ingest or the passes)
0x008  FRAMES             RW     [7:0] frames in a sum, less one
0x00C  CARRIER            RW     [7:0] CX. [15:8] CY
0x010  SHIFTS             RW     [4:0] SHIFT1. [12:8] SHIFT2. [20:16] SHIFT3. [28:24] SHIFT4
0x014  OUT_EXP            RW     [5:0] output exponent ``E_out``
0x018  IRQ_ENABLE         RW     [0] SUM_DONE. [1] ABORT_DONE. [2] MBIST_DONE
0x01C  IRQ_STATUS         RW1C   same bits, set by the events, cleared by writing 1
0x020  FRAME_COUNT        RO     frames completed (pass 4 done), wraps at 2^32
0x024  SUM_COUNT          RO     sums ended (drain done)
0x028  ABORT_COUNT        RO     aborts
0x02C  SOF_ERROR_COUNT    RO     frames dropped by a ``sensor_sof`` in mid-frame
0x030  DROP_COUNT         RO     beats dropped outside a frame
0x034  FORMAT_COUNT       RO     beats taken into a frame with a pixel whose bits 15:14 are not zero
                                 (dropped beats are not counted)
0x038  SAT_COUNT          RO     lane output samples of the last completed frame that clipped, over
                                 all passes and every real output (inside the crop window or not)
0x03C  ACC_SAT_COUNT      RO     pixels of the last completed frame whose detection or accumulation
                                 clipped (one event a pixel)
0x040  EXPONENTS          RO     cumulative exponents of the last completed frame: [7:0] C1,
                                 [15:8] C2, [23:16] C3, [31:24] C4
0x044  NEXT_SHIFTS        RO     shifts that the exponent rule gives for the next frame, laid out as
                                 SHIFTS (the first frame of a sum uses SHIFTS instead)
0x048  PEAK1              RO     pass 1 peak of the last completed frame (``P_1``)
0x04C  PEAK2              RO     ``P_2``
0x050  PEAK3              RO     ``P_3``
0x054  PEAK4              RO     ``P_4``
0x058  FRAME_CYCLES       RO     cycles between the starts of the last two frames (a frame starts
                                 when its ``sensor_sof`` beat leaves the ingest FIFO)
0x800  COEF               WO     entry ``k`` at ``0x800 + 8k``: ``Cx[k]`` ([15:0] re, [31:16] im).
                                 At ``0x804 + 8k``: ``Cy[k]``, which writes ``Cy[k]`` with the held
                                 ``Cx`` to table word ``k`` of every partition. One register holds
                                 the last ``Cx`` written, for any entry, and a core reset clears it
====== ================== ====== ======================================================================

Reset values are 0. The coefficient table is not reset. MBIST writes every
macro, so the coefficient table must be loaded again after an MBIST run.

Outcomes where requests meet
----------------------------

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
CTRL write while a sum runs                      RUN=0 stops at the end of the sum. RUN=1 has no effect
                                                 beyond keeping the engine running
FRAMES, CARRIER, SHIFTS, OUT_EXP while a sum     stored at once, used from the next sum
runs
COEF write while BUSY, STOPPING, ABORTING or     ERROR, table unchanged
MBIST_BUSY
COEF write while the engine waits for a sum's    done
first frame with RUN set
MBIST_START while BUSY or MBIST_BUSY             ERROR, nothing started
MBIST_START while RUN is 1, or with RUN=1 or     forbidden (MBIST_START is written alone, while RUN is 0)
ABORT in the same write
RUN=1 while MBIST_BUSY                           ERROR, nothing started
ABORT while stopped                              counted, no other effect
ABORT while MBIST_BUSY with RUN at 0             counted, no other effect
ABORT during a drain                             the drain completes, the partial sum is discarded
ABORT and RUN=1 in one write                     the abort acts, RUN is cleared
IRQ_STATUS write of 1 in the cycle its event     the bit stays set
sets it
================================================ ==========================================================

Reset during an AHB access
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome is defined by what the other side has sampled.

================================================ ==========================================================
case                                             outcome
================================================ ==========================================================
``hresetn`` asserted, core had sampled the       the write is done (the core completes it)
request
``hresetn`` asserted, core had not sampled the   the write is not done
request
``rst_core_n`` asserted, AHB side had seen the   the access ends with OKAY and the value read
acknowledge
``rst_core_n`` asserted, AHB side had not seen   ERROR
the acknowledge
access while the core is in reset                ERROR
first access after a reset ends                  served normally
================================================ ==========================================================

Partition ports
---------------

Every pin lies on the partition's port edge. Every port is registered inside
the partition, and its other end is registered in the top.

===================== ===== ===== =====================================================================
port                  dir   width function
===================== ===== ===== =====================================================================
``clk_core``          in    1     core clock
``rst_n``             in    1     registered core reset, active low, synchronous
``partition_id``      in    2     ``p``, tied in the top
``part_enable``       in    1     the top's request to open the root clock gate
``tm_rd_valid``       in    1     a TM word for this level's lanes
``tm_rd_lane``        in    3     the lane ``i`` that takes the word (passes 1, 2 and 4)
``tm_rd_data``        in    256   the word
``tm_wr_valid``       out   2     a real output sample of lane ``h``
``tm_wr_bin``         out   16    its bin index, ``[8h+7:8h]``
``tm_wr_data``        out   64    its sample, ``[32h+31:32h]``, ``re`` in the low half
``pass_start``        in    1     starts a pass with the settings below
``pass_num``          in    2     pass less one
``pass_shift``        in    5     output shift ``s_k``
``pass_det_shift``    in    8     ``d = 2*(C_4 - E_out)`` limited to -32..32, two's complement
``pass_first``        in    1     first frame of a sum (pass 4)
``pass_flush``        in    1     all reads of the pass have been sent
``pass_done``         out   1     pass complete: lanes empty, writes sent, accumulation written
``pass_peak``         out   28    peak of this partition's lanes in the pass, valid with ``pass_done``
``sat_event``         out   2     lane ``h`` output saturated on this sample
``acc_sat_event``     out   2     a detection or accumulate clip of a pixel of lane ``h``
``coef_wr_valid``     in    1     table write
``coef_wr_addr``      in    7     table word ``k``
``coef_wr_data``      in    64    ``{Cy[k], Cx[k]}``
``drain_start``       in    1     drain the sum banks
``image_valid``       out   1     drain beat
``image_ready``       in    1     the top can take beats
``image_sof``         out   1     first beat of this partition's rows
``image_eof``         out   1     last beat of this partition's rows
``image_data``        out   128   beat, as the top's ``image_data``
``mbist_start``       in    1     start March C- on the nine macros
``mbist_done``        out   1     MBIST complete (held until the next start)
``mbist_fail``        out   1     a mismatch was found (valid with ``mbist_done``)
``scan_en``           in    1     scan shift enable
``test_mode``         in    1     test mode
``scan_in``           in    16    chains 0 to 15
``scan_out``          out   16
===================== ===== ===== =====================================================================

Rules of the partition port
  * ``part_enable`` rises at least 4 cycles before any ``pass_start``,
    ``coef_wr_valid``, ``drain_start`` or ``mbist_start``, and stays high until
    the partition reports the matching done. Table writes keep it high for
    4 cycles after the last write.
  * ``pass_num``, ``pass_shift``, ``pass_det_shift`` and ``pass_first`` are
    taken in the cycle of ``pass_start`` and ignored in every other cycle, so
    the top may change them while a pass runs.
  * ``pass_start`` comes at least 2 cycles before the pass's first
    ``tm_rd_valid``. ``pass_flush`` comes in the cycle after the pass's last
    ``tm_rd_valid``, so that every lane's flush follows its last real
    sample without a pause and the lanes keep their skew.
  * A lane receives at most one word every 16 cycles in pass 1 and every
    8 cycles in passes 2 and 4, and one word a cycle (for all lanes) in pass 3.
    It consumes one sample a cycle. In pass 4 lane 1 receives each word one
    cycle after lane 0, and in pass 3 both take the same word.
  * In pass 4 the partition's lanes take rows ``32p + 2j + h``.
  * The drain sends 1024 beats, rows ``32p`` to ``32p + 31``. The partition
    sends a beat only in a cycle where its registered copy of ``image_ready``
    is 1. The top drives ``image_ready`` high only while it can take the
    next 4 beats.

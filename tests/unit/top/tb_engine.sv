module tb_engine;

  import tb_engine_pkg::*;

  localparam int WATCHDOG = 400000;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = !clk;

  // settings
  logic         run;
  logic [7:0]   cfg_frames;
  logic [7:0]   cfg_cx;
  logic [7:0]   cfg_cy;
  logic [19:0]  cfg_shifts;
  logic [5:0]   cfg_out_exp;

  // sensor
  logic         sensor_valid;
  logic         sensor_sof;
  logic [127:0] sensor_data;
  logic         sensor_ready;

  // engine
  logic         frame_wanted;
  logic         frame_allow;
  logic         ingest_abort;
  logic         raw_valid;
  logic [3:0]   raw_bank;
  logic [7:0]   raw_addr;
  logic [255:0] raw_data;
  logic         raw_grant;
  logic         sof_accepted;
  logic         frame_start;
  logic         frame_drop;
  logic         in_frame;
  logic [5:0]   raw_groups;
  logic         drop_beat;
  logic         format_beat;
  logic         rd_valid;
  logic [3:0]   rd_bank;
  logic [7:0]   rd_addr;
  logic [2:0]   rd_lane;
  logic         rd_all;
  logic         tm_active;
  logic [1:0]   tm_pass;
  logic         tm_pass_start;
  logic         tm_discard;
  logic [7:0]   tm_cx;
  logic [7:0]   tm_cy;
  logic         write_busy;
  logic         part_enable;
  logic         pass_start;
  logic [1:0]   pass_num;
  logic [4:0]   pass_shift;
  logic [7:0]   pass_det_shift;
  logic         pass_first;
  logic         pass_flush;
  logic [3:0]   pass_done;
  logic [111:0] pass_peak;
  logic [7:0]   sat_event;
  logic [7:0]   acc_sat_event;
  logic         drain_start;
  logic         drain_active;
  logic         drain_done;
  logic         busy;
  logic         stopping;
  logic         aborting;
  logic         wait_sof;
  logic         frame_done;
  logic         abort_done;
  logic [31:0]  exponents;
  logic [19:0]  next_shifts;
  logic [111:0] peaks;
  logic [31:0]  sat_count;
  logic [31:0]  acc_sat_count;
  logic [31:0]  frame_cycles;
  logic         coef_ack;
  logic         mbist_go;
  logic         mbist_active;
  logic         coef_wr_valid;
  logic [6:0]   coef_wr_addr;
  logic [63:0]  coef_wr_data;

  // partition pins
  logic [3:0]    p_rst_n;
  logic [3:0]    p_part_enable;
  logic [3:0]    p_tm_rd_valid;
  logic [11:0]   p_tm_rd_lane;
  logic [1023:0] p_tm_rd_data;
  logic [7:0]    p_tm_wr_valid;
  logic [63:0]   p_tm_wr_bin;
  logic [255:0]  p_tm_wr_data;
  logic [3:0]    p_pass_start;
  logic [7:0]    p_pass_num;
  logic [3:0]    p_pass_flush;
  logic [3:0]    p_pass_done;
  logic [111:0]  p_pass_peak;
  logic [7:0]    p_sat_event;
  logic [7:0]    p_acc_sat_event;

  hif_ingest u_ingest (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sync_n   (rst_n),
    .test_enable  (1'b0),
    .sensor_valid (sensor_valid),
    .sensor_sof   (sensor_sof),
    .sensor_data  (sensor_data),
    .sensor_ready (sensor_ready),
    .frame_wanted (frame_wanted),
    .frame_allow  (frame_allow),
    .abort        (ingest_abort),
    .raw_valid    (raw_valid),
    .raw_bank     (raw_bank),
    .raw_addr     (raw_addr),
    .raw_data     (raw_data),
    .raw_grant    (raw_grant),
    .sof_accepted (sof_accepted),
    .frame_start  (frame_start),
    .frame_drop   (frame_drop),
    .in_frame     (in_frame),
    .raw_groups   (raw_groups),
    .drop_beat    (drop_beat),
    .format_beat  (format_beat)
  );

  hif_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .run            (run),
    .abort          (1'b0),
    .cfg_frames     (cfg_frames),
    .cfg_cx         (cfg_cx),
    .cfg_cy         (cfg_cy),
    .cfg_shifts     (cfg_shifts),
    .cfg_out_exp    (cfg_out_exp),
    .coef_req       (1'b0),
    .coef_addr      (7'd0),
    .coef_data      (64'd0),
    .coef_ack       (coef_ack),
    .mbist_req      (1'b0),
    .mbist_busy     (1'b0),
    .mbist_go       (mbist_go),
    .mbist_active   (mbist_active),
    .sof_accepted   (sof_accepted),
    .frame_start    (frame_start),
    .frame_drop     (frame_drop),
    .in_frame       (in_frame),
    .raw_groups     (raw_groups),
    .frame_wanted   (frame_wanted),
    .frame_allow    (frame_allow),
    .ingest_abort   (ingest_abort),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_lane        (rd_lane),
    .rd_all         (rd_all),
    .tm_active      (tm_active),
    .tm_pass        (tm_pass),
    .tm_pass_start  (tm_pass_start),
    .tm_discard     (tm_discard),
    .tm_cx          (tm_cx),
    .tm_cy          (tm_cy),
    .write_busy     (write_busy),
    .part_enable    (part_enable),
    .pass_start     (pass_start),
    .pass_num       (pass_num),
    .pass_shift     (pass_shift),
    .pass_det_shift (pass_det_shift),
    .pass_first     (pass_first),
    .pass_flush     (pass_flush),
    .pass_done      (pass_done),
    .pass_peak      (pass_peak),
    .sat_event      (sat_event),
    .acc_sat_event  (acc_sat_event),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .drain_start    (drain_start),
    .drain_active   (drain_active),
    .drain_done     (drain_done),
    .busy           (busy),
    .stopping       (stopping),
    .aborting       (aborting),
    .wait_sof       (wait_sof),
    .frame_done     (frame_done),
    .abort_done     (abort_done),
    .exponents      (exponents),
    .next_shifts    (next_shifts),
    .peaks          (peaks),
    .sat_count      (sat_count),
    .acc_sat_count  (acc_sat_count),
    .frame_cycles   (frame_cycles)
  );

  hif_tm u_tm (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_lane       (rd_lane),
    .rd_all        (rd_all),
    .raw_valid     (raw_valid),
    .raw_bank      (raw_bank),
    .raw_addr      (raw_addr),
    .raw_data      (raw_data),
    .raw_grant     (raw_grant),
    .active        (tm_active),
    .pass_num      (tm_pass),
    .pass_start    (tm_pass_start),
    .discard       (tm_discard),
    .cx            (tm_cx),
    .cy            (tm_cy),
    .write_busy    (write_busy),
    .part_wr_valid (p_tm_wr_valid),
    .part_wr_bin   (p_tm_wr_bin),
    .part_wr_data  (p_tm_wr_data),
    .part_rd_valid (p_tm_rd_valid),
    .part_rd_lane  (p_tm_rd_lane),
    .part_rd_data  (p_tm_rd_data),
    .bist_active   (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_check    (1'b0),
    .bist_error    ()
  );

  for (genvar p = 0; p < 4; p++) begin : g_partition
    hif_top_part_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .rst_sync_n        (rst_n),
      .test_enable       (1'b0),
      .part_enable_in    (part_enable),
      .pass_start_in     (pass_start),
      .pass_num_in       (pass_num),
      .pass_shift_in     (pass_shift),
      .pass_det_shift_in (pass_det_shift),
      .pass_first_in     (pass_first),
      .pass_flush_in     (pass_flush),
      .coef_wr_valid_in  (coef_wr_valid),
      .coef_wr_addr_in   (coef_wr_addr),
      .coef_wr_data_in   (coef_wr_data),
      .drain_start_in    (drain_start),
      .mbist_start_in    (1'b0),
      .part_rst_n        (p_rst_n[p]),
      .part_enable       (p_part_enable[p]),
      .pass_start        (p_pass_start[p]),
      .pass_num          (p_pass_num[2*p +: 2]),
      .pass_shift        (),
      .pass_det_shift    (),
      .pass_first        (),
      .pass_flush        (p_pass_flush[p]),
      .coef_wr_valid     (),
      .coef_wr_addr      (),
      .coef_wr_data      (),
      .drain_start       (),
      .mbist_start       (),
      .pass_done         (p_pass_done[p]),
      .pass_peak         (p_pass_peak[28*p +: 28]),
      .sat_event         (p_sat_event[2*p +: 2]),
      .acc_sat_event     (p_acc_sat_event[2*p +: 2]),
      .mbist_done        (1'b0),
      .mbist_fail        (1'b0),
      .pass_done_out     (pass_done[p]),
      .pass_peak_out     (pass_peak[28*p +: 28]),
      .sat_event_out     (sat_event[2*p +: 2]),
      .acc_sat_event_out (acc_sat_event[2*p +: 2]),
      .mbist_done_out    (),
      .mbist_fail_out    ()
    );

    tb_partition_stub #(.P(p)) u_partition (
      .clk           (clk),
      .rst_n         (p_rst_n[p]),
      .part_enable   (p_part_enable[p]),
      .tm_rd_valid   (p_tm_rd_valid[p]),
      .tm_rd_lane    (p_tm_rd_lane[3*p +: 3]),
      .tm_rd_data    (p_tm_rd_data[256*p +: 256]),
      .tm_wr_valid   (p_tm_wr_valid[2*p +: 2]),
      .tm_wr_bin     (p_tm_wr_bin[16*p +: 16]),
      .tm_wr_data    (p_tm_wr_data[64*p +: 64]),
      .pass_start    (p_pass_start[p]),
      .pass_num      (p_pass_num[2*p +: 2]),
      .pass_flush    (p_pass_flush[p]),
      .pass_done     (p_pass_done[p]),
      .pass_peak     (p_pass_peak[28*p +: 28]),
      .sat_event     (p_sat_event[2*p +: 2]),
      .acc_sat_event (p_acc_sat_event[2*p +: 2])
    );
  end

  // frames of the test
  int full_frames;

  function automatic void add_frame(int seed, int beats, bit first, int frames, int cx, int cy,
                                    int s1, int s2, int s3, int s4, int out_exp, int clip_pass,
                                    int p1, int p2, int p3, int p4);
    frame_t frame;
    frame.seed = seed;
    frame.beats = beats;
    frame.first = first;
    frame.frames = frames;
    frame.cx = cx;
    frame.cy = cy;
    frame.shifts = '{s1, s2, s3, s4};
    frame.out_exp = out_exp;
    frame.clip_pass = clip_pass;
    for (int p = 0; p < 4; p++) begin
      frame.peak[0][p] = (p == 1) ? p1 : p1 >> (p + 1);
      frame.peak[1][p] = (p == 2) ? p2 : p2 >> (p + 1);
      frame.peak[2][p] = (p == 3) ? p3 : p3 >> (p + 1);
      frame.peak[3][p] = (p == 0) ? p4 : p4 >> (p + 1);
    end
    frame_list[frame_total] = frame;
    frame_total++;
    if (beats == 8192) begin
      full_frames++;
    end
  endfunction

  initial begin
    full_frames = 0;
    // sum A, three frames: a zero peak, the raise rule, negative need and clips
    add_frame(1, 8192, 1, 2, 0, 255, 3, 10, 0, 31, 5, -1, 'h3ffff, 0, (1 << 27) - 1, 100);
    add_frame(2, 8192, 0, 2, 0, 255, 0, 0, 0, 0, 5, 0, 0, 0, 1 << 20, (1 << 27) - 1);
    add_frame(3, 8192, 0, 2, 0, 255, 0, 0, 0, 0, 5, 2, 1 << 16, 1 << 14, 1, 1 << 15);
    // sum B, one frame: the 31 ceiling and a limited detection shift
    add_frame(4, 8192, 1, 0, 64, 191, 31, 31, 31, 31, 0, 1, 1, (1 << 27) - 1, 5, (1 << 27) - 1);
    // sum C: a frame cut short by a sof, then two frames
    add_frame(5, 3000, 1, 1, 255, 63, 0, 0, 0, 0, 63, -1, 7, 7, 7, 7);
    add_frame(6, 8192, 1, 1, 255, 63, 0, 0, 0, 0, 63, 3, 1 << 13, 1 << 14, 0, 3);
    add_frame(7, 8192, 0, 1, 255, 63, 0, 0, 0, 0, 63, -1, 1 << 20, 1 << 21, 1 << 22, 1 << 23);
  end

  // sensor at full rate
  int send_frame;
  int send_beat;
  int sum_index;

  always_comb begin
    sum_index = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if ((f <= send_frame) && (f < frame_total) && frame_list[f].first) begin
        sum_index = f;
      end
    end
    cfg_frames  = 8'(frame_list[sum_index].frames);
    cfg_cx      = 8'(frame_list[sum_index].cx);
    cfg_cy      = 8'(frame_list[sum_index].cy);
    cfg_shifts  = {5'(frame_list[sum_index].shifts[3]), 5'(frame_list[sum_index].shifts[2]),
                   5'(frame_list[sum_index].shifts[1]), 5'(frame_list[sum_index].shifts[0])};
    cfg_out_exp = 6'(frame_list[sum_index].out_exp);
    sensor_valid = rst_n && (send_frame < frame_total);
    sensor_sof   = send_beat == 0;
    for (int j = 0; j < 8; j++) begin
      sensor_data[16*j +: 16] = 16'(raw_pixel(frame_list[send_frame].seed, send_beat / 32, 8 * (send_beat % 32) + j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_frame <= 0;
      send_beat  <= 0;
    end else if (sensor_valid && sensor_ready) begin
      if (send_beat == frame_list[send_frame].beats - 1) begin
        send_frame <= send_frame + 1;
        send_beat  <= 0;
      end else begin
        send_beat <= send_beat + 1;
      end
    end
  end

  // drain stand-in
  int drain_timer;

  always_ff @(posedge clk) begin
    drain_done <= 1'b0;
    if (!rst_n) begin
      drain_timer <= 0;
    end else if (drain_start) begin
      drain_timer <= 200;
    end else if (drain_timer == 1) begin
      drain_timer <= 0;
      drain_done  <= 1'b1;
    end else if (drain_timer != 0) begin
      drain_timer <= drain_timer - 1;
    end
  end

  // reference exponents and schedule
  int passed;
  int failed;
  int next_reference [4];
  int frame_shifts [4];
  int frames_done;
  int drops;
  int pass_now;
  longint cycle;
  longint pass_begin [4];
  longint read_first [4];
  longint read_last [4];
  longint pass_end [4];
  longint frame_begin;
  longint frame_previous;
  int read_wait;
  int ingest_wait;
  int shared_cycles;
  int queue_peak;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always_ff @(posedge clk) begin
    int c [4];
    int peak_max [4];
    int want [4];
    int total;
    int sat_want;
    cycle <= cycle + 1;
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      // pass start: shifts of the frame, detection shift and first flag
      if (pass_start) begin
        pass_now = int'(pass_num);
        pass_begin[pass_now] = cycle;
        read_first[pass_now] = 0;
        if (pass_num == 2'd0) begin
          current_frame++;
          frame_previous = frame_begin;
          frame_begin = cycle;
          for (int k = 0; k < 4; k++) begin
            frame_shifts[k] = frame_list[current_frame].first ? frame_list[current_frame].shifts[k]
                                                              : next_reference[k];
          end
        end
        check(int'(pass_shift) == frame_shifts[pass_now],
              $sformatf("frame %0d pass %0d shift %0d expected %0d", current_frame, pass_now + 1,
                        pass_shift, frame_shifts[pass_now]));
        if (pass_num == 2'd3) begin
          total = frame_shifts[0] + frame_shifts[1] + frame_shifts[2] + frame_shifts[3];
          total = 2 * (total - frame_list[current_frame].out_exp);
          if (total > 32) begin
            total = 32;
          end
          if (total < -32) begin
            total = -32;
          end
          check(int'($signed(pass_det_shift)) == total,
                $sformatf("frame %0d det shift %0d expected %0d", current_frame, $signed(pass_det_shift), total));
          check(pass_first == frame_list[current_frame].first,
                $sformatf("frame %0d first flag", current_frame));
        end
      end

      if (rd_valid) begin
        if (read_first[pass_now] == 0) begin
          read_first[pass_now] = cycle;
        end
        read_last[pass_now] = cycle;
      end
      if (u_sequencer.exponent_start) begin
        pass_end[pass_now] = cycle;
      end

      // bank use
      if ($countones(u_tm.bank_access) > 1) begin
        shared_cycles++;
      end
      if (raw_valid && !raw_grant) begin
        ingest_wait++;
      end
      if (u_tm.u_write.queue_count > 3'(queue_peak)) begin
        queue_peak = int'(u_tm.u_write.queue_count);
      end

      if (frame_drop) begin
        drops++;
      end

      // frame complete: results and the next frame's shifts
      if (frame_done) begin
        frames_done++;
        c[0] = frame_shifts[0];
        for (int k = 1; k < 4; k++) begin
          c[k] = c[k-1] + frame_shifts[k];
        end
        for (int k = 0; k < 4; k++) begin
          peak_max[k] = 0;
          for (int p = 0; p < 4; p++) begin
            if (frame_list[current_frame].peak[k][p] > peak_max[k]) begin
              peak_max[k] = frame_list[current_frame].peak[k][p];
            end
          end
        end
        next_exponents(peak_max, c, frame_list[current_frame].clip_pass, want);
        next_reference = want;
        for (int k = 0; k < 4; k++) begin
          check(int'(exponents[8*k +: 8]) == c[k],
                $sformatf("frame %0d C%0d %0d expected %0d", current_frame, k + 1, exponents[8*k +: 8], c[k]));
          check(int'(peaks[28*k +: 28]) == peak_max[k],
                $sformatf("frame %0d P%0d %0h expected %0h", current_frame, k + 1, peaks[28*k +: 28], peak_max[k]));
          check(int'(next_shifts[5*k +: 5]) == want[k],
                $sformatf("frame %0d next shift %0d is %0d expected %0d", current_frame, k + 1,
                          next_shifts[5*k +: 5], want[k]));
        end
        case (frame_list[current_frame].clip_pass)
          -1: sat_want = 0;
          0: sat_want = 256;
          default: sat_want = 128;
        endcase
        check(sat_count == 32'(sat_want), $sformatf("frame %0d saturation count %0d", current_frame, sat_count));
        check(acc_sat_count == 32'd128, $sformatf("frame %0d accumulate count %0d", current_frame, acc_sat_count));
        $display("frame %0d done at %0d: shifts %0d %0d %0d %0d, next %0d %0d %0d %0d", current_frame, cycle,
                 frame_shifts[0], frame_shifts[1], frame_shifts[2], frame_shifts[3],
                 want[0], want[1], want[2], want[3]);
        for (int k = 0; k < 4; k++) begin
          $display("  pass %0d: start %0d, reads %0d to %0d (%0d cycles), complete %0d, gap after reads %0d",
                   k + 1, pass_begin[k] - frame_begin, read_first[k] - frame_begin, read_last[k] - frame_begin,
                   read_last[k] - read_first[k] + 1, pass_end[k] - frame_begin, pass_end[k] - read_last[k]);
        end
        if (frame_previous != 0) begin
          $display("  frame start to frame start %0d cycles", frame_begin - frame_previous);
        end
      end
    end
  end

  // run
  initial begin
    passed = 0;
    failed = 0;
    frames_done = 0;
    drops = 0;
    shared_cycles = 0;
    ingest_wait = 0;
    queue_peak = 0;
    frame_begin = 0;
    frame_previous = 0;
    run = 1'b1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    while ((frames_done < full_frames) && (cycle < WATCHDOG)) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    check(frames_done == full_frames, $sformatf("%0d of %0d frames completed", frames_done, full_frames));
    check(drops == 1, $sformatf("%0d frames dropped by a sof, expected 1", drops));
    check(errors == 0, $sformatf("%0d lane samples differ", errors));
    check(checked_samples > 0, "lane samples checked");
    check(!busy, "engine idle at the end");
    $display("lane samples checked %0d, cycles with two or more bank accesses %0d, ingest waits %0d, queue peak %0d",
             checked_samples, shared_cycles, ingest_wait, queue_peak);
    $display("FRAME_CYCLES register %0d", frame_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine test failed");
    end
    $finish;
  end

endmodule

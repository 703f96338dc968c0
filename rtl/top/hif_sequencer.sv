module hif_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         run,
  input  logic         abort,
  input  logic [7:0]   cfg_frames,
  input  logic [7:0]   cfg_cx,
  input  logic [7:0]   cfg_cy,
  input  logic [19:0]  cfg_shifts,
  input  logic [5:0]   cfg_out_exp,
  input  logic         coef_req,
  input  logic [6:0]   coef_addr,
  input  logic [63:0]  coef_data,
  output logic         coef_ack,
  input  logic         mbist_req,
  input  logic         mbist_busy,
  output logic         mbist_go,
  output logic         mbist_active,

  input  logic         sof_accepted,
  input  logic         frame_start,
  input  logic         frame_drop,
  input  logic         in_frame,
  input  logic [5:0]   raw_groups,
  output logic         frame_wanted,
  output logic         frame_allow,
  output logic         ingest_abort,

  output logic         rd_valid,
  output logic [3:0]   rd_bank,
  output logic [7:0]   rd_addr,
  output logic [2:0]   rd_lane,
  output logic         rd_all,
  output logic         tm_active,
  output logic [1:0]   tm_pass,
  output logic         tm_pass_start,
  output logic         tm_discard,
  output logic [7:0]   tm_cx,
  output logic [7:0]   tm_cy,
  input  logic         write_busy,

  output logic         part_enable,
  output logic         pass_start,
  output logic [1:0]   pass_num,
  output logic [4:0]   pass_shift,
  output logic [7:0]   pass_det_shift,
  output logic         pass_first,
  output logic         pass_flush,
  input  logic [3:0]   pass_done,
  input  logic [111:0] pass_peak,
  input  logic [7:0]   sat_event,
  input  logic [7:0]   acc_sat_event,
  output logic         coef_wr_valid,
  output logic [6:0]   coef_wr_addr,
  output logic [63:0]  coef_wr_data,
  output logic         drain_start,
  output logic         drain_active,
  input  logic         drain_done,

  output logic         busy,
  output logic         stopping,
  output logic         aborting,
  output logic         wait_sof,
  output logic         frame_done,
  output logic         abort_done,
  output logic [31:0]  exponents,
  output logic [19:0]  next_shifts,
  output logic [111:0] peaks,
  output logic [31:0]  sat_count,
  output logic [31:0]  acc_sat_count,
  output logic [31:0]  frame_cycles
);

  logic checked = 1'b0;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    START,
    READ,
    FLUSH,
    DONE,
    COLLECT,
    COMMIT
  } state_t;

  // pass_flush must reach the partitions in the cycle after the last word.
  // A lane that runs dry before its flush samples begin falls behind the
  // lanes that are still busy, and the deskew in the write path no longer
  // lines up its last transform. A word reaches the partition pin five
  // cycles after rd_valid, and pass_flush one cycle after it is set here.
  localparam logic [3:0] FLUSH_WAIT = 4'd4;

  logic         reset;
  logic         control_enable;
  logic         clk_control;

  // settings
  logic [7:0]   sampled_frames;
  logic [7:0]   sampled_cx;
  logic [7:0]   sampled_cy;
  logic [19:0]  sampled_shifts;
  logic [5:0]   sampled_out_exp;
  logic [7:0]   sum_cx;
  logic [7:0]   sum_cy;
  logic [19:0]  sum_shifts;
  logic [5:0]   sum_out_exp;
  logic         clk_sampled;
  logic         clk_sum;

  // sums and frames on the ingest side
  logic         sum_open;
  logic [7:0]   frames_left;
  logic         saved_open;
  logic [7:0]   saved_left;
  logic         next_valid;
  logic         next_first;
  logic         next_last;
  logic         first_of_sum;
  logic         tm_free;
  logic         sum_running;

  // frame in the passes
  state_t       state;
  logic         frame_valid;
  logic         frame_first;
  logic         frame_last;
  logic [7:0]   frame_cx;
  logic [7:0]   frame_cy;
  logic [5:0]   frame_out_exp;
  logic [4:0]   frame_shift [4];
  logic [6:0]   frame_exp [4];
  logic [4:0]   exp_step;
  logic signed [8:0] frame_det_full;
  logic [7:0]   frame_det_shift;
  logic [6:0]   exponent_q [4];
  logic         frame_loaded;
  logic         abandon;
  logic         abandon_request;
  logic         tm_released;
  logic [1:0]   pass_index;
  logic [1:0]   pass_next;
  logic [1:0]   read_pass;
  logic [1:0]   setting_pass;
  logic [3:0]   exponent_select;
  logic [3:0]   result_select;
  logic [19:0]  start_shifts;
  logic [4:0]   group;
  logic [7:0]   position;
  logic [3:0]   wait_count;
  logic         move;
  logic         clk_frame;
  logic         clk_frame_exp;

  // read schedule
  logic         schedule_read;
  logic [3:0]   schedule_bank;
  logic [7:0]   schedule_addr;
  logic [2:0]   schedule_lane;
  logic         group_ready;
  logic         group_end;
  logic         last_group;
  logic         last_read;
  logic         issue;

  // pass completion
  logic [3:0]   done_seen;
  logic [3:0]   done_previous;
  logic [3:0]   done_rise;
  logic [27:0]  peak_held [4];
  logic [111:0] peak_vector;
  logic         all_done;
  logic         exponent_start;
  logic         exponent_done;
  logic [27:0]  exponent_peak;
  logic [6:0]   exponent_next;
  logic [6:0]   c_prev;
  logic [6:0]   c_this;
  logic [6:0]   e_prev;
  logic [6:0]   next_exp [4];
  logic [27:0]  frame_peak [4];
  logic         clk_next_exp;
  logic         clip_pass;
  logic         clip_earlier;

  // detection shift
  logic [7:0]   det_shift;

  // partition enable, table writes, mbist, drain
  logic         part_request;
  logic [2:0]   warm_count;
  logic         warm;
  logic [3:0]   hold_count;
  logic         coef_issue;
  logic         mbist_pending;
  logic         drain_pending;

  // counts
  logic [3:0]   sat_pop;
  logic [3:0]   acc_pop;
  logic [7:0]   sat_part [4];
  logic [2:0]   sat_carry;
  logic [7:0]   acc_part [4];
  logic [2:0]   acc_carry;
  logic [7:0]   cycle_part [4];
  logic [3:0]   cycle_ones;
  logic [3:0]   cycle_carry;
  logic         cycle_seen;
  logic         clk_events;
  logic         clk_results;
  logic         clk_cycles;
  logic         clk_coef;
  logic         clk_pass;
  logic         commit;

  assign reset = !rst_n;

  // control flops
  assign control_enable = abort || aborting || busy || frame_start || frame_drop || in_frame
                       || coef_req || mbist_req || mbist_active || part_enable || (|hold_count)
                       || coef_wr_valid || mbist_go || pass_start || pass_flush || drain_start
                       || frame_done || abort_done || exponent_done;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // settings at each accepted sof, kept for the sum it starts
  hif_clock_gate u_gate_sampled (
    .clk         (clk),
    .enable      (sof_accepted || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_sampled)
  );

  always_ff @(posedge clk_sampled) begin
    sampled_frames  <= cfg_frames;
    sampled_cx      <= cfg_cx;
    sampled_cy      <= cfg_cy;
    sampled_shifts  <= cfg_shifts;
    sampled_out_exp <= cfg_out_exp;
  end

  assign first_of_sum = !sum_open;

  hif_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      ((frame_start && first_of_sum) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_cx      <= sampled_cx;
    sum_cy      <= sampled_cy;
    sum_shifts  <= sampled_shifts;
    sum_out_exp <= sampled_out_exp;
  end

  // frame admission
  assign tm_free      = !next_valid && (!frame_valid || tm_released);
  assign frame_wanted = !aborting && !abort && (sum_open || run);
  assign frame_allow  = frame_wanted && tm_free && !mbist_active;
  assign ingest_abort = abort;
  assign sum_running  = sum_open || next_valid || frame_valid || in_frame;

  always_ff @(posedge clk_control) begin
    if (reset || abort) begin
      sum_open    <= 1'b0;
      frames_left <= '0;
      next_valid  <= 1'b0;
      next_first  <= 1'b0;
      next_last   <= 1'b0;
    end else if (frame_drop) begin
      sum_open    <= saved_open;
      frames_left <= saved_left;
      next_valid  <= 1'b0;
    end else if (frame_start) begin
      saved_open <= sum_open;
      saved_left <= frames_left;
      next_valid <= 1'b1;
      next_first <= first_of_sum;
      if (first_of_sum) begin
        sum_open    <= sampled_frames != 8'd0;
        frames_left <= sampled_frames;
        next_last   <= sampled_frames == 8'd0;
      end else begin
        sum_open    <= frames_left != 8'd1;
        frames_left <= frames_left - 8'd1;
        next_last   <= frames_left == 8'd1;
      end
    end else if (move) begin
      next_valid <= 1'b0;
    end
  end

  // A drop hits the frame still waiting for pass 1, or else the one in it.
  assign abandon_request = abort || (frame_drop && !next_valid);

  // No move in the cycle after a commit, while start_shifts takes up the
  // new shifts.
  assign move = (state == IDLE) && next_valid && (raw_groups != 6'd0) && warm && !frame_done && !frame_drop && !abort;

  // shifts of the next frame's first pass
  always_ff @(posedge clk_control) begin
    start_shifts <= next_first ? sum_shifts : next_shifts;
  end

  // frame settings
  hif_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    frame_first   <= next_first;
    frame_last    <= next_last;
    frame_cx      <= sum_cx;
    frame_cy      <= sum_cy;
    frame_out_exp <= sum_out_exp;
    for (int k = 0; k < 4; k++) begin
      frame_shift[k] <= start_shifts[5*k +: 5];
    end
  end

  // cumulative exponents, one addition a cycle, then the detection shift
  // limited to -32..32; all of them settle long before pass 2
  hif_clock_gate u_gate_frame_exp (
    .clk         (clk),
    .enable      (frame_loaded || (|exp_step) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_frame_exp)
  );

  always_ff @(posedge clk_frame_exp) begin
    frame_exp[0] <= {2'b00, frame_shift[0]};
    for (int k = 1; k < 4; k++) begin
      frame_exp[k] <= frame_exp[k-1] + 7'(frame_shift[k]);
    end
    frame_det_full  <= 9'(signed'({2'b00, frame_exp[3]})) - 9'(signed'({3'b000, frame_out_exp}));
    frame_det_shift <= det_shift;
  end

  // read schedule
  always_comb begin
    schedule_read = 1'b1;
    schedule_bank = group[3:0];
    schedule_addr = '0;
    schedule_lane = '0;
    unique case (read_pass)
      2'd0: begin
        schedule_read = !position[0];
        schedule_bank = position[7:4];
        schedule_addr = {position[3:1], group};
        schedule_lane = position[3:1];
      end
      2'd1: begin
        schedule_addr = {position[2:0], position[7:3]};
        schedule_lane = position[2:0];
      end
      2'd2: begin
        schedule_addr = {1'b0, position[6:0]};
      end
      default: begin
        schedule_bank = position[6:3];
        schedule_addr = {1'b0, position[2:1], group[3:0], position[0]};
        schedule_lane = position[2:0];
      end
    endcase
  end

  assign group_ready = (read_pass != 2'd0) || (position != 8'd0) || ({1'b0, group} < raw_groups);
  assign group_end   = read_pass[1] ? (position[6:0] == 7'd127) : (position == 8'd255);
  assign last_group  = (read_pass == 2'd0) ? (group == 5'd31) : (group[3:0] == 4'd15);
  assign last_read   = last_group && ((read_pass == 2'd0) ? (position == 8'd254) : group_end);
  assign issue       = (state == READ) && group_ready && !abandon;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue && schedule_read;
    end
  end

  always_ff @(posedge clk_control) begin
    rd_bank <= schedule_bank;
    rd_addr <= schedule_addr;
    rd_lane <= schedule_lane;
    rd_all  <= read_pass == 2'd2;
  end

  always_comb begin
    if (frame_det_full > 9'sd16) begin
      det_shift = 8'sd32;
    end else if (frame_det_full < -9'sd16) begin
      det_shift = -8'sd32;
    end else begin
      det_shift = {frame_det_full[6:0], 1'b0};
    end
  end

  // pass control
  assign all_done = &done_seen;
  assign commit   = (state == COMMIT) && !abandon;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      state          <= IDLE;
      frame_valid    <= 1'b0;
      frame_loaded   <= 1'b0;
      exp_step       <= '0;
      abandon        <= 1'b0;
      tm_released    <= 1'b0;
      group          <= '0;
      position       <= '0;
      wait_count     <= '0;
      pass_start     <= 1'b0;
      pass_flush     <= 1'b0;
      exponent_start <= 1'b0;
      frame_done     <= 1'b0;
    end else begin
      pass_start     <= 1'b0;
      pass_flush     <= 1'b0;
      exponent_start <= 1'b0;
      frame_done     <= 1'b0;
      frame_loaded   <= move;
      exp_step       <= {exp_step[3:0], frame_loaded};
      if (abandon_request && frame_valid) begin
        abandon <= 1'b1;
      end
      unique case (state)
        IDLE: begin
          if (move) begin
            state       <= START;
            frame_valid <= 1'b1;
            tm_released <= 1'b0;
            pass_start  <= 1'b1;
            wait_count  <= '0;
          end
        end
        WAIT: begin
          if (abandon || abandon_request) begin
            state       <= IDLE;
            frame_valid <= 1'b0;
            abandon     <= 1'b0;
          end else if (warm && ((pass_index != 2'd3) || (!drain_pending && !drain_active))) begin
            state      <= START;
            pass_start <= 1'b1;
            wait_count <= '0;
          end
        end
        START: begin
          wait_count <= wait_count + 4'd1;
          group      <= '0;
          position   <= '0;
          if (abandon || abandon_request) begin
            state      <= FLUSH;
            wait_count <= '0;
          end else if (wait_count == 4'd5) begin
            state <= READ;
          end
        end
        READ: begin
          if (abandon || abandon_request) begin
            state      <= FLUSH;
            wait_count <= '0;
          end else if (group_ready) begin
            position <= position + 8'd1;
            if (group_end) begin
              position <= '0;
              group    <= group + 5'd1;
            end
            if (last_read) begin
              state      <= FLUSH;
              wait_count <= '0;
              if (pass_index == 2'd3) begin
                tm_released <= 1'b1;
              end
            end
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (abandon ? (wait_count == 4'd8) : (wait_count == FLUSH_WAIT)) begin
            state      <= DONE;
            pass_flush <= 1'b1;
          end
        end
        DONE: begin
          if (all_done && !write_busy) begin
            if (abandon || abandon_request) begin
              state       <= IDLE;
              frame_valid <= 1'b0;
              abandon     <= 1'b0;
            end else begin
              state          <= COLLECT;
              exponent_start <= 1'b1;
            end
          end
        end
        COLLECT: begin
          if (exponent_done) begin
            if (pass_index == 2'd3) begin
              state <= COMMIT;
            end else begin
              state      <= WAIT;
            end
          end
        end
        default: begin
          state       <= IDLE;
          frame_valid <= 1'b0;
          abandon     <= 1'b0;
          frame_done  <= !abandon;
        end
      endcase
    end
  end

  // pass number
  // The read schedule, the pass settings, the exponent rule and the write
  // path each take their own copy, all loaded alike, the exponent rule's
  // one-hot.
  always_comb begin
    pass_next = pass_index;
    if (move) begin
      pass_next = 2'd0;
    end else if ((state == COLLECT) && exponent_done && (pass_index != 2'd3)) begin
      pass_next = pass_index + 2'd1;
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      pass_index      <= '0;
      read_pass       <= '0;
      setting_pass    <= '0;
      exponent_select <= 4'b0001;
      result_select   <= 4'b0001;
      tm_pass         <= '0;
    end else begin
      pass_index      <= pass_next;
      read_pass       <= pass_next;
      setting_pass    <= pass_next;
      exponent_select <= 4'b0001 << pass_next;
      result_select   <= 4'b0001 << pass_next;
      tm_pass         <= pass_next;
    end
  end

  // pass settings
  hif_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (move || (state == WAIT) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_pass)
  );

  // the gate opens in WAIT or on a move, which is only taken in IDLE
  always_ff @(posedge clk_pass) begin
    if (state == WAIT) begin
      pass_num   <= setting_pass;
      pass_shift <= frame_shift[setting_pass];
      pass_first <= frame_first;
    end else begin
      pass_num   <= 2'd0;
      pass_shift <= start_shifts[4:0];
      pass_first <= next_first;
    end
    pass_det_shift <= frame_det_shift;
  end

  assign tm_active     = frame_valid;
  assign tm_pass_start = pass_start;
  assign tm_discard    = abandon;
  assign tm_cx         = frame_cx;
  assign tm_cy         = frame_cy;

  // pass done and peaks
  assign done_rise = pass_done & ~done_previous;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      done_previous <= '0;
      done_seen     <= '0;
    end else begin
      done_previous <= pass_done;
      if (pass_start) begin
        done_seen <= '0;
      end else if ((state == FLUSH) || (state == DONE)) begin
        done_seen <= done_seen | done_rise;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_peak
    logic clk_peak;

    hif_clock_gate u_gate_peak (
      .clk         (clk),
      .enable      (done_rise[p] || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_peak)
    );

    logic [27:0] held_q;

    always_ff @(posedge clk_peak) begin
      held_q <= pass_peak[28*p +: 28];
    end

    assign peak_held[p] = held_q;

    assign peak_vector[28*p +: 28] = peak_held[p];
  end

  // clips of the frame's passes
  // Events are cleared in the cycle after a move, before any pass of the
  // new frame has started.
  always_ff @(posedge clk_events) begin
    if (frame_loaded) begin
      clip_pass    <= 1'b0;
      clip_earlier <= 1'b0;
    end else if (exponent_done) begin
      clip_pass    <= 1'b0;
      clip_earlier <= clip_earlier || clip_pass;
    end else if (|sat_event) begin
      clip_pass <= 1'b1;
    end
  end

  // block exponent of the next frame
  always_comb begin
    c_prev = '0;
    c_this = '0;
    e_prev = '0;
    for (int k = 0; k < 4; k++) begin
      c_this = c_this | (frame_exp[k] & {7{exponent_select[k]}});
    end
    for (int k = 1; k < 4; k++) begin
      c_prev = c_prev | (frame_exp[k-1] & {7{exponent_select[k]}});
      e_prev = e_prev | (next_exp[k-1] & {7{exponent_select[k]}});
    end
  end

  hif_seq_exponent u_exponent (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (exponent_start),
    .peaks       (peak_vector),
    .c_prev      (c_prev),
    .c_this      (c_this),
    .e_prev      (e_prev),
    .clipped     (clip_earlier),
    .growth      ((exponent_select[2] || exponent_select[3]) ? 4'd9 : 4'd10),
    .done        (exponent_done),
    .peak        (exponent_peak),
    .e_next      (exponent_next)
  );

  hif_clock_gate u_gate_next_exp (
    .clk         (clk),
    .enable      (exponent_done || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_next_exp)
  );

  always_ff @(posedge clk_next_exp) begin
    for (int k = 0; k < 4; k++) begin
      if (result_select[k]) begin
        next_exp[k]   <= exponent_next;
        frame_peak[k] <= exponent_peak;
      end
    end
  end

  // saturation events of the frame
  always_comb begin
    sat_pop = '0;
    for (int i = 0; i < 8; i++) begin
      sat_pop = sat_pop + 4'(sat_event[i]);
    end
    acc_pop = '0;
    for (int i = 0; i < 8; i++) begin
      acc_pop = acc_pop + 4'(acc_sat_event[i]);
    end
  end

  hif_clock_gate u_gate_events (
    .clk         (clk),
    .enable      (frame_valid || move || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_events)
  );

  logic [3:0] sat_pop_q;
  logic [3:0] acc_pop_q;

  // Each count is four 8-bit parts with the carries between them
  // registered. The upper parts lag by up to three cycles, which the
  // commit, long after the last event, never sees.
  always_ff @(posedge clk_events) begin
    sat_pop_q <= sat_pop;
    acc_pop_q <= acc_pop;
    if (frame_loaded) begin
      sat_part  <= '{default: '0};
      sat_carry <= '0;
      acc_part  <= '{default: '0};
      acc_carry <= '0;
    end else begin
      {sat_carry[0], sat_part[0]} <= 9'(sat_part[0]) + 9'(sat_pop_q);
      {acc_carry[0], acc_part[0]} <= 9'(acc_part[0]) + 9'(acc_pop_q);
      for (int k = 1; k < 3; k++) begin
        {sat_carry[k], sat_part[k]} <= 9'(sat_part[k]) + 9'(sat_carry[k-1]);
        {acc_carry[k], acc_part[k]} <= 9'(acc_part[k]) + 9'(acc_carry[k-1]);
      end
      sat_part[3] <= sat_part[3] + 8'(sat_carry[2]);
      acc_part[3] <= acc_part[3] + 8'(acc_carry[2]);
    end
  end

  // results of the last completed frame
  hif_clock_gate u_gate_results (
    .clk         (clk),
    .enable      (commit || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_results)
  );

  always_ff @(posedge clk_results) begin
    if (reset) begin
      exponent_q    <= '{default: '0};
      next_shifts   <= '0;
      peaks         <= '0;
      sat_count     <= '0;
      acc_sat_count <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        exponent_q[k]     <= frame_exp[k];
        peaks[28*k +: 28] <= frame_peak[k];
      end
      next_shifts[4:0]   <= next_exp[0][4:0];
      next_shifts[9:5]   <= 5'(next_exp[1] - next_exp[0]);
      next_shifts[14:10] <= 5'(next_exp[2] - next_exp[1]);
      next_shifts[19:15] <= 5'(next_exp[3] - next_exp[2]);
      sat_count     <= {sat_part[3], sat_part[2], sat_part[1], sat_part[0]};
      acc_sat_count <= {acc_part[3], acc_part[2], acc_part[1], acc_part[0]};
    end
  end

  assign exponents = {1'b0, exponent_q[3], 1'b0, exponent_q[2], 1'b0, exponent_q[1], 1'b0, exponent_q[0]};

  // partition enable
  // Every request to a partition waits until part_enable has been high for
  // five cycles. Both pass through the same boundary register.
  assign part_request = next_valid || frame_valid || in_frame || drain_pending || drain_active
                     || coef_req || mbist_pending || mbist_busy || (hold_count != 4'd0);

  always_ff @(posedge clk_control) begin
    if (reset) begin
      part_enable <= 1'b0;
      warm_count  <= '0;
    end else begin
      part_enable <= part_request;
      if (!part_enable) begin
        warm_count <= '0;
      end else if (warm_count != 3'd7) begin
        warm_count <= warm_count + 3'd1;
      end
    end
  end

  assign warm = part_enable && (warm_count >= 3'd5);

  // table writes and mbist start
  assign coef_issue = coef_req && warm && !coef_wr_valid;
  assign coef_ack   = coef_issue;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      coef_wr_valid <= 1'b0;
      mbist_pending <= 1'b0;
      mbist_go      <= 1'b0;
      hold_count    <= '0;
    end else begin
      coef_wr_valid <= coef_issue;
      mbist_go      <= 1'b0;
      if (mbist_req) begin
        mbist_pending <= 1'b1;
      end else if (mbist_pending && warm) begin
        mbist_pending <= 1'b0;
        mbist_go      <= 1'b1;
      end
      if (coef_issue || mbist_go) begin
        hold_count <= 4'd8;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

  assign mbist_active = mbist_pending || mbist_go || mbist_busy;

  hif_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_issue || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_coef)
  );

  always_ff @(posedge clk_coef) begin
    coef_wr_addr <= coef_addr;
    coef_wr_data <= coef_data;
  end

  // drain
  always_ff @(posedge clk_control) begin
    if (reset) begin
      drain_pending <= 1'b0;
      drain_active  <= 1'b0;
      drain_start   <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (commit && frame_last) begin
        drain_pending <= 1'b1;
      end else if (drain_pending && warm && !drain_active) begin
        drain_pending <= 1'b0;
        drain_active  <= 1'b1;
        drain_start   <= 1'b1;
      end
      if (drain_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  // status
  assign busy     = sum_running || drain_pending || drain_active;
  assign stopping = !run && sum_running && !aborting;
  assign wait_sof = frame_wanted && !in_frame && !next_valid && !frame_valid;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      aborting   <= 1'b0;
      abort_done <= 1'b0;
    end else begin
      abort_done <= 1'b0;
      if (abort) begin
        aborting <= 1'b1;
      end else if (aborting && !sum_running && !drain_pending && !drain_active) begin
        aborting   <= 1'b0;
        abort_done <= 1'b1;
      end
    end
  end

  // cycles between frame starts
  // The count is four 8-bit parts, each with a flag, set a cycle ahead,
  // that it is all ones. It stops at its largest value.
  assign cycle_carry = {&cycle_ones[2:0], &cycle_ones[1:0], cycle_ones[0], 1'b1};

  hif_clock_gate u_gate_cycles (
    .clk         (clk),
    .enable      ((cycle_seen && !(&cycle_ones)) || frame_start || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_cycles)
  );

  always_ff @(posedge clk_cycles) begin
    if (reset) begin
      cycle_seen   <= 1'b0;
      cycle_part   <= '{default: '0};
      cycle_ones   <= '0;
      frame_cycles <= '0;
    end else if (frame_start) begin
      cycle_seen   <= 1'b1;
      cycle_part   <= '{8'd1, 8'd0, 8'd0, 8'd0};
      cycle_ones   <= '0;
      if (cycle_seen) begin
        frame_cycles <= {cycle_part[3], cycle_part[2], cycle_part[1], cycle_part[0]};
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cycle_carry[k]) begin
          cycle_part[k] <= cycle_part[k] + 8'd1;
          cycle_ones[k] <= cycle_part[k] == 8'hfe;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) pass_start |-> part_enable)
    else $error("pass_start without part_enable");

  // Assertions wait for the first reset, because a random start state
  // means nothing before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= 1'b1;
    end
  end

endmodule

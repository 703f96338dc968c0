module hif_tm_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [1:0]           partition_id,
  input  logic                 rd_valid,
  input  logic [2:0]           rd_lane,
  input  logic [255:0]         rd_data,
  input  logic                 pass_start,
  input  logic [1:0]           pass_num,
  input  logic [4:0]           pass_shift,
  input  logic                 pass_flush,
  output logic                 pass_active,
  output logic                 pass3,
  output logic                 pass4_start,
  output logic                 pass4_active,
  input  logic                 detect_idle,
  output logic                 pass_done,
  output logic [27:0]          pass_peak,
  input  logic                 coef_wr_valid,
  input  logic [6:0]           coef_wr_addr,
  input  logic [63:0]          coef_wr_data,
  output logic [1:0]           in_valid,
  output logic [1:0]           in_first,
  output logic [1:0]           in_flush,
  output logic [1:0][15:0]     in_re,
  output logic [1:0][15:0]     in_im,
  output logic                 in_size256,
  output logic                 in_inverse,
  output logic                 in_coef_en,
  output logic [4:0]           in_shift,
  output logic [1:0][15:0]     coef_re,
  output logic [1:0][15:0]     coef_im,
  input  logic [1:0]           out_valid,
  input  logic [1:0][7:0]      out_bin,
  input  logic [1:0][15:0]     out_re,
  input  logic [1:0][15:0]     out_im,
  input  logic [1:0]           out_sat,
  input  logic [1:0][27:0]     out_mag,
  input  logic [1:0]           lane_busy,
  output logic [1:0]           tm_wr_valid,
  output logic [15:0]          tm_wr_bin,
  output logic [63:0]          tm_wr_data,
  output logic [1:0]           sat_event,
  input  logic                 bist_active,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [6:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  output logic                 bist_error
);

  logic checked = 1'b0;
  logic [2:0] reset_cycles = '0;

  logic                  pass1;
  logic                  pass4;
  logic                  size128;
  logic                  flush_request;
  logic [1:0]            settle;
  logic                  finish;

  logic [1:0]            word_here;
  logic [1:0]            take_real;
  logic [1:0]            take_flush;
  logic [1:0][31:0]      sample;
  logic [1:0]            word_clk;
  logic [1:0][4:0]       remaining;
  logic [1:0]            loaded;
  logic [1:0]            sample_pass1;
  logic [1:0]            sample_pass3;
  logic [1:0][3:0]       index;
  logic [1:0][7:0]       position;
  logic [1:0][7:0]       position_next;
  logic [1:0][1:0]       quiet;
  logic [1:0]            lane_done;

  logic                  coef_read;
  logic                  coef_ce;
  logic [6:0]            coef_addr;
  logic [63:0]           coef_rdata;
  logic                  coef_follow;
  logic [31:0]           coef_behind;

  logic [1:0]            mag_valid;
  logic [1:0][27:0]      mag;
  logic [1:0][27:0]      peak;
  logic                  peak_upper;

  assign pass4_start = pass_start && pass_num == 2'd3;

  // pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active   <= 1'b0;
      pass4_active  <= 1'b0;
      pass_done     <= 1'b0;
      flush_request <= 1'b0;
      settle        <= '0;
    end else if (pass_start) begin
      pass_active   <= 1'b1;
      pass4_active  <= pass_num == 2'd3;
      pass_done     <= 1'b0;
      flush_request <= 1'b0;
      settle        <= '0;
    end else begin
      if (pass_flush) begin
        flush_request <= 1'b1;
      end
      if (pass_active && flush_request && &lane_done && detect_idle &&
          !(|tm_wr_valid) && !(|sat_event) && !(|mag_valid)) begin
        settle <= settle + 2'd1;
      end else begin
        settle <= '0;
      end
      if (finish) begin
        pass_active  <= 1'b0;
        pass4_active <= 1'b0;
        pass_done    <= 1'b1;
      end
    end
  end

  // settle covers a lane whose busy falls with its last output
  assign finish = settle == 2'd2;

  // settings held for the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1        <= 1'b0;
      pass3        <= 1'b0;
      pass4        <= 1'b0;
      size128      <= 1'b0;
      sample_pass1 <= '0;
      sample_pass3 <= '0;
    end else if (pass_start) begin
      pass1        <= pass_num == 2'd0;
      pass3        <= pass_num == 2'd2;
      pass4        <= pass_num == 2'd3;
      size128      <= pass_num[1];
      sample_pass1 <= {2{pass_num == 2'd0}};
      sample_pass3 <= {2{pass_num == 2'd2}};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      in_size256  <= !pass_num[1];
      in_inverse  <= pass_num[1];
      in_coef_en  <= pass_num[1];
      in_shift    <= pass_shift;
    end
  end

  // lane deserializers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [255:0] word;

    assign word_here[lane]  = rd_valid && rd_lane == {partition_id, 1'(lane)} && !pass3;
    assign take_real[lane]  = pass3 ? rd_valid : loaded[lane];
    assign take_flush[lane] = flush_request && !lane_done[lane] && !take_real[lane] &&
                              !word_here[lane];

    hif_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_here[lane] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (word_clk[lane])
    );

    always_ff @(posedge word_clk[lane]) begin
      word <= rd_data;
    end

    always_comb begin
      if (sample_pass3[lane]) begin
        sample[lane] = rd_data[32*{partition_id, 1'(lane)} +: 32];
      end else if (sample_pass1[lane]) begin
        sample[lane] = {16'd0, 2'b00, word[16*index[lane] +: 14]};
      end else begin
        sample[lane] = word[32*index[lane][2:0] +: 32];
      end
    end

    // A pass ends with every word consumed, so the count needs no clear at
    // its start. The loaded flag mirrors a nonzero count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining[lane] <= '0;
        loaded[lane]    <= 1'b0;
        index[lane]     <= '0;
      end else if (word_here[lane]) begin
        remaining[lane] <= pass1 ? 5'd16 : 5'd8;
        loaded[lane]    <= 1'b1;
        index[lane]     <= '0;
      end else if (loaded[lane]) begin
        remaining[lane] <= remaining[lane] - 5'd1;
        loaded[lane]    <= remaining[lane] != 5'd1;
        index[lane]     <= index[lane] + 4'd1;
      end
    end

    // position in the transform, 256 points in passes 1 and 2, else 128
    assign position_next[lane] = position[lane] + 8'd1;

    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        position[lane] <= '0;
      end else if (take_real[lane] || take_flush[lane]) begin
        position[lane] <= {position_next[lane][7] && !size128, position_next[lane][6:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid[lane] <= 1'b0;
        in_flush[lane] <= 1'b0;
        in_first[lane] <= 1'b0;
      end else begin
        in_valid[lane] <= take_real[lane] || take_flush[lane];
        in_flush[lane] <= take_flush[lane];
        in_first[lane] <= (take_real[lane] || take_flush[lane]) && position[lane] == 8'd0;
      end
    end

    // The sample registers load in every cycle. The lane reads them only
    // with in_valid and ignores them in a flush.
    always_ff @(posedge clk) begin
      in_re[lane] <= sample[lane][15:0];
      in_im[lane] <= sample[lane][31:16];
    end

    // flush ends once the lane has held no real sample for a while
    always_ff @(posedge clk) begin
      if (!rst_n || pass_start || (in_valid[lane] && !in_flush[lane])) begin
        quiet[lane] <= '0;
      end else if (quiet[lane] != 2'd3) begin
        quiet[lane] <= quiet[lane] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || pass_start) begin
        lane_done[lane] <= 1'b0;
      end else if (flush_request && !take_real[lane] && !word_here[lane] &&
                   quiet[lane] == 2'd3 && !lane_busy[lane]) begin
        lane_done[lane] <= 1'b1;
      end
    end

    // write port, passes 1 to 3
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tm_wr_valid[lane] <= 1'b0;
        sat_event[lane]   <= 1'b0;
        mag_valid[lane]   <= 1'b0;
      end else begin
        tm_wr_valid[lane] <= out_valid[lane] && !pass4;
        sat_event[lane]   <= out_valid[lane] && out_sat[lane];
        mag_valid[lane]   <= out_valid[lane];
      end
    end

    // Bin and data follow the lane and are qualified by tm_wr_valid. A
    // magnitude that is not valid is held as zero, which never raises the
    // peak.
    always_ff @(posedge clk) begin
      tm_wr_bin[8*lane +: 8]    <= out_bin[lane];
      tm_wr_data[32*lane +: 32] <= {out_im[lane], out_re[lane]};
      mag[lane]                 <= out_valid[lane] ? out_mag[lane] : '0;
    end

    // peak of the pass
    always_ff @(posedge clk) begin
      if (pass_start) begin
        peak[lane] <= '0;
      end else if (mag[lane] > peak[lane]) begin
        peak[lane] <= mag[lane];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) word_here[lane] |-> remaining[lane] <= 5'd1);
  end

  // The peaks are still for two cycles before finish, so their comparison
  // is registered a cycle ahead.
  always_ff @(posedge clk) begin
    peak_upper <= peak[1] > peak[0];
    if (finish) begin
      pass_peak <= peak_upper ? peak[1] : peak[0];
    end
  end

  // Coefficient read in the cycle before the sample reaches the lane. In pass
  // 3 both lanes share the read, in pass 4 lane 1 takes a copy one cycle later.
  assign coef_read = (pass3 && rd_valid) || (pass4 && take_real[0]);
  assign coef_ce   = coef_read || coef_wr_valid;
  assign coef_addr = coef_wr_valid ? coef_wr_addr : position[0][6:0];

  hif_coef_ram u_coef (
    .clk         (clk),
    .ce          (coef_ce),
    .we          (coef_wr_valid),
    .addr        (coef_addr),
    .wdata       (coef_wr_data),
    .rdata       (coef_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_error  (bist_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_follow <= 1'b0;
    end else begin
      coef_follow <= pass4 && take_real[0];
    end
    if (coef_follow) begin
      coef_behind <= coef_rdata[31:0];
    end
  end

  assign coef_re[0] = pass4 ? coef_rdata[15:0] : coef_rdata[47:32];
  assign coef_im[0] = pass4 ? coef_rdata[31:16] : coef_rdata[63:48];
  assign coef_re[1] = pass4 ? coef_behind[15:0] : coef_rdata[47:32];
  assign coef_im[1] = pass4 ? coef_behind[31:16] : coef_rdata[63:48];

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(coef_read && coef_wr_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(coef_ce && bist_active));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked)
    pass3 && rd_valid |-> position[0] == position[1]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked)
    pass4 && take_real[1] |-> $past(take_real[0]) && $past(position[0]) == position[1]);

  // Assertions wait for a reset of four cycles, because a random start
  // state means nothing before it. The partition's reset pipeline has no
  // reset of its own and can start with a single stray low cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checked <= 1'b1;
    end
  end

endmodule

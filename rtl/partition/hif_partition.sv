module hif_partition #(
  parameter int LANES_PER_PARTITION = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [1:0]   partition_id,
  input  logic         part_enable,
  input  logic         tm_rd_valid,
  input  logic [2:0]   tm_rd_lane,
  input  logic [255:0] tm_rd_data,
  output logic [1:0]   tm_wr_valid,
  output logic [15:0]  tm_wr_bin,
  output logic [63:0]  tm_wr_data,
  input  logic         pass_start,
  input  logic [1:0]   pass_num,
  input  logic [4:0]   pass_shift,
  input  logic [7:0]   pass_det_shift,
  input  logic         pass_first,
  input  logic         pass_flush,
  output logic         pass_done,
  output logic [27:0]  pass_peak,
  output logic [1:0]   sat_event,
  output logic [1:0]   acc_sat_event,
  input  logic         coef_wr_valid,
  input  logic [6:0]   coef_wr_addr,
  input  logic [63:0]  coef_wr_data,
  input  logic         drain_start,
  output logic         image_valid,
  input  logic         image_ready,
  output logic         image_sof,
  output logic         image_eof,
  output logic [127:0] image_data,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  if (LANES_PER_PARTITION != 2) begin : g_lane_count_check
    $fatal(1, "hif_partition is built for LANES_PER_PARTITION = 2 only");
  end

  logic         clk_part;
  logic         clk_read;
  logic         rst_n_q;
  logic         reset_n;
  logic         reset_tm_n;
  logic [1:0]   reset_lane_n;
  logic         reset_detect_n;
  logic         reset_mbist_n;
  logic         part_enable_q;
  logic         root_enable;
  logic         read_enable;

  logic [1:0]   partition_id_q;
  logic         tm_rd_valid_q;
  logic [2:0]   tm_rd_lane_q;
  logic [255:0] tm_rd_data_q;
  logic         pass_start_q;
  logic [1:0]   pass_num_q;
  logic [4:0]   pass_shift_q;
  logic [7:0]   pass_det_shift_q;
  logic         pass_first_q;
  logic         pass_flush_q;
  logic         coef_wr_valid_q;
  logic [6:0]   coef_wr_addr_q;
  logic [63:0]  coef_wr_data_q;
  logic         drain_start_q;
  logic         image_ready_q;
  logic         mbist_start_q;

  logic         pass_active;
  logic         pass3;
  logic         pass4_start;
  logic         pass4_active;
  logic         detect_idle;
  logic         drain_busy;
  logic         mbist_busy;

  logic [1:0]          in_valid;
  logic [1:0]          in_first;
  logic [1:0]          in_flush;
  logic [1:0][15:0]    in_re;
  logic [1:0][15:0]    in_im;
  logic                in_size256;
  logic                in_inverse;
  logic                in_coef_en;
  logic [4:0]          in_shift;
  logic [1:0][15:0]    coef_re;
  logic [1:0][15:0]    coef_im;
  logic [1:0]          out_valid;
  logic [1:0]          out_first;
  logic [1:0]          out_last;
  logic [1:0][7:0]     out_bin;
  logic [1:0][15:0]    out_re;
  logic [1:0][15:0]    out_im;
  logic [1:0]          out_sat;
  logic [1:0][27:0]    out_mag;
  logic [1:0]          lane_busy;

  logic         bist_active;
  logic         bist_sum_ce;
  logic         bist_sum_we;
  logic         bist_coef_ce;
  logic         bist_coef_we;
  logic         bist_delay_a_re;
  logic         bist_delay_a_we;
  logic         bist_delay_b_re;
  logic         bist_delay_b_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic [3:0]   bist_sum_error;
  logic         bist_coef_error;
  logic [1:0]   bist_delay_a_error;
  logic [1:0]   bist_delay_b_error;

  // Reset pipeline and root clock gate, the only ungated flops. Each unit has
  // its own copy of the registered reset, which keeps the reset trees short.
  always_ff @(posedge clk_core) begin
    rst_n_q        <= rst_n;
    reset_n        <= rst_n_q;
    reset_tm_n     <= rst_n_q;
    reset_lane_n   <= {2{rst_n_q}};
    reset_detect_n <= rst_n_q;
    reset_mbist_n  <= rst_n_q;
    part_enable_q  <= part_enable;
    root_enable   <= !rst_n_q || part_enable_q || pass_active || drain_busy || mbist_busy ||
                     coef_wr_valid_q;
  end

  hif_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_part)
  );

  // input registers
  always_ff @(posedge clk_part) begin
    if (!reset_n) begin
      tm_rd_valid_q   <= 1'b0;
      pass_start_q    <= 1'b0;
      pass_flush_q    <= 1'b0;
      coef_wr_valid_q <= 1'b0;
      drain_start_q   <= 1'b0;
      image_ready_q   <= 1'b0;
      mbist_start_q   <= 1'b0;
    end else begin
      tm_rd_valid_q   <= tm_rd_valid;
      pass_start_q    <= pass_start;
      pass_flush_q    <= pass_flush;
      coef_wr_valid_q <= coef_wr_valid;
      drain_start_q   <= drain_start;
      image_ready_q   <= image_ready;
      mbist_start_q   <= mbist_start;
    end
    partition_id_q   <= partition_id;
    tm_rd_lane_q     <= tm_rd_lane;
    pass_num_q       <= pass_num;
    pass_shift_q     <= pass_shift;
    pass_det_shift_q <= pass_det_shift;
    pass_first_q     <= pass_first;
    coef_wr_addr_q   <= coef_wr_addr;
    coef_wr_data_q   <= coef_wr_data;
  end

  // Only words for this level's lanes load the read register. The gate enable
  // is the one input that passes logic before its register.
  assign read_enable = !reset_n || (tm_rd_valid && (pass3 || tm_rd_lane[2:1] == partition_id_q));

  hif_clock_gate u_read_gate (
    .clk         (clk_part),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    tm_rd_data_q <= tm_rd_data;
  end

  // scan chain heads, loaded in test mode only
  always_ff @(posedge clk_part) begin
    if (test_mode) begin
      scan_out <= scan_in;
    end
  end

  // TM port
  hif_tm_port u_tm_port (
    .clk           (clk_part),
    .rst_n         (reset_tm_n),
    .test_enable   (scan_en),
    .partition_id  (partition_id_q),
    .rd_valid      (tm_rd_valid_q),
    .rd_lane       (tm_rd_lane_q),
    .rd_data       (tm_rd_data_q),
    .pass_start    (pass_start_q),
    .pass_num      (pass_num_q),
    .pass_shift    (pass_shift_q),
    .pass_flush    (pass_flush_q),
    .pass_active   (pass_active),
    .pass3         (pass3),
    .pass4_start   (pass4_start),
    .pass4_active  (pass4_active),
    .detect_idle   (detect_idle),
    .pass_done     (pass_done),
    .pass_peak     (pass_peak),
    .coef_wr_valid (coef_wr_valid_q),
    .coef_wr_addr  (coef_wr_addr_q),
    .coef_wr_data  (coef_wr_data_q),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_flush      (in_flush),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_size256    (in_size256),
    .in_inverse    (in_inverse),
    .in_coef_en    (in_coef_en),
    .in_shift      (in_shift),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .out_valid     (out_valid),
    .out_bin       (out_bin),
    .out_re        (out_re),
    .out_im        (out_im),
    .out_sat       (out_sat),
    .out_mag       (out_mag),
    .lane_busy     (lane_busy),
    .tm_wr_valid   (tm_wr_valid),
    .tm_wr_bin     (tm_wr_bin),
    .tm_wr_data    (tm_wr_data),
    .sat_event     (sat_event),
    .bist_active   (bist_active),
    .bist_ce       (bist_coef_ce),
    .bist_we       (bist_coef_we),
    .bist_addr     (bist_addr[6:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_error    (bist_coef_error)
  );

  // lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hif_lane u_lane (
      .clk           (clk_part),
      .rst_n         (reset_lane_n[lane]),
      .test_enable   (scan_en),
      .in_valid      (in_valid[lane]),
      .in_first      (in_first[lane]),
      .in_flush      (in_flush[lane]),
      .in_re         (in_re[lane]),
      .in_im         (in_im[lane]),
      .in_size256    (in_size256),
      .in_inverse    (in_inverse),
      .in_coef_en    (in_coef_en),
      .in_shift      (in_shift),
      .coef_re       (coef_re[lane]),
      .coef_im       (coef_im[lane]),
      .out_valid     (out_valid[lane]),
      .out_first     (out_first[lane]),
      .out_last      (out_last[lane]),
      .out_bin       (out_bin[lane]),
      .out_re        (out_re[lane]),
      .out_im        (out_im[lane]),
      .out_sat       (out_sat[lane]),
      .out_mag       (out_mag[lane]),
      .busy          (lane_busy[lane]),
      .bist_a_active (bist_active),
      .bist_a_re     (bist_delay_a_re),
      .bist_a_raddr  (bist_addr[6:0]),
      .bist_a_we     (bist_delay_a_we),
      .bist_a_waddr  (bist_addr[6:0]),
      .bist_a_data   (bist_data),
      .bist_a_check  (bist_check),
      .bist_a_error  (bist_delay_a_error[lane]),
      .bist_b_active (bist_active),
      .bist_b_re     (bist_delay_b_re),
      .bist_b_raddr  (bist_addr[5:0]),
      .bist_b_we     (bist_delay_b_we),
      .bist_b_waddr  (bist_addr[5:0]),
      .bist_b_data   (bist_data),
      .bist_b_check  (bist_check),
      .bist_b_error  (bist_delay_b_error[lane])
    );
  end

  // detection, accumulation and drain
  hif_detect u_detect (
    .clk           (clk_part),
    .rst_n         (reset_detect_n),
    .test_enable   (scan_en),
    .pass4_start   (pass4_start),
    .pass4_active  (pass4_active),
    .first_frame   (pass_first_q),
    .det_shift     (pass_det_shift_q),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bin       (out_bin),
    .out_re        (out_re),
    .out_im        (out_im),
    .idle          (detect_idle),
    .acc_sat_event (acc_sat_event),
    .drain_start   (drain_start_q),
    .image_ready   (image_ready_q),
    .image_valid   (image_valid),
    .image_sof     (image_sof),
    .image_eof     (image_eof),
    .image_data    (image_data),
    .drain_busy    (drain_busy),
    .bist_active   (bist_active),
    .bist_ce       (bist_sum_ce),
    .bist_we       (bist_sum_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_error    (bist_sum_error)
  );

  // memory test
  hif_part_mbist u_mbist (
    .clk         (clk_part),
    .rst_n       (reset_mbist_n),
    .test_enable (scan_en),
    .start       (mbist_start_q),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_active (bist_active),
    .sum_ce      (bist_sum_ce),
    .sum_we      (bist_sum_we),
    .coef_ce     (bist_coef_ce),
    .coef_we     (bist_coef_we),
    .delay_a_re  (bist_delay_a_re),
    .delay_a_we  (bist_delay_a_we),
    .delay_b_re  (bist_delay_b_re),
    .delay_b_we  (bist_delay_b_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_error  ({bist_delay_b_error, bist_delay_a_error, bist_coef_error, bist_sum_error})
  );

endmodule

module hif_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         sensor_valid,
  output logic         sensor_ready,
  input  logic         sensor_sof,
  input  logic [127:0] sensor_data,

  output logic         image_valid,
  input  logic         image_ready,
  output logic         image_sof,
  output logic         image_eof,
  output logic [127:0] image_data,

  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // clocks and resets
  logic         hclk_mux;
  logic         core_rst_sync_n;
  logic         hresetn_sync_n;
  logic         rst_n;
  logic         rst_n_ingest;
  logic         rst_n_sequencer;
  logic         rst_n_tm;
  logic         rst_n_image;
  logic         rst_n_mbist;
  logic         rst_n_port;

  // register bus
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         irq_core;

  // settings and control
  logic         run;
  logic         abort;
  logic [7:0]   cfg_frames;
  logic [7:0]   cfg_cx;
  logic [7:0]   cfg_cy;
  logic [19:0]  cfg_shifts;
  logic [5:0]   cfg_out_exp;
  logic         coef_req;
  logic [6:0]   coef_addr;
  logic [63:0]  coef_data;
  logic         coef_ack;
  logic         mbist_req;
  logic         mbist_go;
  logic         mbist_active;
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

  // ingest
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

  // transpose memory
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

  // partition requests, ahead of the boundary registers
  logic         part_enable;
  logic         pass_start;
  logic [1:0]   pass_num;
  logic [4:0]   pass_shift;
  logic [7:0]   pass_det_shift;
  logic         pass_first;
  logic         pass_flush;
  logic         coef_wr_valid;
  logic [6:0]   coef_wr_addr;
  logic [63:0]  coef_wr_data;
  logic         drain_start;
  logic         drain_done;
  logic         drain_active;
  logic         part_mbist_start;

  // partition status, after the boundary registers
  logic [3:0]   pass_done;
  logic [111:0] pass_peak;
  logic [7:0]   sat_event;
  logic [7:0]   acc_sat_event;
  logic [3:0]   mbist_done_part;
  logic [3:0]   mbist_fail_part;

  // partition pins
  logic [3:0]   p_rst_n;
  logic [3:0]   p_part_enable;
  logic [3:0]   p_tm_rd_valid;
  logic [11:0]  p_tm_rd_lane;
  logic [1023:0] p_tm_rd_data;
  logic [7:0]   p_tm_wr_valid;
  logic [63:0]  p_tm_wr_bin;
  logic [255:0] p_tm_wr_data;
  logic [3:0]   p_pass_start;
  logic [7:0]   p_pass_num;
  logic [19:0]  p_pass_shift;
  logic [31:0]  p_pass_det_shift;
  logic [3:0]   p_pass_first;
  logic [3:0]   p_pass_flush;
  logic [3:0]   p_pass_done;
  logic [111:0] p_pass_peak;
  logic [7:0]   p_sat_event;
  logic [7:0]   p_acc_sat_event;
  logic [3:0]   p_coef_wr_valid;
  logic [27:0]  p_coef_wr_addr;
  logic [255:0] p_coef_wr_data;
  logic [3:0]   p_drain_start;
  logic [3:0]   p_image_valid;
  logic [3:0]   p_image_ready;
  logic [3:0]   p_image_sof;
  logic [3:0]   p_image_eof;
  logic [511:0] p_image_data;
  logic [3:0]   p_mbist_start;
  logic [3:0]   p_mbist_done;
  logic [3:0]   p_mbist_fail;

  // mbist bus
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic [3:0]   bist_error;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_fail;
  logic [3:0]   mbist_part_fail;
  logic         mbist_bank_fail;

  // clocks and resets
  hif_clock_mux u_hclk_mux (
    .clk_func (hclk),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (hclk_mux)
  );

  hif_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  hif_reset_sync u_hclk_reset_sync (
    .clk         (hclk_mux),
    .rst_async_n (hresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (hresetn_sync_n)
  );

  // The registered core reset drives every synchronous reset and gate
  // enable of the top. Each unit has its own copy, all loaded alike, so
  // that none of them fans out across the whole top.
  always_ff @(posedge clk_core) begin
    rst_n           <= core_rst_sync_n;
    rst_n_ingest    <= core_rst_sync_n;
    rst_n_sequencer <= core_rst_sync_n;
    rst_n_tm        <= core_rst_sync_n;
    rst_n_image     <= core_rst_sync_n;
    rst_n_mbist     <= core_rst_sync_n;
    rst_n_port      <= core_rst_sync_n;
  end

  // register access
  hif_ahb_slave u_ahb_slave (
    .hclk            (hclk_mux),
    .hresetn_sync_n  (hresetn_sync_n),
    .clk_core        (clk_core),
    .core_rst_sync_n (rst_n),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwrite          (hwrite),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  hif_regfile u_regfile (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .run             (run),
    .abort           (abort),
    .cfg_frames      (cfg_frames),
    .cfg_cx          (cfg_cx),
    .cfg_cy          (cfg_cy),
    .cfg_shifts      (cfg_shifts),
    .cfg_out_exp     (cfg_out_exp),
    .coef_req        (coef_req),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .coef_ack        (coef_ack),
    .mbist_req       (mbist_req),
    .busy            (busy),
    .stopping        (stopping),
    .aborting        (aborting),
    .wait_sof        (wait_sof),
    .mbist_active    (mbist_active),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_part_fail (mbist_part_fail),
    .mbist_bank_fail (mbist_bank_fail),
    .frame_done      (frame_done),
    .sum_done        (drain_done),
    .abort_done      (abort_done),
    .sof_error       (frame_drop),
    .drop_beat       (drop_beat),
    .format_beat     (format_beat),
    .exponents       (exponents),
    .next_shifts     (next_shifts),
    .peaks           (peaks),
    .sat_count       (sat_count),
    .acc_sat_count   (acc_sat_count),
    .frame_cycles    (frame_cycles),
    .irq             (irq_core)
  );

  // engine
  hif_ingest u_ingest (
    .clk          (clk_core),
    .rst_n        (rst_n_ingest),
    .rst_sync_n   (core_rst_sync_n),
    .test_enable  (scan_en),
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
    .clk            (clk_core),
    .rst_n          (rst_n_sequencer),
    .test_enable    (scan_en),
    .run            (run),
    .abort          (abort),
    .cfg_frames     (cfg_frames),
    .cfg_cx         (cfg_cx),
    .cfg_cy         (cfg_cy),
    .cfg_shifts     (cfg_shifts),
    .cfg_out_exp    (cfg_out_exp),
    .coef_req       (coef_req),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_ack       (coef_ack),
    .mbist_req      (mbist_req),
    .mbist_busy     (mbist_busy),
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
    .clk           (clk_core),
    .rst_n         (rst_n_tm),
    .test_enable   (scan_en),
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
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_error    (bist_error)
  );

  hif_image_out u_image_out (
    .clk              (clk_core),
    .rst_n            (rst_n_image),
    .rst_sync_n       (core_rst_sync_n),
    .test_enable      (scan_en),
    .drain_start      (drain_start),
    .drain_active     (drain_active),
    .drain_done       (drain_done),
    .part_image_valid (p_image_valid),
    .part_image_sof   (p_image_sof),
    .part_image_eof   (p_image_eof),
    .part_image_data  (p_image_data),
    .part_image_ready (p_image_ready),
    .image_valid      (image_valid),
    .image_ready      (image_ready),
    .image_sof        (image_sof),
    .image_eof        (image_eof),
    .image_data       (image_data)
  );

  hif_mbist u_mbist (
    .clk              (clk_core),
    .rst_n            (rst_n_mbist),
    .test_enable      (scan_en),
    .start            (mbist_go),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_error       (bist_error),
    .part_mbist_start (part_mbist_start),
    .part_mbist_done  (mbist_done_part),
    .part_mbist_fail  (mbist_fail_part),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .part_fail        (mbist_part_fail),
    .tm_fail          (mbist_bank_fail)
  );

  // partitions
  assign scan_out[7:0] = 8'd0;

  for (genvar p = 0; p < 4; p++) begin : g_partition
    hif_top_part_port u_port (
      .clk               (clk_core),
      .rst_n             (rst_n_port),
      .rst_sync_n        (core_rst_sync_n),
      .test_enable       (scan_en),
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
      .mbist_start_in    (part_mbist_start),
      .part_rst_n        (p_rst_n[p]),
      .part_enable       (p_part_enable[p]),
      .pass_start        (p_pass_start[p]),
      .pass_num          (p_pass_num[2*p +: 2]),
      .pass_shift        (p_pass_shift[5*p +: 5]),
      .pass_det_shift    (p_pass_det_shift[8*p +: 8]),
      .pass_first        (p_pass_first[p]),
      .pass_flush        (p_pass_flush[p]),
      .coef_wr_valid     (p_coef_wr_valid[p]),
      .coef_wr_addr      (p_coef_wr_addr[7*p +: 7]),
      .coef_wr_data      (p_coef_wr_data[64*p +: 64]),
      .drain_start       (p_drain_start[p]),
      .mbist_start       (p_mbist_start[p]),
      .pass_done         (p_pass_done[p]),
      .pass_peak         (p_pass_peak[28*p +: 28]),
      .sat_event         (p_sat_event[2*p +: 2]),
      .acc_sat_event     (p_acc_sat_event[2*p +: 2]),
      .mbist_done        (p_mbist_done[p]),
      .mbist_fail        (p_mbist_fail[p]),
      .pass_done_out     (pass_done[p]),
      .pass_peak_out     (pass_peak[28*p +: 28]),
      .sat_event_out     (sat_event[2*p +: 2]),
      .acc_sat_event_out (acc_sat_event[2*p +: 2]),
      .mbist_done_out    (mbist_done_part[p]),
      .mbist_fail_out    (mbist_fail_part[p])
    );

  end

  hif_partition u_partition_0 (
    .clk_core       (clk_core),
    .rst_n          (p_rst_n[0]),
    .partition_id   (2'd0),
    .part_enable    (p_part_enable[0]),
    .tm_rd_valid    (p_tm_rd_valid[0]),
    .tm_rd_lane     (p_tm_rd_lane[2:0]),
    .tm_rd_data     (p_tm_rd_data[255:0]),
    .tm_wr_valid    (p_tm_wr_valid[1:0]),
    .tm_wr_bin      (p_tm_wr_bin[15:0]),
    .tm_wr_data     (p_tm_wr_data[63:0]),
    .pass_start     (p_pass_start[0]),
    .pass_num       (p_pass_num[1:0]),
    .pass_shift     (p_pass_shift[4:0]),
    .pass_det_shift (p_pass_det_shift[7:0]),
    .pass_first     (p_pass_first[0]),
    .pass_flush     (p_pass_flush[0]),
    .pass_done      (p_pass_done[0]),
    .pass_peak      (p_pass_peak[27:0]),
    .sat_event      (p_sat_event[1:0]),
    .acc_sat_event  (p_acc_sat_event[1:0]),
    .coef_wr_valid  (p_coef_wr_valid[0]),
    .coef_wr_addr   (p_coef_wr_addr[6:0]),
    .coef_wr_data   (p_coef_wr_data[63:0]),
    .drain_start    (p_drain_start[0]),
    .image_valid    (p_image_valid[0]),
    .image_ready    (p_image_ready[0]),
    .image_sof      (p_image_sof[0]),
    .image_eof      (p_image_eof[0]),
    .image_data     (p_image_data[127:0]),
    .mbist_start    (p_mbist_start[0]),
    .mbist_done     (p_mbist_done[0]),
    .mbist_fail     (p_mbist_fail[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:8]),
    .scan_out       (scan_out[23:8])
  );

  hif_partition u_partition_1 (
    .clk_core       (clk_core),
    .rst_n          (p_rst_n[1]),
    .partition_id   (2'd1),
    .part_enable    (p_part_enable[1]),
    .tm_rd_valid    (p_tm_rd_valid[1]),
    .tm_rd_lane     (p_tm_rd_lane[5:3]),
    .tm_rd_data     (p_tm_rd_data[511:256]),
    .tm_wr_valid    (p_tm_wr_valid[3:2]),
    .tm_wr_bin      (p_tm_wr_bin[31:16]),
    .tm_wr_data     (p_tm_wr_data[127:64]),
    .pass_start     (p_pass_start[1]),
    .pass_num       (p_pass_num[3:2]),
    .pass_shift     (p_pass_shift[9:5]),
    .pass_det_shift (p_pass_det_shift[15:8]),
    .pass_first     (p_pass_first[1]),
    .pass_flush     (p_pass_flush[1]),
    .pass_done      (p_pass_done[1]),
    .pass_peak      (p_pass_peak[55:28]),
    .sat_event      (p_sat_event[3:2]),
    .acc_sat_event  (p_acc_sat_event[3:2]),
    .coef_wr_valid  (p_coef_wr_valid[1]),
    .coef_wr_addr   (p_coef_wr_addr[13:7]),
    .coef_wr_data   (p_coef_wr_data[127:64]),
    .drain_start    (p_drain_start[1]),
    .image_valid    (p_image_valid[1]),
    .image_ready    (p_image_ready[1]),
    .image_sof      (p_image_sof[1]),
    .image_eof      (p_image_eof[1]),
    .image_data     (p_image_data[255:128]),
    .mbist_start    (p_mbist_start[1]),
    .mbist_done     (p_mbist_done[1]),
    .mbist_fail     (p_mbist_fail[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:24]),
    .scan_out       (scan_out[39:24])
  );

  hif_partition u_partition_2 (
    .clk_core       (clk_core),
    .rst_n          (p_rst_n[2]),
    .partition_id   (2'd2),
    .part_enable    (p_part_enable[2]),
    .tm_rd_valid    (p_tm_rd_valid[2]),
    .tm_rd_lane     (p_tm_rd_lane[8:6]),
    .tm_rd_data     (p_tm_rd_data[767:512]),
    .tm_wr_valid    (p_tm_wr_valid[5:4]),
    .tm_wr_bin      (p_tm_wr_bin[47:32]),
    .tm_wr_data     (p_tm_wr_data[191:128]),
    .pass_start     (p_pass_start[2]),
    .pass_num       (p_pass_num[5:4]),
    .pass_shift     (p_pass_shift[14:10]),
    .pass_det_shift (p_pass_det_shift[23:16]),
    .pass_first     (p_pass_first[2]),
    .pass_flush     (p_pass_flush[2]),
    .pass_done      (p_pass_done[2]),
    .pass_peak      (p_pass_peak[83:56]),
    .sat_event      (p_sat_event[5:4]),
    .acc_sat_event  (p_acc_sat_event[5:4]),
    .coef_wr_valid  (p_coef_wr_valid[2]),
    .coef_wr_addr   (p_coef_wr_addr[20:14]),
    .coef_wr_data   (p_coef_wr_data[191:128]),
    .drain_start    (p_drain_start[2]),
    .image_valid    (p_image_valid[2]),
    .image_ready    (p_image_ready[2]),
    .image_sof      (p_image_sof[2]),
    .image_eof      (p_image_eof[2]),
    .image_data     (p_image_data[383:256]),
    .mbist_start    (p_mbist_start[2]),
    .mbist_done     (p_mbist_done[2]),
    .mbist_fail     (p_mbist_fail[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:40]),
    .scan_out       (scan_out[55:40])
  );

  hif_partition u_partition_3 (
    .clk_core       (clk_core),
    .rst_n          (p_rst_n[3]),
    .partition_id   (2'd3),
    .part_enable    (p_part_enable[3]),
    .tm_rd_valid    (p_tm_rd_valid[3]),
    .tm_rd_lane     (p_tm_rd_lane[11:9]),
    .tm_rd_data     (p_tm_rd_data[1023:768]),
    .tm_wr_valid    (p_tm_wr_valid[7:6]),
    .tm_wr_bin      (p_tm_wr_bin[63:48]),
    .tm_wr_data     (p_tm_wr_data[255:192]),
    .pass_start     (p_pass_start[3]),
    .pass_num       (p_pass_num[7:6]),
    .pass_shift     (p_pass_shift[19:15]),
    .pass_det_shift (p_pass_det_shift[31:24]),
    .pass_first     (p_pass_first[3]),
    .pass_flush     (p_pass_flush[3]),
    .pass_done      (p_pass_done[3]),
    .pass_peak      (p_pass_peak[111:84]),
    .sat_event      (p_sat_event[7:6]),
    .acc_sat_event  (p_acc_sat_event[7:6]),
    .coef_wr_valid  (p_coef_wr_valid[3]),
    .coef_wr_addr   (p_coef_wr_addr[27:21]),
    .coef_wr_data   (p_coef_wr_data[255:192]),
    .drain_start    (p_drain_start[3]),
    .image_valid    (p_image_valid[3]),
    .image_ready    (p_image_ready[3]),
    .image_sof      (p_image_sof[3]),
    .image_eof      (p_image_eof[3]),
    .image_data     (p_image_data[511:384]),
    .mbist_start    (p_mbist_start[3]),
    .mbist_done     (p_mbist_done[3]),
    .mbist_fail     (p_mbist_fail[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[71:56]),
    .scan_out       (scan_out[71:56])
  );

endmodule

module hif_top_part_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        test_enable,

  input  logic        part_enable_in,
  input  logic        pass_start_in,
  input  logic [1:0]  pass_num_in,
  input  logic [4:0]  pass_shift_in,
  input  logic [7:0]  pass_det_shift_in,
  input  logic        pass_first_in,
  input  logic        pass_flush_in,
  input  logic        coef_wr_valid_in,
  input  logic [6:0]  coef_wr_addr_in,
  input  logic [63:0] coef_wr_data_in,
  input  logic        drain_start_in,
  input  logic        mbist_start_in,

  output logic        part_rst_n,
  output logic        part_enable,
  output logic        pass_start,
  output logic [1:0]  pass_num,
  output logic [4:0]  pass_shift,
  output logic [7:0]  pass_det_shift,
  output logic        pass_first,
  output logic        pass_flush,
  output logic        coef_wr_valid,
  output logic [6:0]  coef_wr_addr,
  output logic [63:0] coef_wr_data,
  output logic        drain_start,
  output logic        mbist_start,

  input  logic        pass_done,
  input  logic [27:0] pass_peak,
  input  logic [1:0]  sat_event,
  input  logic [1:0]  acc_sat_event,
  input  logic        mbist_done,
  input  logic        mbist_fail,

  output logic        pass_done_out,
  output logic [27:0] pass_peak_out,
  output logic [1:0]  sat_event_out,
  output logic [1:0]  acc_sat_event_out,
  output logic        mbist_done_out,
  output logic        mbist_fail_out
);

  logic reset;
  logic request_enable;
  logic status_enable;
  logic clk_request;
  logic clk_settings;
  logic clk_coef;
  logic clk_status;
  logic clk_peak;

  assign reset = !rst_n;

  // reset to the partition, one register from the synchronizer
  always_ff @(posedge clk) begin
    part_rst_n <= rst_sync_n;
  end

  // requests
  assign request_enable = part_enable_in || part_enable || pass_start_in || pass_start || pass_flush_in
                       || pass_flush || coef_wr_valid_in || coef_wr_valid || drain_start_in || drain_start
                       || mbist_start_in || mbist_start;

  hif_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (reset) begin
      part_enable   <= 1'b0;
      pass_start    <= 1'b0;
      pass_flush    <= 1'b0;
      coef_wr_valid <= 1'b0;
      drain_start   <= 1'b0;
      mbist_start   <= 1'b0;
    end else begin
      part_enable   <= part_enable_in;
      pass_start    <= pass_start_in;
      pass_flush    <= pass_flush_in;
      coef_wr_valid <= coef_wr_valid_in;
      drain_start   <= drain_start_in;
      mbist_start   <= mbist_start_in;
    end
  end

  hif_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (pass_start_in || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_settings)
  );

  always_ff @(posedge clk_settings) begin
    pass_num       <= pass_num_in;
    pass_shift     <= pass_shift_in;
    pass_det_shift <= pass_det_shift_in;
    pass_first     <= pass_first_in;
  end

  hif_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_wr_valid_in || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_coef)
  );

  always_ff @(posedge clk_coef) begin
    coef_wr_addr <= coef_wr_addr_in;
    coef_wr_data <= coef_wr_data_in;
  end

  // status from the partition
  // The partition only changes these while its clock runs, which part_enable
  // or a registered reset keeps open, so the same terms open this gate.
  assign status_enable = part_enable_in || part_enable || (pass_done != pass_done_out) || (|sat_event)
                      || (|sat_event_out) || (|acc_sat_event) || (|acc_sat_event_out) || (mbist_done != mbist_done_out)
                      || (mbist_fail != mbist_fail_out);

  hif_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (reset) begin
      pass_done_out     <= 1'b0;
      sat_event_out     <= '0;
      acc_sat_event_out <= '0;
      mbist_done_out    <= 1'b0;
      mbist_fail_out    <= 1'b0;
    end else begin
      pass_done_out     <= pass_done;
      sat_event_out     <= sat_event;
      acc_sat_event_out <= acc_sat_event;
      mbist_done_out    <= mbist_done;
      mbist_fail_out    <= mbist_fail;
    end
  end

  hif_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      ((pass_done && !pass_done_out) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    pass_peak_out <= pass_peak;
  end

endmodule

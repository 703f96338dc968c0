module hif_detect (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 pass4_start,
  input  logic                 pass4_active,
  input  logic                 first_frame,
  input  logic [7:0]           det_shift,
  input  logic [1:0]           out_valid,
  input  logic [1:0]           out_first,
  input  logic [1:0]           out_last,
  input  logic [1:0][7:0]      out_bin,
  input  logic [1:0][15:0]     out_re,
  input  logic [1:0][15:0]     out_im,
  output logic                 idle,
  output logic [1:0]           acc_sat_event,
  input  logic                 drain_start,
  input  logic                 image_ready,
  output logic                 image_valid,
  output logic                 image_sof,
  output logic                 image_eof,
  output logic [127:0]         image_data,
  output logic                 drain_busy,
  input  logic                 bist_active,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  output logic [3:0]           bist_error
);

  logic checked = 1'b0;
  logic [2:0] reset_cycles = '0;

  logic                     clk_acc;
  logic                     clk_drain;
  logic                     clk_bank;
  logic                     acc_enable;
  logic                     drain_enable;
  logic                     bank_enable;

  logic [1:0]               read_next;
  logic [1:0][1:0]          read_bank;
  logic [1:0][7:0]          read_addr;
  logic [1:0]               write_next;
  logic [1:0][1:0]          write_bank;
  logic [1:0][7:0]          write_addr;
  logic [1:0][127:0]        write_data;
  logic [1:0]               lane_busy;

  logic                     drain_ce;
  logic [7:0]               drain_addr;

  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [3:0][7:0]          bank_addr;
  logic [3:0][127:0]        bank_wdata;
  logic [3:0][127:0]        bank_rdata;
  logic [3:0][3:0]          bank_users;
  logic [3:0]               acc_ce;
  logic [3:0]               acc_we;
  logic [3:0][7:0]          acc_addr;
  logic [3:0]               acc_from_lane1;


  // group clocks
  assign acc_enable   = !rst_n || pass4_start || pass4_active || !idle || |acc_ce;
  assign drain_enable = !rst_n || drain_start || drain_busy;
  assign bank_enable  = acc_enable || drain_enable || bist_active;

  hif_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_acc)
  );

  hif_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_drain)
  );

  hif_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_bank)
  );

  // detection, one pipeline a lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hif_detect_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk_acc),
      .rst_n        (rst_n),
      .start        (pass4_start),
      .first_frame  (first_frame),
      .det_shift    (det_shift),
      .out_valid    (out_valid[lane] && pass4_active),
      .out_first    (out_first[lane]),
      .out_last     (out_last[lane]),
      .out_bin      (out_bin[lane]),
      .out_re       (out_re[lane]),
      .out_im       (out_im[lane]),
      .read_next    (read_next[lane]),
      .read_bank    (read_bank[lane]),
      .read_addr    (read_addr[lane]),
      .bank_rdata   (bank_rdata),
      .write_next   (write_next[lane]),
      .write_bank   (write_bank[lane]),
      .write_addr   (write_addr[lane]),
      .write_data   (write_data[lane]),
      .sat_event    (acc_sat_event[lane]),
      .busy         (lane_busy[lane])
    );
  end

  // drain
  hif_detect_drain u_drain (
    .clk         (clk_drain),
    .rst_n       (rst_n),
    .start       (drain_start),
    .ready       (image_ready),
    .bank_ce     (drain_ce),
    .bank_addr   (drain_addr),
    .bank_rdata  (bank_rdata),
    .image_valid (image_valid),
    .image_sof   (image_sof),
    .image_eof   (image_eof),
    .image_data  (image_data),
    .busy        (drain_busy)
  );

  // Sum bank controls come from registers, set a cycle ahead by the lanes.
  // Only the enable is qualified, the other controls load in every cycle.
  // Lane 1 runs one cycle behind lane 0 on the next row, so no bank is asked
  // twice in a cycle. The drain never overlaps a pass 4.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_users[bank][0] = read_next[0] && read_bank[0] == 2'(bank);
      bank_users[bank][1] = write_next[0] && write_bank[0] == 2'(bank);
      bank_users[bank][2] = read_next[1] && read_bank[1] == 2'(bank);
      bank_users[bank][3] = write_next[1] && write_bank[1] == 2'(bank);
    end
  end

  always_ff @(posedge clk_acc) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        acc_ce[bank] <= 1'b0;
      end else begin
        acc_ce[bank] <= |bank_users[bank];
      end
      acc_we[bank]         <= bank_users[bank][1] || bank_users[bank][3];
      acc_from_lane1[bank] <= bank_users[bank][2] || bank_users[bank][3];
      if (bank_users[bank][0]) begin
        acc_addr[bank] <= read_addr[0];
      end else if (bank_users[bank][1]) begin
        acc_addr[bank] <= write_addr[0];
      end else if (bank_users[bank][2]) begin
        acc_addr[bank] <= read_addr[1];
      end else begin
        acc_addr[bank] <= write_addr[1];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank]    = acc_ce[bank] || drain_ce;
      bank_we[bank]    = acc_ce[bank] && acc_we[bank];
      bank_addr[bank]  = drain_busy ? drain_addr : acc_addr[bank];
      bank_wdata[bank] = acc_from_lane1[bank] ? write_data[1] : write_data[0];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    hif_sum_bank u_bank (
      .clk         (clk_bank),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_addr[bank]),
      .wdata       (bank_wdata[bank]),
      .rdata       (bank_rdata[bank]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_error  (bist_error[bank])
    );

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) $onehot0(bank_users[bank]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(acc_ce[bank] && drain_ce));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(bank_ce[bank] && bist_active));
  end

  always_ff @(posedge clk_acc) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(|lane_busy) && !(|acc_ce);
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(drain_busy && pass4_active));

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

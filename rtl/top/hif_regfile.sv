module hif_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  output logic         run,
  output logic         abort,
  output logic [7:0]   cfg_frames,
  output logic [7:0]   cfg_cx,
  output logic [7:0]   cfg_cy,
  output logic [19:0]  cfg_shifts,
  output logic [5:0]   cfg_out_exp,
  output logic         coef_req,
  output logic [6:0]   coef_addr,
  output logic [63:0]  coef_data,
  input  logic         coef_ack,
  output logic         mbist_req,

  input  logic         busy,
  input  logic         stopping,
  input  logic         aborting,
  input  logic         wait_sof,
  input  logic         mbist_active,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [3:0]   mbist_part_fail,
  input  logic         mbist_bank_fail,

  input  logic         frame_done,
  input  logic         sum_done,
  input  logic         abort_done,
  input  logic         sof_error,
  input  logic         drop_beat,
  input  logic         format_beat,

  input  logic [31:0]  exponents,
  input  logic [19:0]  next_shifts,
  input  logic [111:0] peaks,
  input  logic [31:0]  sat_count,
  input  logic [31:0]  acc_sat_count,
  input  logic [31:0]  frame_cycles,

  output logic         irq
);

  localparam logic [9:0] CTRL            = 10'h000;
  localparam logic [9:0] STATUS          = 10'h001;
  localparam logic [9:0] FRAMES          = 10'h002;
  localparam logic [9:0] CARRIER         = 10'h003;
  localparam logic [9:0] SHIFTS          = 10'h004;
  localparam logic [9:0] OUT_EXP         = 10'h005;
  localparam logic [9:0] IRQ_ENABLE      = 10'h006;
  localparam logic [9:0] IRQ_STATUS      = 10'h007;
  localparam logic [9:0] FRAME_COUNT     = 10'h008;
  localparam logic [9:0] SUM_COUNT       = 10'h009;
  localparam logic [9:0] ABORT_COUNT     = 10'h00a;
  localparam logic [9:0] SOF_ERROR_COUNT = 10'h00b;
  localparam logic [9:0] DROP_COUNT      = 10'h00c;
  localparam logic [9:0] FORMAT_COUNT    = 10'h00d;
  localparam logic [9:0] SAT_COUNT       = 10'h00e;
  localparam logic [9:0] ACC_SAT_COUNT   = 10'h00f;
  localparam logic [9:0] EXPONENTS       = 10'h010;
  localparam logic [9:0] NEXT_SHIFTS     = 10'h011;
  localparam logic [9:0] PEAK1           = 10'h012;
  localparam logic [9:0] PEAK2           = 10'h013;
  localparam logic [9:0] PEAK3           = 10'h014;
  localparam logic [9:0] PEAK4           = 10'h015;
  localparam logic [9:0] FRAME_CYCLES    = 10'h016;

  logic         reset;
  logic         clk_control;
  logic         control_enable;

  logic         coef_space;
  logic         coef_second;
  logic         mapped;
  logic         stopped;
  logic         access_error;
  logic         write_ok;
  logic         write_ctrl;
  logic         abort_acts;
  logic [31:0]  read_value;
  logic [31:0]  register_value [23];
  logic [22:0]  read_hit;
  logic         read_pending;
  logic [31:0]  status_word;
  logic         waiting_coef;

  logic [2:0]   irq_enable;
  logic [2:0]   irq_status;
  logic [2:0]   irq_event;
  logic [2:0]   irq_clear;
  logic         mbist_done_previous;

  logic [31:0]  frame_count;
  logic [31:0]  sum_count;
  logic [31:0]  abort_count;
  logic [31:0]  sof_error_count;
  logic [31:0]  drop_count;
  logic [31:0]  format_count;
  logic [31:0]  coef_low;

  assign reset = !rst_n;

  // decode
  assign coef_space  = reg_addr[9:8] == 2'b10;
  assign coef_second = reg_addr[0];
  assign mapped      = (reg_addr <= FRAME_CYCLES) || coef_space;
  assign stopped     = !busy && !stopping && !aborting && !mbist_active;

  always_comb begin
    access_error = 1'b0;
    if (!mapped) begin
      access_error = 1'b1;
    end else if (coef_space) begin
      access_error = !reg_write || !stopped;
    end else if (reg_write && (reg_addr == CTRL)) begin
      access_error = (reg_wdata[2] && (busy || mbist_active)) || (reg_wdata[0] && mbist_active);
    end
  end

  assign write_ok   = reg_req && reg_write && !access_error;
  assign write_ctrl = write_ok && (reg_addr == CTRL);
  assign abort_acts = write_ctrl && reg_wdata[1] && (run || busy || stopping);

  // bus response
  assign control_enable = reg_req || reg_ack || read_pending || waiting_coef || abort || mbist_req || coef_ack;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      reg_ack      <= 1'b0;
      reg_error    <= 1'b0;
      read_pending <= 1'b0;
      waiting_coef <= 1'b0;
      coef_req     <= 1'b0;
      abort        <= 1'b0;
      mbist_req    <= 1'b0;
    end else begin
      reg_ack      <= read_pending;
      reg_error    <= 1'b0;
      read_pending <= 1'b0;
      abort        <= abort_acts;
      mbist_req    <= write_ctrl && reg_wdata[2];
      if (reg_req) begin
        if (write_ok && coef_space && coef_second) begin
          waiting_coef <= 1'b1;
          coef_req     <= 1'b1;
        end else if (!reg_write && !access_error) begin
          read_pending <= 1'b1;
        end else begin
          reg_ack   <= 1'b1;
          reg_error <= access_error;
        end
      end
      if (coef_ack) begin
        coef_req     <= 1'b0;
        waiting_coef <= 1'b0;
        reg_ack      <= 1'b1;
      end
    end
  end

  // A read is answered a cycle after the request, from a registered
  // decode of the held address.
  always_ff @(posedge clk_control) begin
    if (reg_req) begin
      reg_rdata <= '0;
      for (int r = 0; r < 23; r++) begin
        read_hit[r] <= reg_addr == 10'(r);
      end
    end else if (read_pending) begin
      reg_rdata <= read_value;
    end
  end

  // control and settings
  logic [6:2] setting_write;
  logic       run_write;
  logic       clk_run;
  logic       clk_frames;
  logic       clk_carrier;
  logic       clk_shifts;
  logic       clk_out_exp;
  logic       clk_irq_enable;

  assign run_write = (write_ok && (reg_addr == CTRL)) || reset;

  always_comb begin
    for (int r = 2; r < 7; r++) begin
      setting_write[r] = (write_ok && (reg_addr == 10'(r))) || reset;
    end
  end

  hif_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_write),
    .test_enable (test_enable),
    .gated_clk   (clk_run)
  );

  always_ff @(posedge clk_run) begin
    if (reset) begin
      run <= 1'b0;
    end else begin
      run <= reg_wdata[0] && !reg_wdata[1];
    end
  end

  hif_clock_gate u_gate_frames (
    .clk         (clk),
    .enable      (setting_write[2]),
    .test_enable (test_enable),
    .gated_clk   (clk_frames)
  );

  always_ff @(posedge clk_frames) begin
    if (reset) begin
      cfg_frames <= '0;
    end else begin
      cfg_frames <= reg_wdata[7:0];
    end
  end

  hif_clock_gate u_gate_carrier (
    .clk         (clk),
    .enable      (setting_write[3]),
    .test_enable (test_enable),
    .gated_clk   (clk_carrier)
  );

  always_ff @(posedge clk_carrier) begin
    if (reset) begin
      cfg_cx <= '0;
      cfg_cy <= '0;
    end else begin
      cfg_cx <= reg_wdata[7:0];
      cfg_cy <= reg_wdata[15:8];
    end
  end

  hif_clock_gate u_gate_shifts (
    .clk         (clk),
    .enable      (setting_write[4]),
    .test_enable (test_enable),
    .gated_clk   (clk_shifts)
  );

  always_ff @(posedge clk_shifts) begin
    if (reset) begin
      cfg_shifts <= '0;
    end else begin
      cfg_shifts <= {reg_wdata[28:24], reg_wdata[20:16], reg_wdata[12:8], reg_wdata[4:0]};
    end
  end

  hif_clock_gate u_gate_out_exp (
    .clk         (clk),
    .enable      (setting_write[5]),
    .test_enable (test_enable),
    .gated_clk   (clk_out_exp)
  );

  always_ff @(posedge clk_out_exp) begin
    if (reset) begin
      cfg_out_exp <= '0;
    end else begin
      cfg_out_exp <= reg_wdata[5:0];
    end
  end

  hif_clock_gate u_gate_irq_enable (
    .clk         (clk),
    .enable      (setting_write[6]),
    .test_enable (test_enable),
    .gated_clk   (clk_irq_enable)
  );

  always_ff @(posedge clk_irq_enable) begin
    if (reset) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= reg_wdata[2:0];
    end
  end

  // interrupts
  assign irq_event = {mbist_done && !mbist_done_previous, abort_done, sum_done};
  assign irq_clear = (write_ok && (reg_addr == IRQ_STATUS)) ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status          <= '0;
      mbist_done_previous <= 1'b0;
      irq                 <= 1'b0;
    end else begin
      irq_status          <= (irq_status & ~irq_clear) | irq_event;
      mbist_done_previous <= mbist_done;
      irq                 <= |(irq_status & irq_enable);
    end
  end

  // event counters
  hif_top_counter u_frame_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (frame_done),
    .count       (frame_count)
  );

  hif_top_counter u_sum_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (sum_done),
    .count       (sum_count)
  );

  hif_top_counter u_abort_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (write_ctrl && reg_wdata[1]),
    .count       (abort_count)
  );

  hif_top_counter u_sof_error_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (sof_error),
    .count       (sof_error_count)
  );

  hif_top_counter u_drop_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (drop_beat),
    .count       (drop_count)
  );

  hif_top_counter u_format_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .increment   (format_beat),
    .count       (format_count)
  );

  // coefficient staging
  // The first word of an entry is held here and goes out with the second.
  logic clk_coef_low;
  logic clk_coef_out;

  hif_clock_gate u_gate_coef_low (
    .clk         (clk),
    .enable      ((write_ok && coef_space && !coef_second) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_coef_low)
  );

  always_ff @(posedge clk_coef_low) begin
    coef_low <= reg_wdata;
  end

  hif_clock_gate u_gate_coef_out (
    .clk         (clk),
    .enable      ((write_ok && coef_space && coef_second) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_coef_out)
  );

  always_ff @(posedge clk_coef_out) begin
    coef_addr <= reg_addr[7:1];
    coef_data <= {reg_wdata, coef_low};
  end

  // read data
  assign status_word = {20'd0, wait_sof, mbist_bank_fail, mbist_part_fail, mbist_fail, mbist_done,
                        mbist_active, aborting, stopping, busy};

  assign register_value[CTRL[4:0]]            = {31'd0, run};
  assign register_value[STATUS[4:0]]          = status_word;
  assign register_value[FRAMES[4:0]]          = {24'd0, cfg_frames};
  assign register_value[CARRIER[4:0]]         = {16'd0, cfg_cy, cfg_cx};
  assign register_value[SHIFTS[4:0]]          = {3'd0, cfg_shifts[19:15], 3'd0, cfg_shifts[14:10], 3'd0, cfg_shifts[9:5],
                                                 3'd0, cfg_shifts[4:0]};
  assign register_value[OUT_EXP[4:0]]         = {26'd0, cfg_out_exp};
  assign register_value[IRQ_ENABLE[4:0]]      = {29'd0, irq_enable};
  assign register_value[IRQ_STATUS[4:0]]      = {29'd0, irq_status};
  assign register_value[FRAME_COUNT[4:0]]     = frame_count;
  assign register_value[SUM_COUNT[4:0]]       = sum_count;
  assign register_value[ABORT_COUNT[4:0]]     = abort_count;
  assign register_value[SOF_ERROR_COUNT[4:0]] = sof_error_count;
  assign register_value[DROP_COUNT[4:0]]      = drop_count;
  assign register_value[FORMAT_COUNT[4:0]]    = format_count;
  assign register_value[SAT_COUNT[4:0]]       = sat_count;
  assign register_value[ACC_SAT_COUNT[4:0]]   = acc_sat_count;
  assign register_value[EXPONENTS[4:0]]       = exponents;
  assign register_value[NEXT_SHIFTS[4:0]]     = {3'd0, next_shifts[19:15], 3'd0, next_shifts[14:10], 3'd0, next_shifts[9:5],
                                                 3'd0, next_shifts[4:0]};
  assign register_value[PEAK1[4:0]]           = {4'd0, peaks[27:0]};
  assign register_value[PEAK2[4:0]]           = {4'd0, peaks[55:28]};
  assign register_value[PEAK3[4:0]]           = {4'd0, peaks[83:56]};
  assign register_value[PEAK4[4:0]]           = {4'd0, peaks[111:84]};
  assign register_value[FRAME_CYCLES[4:0]]    = frame_cycles;

  always_comb begin
    read_value = '0;
    for (int r = 0; r < 23; r++) begin
      read_value = read_value | (register_value[r] & {32{read_hit[r]}});
    end
  end

endmodule

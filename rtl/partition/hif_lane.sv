module hif_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_flush,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic        in_size256,
  input  logic        in_inverse,
  input  logic        in_coef_en,
  input  logic [4:0]  in_shift,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_bin,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_sat,
  output logic [27:0] out_mag,
  output logic        busy,
  input  logic        bist_a_active,
  input  logic        bist_a_re,
  input  logic [6:0]  bist_a_raddr,
  input  logic        bist_a_we,
  input  logic [6:0]  bist_a_waddr,
  input  logic        bist_a_data,
  input  logic        bist_a_check,
  output logic        bist_a_error,
  input  logic        bist_b_active,
  input  logic        bist_b_re,
  input  logic [5:0]  bist_b_raddr,
  input  logic        bist_b_we,
  input  logic [5:0]  bist_b_waddr,
  input  logic        bist_b_data,
  input  logic        bist_b_check,
  output logic        bist_b_error
);

  // The whole lane advances by one step in the cycle after each input
  // sample, so an output leaves this many cycles after the sample that
  // pushes it out. Pipeline registers inside the lane add samples to the
  // release depth, not cycles.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LANE_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // Each stage widens the data by the one bit that its butterfly can add,
  // from 19 bits after the coefficient to 27 bits at the output. The bound
  // on the sample magnitude keeps every value of the 28-bit arithmetic
  // inside these widths.

  logic               gate_next;
  logic               valid;
  logic               sample_real;

  logic               input_first;
  logic [7:0]         input_tag;
  logic signed [18:0] input_re;
  logic signed [18:0] input_im;

  logic               a1_first;
  logic [7:0]         a1_tag;
  logic signed [19:0] a1_re;
  logic signed [19:0] a1_im;
  logic               a2_first;
  logic [7:0]         a2_tag;
  logic signed [20:0] a2_re;
  logic signed [20:0] a2_im;
  logic               ta_first;
  logic [7:0]         ta_tag;
  logic signed [20:0] ta_re;
  logic signed [20:0] ta_im;

  logic               b1_first;
  logic [7:0]         b1_tag;
  logic signed [21:0] b1_re;
  logic signed [21:0] b1_im;
  logic               b2_first;
  logic [7:0]         b2_tag;
  logic signed [22:0] b2_re;
  logic signed [22:0] b2_im;
  logic               tb_first;
  logic [7:0]         tb_tag;
  logic signed [22:0] tb_re;
  logic signed [22:0] tb_im;

  logic               c1_first;
  logic [7:0]         c1_tag;
  logic signed [23:0] c1_re;
  logic signed [23:0] c1_im;
  logic               c2_first;
  logic [7:0]         c2_tag;
  logic signed [24:0] c2_re;
  logic signed [24:0] c2_im;
  logic               tc_first;
  logic [7:0]         tc_tag;
  logic signed [24:0] tc_re;
  logic signed [24:0] tc_im;

  logic               d1_first;
  logic [7:0]         d1_tag;
  logic signed [25:0] d1_re;
  logic signed [25:0] d1_im;
  logic               d2_first;
  logic [7:0]         d2_tag;
  logic signed [26:0] d2_re;
  logic signed [26:0] d2_im;

  // Every gate opens for a sample and stays open while the lane is in reset.
  assign gate_next = in_valid || !rst_n;

  // input, coefficient and conjugate
  hif_lane_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_flush    (in_flush),
    .in_re       (in_re),
    .in_im       (in_im),
    .in_size256  (in_size256),
    .in_inverse  (in_inverse),
    .in_coef_en  (in_coef_en),
    .in_shift    (in_shift),
    .coef_re     (coef_re),
    .coef_im     (coef_im),
    .valid       (valid),
    .sample_real (sample_real),
    .out_first   (input_first),
    .out_tag     (input_tag),
    .out_re      (input_re),
    .out_im      (input_im)
  );

  // 256-point step
  hif_lane_bf_ram #(
    .Depth (128),
    .Width (19)
  ) u_a1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .valid       (valid),
    .in_first    (input_first),
    .in_tag      (input_tag),
    .in_re       (input_re),
    .in_im       (input_im),
    .out_first   (a1_first),
    .out_tag     (a1_tag),
    .out_re      (a1_re),
    .out_im      (a1_im),
    .bist_active (bist_a_active),
    .bist_re     (bist_a_re),
    .bist_raddr  (bist_a_raddr),
    .bist_we     (bist_a_we),
    .bist_waddr  (bist_a_waddr),
    .bist_data   (bist_a_data),
    .bist_check  (bist_a_check),
    .bist_error  (bist_a_error)
  );

  hif_lane_bf_ram #(
    .Depth (64),
    .Width (20)
  ) u_a2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .valid       (valid),
    .in_first    (a1_first),
    .in_tag      (a1_tag),
    .in_re       (a1_re),
    .in_im       (a1_im),
    .out_first   (a2_first),
    .out_tag     (a2_tag),
    .out_re      (a2_re),
    .out_im      (a2_im),
    .bist_active (bist_b_active),
    .bist_re     (bist_b_re),
    .bist_raddr  (bist_b_raddr),
    .bist_we     (bist_b_we),
    .bist_waddr  (bist_b_waddr),
    .bist_data   (bist_b_data),
    .bist_check  (bist_b_check),
    .bist_error  (bist_b_error)
  );

  hif_lane_twiddle #(
    .Stage (0),
    .Width (21)
  ) u_ta (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (a2_first),
    .in_tag      (a2_tag),
    .in_re       (a2_re),
    .in_im       (a2_im),
    .out_first   (ta_first),
    .out_tag     (ta_tag),
    .out_re      (ta_re),
    .out_im      (ta_im)
  );

  // 64-point step
  hif_lane_bf_flop #(
    .Depth  (32),
    .Width  (21),
    .Rotate (1'b0)
  ) u_b1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (ta_first),
    .in_tag      (ta_tag),
    .in_re       (ta_re),
    .in_im       (ta_im),
    .out_first   (b1_first),
    .out_tag     (b1_tag),
    .out_re      (b1_re),
    .out_im      (b1_im)
  );

  hif_lane_bf_flop #(
    .Depth  (16),
    .Width  (22),
    .Rotate (1'b1)
  ) u_b2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (b1_first),
    .in_tag      (b1_tag),
    .in_re       (b1_re),
    .in_im       (b1_im),
    .out_first   (b2_first),
    .out_tag     (b2_tag),
    .out_re      (b2_re),
    .out_im      (b2_im)
  );

  hif_lane_twiddle #(
    .Stage (1),
    .Width (23)
  ) u_tb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (b2_first),
    .in_tag      (b2_tag),
    .in_re       (b2_re),
    .in_im       (b2_im),
    .out_first   (tb_first),
    .out_tag     (tb_tag),
    .out_re      (tb_re),
    .out_im      (tb_im)
  );

  // 16-point step
  hif_lane_bf_flop #(
    .Depth  (8),
    .Width  (23),
    .Rotate (1'b0)
  ) u_c1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (tb_first),
    .in_tag      (tb_tag),
    .in_re       (tb_re),
    .in_im       (tb_im),
    .out_first   (c1_first),
    .out_tag     (c1_tag),
    .out_re      (c1_re),
    .out_im      (c1_im)
  );

  hif_lane_bf_flop #(
    .Depth  (4),
    .Width  (24),
    .Rotate (1'b1)
  ) u_c2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (c1_first),
    .in_tag      (c1_tag),
    .in_re       (c1_re),
    .in_im       (c1_im),
    .out_first   (c2_first),
    .out_tag     (c2_tag),
    .out_re      (c2_re),
    .out_im      (c2_im)
  );

  hif_lane_twiddle #(
    .Stage (2),
    .Width (25)
  ) u_tc (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (c2_first),
    .in_tag      (c2_tag),
    .in_re       (c2_re),
    .in_im       (c2_im),
    .out_first   (tc_first),
    .out_tag     (tc_tag),
    .out_re      (tc_re),
    .out_im      (tc_im)
  );

  // 4-point step
  hif_lane_bf_flop #(
    .Depth  (2),
    .Width  (25),
    .Rotate (1'b0)
  ) u_d1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (tc_first),
    .in_tag      (tc_tag),
    .in_re       (tc_re),
    .in_im       (tc_im),
    .out_first   (d1_first),
    .out_tag     (d1_tag),
    .out_re      (d1_re),
    .out_im      (d1_im)
  );

  hif_lane_bf_flop #(
    .Depth  (1),
    .Width  (26),
    .Rotate (1'b1)
  ) u_d2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .in_first    (d1_first),
    .in_tag      (d1_tag),
    .in_re       (d1_re),
    .in_im       (d1_im),
    .out_first   (d2_first),
    .out_tag     (d2_tag),
    .out_re      (d2_re),
    .out_im      (d2_im)
  );

  // output shift, saturation, peak and occupancy
  hif_lane_output #(
    .Width (27)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .gate_next   (gate_next),
    .valid       (valid),
    .sample_real (sample_real),
    .in_first    (d2_first),
    .in_tag      (d2_tag),
    .in_re       (d2_re),
    .in_im       (d2_im),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_bin     (out_bin),
    .out_re      (out_re),
    .out_im      (out_im),
    .out_sat     (out_sat),
    .out_mag     (out_mag),
    .busy        (busy)
  );

endmodule

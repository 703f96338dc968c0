module hif_lane_twiddle #(
  parameter int Stage = 0,
  parameter int Width = 21
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    gate_next,
  input  logic                    in_first,
  input  logic [7:0]              in_tag,
  input  logic signed [Width-1:0] in_re,
  input  logic signed [Width-1:0] in_im,
  output logic                    out_first,
  output logic [7:0]              out_tag,
  output logic signed [Width-1:0] out_re,
  output logic signed [Width-1:0] out_im
);

  // Stage 0 follows the 64-point delay (W_256, or W_128 at 128 points),
  // stage 1 the 16-point delay (W_64) and stage 2 the 4-point delay (W_16).
  // tag: [0] real, [1] size256, [2] inverse, [7:3] shift

  logic                    gate_open;
  logic                    gated_clk;
  logic [7:0]              count;
  logic [7:0]              position;
  logic [7:0]              index;
  logic signed [15:0]      rom_re;
  logic signed [15:0]      rom_im;
  logic [7:0][3:0]         digits_re;
  logic [7:0][3:0]         digits_im;
  logic [1:0][7:0][3:0]    factor_re;
  logic [1:0][7:0][3:0]    factor_im;
  logic [1:0][Width-1:0]   held_re;
  logic [1:0][Width-1:0]   held_im;
  logic [3:0]              pipe_first;
  logic [7:0]              pipe_tag [4];

  // clock gate
  always_ff @(posedge clk) begin
    gate_open <= gate_next;
  end

  hif_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Position in the transform. The table is addressed by the running count
  // alone, and entry 0 (1.0) is selected after it for a first sample, so that
  // the late first flag does not pass through the table.
  assign position = in_tag[1] ? count : {1'b0, count[6:0]};
  assign index    = in_first ? '0 : position;

  // twiddle table
  if (Stage == 0) begin : g_rom_a
    hif_twiddle_rom_a u_rom (
      .size256 (in_tag[1]),
      .index   (position),
      .w_re    (rom_re),
      .w_im    (rom_im)
    );
  end else if (Stage == 1) begin : g_rom_b
    hif_twiddle_rom_b u_rom (
      .index (position[5:0]),
      .w_re  (rom_re),
      .w_im  (rom_im)
    );
  end else begin : g_rom_c
    hif_twiddle_rom_c u_rom (
      .index (position[3:0]),
      .w_re  (rom_re),
      .w_im  (rom_im)
    );
  end

  hif_lane_booth u_booth_re (
    .value  (rom_re),
    .digits (digits_re)
  );

  hif_lane_booth u_booth_im (
    .value  (rom_im),
    .digits (digits_im)
  );

  // control pipeline, in step with the multiplier
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count      <= '0;
      pipe_first <= '0;
      pipe_tag   <= '{default: '0};
    end else begin
      count       <= index + 8'd1;
      pipe_first  <= {pipe_first[2:0], in_first};
      pipe_tag[0] <= in_tag;
      pipe_tag[1] <= pipe_tag[0];
      pipe_tag[2] <= pipe_tag[1];
      pipe_tag[3] <= pipe_tag[2];
    end
  end

  // operand copies, one for each half of the multiplier
  always_ff @(posedge gated_clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      factor_re[copy] <= in_first ? {4'b0001, 28'd0} : digits_re;
      factor_im[copy] <= in_first ? 32'd0 : digits_im;
      held_re[copy]   <= in_re;
      held_im[copy]   <= in_im;
    end
  end

  hif_lane_cmul #(
    .Width    (Width),
    .OutWidth (Width)
  ) u_multiply (
    .clk  (gated_clk),
    .a_re (held_re),
    .a_im (held_im),
    .w_re (factor_re),
    .w_im (factor_im),
    .p_re (out_re),
    .p_im (out_im)
  );

  assign out_first = pipe_first[3];
  assign out_tag   = pipe_tag[3];

endmodule

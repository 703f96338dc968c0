module hif_lane_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               gate_next,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_flush,
  input  logic [15:0]        in_re,
  input  logic [15:0]        in_im,
  input  logic               in_size256,
  input  logic               in_inverse,
  input  logic               in_coef_en,
  input  logic [4:0]         in_shift,
  input  logic [15:0]        coef_re,
  input  logic [15:0]        coef_im,
  output logic               valid,
  output logic               sample_real,
  output logic               out_first,
  output logic [7:0]         out_tag,
  output logic signed [18:0] out_re,
  output logic signed [18:0] out_im
);

  // tag: [0] real, [1] size256, [2] inverse, [7:3] shift

  logic                     gate_open;
  logic                     gated_clk;
  logic                     held_first;
  logic                     held_flush;
  logic [1:0][15:0]         held_re;
  logic [1:0][15:0]         held_im;
  logic                     held_size256;
  logic                     held_inverse;
  logic                     held_coef_en;
  logic [4:0]               held_shift;
  logic [7:0][3:0]          coef_digits_re;
  logic [7:0][3:0]          coef_digits_im;
  logic                     next_coef_en;
  logic [1:0][7:0][3:0]     factor_re;
  logic [1:0][7:0][3:0]     factor_im;
  logic [7:0]               count;
  logic [7:0]               index;
  logic [7:0]               block_tag;
  logic                     block_coef_en;
  logic [7:0]               tag;
  logic                     coef_en;
  logic [2:0]               pipe_first;
  logic [7:0]               pipe_tag [3];
  logic signed [18:0]       product_re;
  logic signed [18:0]       product_im;

  // Input register on the free-running clock, because the lane advances
  // only in the cycle after a sample arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  hif_lane_booth u_booth_re (
    .value  (coef_re),
    .digits (coef_digits_re)
  );

  hif_lane_booth u_booth_im (
    .value  (coef_im),
    .digits (coef_digits_im)
  );

  // The coefficient switch of the arriving sample is known here: its own
  // setting for a first sample, else that of its block, which the held
  // sample updates in this cycle if it advances. Without a coefficient the
  // sample is multiplied by 1.0 (digit 7 is +1), which is exact.
  assign next_coef_en = in_first ? in_coef_en : (valid ? coef_en : block_coef_en);

  always_ff @(posedge clk) begin
    held_first   <= in_first;
    held_flush   <= in_flush;
    held_size256 <= in_size256;
    held_inverse <= in_inverse;
    held_coef_en <= in_coef_en;
    held_shift   <= in_shift;
    for (int copy = 0; copy < 2; copy++) begin
      held_re[copy]   <= in_flush ? '0 : in_re;
      held_im[copy]   <= in_flush ? '0 : in_im;
      factor_re[copy] <= next_coef_en ? coef_digits_re : {4'b0001, 28'd0};
      factor_im[copy] <= next_coef_en ? coef_digits_im : 32'd0;
    end
  end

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

  // Block settings are taken with the first sample. Samples past the end of
  // a block that no first sample follows are not real.
  always_comb begin
    if (held_first) begin
      index = '0;
    end else if (block_tag[1]) begin
      index = count;
    end else begin
      index = {1'b0, count[6:0]};
    end
  end

  always_comb begin
    if (held_first) begin
      tag     = {held_shift, held_inverse, held_size256, !held_flush};
      coef_en = held_coef_en;
    end else if (index == '0) begin
      tag     = {block_tag[7:1], 1'b0};
      coef_en = block_coef_en;
    end else begin
      tag     = block_tag;
      coef_en = block_coef_en;
    end
  end

  assign sample_real = tag[0];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count         <= '0;
      block_tag     <= '0;
      block_coef_en <= 1'b0;
      pipe_first    <= '0;
      pipe_tag      <= '{default: '0};
      out_first     <= 1'b0;
      out_tag       <= '0;
    end else begin
      count         <= index + 8'd1;
      block_tag     <= tag;
      block_coef_en <= coef_en;
      pipe_first    <= {pipe_first[1:0], held_first};
      pipe_tag[0]   <= tag;
      pipe_tag[1]   <= pipe_tag[0];
      pipe_tag[2]   <= pipe_tag[1];
      out_first     <= pipe_first[2];
      out_tag       <= pipe_tag[2];
    end
  end

  hif_lane_cmul #(
    .Width    (16),
    .OutWidth (19)
  ) u_multiply (
    .clk  (gated_clk),
    .a_re (held_re),
    .a_im (held_im),
    .w_re (factor_re),
    .w_im (factor_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // conjugate for the inverse
  always_ff @(posedge gated_clk) begin
    out_re <= product_re;
    out_im <= pipe_tag[2][2] ? -product_im : product_im;
  end

endmodule

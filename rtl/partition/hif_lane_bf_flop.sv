module hif_lane_bf_flop #(
  parameter int Depth  = 32,
  parameter int Width  = 21,
  parameter bit Rotate = 1'b0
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
  output logic signed [Width:0]   out_re,
  output logic signed [Width:0]   out_im
);

  // tag: [0] real, [1] size256, [2] inverse, [7:3] shift
  localparam int PhaseBit = $clog2(Depth);

  logic                  gate_open;
  logic                  gated_clk;
  logic [7:0]            count;
  logic [7:0]            index;
  logic                  block_start;
  logic [7:0]            cur_tag;
  logic [7:0]            prev_tag;
  logic [7:0]            cur_tag_now;
  logic [7:0]            prev_tag_now;
  logic [7:0]            count_next;
  logic [3:0]            phase_early;
  logic [3:0]            rotate_early;
  logic [3:0]            phase;
  logic [3:0]            rotate;
  logic signed [Width:0] line_re [Depth];
  logic signed [Width:0] line_im [Depth];
  logic signed [Width:0] delayed_re;
  logic signed [Width:0] delayed_im;
  logic signed [Width:0] operand_re;
  logic signed [Width:0] operand_im;
  logic signed [Width:0] sum_re;
  logic signed [Width:0] sum_im;
  logic signed [Width:0] diff_re;
  logic signed [Width:0] diff_im;
  logic signed [Width:0] result_re;
  logic signed [Width:0] result_im;
  logic signed [Width:0] feedback_re;
  logic signed [Width:0] feedback_im;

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

  // position in the transform
  always_comb begin
    if (in_first) begin
      index = '0;
    end else if (in_tag[1]) begin
      index = count;
    end else begin
      index = {1'b0, count[6:0]};
    end
  end

  assign block_start  = (index == '0);
  assign cur_tag_now  = block_start ? in_tag : cur_tag;
  assign prev_tag_now = block_start ? cur_tag : prev_tag;
  assign count_next   = index + 8'd1;

  // Butterfly selects, decoded from the count a sample ahead and held in
  // copies that each drive one group of muxes. A first sample starts the
  // lower half whatever the count holds.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      phase_early  <= '0;
      rotate_early <= '0;
    end else begin
      phase_early  <= {4{count_next[PhaseBit]}};
      rotate_early <= {4{Rotate && count_next[PhaseBit] && count_next[PhaseBit+1]}};
    end
  end

  assign phase  = phase_early & {4{!in_first}};
  assign rotate = rotate_early & {4{!in_first}};

  // butterfly, with the lower input taken times -j where rotate is set
  assign delayed_re = line_re[Depth-1];
  assign delayed_im = line_im[Depth-1];
  assign operand_re = rotate[0] ? (Width+1)'(in_im) : (Width+1)'(in_re);
  assign operand_im = rotate[1] ? (Width+1)'(in_re) : (Width+1)'(in_im);
  assign sum_re     = delayed_re + operand_re;
  assign sum_im     = delayed_im + operand_im;
  assign diff_re    = delayed_re - operand_re;
  assign diff_im    = delayed_im - operand_im;

  assign result_re   = phase[0] ? sum_re : delayed_re;
  assign feedback_re = phase[1] ? diff_re : (Width+1)'(in_re);

  always_comb begin
    if (!phase[2]) begin
      result_im = delayed_im;
    end else if (rotate[2]) begin
      result_im = diff_im;
    end else begin
      result_im = sum_im;
    end
    if (!phase[3]) begin
      feedback_im = (Width+1)'(in_im);
    end else if (rotate[3]) begin
      feedback_im = sum_im;
    end else begin
      feedback_im = diff_im;
    end
  end

  // control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count     <= '0;
      cur_tag   <= '0;
      prev_tag  <= '0;
      out_first <= 1'b0;
      out_tag   <= '0;
    end else begin
      count     <= count_next;
      cur_tag   <= cur_tag_now;
      prev_tag  <= prev_tag_now;
      out_first <= (index == 8'(Depth));
      out_tag   <= (index < 8'(Depth)) ? prev_tag_now : cur_tag_now;
    end
  end

  // delay line and output
  always_ff @(posedge gated_clk) begin
    line_re[0] <= feedback_re;
    line_im[0] <= feedback_im;
    for (int i = 1; i < Depth; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
    out_re <= result_re;
    out_im <= result_im;
  end

endmodule

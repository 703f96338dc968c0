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
  logic                  phase;
  logic                  rotate;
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
  assign phase        = index[PhaseBit];
  assign rotate       = Rotate && index[PhaseBit] && index[PhaseBit+1];

  // butterfly, with the lower input taken times -j where rotate is set
  assign delayed_re = line_re[Depth-1];
  assign delayed_im = line_im[Depth-1];
  assign operand_re = rotate ? (Width+1)'(in_im) : (Width+1)'(in_re);
  assign operand_im = rotate ? (Width+1)'(in_re) : (Width+1)'(in_im);
  assign sum_re     = delayed_re + operand_re;
  assign sum_im     = delayed_im + operand_im;
  assign diff_re    = delayed_re - operand_re;
  assign diff_im    = delayed_im - operand_im;

  always_comb begin
    if (!phase) begin
      result_re   = delayed_re;
      result_im   = delayed_im;
      feedback_re = (Width+1)'(in_re);
      feedback_im = (Width+1)'(in_im);
    end else if (rotate) begin
      result_re   = sum_re;
      result_im   = diff_im;
      feedback_re = diff_re;
      feedback_im = sum_im;
    end else begin
      result_re   = sum_re;
      result_im   = sum_im;
      feedback_re = diff_re;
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
      count     <= index + 8'd1;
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

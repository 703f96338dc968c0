module hif_seq_exponent (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [111:0] peaks,
  input  logic [6:0]   c_prev,
  input  logic [6:0]   c_this,
  input  logic [6:0]   e_prev,
  input  logic         clipped,
  input  logic [3:0]   growth,
  output logic         done,
  output logic [27:0]  peak,
  output logic [6:0]   e_next
);

  logic        reset;
  logic [2:0]  stage;
  logic [27:0] pair [2];
  logic [27:0] peak_max;
  logic [4:0]  length;
  logic [4:0]  length_q;
  logic        nonzero;
  logic [6:0]  c_prev_q;
  logic [6:0]  c_this_q;
  logic [6:0]  e_prev_q;
  logic        clipped_q;
  logic [3:0]  growth_q;
  logic signed [8:0] need_sum;
  logic signed [8:0] candidate;
  logic signed [8:0] previous;
  logic signed [8:0] raised;
  logic signed [8:0] ceiling;
  logic        clk_control;
  logic        clk_pair;
  logic        clk_peak;
  logic        clk_length;
  logic        clk_result;

  assign reset = !rst_n;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (start || (|stage) || done || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      stage <= '0;
      done  <= 1'b0;
    end else begin
      stage <= {stage[1:0], start};
      done  <= stage[2];
    end
  end

  // maximum over the partitions
  hif_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (start || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    pair[0]  <= (peaks[27:0] > peaks[55:28]) ? peaks[27:0] : peaks[55:28];
    pair[1]  <= (peaks[83:56] > peaks[111:84]) ? peaks[83:56] : peaks[111:84];
    c_prev_q  <= c_prev;
    c_this_q  <= c_this;
    e_prev_q  <= e_prev;
    clipped_q <= clipped;
    growth_q  <= growth;
  end

  assign peak_max = (pair[0] > pair[1]) ? pair[0] : pair[1];

  hif_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (stage[0] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    peak <= peak_max;
  end

  // bit length of the peak
  always_comb begin
    length = '0;
    for (int b = 0; b < 28; b++) begin
      if (peak[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  hif_clock_gate u_gate_length (
    .clk         (clk),
    .enable      (stage[1] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_length)
  );

  always_ff @(posedge clk_length) begin
    length_q <= length;
    nonzero  <= peak != '0;
  end

  // next exponent, raised to the one before and at most 31 above it
  // After a clip in an earlier pass the peak understates the input, so the
  // pass takes its worst-case growth instead.
  assign previous  = 9'(e_prev_q);
  assign need_sum  = 9'(c_prev_q) + 9'(length_q) - 9'sd14;
  assign ceiling   = previous + 9'sd31;

  always_comb begin
    if (clipped_q) begin
      candidate = previous + 9'(growth_q);
    end else if (nonzero) begin
      candidate = need_sum;
    end else begin
      candidate = 9'(c_this_q);
    end
  end

  assign raised = (candidate > previous) ? candidate : previous;

  hif_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage[2] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    e_next <= (raised > ceiling) ? ceiling[6:0] : raised[6:0];
  end

endmodule

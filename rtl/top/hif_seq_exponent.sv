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

  // The peaks are held for the whole computation, so every step takes one
  // cycle of its own.
  localparam int STEPS = 7;

  logic        reset;
  logic [STEPS-1:0] stage;
  logic [1:0]  pair_greater;
  logic [27:0] pair [2];
  logic        peak_greater;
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
  logic signed [8:0] candidate_q;
  logic signed [8:0] previous;
  logic signed [8:0] raised;
  logic signed [8:0] ceiling;
  logic        clk_control;
  logic        clk_compare;
  logic        clk_pair;
  logic        clk_pair_compare;
  logic        clk_peak;
  logic        clk_length;
  logic        clk_candidate;
  logic        clk_raised;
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
      stage <= {stage[STEPS-2:0], start};
      done  <= stage[STEPS-1];
    end
  end

  // maximum over the partitions, each comparison and selection a step
  hif_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (start || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    pair_greater[0] <= peaks[27:0] > peaks[55:28];
    pair_greater[1] <= peaks[83:56] > peaks[111:84];
    c_prev_q        <= c_prev;
    c_this_q        <= c_this;
    e_prev_q        <= e_prev;
    clipped_q       <= clipped;
    growth_q        <= growth;
  end

  hif_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (stage[0] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_pair) begin
    pair[0] <= pair_greater[0] ? peaks[27:0] : peaks[55:28];
    pair[1] <= pair_greater[1] ? peaks[83:56] : peaks[111:84];
  end

  hif_clock_gate u_gate_pair_compare (
    .clk         (clk),
    .enable      (stage[1] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_pair_compare)
  );

  always_ff @(posedge clk_pair_compare) begin
    peak_greater <= pair[0] > pair[1];
  end

  hif_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (stage[2] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    peak <= peak_greater ? pair[0] : pair[1];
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
    .enable      (stage[3] || reset),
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

  hif_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (stage[4] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_candidate)
  );

  always_ff @(posedge clk_candidate) begin
    candidate_q <= candidate;
  end

  hif_clock_gate u_gate_raised (
    .clk         (clk),
    .enable      (stage[5] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_raised)
  );

  always_ff @(posedge clk_raised) begin
    raised <= (candidate_q > previous) ? candidate_q : previous;
  end

  hif_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage[6] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    e_next <= (raised > ceiling) ? ceiling[6:0] : raised[6:0];
  end

endmodule

`timescale 1ns / 1ps

module tb_lane;

  localparam int LANE_LATENCY = 2;
  localparam int MAX_EXPECT   = 16384;
  localparam int MAX_PASSES   = 16;
  localparam int MAX_CYCLES   = 200000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_flush;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        in_size256;
  logic        in_inverse;
  logic        in_coef_en;
  logic [4:0]  in_shift;
  logic [15:0] coef_re;
  logic [15:0] coef_im;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [7:0]  out_bin;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic        out_sat;
  logic [27:0] out_mag;
  logic        busy;
  logic        bist_a_error;
  logic        bist_b_error;

  hif_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_flush      (in_flush),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_size256    (in_size256),
    .in_inverse    (in_inverse),
    .in_coef_en    (in_coef_en),
    .in_shift      (in_shift),
    .coef_re       (coef_re),
    .coef_im       (coef_im),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bin       (out_bin),
    .out_re        (out_re),
    .out_im        (out_im),
    .out_sat       (out_sat),
    .out_mag       (out_mag),
    .busy          (busy),
    .bist_a_active (1'b0),
    .bist_a_re     (1'b0),
    .bist_a_raddr  (7'd0),
    .bist_a_we     (1'b0),
    .bist_a_waddr  (7'd0),
    .bist_a_data   (1'b0),
    .bist_a_check  (1'b0),
    .bist_a_error  (bist_a_error),
    .bist_b_active (1'b0),
    .bist_b_re     (1'b0),
    .bist_b_raddr  (6'd0),
    .bist_b_we     (1'b0),
    .bist_b_waddr  (6'd0),
    .bist_b_data   (1'b0),
    .bist_b_check  (1'b0),
    .bist_b_error  (bist_b_error)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // expected outputs
  int expect_pass      [MAX_EXPECT];
  int expect_transform [MAX_EXPECT];
  int expect_t         [MAX_EXPECT];
  int expect_bin       [MAX_EXPECT];
  int expect_re        [MAX_EXPECT];
  int expect_im        [MAX_EXPECT];
  int expect_sat       [MAX_EXPECT];
  int expect_mag       [MAX_EXPECT];
  int expect_first     [MAX_EXPECT];
  int expect_last      [MAX_EXPECT];
  int expect_count;
  int expect_next;

  // bench state
  string pass_name   [MAX_PASSES];
  int    pass_size   [MAX_PASSES];
  int    pass_errors [MAX_PASSES];
  int    pass_outputs[MAX_PASSES];
  int    first_sample[MAX_PASSES][8];
  int    passes;
  int    cycle;
  int    samples;
  int    valid_history  [MAX_CYCLES];
  int    sample_history [MAX_CYCLES];
  int    depth;
  int    errors;
  int    reads_a_small;
  bit    cycle_open;

  function automatic int sext16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  task automatic fail(input int pass, input string message);
    errors++;
    if (pass >= 0 && pass < MAX_PASSES) begin
      pass_errors[pass]++;
    end
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // output check, once a cycle before the inputs change
  task automatic check_outputs();
    int k;
    int released;
    int offset;
    if (bist_a_error || bist_b_error) begin
      fail(-1, "MBIST error with MBIST idle");
    end
    if (!out_valid) begin
      if (out_first || out_last || out_sat) begin
        fail(-1, "strobe without out_valid");
      end
      return;
    end
    if (expect_next >= expect_count) begin
      fail(-1, "output beyond the expected ones");
      return;
    end
    k = expect_next;
    expect_next++;
    pass_outputs[expect_pass[k]]++;
    if (int'(out_bin) != expect_bin[k] || sext16(out_re) != expect_re[k] || sext16(out_im) != expect_im[k]
        || int'(out_sat) != expect_sat[k] || int'(out_mag) != expect_mag[k]
        || int'(out_first) != expect_first[k] || int'(out_last) != expect_last[k]) begin
      fail(expect_pass[k], $sformatf(
        "%s transform %0d t %0d: got bin %0d (%0d, %0d) sat %0d mag %0d first %0d last %0d, expected bin %0d (%0d, %0d) sat %0d mag %0d first %0d last %0d",
        pass_name[expect_pass[k]], expect_transform[k], expect_t[k], out_bin, sext16(out_re), sext16(out_im),
        out_sat, out_mag, out_first, out_last, expect_bin[k], expect_re[k], expect_im[k], expect_sat[k],
        expect_mag[k], expect_first[k], expect_last[k]));
    end

    // the releasing sample is LANE_LATENCY cycles back, at a fixed depth
    if (cycle < LANE_LATENCY || valid_history[cycle - LANE_LATENCY] == 0) begin
      fail(expect_pass[k], "output without an input sample LANE_LATENCY cycles before");
      return;
    end
    released = sample_history[cycle - LANE_LATENCY];
    offset = released - (first_sample[expect_pass[k]][expect_transform[k]] + pass_size[expect_pass[k]] - 1
                         + expect_t[k]);
    if (depth < 0) begin
      depth = offset;
    end else if (offset != depth) begin
      fail(expect_pass[k], $sformatf("release depth %0d, earlier %0d", offset, depth));
    end
  endtask

  // one cycle: check what leaves, then present the next input
  task automatic step(input logic valid, input logic first, input logic flush, input int re, input int im,
                      input logic size256, input logic inverse, input logic coef_en, input int shift,
                      input int c_re, input int c_im);
    if (cycle_open) begin
      cycle_open = 1'b0;
    end else begin
      @(negedge clk);
      check_outputs();
    end
    if (dut.u_a1.read_enable && !dut.u_a1.cur_tag[1] && !dut.u_a1.next_cur_tag[1]) begin
      reads_a_small++;
    end
    in_valid   = valid;
    in_first   = first;
    in_flush   = flush;
    in_re      = 16'(re);
    in_im      = 16'(im);
    in_size256 = size256;
    in_inverse = inverse;
    in_coef_en = coef_en;
    in_shift   = 5'(shift);
    coef_re    = 16'(c_re);
    coef_im    = 16'(c_im);
    if (valid) begin
      samples++;
    end
    valid_history[cycle]  = int'(valid);
    sample_history[cycle] = samples - 1;
    cycle++;
    if (cycle >= MAX_CYCLES) begin
      $fatal(1, "watchdog: %0d cycles", cycle);
    end
  endtask

  task automatic idle();
    step(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), $urandom, $urandom, 1'($urandom_range(1)), 1'($urandom_range(1)),
         1'($urandom_range(1)), $urandom_range(31), $urandom, $urandom);
  endtask

  // Flush samples in the size of the pass until the lane is empty. The
  // cycle in which busy is seen low is left open for the next pass.
  task automatic flush(input logic size256, input int gap);
    int k;
    k = 0;
    while (1) begin
      @(negedge clk);
      check_outputs();
      if (!busy) begin
        in_valid   = 1'b0;
        cycle_open = 1'b1;
        break;
      end
      cycle_open = 1'b1;
      if (gap > 0 && k % 5 == 2) begin
        repeat (gap) idle();
      end
      step(1'b1, (k % (size256 ? 256 : 128)) == 0, 1'b1, $urandom, $urandom, size256, 1'($urandom_range(1)),
           1'($urandom_range(1)), $urandom_range(31), $urandom, $urandom);
      k++;
    end
  endtask

  initial begin
    int    file;
    int    count;
    int    pass;
    int    transforms;
    int    flush_gap;
    int    size256;
    int    inverse;
    int    coef_en;
    int    shift;
    int    re;
    int    im;
    int    c_re;
    int    c_im;
    int    gap;
    string word;
    string stim_path;
    string expect_path;

    if (!$value$plusargs("stim=%s", stim_path)) begin
      stim_path = "lane_stim.txt";
    end
    if (!$value$plusargs("expect=%s", expect_path)) begin
      expect_path = "lane_expect.txt";
    end

    // expected outputs
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", expect_path);
    end
    expect_count = 0;
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", expect_pass[expect_count],
                   expect_transform[expect_count], expect_t[expect_count], expect_bin[expect_count],
                   expect_re[expect_count], expect_im[expect_count], expect_sat[expect_count],
                   expect_mag[expect_count], expect_first[expect_count], expect_last[expect_count]) == 10) begin
      expect_count++;
    end
    $fclose(file);
    if (expect_count == 0) begin
      $fatal(1, "no expected outputs in %s", expect_path);
    end

    // reset
    expect_next = 0;
    errors      = 0;
    depth       = -1;
    cycle       = 0;
    samples     = 0;
    passes      = 0;
    rst_n       = 1'b0;
    repeat (12) idle();
    rst_n = 1'b1;
    repeat (3) idle();

    // passes
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stim_path);
    end
    pass = 0;
    while (1) begin
      count = $fscanf(file, "%s", word);
      if (count != 1 || word == "end") begin
        break;
      end
      count = $fscanf(file, "%s %d %d %d %d %d %d", pass_name[pass], size256, inverse, coef_en, shift,
                      transforms, flush_gap);
      pass_size[pass]    = (size256 != 0) ? 256 : 128;
      pass_errors[pass]  = 0;
      pass_outputs[pass] = 0;
      for (int t = 0; t < transforms; t++) begin
        first_sample[pass][t] = samples;
        for (int k = 0; k < pass_size[pass]; k++) begin
          count = $fscanf(file, "%d %d %d %d %d", re, im, c_re, c_im, gap);
          repeat (gap) idle();
          // settings are driven only with the first sample, and inverted otherwise
          if (k == 0) begin
            step(1'b1, 1'b1, 1'b0, re, im, size256[0], inverse[0], coef_en[0], shift, c_re, c_im);
          end else begin
            step(1'b1, 1'b0, 1'b0, re, im, !size256[0], !inverse[0], !coef_en[0], ~shift, c_re, c_im);
          end
        end
      end
      flush(size256[0], flush_gap);
      pass++;
    end
    $fclose(file);
    passes = pass;
    repeat (20) idle();

    if (expect_next != expect_count) begin
      fail(-1, $sformatf("%0d of %0d expected outputs seen", expect_next, expect_count));
    end
    if (reads_a_small != 0) begin
      fail(-1, $sformatf("%0d reads of the 128-word memory in 128-point transforms", reads_a_small));
    end
    for (int p = 0; p < passes; p++) begin
      $display("CASE %-22s %-4s outputs %0d errors %0d", pass_name[p], pass_errors[p] == 0 ? "PASS" : "FAIL",
               pass_outputs[p], pass_errors[p]);
    end
    $display("LANE_LATENCY %0d cycles, release depth %0d samples past the last input of the block",
             LANE_LATENCY, depth);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: %0d outputs in %0d cycles", expect_count, cycle);
    $finish;
  end

endmodule

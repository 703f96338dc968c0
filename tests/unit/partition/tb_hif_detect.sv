module tb_hif_detect;

  localparam longint MAX = 64'hffff_ffff;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               pass4_start = 1'b0;
  logic               pass4_active = 1'b0;
  logic               first_frame = 1'b0;
  logic [7:0]         det_shift = '0;
  logic [1:0]         out_valid = '0;
  logic [1:0]         out_first = '0;
  logic [1:0]         out_last = '0;
  logic [1:0][7:0]    out_bin = '0;
  logic [1:0][15:0]   out_re = '0;
  logic [1:0][15:0]   out_im = '0;
  logic               idle;
  logic [1:0]         acc_sat_event;
  logic               drain_start = 1'b0;
  logic               image_ready = 1'b0;
  logic               image_valid;
  logic               image_sof;
  logic               image_eof;
  logic [127:0]       image_data;
  logic               drain_busy;
  logic [3:0]         bist_error;

  hif_detect u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .pass4_start   (pass4_start),
    .pass4_active  (pass4_active),
    .first_frame   (first_frame),
    .det_shift     (det_shift),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bin       (out_bin),
    .out_re        (out_re),
    .out_im        (out_im),
    .idle          (idle),
    .acc_sat_event (acc_sat_event),
    .drain_start   (drain_start),
    .image_ready   (image_ready),
    .image_valid   (image_valid),
    .image_sof     (image_sof),
    .image_eof     (image_eof),
    .image_data    (image_data),
    .drain_busy    (drain_busy),
    .bist_active   (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_check    (1'b0),
    .bist_error    (bist_error)
  );

  always #5 clk = !clk;

  longint     expected [32][128];
  int         errors = 0;
  int         checks = 0;
  int         events_expected = 0;
  int         events_seen = 0;
  int unsigned seed = 32'h1234_5678;
  logic       ready_history [4];

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int bitrev7(int t);
    int result = 0;
    for (int i = 0; i < 7; i++) begin
      if (((t >> i) & 1) != 0) begin
        result |= 1 << (6 - i);
      end
    end
    return result;
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  always @(posedge clk) begin
    events_seen += int'(acc_sat_event[0]) + int'(acc_sat_event[1]);
  end

  // sample of lane h, transform j, output bin x in a frame of a given style
  function automatic logic [31:0] sample(int style, int frame, int row, int x);
    int unsigned mix;
    mix = 32'(frame * 7919 + row * 131 + x * 17 + style * 1_000_003);
    mix ^= mix << 13;
    mix ^= mix >> 17;
    mix ^= mix << 5;
    mix ^= mix << 13;
    mix ^= mix >> 17;
    mix ^= mix << 5;
    case (style)
      0: return mix;
      1: return (x % 5 == 0) ? 32'd0 : {16'(mix >> 20), 16'(mix & 32'h0fff)};
      2: return (x == 3) ? 32'h8000_8000 : {16'(mix >> 18), 16'(mix)};
      default: return 32'd0;
    endcase
  endfunction

  // one pass 4 of the partition, lane 1 one cycle behind lane 0
  task automatic run_frame(int style, int frame, bit first, int shift);
    longint power;
    longint scaled;
    logic   clipped;
    logic [31:0] value;
    int sent [2];
    bit go [2];
    bit moved;
    int row;
    int t;
    @(negedge clk);
    first_frame  = first;
    det_shift    = 8'(shift);
    pass4_start  = 1'b1;
    pass4_active = 1'b1;
    @(negedge clk);
    pass4_start = 1'b0;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 128; x++) begin
        value  = sample(style, frame, y, x);
        power  = longint'($signed(value[15:0])) * longint'($signed(value[15:0])) +
                 longint'($signed(value[31:16])) * longint'($signed(value[31:16]));
        clipped = 1'b0;
        if (shift >= 0) begin
          scaled = (shift >= 32) ? ((power != 0) ? MAX + 1 : 0) : power << shift;
          if (scaled > MAX) begin
            scaled  = MAX;
            clipped = 1'b1;
          end
        end else begin
          scaled = (-shift >= 32) ? 0 : power >> (-shift);
        end
        if (first) begin
          expected[y][x] = scaled;
        end else if (expected[y][x] + scaled > MAX) begin
          expected[y][x] = MAX;
          clipped        = 1'b1;
        end else begin
          expected[y][x] = expected[y][x] + scaled;
        end
        events_expected += int'(clipped);
      end
    end
    // lane 1 repeats what lane 0 did a cycle earlier, pauses included
    sent[0] = 0;
    sent[1] = 0;
    moved   = 1'b0;
    while (sent[1] < 16 * 128) begin
      go[1] = moved;
      go[0] = sent[0] < 16 * 128 && next_random() % 61 != 0;
      for (int lane = 0; lane < 2; lane++) begin
        out_valid[lane] = go[lane];
        if (go[lane]) begin
          row   = 2 * (sent[lane] / 128) + lane;
          t     = sent[lane] % 128;
          value = sample(style, frame, row, bitrev7(t));
          out_first[lane] = t == 0;
          out_last[lane]  = t == 127;
          out_bin[lane]   = 8'(bitrev7(t));
          out_re[lane]    = value[15:0];
          out_im[lane]    = value[31:16];
          sent[lane]++;
        end
      end
      moved = go[0];
      @(negedge clk);
    end
    out_valid = '0;
    while (!idle) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    pass4_active = 1'b0;
  endtask

  // ready as the partition registers it, one entry a cycle
  always @(posedge clk) begin
    ready_history[1] <= ready_history[0];
    ready_history[0] <= image_ready;
  end

  task automatic drain_and_check(string name);
    int beats;
    int cycles;
    int full;
    beats  = 0;
    cycles = 0;
    full   = 0;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 128; x++) begin
        full += (expected[y][x] == MAX) ? 1 : 0;
      end
    end
    $display("%s: %0d of 4096 pixels at full scale", name, full);
    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    while (beats < 1024 && cycles < 40000) begin
      image_ready = next_random() % 5 < 3;
      @(posedge clk);
      #1;
      cycles++;
      if (image_valid) begin
        int row;
        int beat;
        row  = beats / 32;
        beat = beats % 32;
        check(ready_history[1] == 1'b1, $sformatf("%s beat %0d sent without credit", name, beats));
        check(image_sof == (beats == 0), $sformatf("%s sof at beat %0d", name, beats));
        check(image_eof == (beats == 1023), $sformatf("%s eof at beat %0d", name, beats));
        for (int pixel = 0; pixel < 4; pixel++) begin
          longint want;
          want = expected[row][4 * beat + pixel];
          check(longint'(image_data[32 * pixel +: 32]) == want,
                $sformatf("%s row %0d pixel %0d: got %08h want %08h", name, row, 4 * beat + pixel,
                          image_data[32 * pixel +: 32], want));
        end
        beats++;
      end
      @(negedge clk);
    end
    check(beats == 1024, $sformatf("%s drain ended after %0d beats", name, beats));
    image_ready = 1'b0;
    repeat (6) @(negedge clk);
    check(!drain_busy, $sformatf("%s drain still busy", name));
    check(!image_valid, $sformatf("%s extra beat", name));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // sum A: first frame, right and left exponent shifts, a few clips
    run_frame(0, 0, 1'b1, 0);
    run_frame(1, 1, 1'b0, -4);
    run_frame(1, 2, 1'b0, 6);
    run_frame(2, 3, 1'b0, 1);
    drain_and_check("sum A");
    $display("sum A: %0d clip events", events_seen);
    check(events_seen == events_expected,
          $sformatf("sum A clip events %0d, expected %0d", events_seen, events_expected));

    // sum B: every nonzero pixel clips in detection, then every add clips
    events_seen     = 0;
    events_expected = 0;
    run_frame(1, 4, 1'b1, 40);
    run_frame(0, 5, 1'b0, 0);
    run_frame(1, 6, 1'b0, -40);
    drain_and_check("sum B");
    $display("sum B: %0d clip events", events_seen);
    check(events_seen == events_expected,
          $sformatf("sum B clip events %0d, expected %0d", events_seen, events_expected));

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_hif_detect failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule

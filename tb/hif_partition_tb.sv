module hif_partition_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] PARTITION = 2'd1;
  localparam int LEAD = 3;
  localparam int DRAIN_BEATS = 1024;
  localparam int MAX_SAMPLES = 2048;

  typedef struct packed {
    logic [1:0] num;
    logic [4:0] shift;
    logic [7:0] det_shift;
    logic       first;
  } settings_t;

  typedef struct packed {
    logic [15:0] offset;
    logic [7:0]  bin;
    logic [31:0] data;
  } write_t;

  typedef struct packed {
    logic         sof;
    logic         eof;
    logic [127:0] data;
  } beat_t;

  real    period_ns = 0.709;
  real    clock_high = 0.355;
  real    clock_low = 0.354;
  longint watchdog = 40000;
  string  cases_dir = "tests/cases";
  longint cycle = 0;
  int     errors = 0;
  bit     replaying = 0;

  logic         clk_core = 0;
  logic         rst_n = 0;
  logic         part_enable = 0;
  logic         tm_rd_valid = 0;
  logic [2:0]   tm_rd_lane = 0;
  logic [255:0] tm_rd_data = 0;
  logic [1:0]   tm_wr_valid;
  logic [15:0]  tm_wr_bin;
  logic [63:0]  tm_wr_data;
  logic         pass_start = 0;
  logic [1:0]   pass_num = 0;
  logic [4:0]   pass_shift = 0;
  logic [7:0]   pass_det_shift = 0;
  logic         pass_first = 0;
  logic         pass_flush = 0;
  logic         pass_done;
  logic [27:0]  pass_peak;
  logic [1:0]   sat_event;
  logic [1:0]   acc_sat_event;
  logic         coef_wr_valid = 0;
  logic [6:0]   coef_wr_addr = 0;
  logic [63:0]  coef_wr_data = 0;
  logic         drain_start = 0;
  logic         image_valid;
  logic         image_ready = 0;
  logic         image_sof;
  logic         image_eof;
  logic [127:0] image_data;
  logic         mbist_start = 0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   partition_id = PARTITION;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  hif_partition dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .partition_id   (partition_id),
    .part_enable    (part_enable),
    .tm_rd_valid    (tm_rd_valid),
    .tm_rd_lane     (tm_rd_lane),
    .tm_rd_data     (tm_rd_data),
    .tm_wr_valid    (tm_wr_valid),
    .tm_wr_bin      (tm_wr_bin),
    .tm_wr_data     (tm_wr_data),
    .pass_start     (pass_start),
    .pass_num       (pass_num),
    .pass_shift     (pass_shift),
    .pass_det_shift (pass_det_shift),
    .pass_first     (pass_first),
    .pass_flush     (pass_flush),
    .pass_done      (pass_done),
    .pass_peak      (pass_peak),
    .sat_event      (sat_event),
    .acc_sat_event  (acc_sat_event),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .drain_start    (drain_start),
    .image_valid    (image_valid),
    .image_ready    (image_ready),
    .image_sof      (image_sof),
    .image_eof      (image_eof),
    .image_data     (image_data),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low  = period_ns - clock_high;
    forever begin
      #(clock_low) clk_core = 1;
      #(clock_high) clk_core = 0;
    end
  end

  always @(posedge clk_core)
    if (cycle > watchdog) begin
      $display("BENCH FAIL watchdog: still running after %0d cycles", watchdog);
      $finish;
    end

  // random streams
  int unsigned random_state = 1;
  int unsigned data_state = 32'h1234_5679;

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned next_random();
    return xorshift(random_state);
  endfunction

  function automatic int noise(int amplitude);
    return int'(xorshift(data_state) % (2 * amplitude)) - amplitude;
  endfunction

  // lane arithmetic
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int bitrev(int value, int bits);
    int result = 0;
    for (int b = 0; b < bits; b++) result |= ((value >> b) & 1) << (bits - 1 - b);
    return result;
  endfunction

  function automatic logic [31:0] sample(longint re, longint im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic longint re_of(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint im_of(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  // coefficient table, entries between about 0.5 and 1.0
  logic [63:0] table_words [128];

  function automatic void make_table();
    for (int k = 0; k < 128; k++) begin
      int cx_re = 9000 + 53 * k;
      int cx_im = (k % 2 == 1 ? -1 : 1) * (8300 + 47 * ((37 * k) % 128));
      int cy_re = -(8200 + 51 * ((53 * k) % 128));
      int cy_im = 15900 - 59 * k;
      table_words[k] = {16'(cy_im), 16'(cy_re), 16'(cx_im), 16'(cx_re)};
    end
    for (int a = 0; a < 128; a++)
      for (int b = a + 1; b < 128; b++)
        if (table_words[a] == table_words[b]) fail($sformatf("table words %0d and %0d are equal", a, b));
  endfunction

  // lane input samples, transform t of a lane at [t * size + k]
  logic [31:0] samples [2][MAX_SAMPLES];

  function automatic void fill_impulse(int lane, int base, int size, longint re, longint im);
    for (int k = 0; k < size; k++) samples[lane][base + k] = k == 0 ? sample(re, im) : 32'b0;
  endfunction

  function automatic void fill_constant(int lane, int base, int size, longint re, longint im);
    for (int k = 0; k < size; k++) samples[lane][base + k] = sample(re, im);
  endfunction

  function automatic void fill_tone(int lane, int base, int size, int bin, real amplitude, int spread);
    for (int k = 0; k < size; k++) begin
      real angle = 2.0 * 3.141592653589793 * real'((bin * k) % size) / real'(size);
      longint re = longint'($floor(amplitude * $cos(angle) + 0.5)) + longint'(noise(spread));
      longint im = longint'($floor(amplitude * $sin(angle) + 0.5)) + longint'(noise(spread));
      samples[lane][base + k] = sample(re, im);
    end
  endfunction

  function automatic logic [255:0] read_word(int lane, int word);
    logic [255:0] value;
    for (int j = 0; j < 8; j++) value[32 * j +: 32] = samples[lane][8 * word + j];
    return value;
  endfunction

  // records of one pass and its drain
  write_t       write_log [2][$];
  int           sat_log [2][$];
  int           acc_log [2][$];
  beat_t        beat_log [$];
  int           done_count = 0;
  logic [27:0]  peak = 0;

  write_t       saved_write_log [2][$];
  int           saved_sat_log [2][$];
  int           saved_acc_log [2][$];
  beat_t        saved_beat_log [$];
  int           saved_done_count = 0;
  logic [27:0]  saved_peak = 0;

  longint start_cycle = 0;
  bit     pass_open = 0;
  bit     done_previous = 0;
  bit     drain_open = 0;
  int     late_beats = 0;
  int     most_late_beats = 0;

  function automatic void clear_records();
    for (int h = 0; h < 2; h++) begin
      write_log[h].delete();
      sat_log[h].delete();
      acc_log[h].delete();
    end
    beat_log.delete();
    done_count = 0;
    peak = 0;
  endfunction

  function automatic void save_records();
    for (int h = 0; h < 2; h++) begin
      saved_write_log[h] = write_log[h];
      saved_sat_log[h] = sat_log[h];
      saved_acc_log[h] = acc_log[h];
    end
    saved_beat_log = beat_log;
    saved_done_count = done_count;
    saved_peak = peak;
  endfunction

  // port monitor
  always @(posedge clk_core) begin
    int offset;
    cycle++;
    offset = int'(cycle - start_cycle);
    if (rst_n && !replaying) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("mbist_done %b mbist_fail %b without an MBIST start", mbist_done, mbist_fail));

      for (int h = 0; h < 2; h++) begin
        if (tm_wr_valid[h]) begin
          if (!pass_open) fail($sformatf("lane %0d: tm_wr_valid outside a pass", h));
          write_log[h].push_back('{offset: 16'(offset), bin: tm_wr_bin[8 * h +: 8], data: tm_wr_data[32 * h +: 32]});
        end
        if (sat_event[h]) begin
          if (!pass_open) fail($sformatf("lane %0d: sat_event outside a pass", h));
          sat_log[h].push_back(offset);
        end
        if (acc_sat_event[h]) begin
          if (!pass_open) fail($sformatf("lane %0d: acc_sat_event outside a pass", h));
          acc_log[h].push_back(offset);
        end
      end

      if (pass_done && !done_previous) begin
        if (!pass_open) fail("pass_done without a pass");
        done_count++;
        peak = pass_peak;
        pass_open = 0;
      end
      done_previous = pass_done;
      if (pass_start) begin
        pass_open = 1;
        start_cycle = cycle;
      end

      // at most 4 beats may follow the last cycle with image_ready high
      if (image_valid) begin
        if (!drain_open) fail("image_valid outside a drain");
        beat_log.push_back('{sof: image_sof, eof: image_eof, data: image_data});
        if (beat_log.size() == DRAIN_BEATS) drain_open = 0;
        late_beats++;
        if (late_beats > most_late_beats) most_late_beats = late_beats;
        if (late_beats > 4) fail($sformatf("beat %0d is the %0dth after image_ready fell", beat_log.size() - 1,
                                           late_beats));
      end
      if (image_ready) late_beats = 0;
      if (drain_start) drain_open = 1;
    end
  end

  // The chain heads load only in test mode. The top's multicycle paths from
  // scan_in and through scan_out rely on that, so in functional mode scan_in
  // takes a random value in every cycle and scan_out must hold.
  logic [15:0] scan_recorded = 0;
  logic [15:0] scan_out_previous;
  bit          scan_sampled = 0;
  int          reset_edges = 0;

  function automatic void drive_scan();
    scan_in = test_mode ? scan_recorded : 16'($urandom);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_n && reset_edges < 4) reset_edges++;
    if (scan_sampled && !test_mode && !scan_en)
      scan_out_held: assert (scan_out === scan_out_previous)
        else begin
          errors++;
          $error("scan_out changed from %h to %h with test_mode and scan_en at 0", scan_out_previous, scan_out);
        end
    scan_out_previous = scan_out;
    scan_sampled = reset_edges == 4 && !test_mode && !scan_en;
  end

  // stimulus, all inputs change at the falling edge
  settings_t held = '0;
  bit        scramble = 0;
  int        ready_left = 0;

  function automatic settings_t random_settings();
    settings_t settings;
    int unsigned value = next_random();
    settings.num = value[1:0];
    settings.shift = value[6:2];
    settings.first = value[7];
    if (value[10:8] < 3'd5) settings.det_shift = 8'(20 + int'(value[31:16]) % 13);
    else settings.det_shift = 8'(int'(value[31:16]) % 65 - 32);
    return settings;
  endfunction

  task automatic drive_settings(input settings_t settings);
    pass_num = settings.num;
    pass_shift = settings.shift;
    pass_det_shift = settings.det_shift;
    pass_first = settings.first;
  endtask

  task automatic next_cycle();
    @(negedge clk_core);
    pass_start = 0;
    pass_flush = 0;
    drain_start = 0;
    coef_wr_valid = 0;
    tm_rd_valid = 0;
    tm_rd_lane = 0;
    tm_rd_data = 0;
    drive_settings(scramble ? random_settings() : held);
    drive_scan();
    if (ready_left == 0) begin
      image_ready = !image_ready;
      ready_left = image_ready ? 1 + int'(next_random() % 24) : 1 + int'(next_random() % 12);
    end
    ready_left--;
  endtask

  task automatic load_table();
    for (int k = 0; k < 128; k++) begin
      next_cycle();
      coef_wr_valid = 1;
      coef_wr_addr = 7'(k);
      coef_wr_data = table_words[k];
    end
  endtask

  // lane h takes word w at LEAD + 8w + h cycles after pass_start
  task automatic run_pass(input string name, input settings_t settings, input int size, input int transforms,
                          input bit scrambled);
    int     words = transforms * size / 8;
    int     last = LEAD + 8 * (words - 1) + 1;
    longint deadline;
    clear_records();
    held = settings;
    scramble = scrambled;
    repeat (12) next_cycle();

    next_cycle();
    pass_start = 1;
    drive_settings(settings);
    for (int position = 1; position <= last + 1; position++) begin
      next_cycle();
      if (position >= LEAD && position <= last && (position - LEAD) % 8 < 2) begin
        int lane = (position - LEAD) % 8;
        tm_rd_valid = 1;
        tm_rd_lane = {PARTITION, 1'(lane)};
        tm_rd_data = read_word(lane, (position - LEAD) / 8);
      end
      if (position == last + 1) pass_flush = 1;
    end

    deadline = cycle + 3000;
    while (done_count == 0 && cycle < deadline) next_cycle();
    if (done_count == 0) begin
      fail($sformatf("%s: no pass_done", name));
      stop_run($sformatf("%s: no pass_done within 3000 cycles of the flush", name));
    end
    repeat (16) next_cycle();
  endtask

  // a pass that never ends leaves no idle partition for the later steps
  task automatic stop_run(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  task automatic run_drain(input string name);
    longint deadline;
    next_cycle();
    drain_start = 1;
    deadline = cycle + 8000;
    while (beat_log.size() < DRAIN_BEATS && cycle < deadline) next_cycle();
    if (beat_log.size() < DRAIN_BEATS) fail($sformatf("%s: drain gave %0d beats", name, beat_log.size()));
    repeat (40) next_cycle();
  endtask

  function automatic void check_done(input string name);
    if (done_count != 1) fail($sformatf("%s: pass_done came %0d times", name, done_count));
  endfunction

  // bins in bit-reversed order, one transform after the other, the lanes one cycle apart
  function automatic void check_order(input string name, input int size, input int transforms);
    int bits = size == 256 ? 8 : 7;
    for (int h = 0; h < 2; h++) begin
      if (write_log[h].size() != size * transforms) begin
        fail($sformatf("%s lane %0d: %0d samples, expected %0d", name, h, write_log[h].size(), size * transforms));
        continue;
      end
      foreach (write_log[h][n]) begin
        int bin = int'(write_log[h][n].bin);
        if (bin != bitrev(n % size, bits))
          fail($sformatf("%s lane %0d sample %0d: bin %0d, expected %0d", name, h, n, bin, bitrev(n % size, bits)));
        if (n % size != 0 && write_log[h][n].offset != write_log[h][n - 1].offset + 16'd1)
          fail($sformatf("%s lane %0d sample %0d: not in the cycle after sample %0d", name, h, n, n - 1));
      end
    end
    if (write_log[0].size() == write_log[1].size())
      foreach (write_log[0][n])
        if (write_log[1][n].offset != write_log[0][n].offset + 16'd1) begin
          fail($sformatf("%s sample %0d: lane 1 at offset %0d, lane 0 at %0d", name, n, write_log[1][n].offset,
                         write_log[0][n].offset));
          break;
        end
  endfunction

  function automatic bit same_offsets(input int a [$], input int b [$]);
    if (a.size() != b.size()) return 0;
    foreach (a[n]) if (a[n] != b[n]) return 0;
    return 1;
  endfunction

  function automatic void compare_records(input string name);
    int differ = 0;
    for (int h = 0; h < 2; h++) begin
      if (write_log[h].size() != saved_write_log[h].size()) begin
        fail($sformatf("%s lane %0d: %0d samples, first run %0d", name, h, write_log[h].size(),
                       saved_write_log[h].size()));
      end else begin
        foreach (write_log[h][n])
          if (write_log[h][n] != saved_write_log[h][n]) begin
            if (differ < 4)
              fail($sformatf("%s lane %0d sample %0d: %h, first run %h", name, h, n, write_log[h][n],
                             saved_write_log[h][n]));
            differ++;
          end
      end
      if (!same_offsets(sat_log[h], saved_sat_log[h]))
        fail($sformatf("%s lane %0d: sat_event in %0d cycles, not those of the first run (%0d)", name, h,
                       sat_log[h].size(), saved_sat_log[h].size()));
      if (!same_offsets(acc_log[h], saved_acc_log[h]))
        fail($sformatf("%s lane %0d: acc_sat_event in %0d cycles, not those of the first run (%0d)", name, h,
                       acc_log[h].size(), saved_acc_log[h].size()));
    end
    if (done_count != saved_done_count)
      fail($sformatf("%s: pass_done came %0d times, first run %0d", name, done_count, saved_done_count));
    if (peak != saved_peak) fail($sformatf("%s: pass_peak %0d, first run %0d", name, peak, saved_peak));
    if (beat_log.size() != saved_beat_log.size()) begin
      fail($sformatf("%s: %0d beats, first run %0d", name, beat_log.size(), saved_beat_log.size()));
    end else begin
      foreach (beat_log[b])
        if (beat_log[b] != saved_beat_log[b]) begin
          if (differ < 8)
            fail($sformatf("%s beat %0d: %h, first run %h", name, b, beat_log[b], saved_beat_log[b]));
          differ++;
        end
    end
    if (differ != 0) fail($sformatf("%s: %0d samples or beats differ from the first run", name, differ));
  endfunction

  // impulses and constants of known spectrum
  task automatic test_known_spectra();
    settings_t settings = '{num: 2'd1, shift: 5'd3, det_shift: 8'd0, first: 1'b0};
    longint    impulse [2][2] = '{'{12345, -20001}, '{-32768, 32767}};
    longint    constant [2][2] = '{'{2000, -300}, '{-1500, 2100}};
    longint    expected_peak = 0;
    fill_impulse(0, 0, 256, impulse[0][0], impulse[0][1]);
    fill_constant(0, 256, 256, constant[0][0], constant[0][1]);
    fill_constant(1, 0, 256, constant[1][0], constant[1][1]);
    fill_impulse(1, 256, 256, impulse[1][0], impulse[1][1]);
    run_pass("known spectra", settings, 256, 2, 0);
    check_done("known spectra");
    check_order("known spectra", 256, 2);

    for (int h = 0; h < 2; h++) begin
      int impulse_base = h == 0 ? 0 : 256;
      int constant_base = h == 0 ? 256 : 0;
      int bad = 0;
      longint flat [2];
      longint spike [2];
      bit clipped = 0;
      if (write_log[h].size() != 512) continue;
      for (int c = 0; c < 2; c++) begin
        flat[c] = sat16(round_shift(impulse[h][c], int'(settings.shift)));
        spike[c] = sat16(round_shift(256 * constant[h][c], int'(settings.shift)));
        if (spike[c] != round_shift(256 * constant[h][c], int'(settings.shift))) clipped = 1;
        if (magnitude(impulse[h][c]) > expected_peak) expected_peak = magnitude(impulse[h][c]);
        if (magnitude(256 * constant[h][c]) > expected_peak) expected_peak = magnitude(256 * constant[h][c]);
      end
      for (int t = 0; t < 256; t++) begin
        logic [31:0] impulse_out = write_log[h][impulse_base + t].data;
        logic [31:0] constant_out = write_log[h][constant_base + t].data;
        logic [31:0] constant_expected = t == 0 ? sample(spike[0], spike[1]) : 32'b0;
        if (impulse_out != sample(flat[0], flat[1])) begin
          if (bad < 4)
            fail($sformatf("lane %0d impulse, bin %0d: %h, expected %h", h, bitrev(t, 8), impulse_out,
                           sample(flat[0], flat[1])));
          bad++;
        end
        if (constant_out != constant_expected) begin
          if (bad < 4)
            fail($sformatf("lane %0d constant, bin %0d: %h, expected %h", h, bitrev(t, 8), constant_out,
                           constant_expected));
          bad++;
        end
      end
      if (!clipped) fail($sformatf("lane %0d: the constant input does not clip", h));
      if (sat_log[h].size() != 1)
        fail($sformatf("lane %0d: %0d sat_event, expected 1", h, sat_log[h].size()));
      else if (sat_log[h][0] != int'(write_log[h][constant_base].offset))
        fail($sformatf("lane %0d: sat_event at offset %0d, the clipped sample at %0d", h, sat_log[h][0],
                       write_log[h][constant_base].offset));
      if (acc_log[h].size() != 0) fail($sformatf("lane %0d: acc_sat_event in pass 2", h));
    end
    if (longint'(peak) != expected_peak)
      fail($sformatf("known spectra: pass_peak %0d, expected %0d", peak, expected_peak));
    note($sformatf("known spectra: pass_peak %0d", peak));
  endtask

  // pass 2 twice, the second with the settings changing in every cycle but the start
  task automatic test_pass2_settings();
    settings_t settings = '{num: 2'd1, shift: 5'd5, det_shift: 8'd6, first: 1'b0};
    int        tone_bins [2][2] = '{'{5, 200}, '{77, 131}};
    real       levels [2][2] = '{'{3800.0, 4400.0}, '{4000.0, 3600.0}};
    int        near = 0;
    for (int h = 0; h < 2; h++)
      for (int t = 0; t < 2; t++) fill_tone(h, 256 * t, 256, tone_bins[h][t], levels[h][t], 256);

    run_pass("pass 2", settings, 256, 2, 0);
    check_done("pass 2");
    check_order("pass 2", 256, 2);
    for (int h = 0; h < 2; h++)
      foreach (write_log[h][n]) begin
        longint re = re_of(write_log[h][n].data);
        longint im = im_of(write_log[h][n].data);
        if ((magnitude(re) >= 16384 && magnitude(re) < 32767) || (magnitude(im) >= 16384 && magnitude(im) < 32767))
          near++;
      end
    if (near == 0) fail("pass 2: no output between half scale and saturation");
    if (sat_log[0].size() + sat_log[1].size() == 0) fail("pass 2: no saturated output");
    note($sformatf("pass 2: %0d and %0d samples, %0d near full scale, sat_event %0d and %0d, pass_peak %0d",
                   write_log[0].size(), write_log[1].size(), near, sat_log[0].size(), sat_log[1].size(), peak));
    save_records();

    run_pass("pass 2 repeated", settings, 256, 2, 1);
    scramble = 0;
    compare_records("pass 2 repeated");
  endtask

  // an impulse row of pass 4 is flat, with the coefficient of sample 0
  function automatic longint impulse_pixel(longint re, longint im, int shift);
    longint c_re = re_of(table_words[0][31:0]);
    longint c_im = im_of(table_words[0][31:0]);
    longint p_re = round_shift(re * c_re - im * c_im, 14);
    longint p_im = round_shift(re * c_im + im * c_re, 14);
    longint out_re = sat16(round_shift(p_re, shift));
    longint out_im = sat16(round_shift(p_im, shift));
    return out_re * out_re + out_im * out_im;
  endfunction

  function automatic void check_image(input string name, input int shift, input longint impulse [2][2]);
    for (int b = 0; b < beat_log.size(); b++) begin
      if (beat_log[b].sof !== (b == 0)) fail($sformatf("%s beat %0d: image_sof %b", name, b, beat_log[b].sof));
      if (beat_log[b].eof !== (b == DRAIN_BEATS - 1))
        fail($sformatf("%s beat %0d: image_eof %b", name, b, beat_log[b].eof));
    end
    if (beat_log.size() != DRAIN_BEATS) return;

    for (int row = 0; row < 32; row++) begin
      int nonzero = 0;
      int bad = 0;
      for (int x = 0; x < 128; x++) begin
        longint pixel = longint'(beat_log[32 * row + x / 4].data[32 * (x % 4) +: 32]);
        if (pixel != 0) nonzero++;
        if (row < 2 && pixel != impulse_pixel(impulse[row][0], impulse[row][1], shift)) begin
          if (bad < 4)
            fail($sformatf("%s row %0d pixel %0d: %0d, expected %0d", name, row, x, pixel,
                           impulse_pixel(impulse[row][0], impulse[row][1], shift)));
          bad++;
        end
      end
      if (nonzero == 0) fail($sformatf("%s: row %0d is zero", name, row));
    end
  endfunction

  // pass 4 and its drain twice, the second with the settings changing in every cycle but the start
  task automatic test_pass4_settings();
    settings_t settings = '{num: 2'd3, shift: 5'd3, det_shift: 8'd0, first: 1'b1};
    longint    impulse [2][2] = '{'{9000, -5000}, '{-12000, 7000}};
    for (int h = 0; h < 2; h++) begin
      fill_impulse(h, 0, 128, impulse[h][0], impulse[h][1]);
      for (int j = 1; j < 16; j++) fill_tone(h, 128 * j, 128, (13 * j + 7 * h) % 128, 1500.0, 600);
    end

    run_pass("pass 4", settings, 128, 16, 0);
    run_drain("pass 4");
    check_done("pass 4");
    check_image("pass 4", int'(settings.shift), impulse);
    for (int h = 0; h < 2; h++)
      if (acc_log[h].size() != 0)
        fail($sformatf("pass 4 lane %0d: %0d acc_sat_event with d = 0", h, acc_log[h].size()));
    note($sformatf("pass 4: %0d beats, up to %0d after image_ready fell, sat_event %0d and %0d, pass_peak %0d",
                   beat_log.size(), most_late_beats, sat_log[0].size(), sat_log[1].size(), peak));
    save_records();

    run_pass("pass 4 repeated", settings, 128, 16, 1);
    run_drain("pass 4 repeated");
    scramble = 0;
    compare_records("pass 4 repeated");
  endtask

  // a sum of two frames over the intensity image of the pass 4 test
  function automatic longint scaled(longint intensity, int shift);
    if (shift < 0) return intensity >>> -shift;
    if ((intensity << shift) > 64'hFFFF_FFFF) return 64'hFFFF_FFFF;
    return intensity << shift;
  endfunction

  task automatic test_accumulation();
    settings_t first_frame = '{num: 2'd3, shift: 5'd3, det_shift: 8'hFE, first: 1'b1};
    settings_t next_frame = '{num: 2'd3, shift: 5'd3, det_shift: 8'd4, first: 1'b0};
    longint    intensity [4096];
    longint    expected [4096];
    int        expected_events [2] = '{0, 0};
    int        clipped_intensities = 0;
    int        clipped_sums = 0;
    int        bad = 0;
    if (saved_beat_log.size() != DRAIN_BEATS) begin
      fail("sum: no intensity image to start from");
      return;
    end
    for (int p = 0; p < 4096; p++) begin
      longint first_value;
      longint next_value;
      intensity[p] = longint'(saved_beat_log[p / 4].data[32 * (p % 4) +: 32]);
      first_value = scaled(intensity[p], -2);
      next_value = scaled(intensity[p], 4);
      expected[p] = first_value + next_value;
      if (next_value == 64'hFFFF_FFFF) clipped_intensities++;
      else if (expected[p] > 64'hFFFF_FFFF) clipped_sums++;
      if (expected[p] > 64'hFFFF_FFFF) begin
        expected[p] = 64'hFFFF_FFFF;
        expected_events[(p / 128) % 2]++;
      end
    end

    run_pass("sum frame 1", first_frame, 128, 16, 0);
    check_done("sum frame 1");
    for (int h = 0; h < 2; h++)
      if (acc_log[h].size() != 0) fail($sformatf("sum frame 1 lane %0d: %0d acc_sat_event with d = -2", h,
                                                 acc_log[h].size()));

    run_pass("sum frame 2", next_frame, 128, 16, 0);
    run_drain("sum");
    check_done("sum frame 2");
    for (int h = 0; h < 2; h++)
      if (acc_log[h].size() != expected_events[h])
        fail($sformatf("sum lane %0d: %0d acc_sat_event, expected %0d", h, acc_log[h].size(), expected_events[h]));
    if (beat_log.size() != DRAIN_BEATS) return;
    for (int p = 0; p < 4096; p++) begin
      longint pixel = longint'(beat_log[p / 4].data[32 * (p % 4) +: 32]);
      if (pixel != expected[p]) begin
        if (bad < 4)
          fail($sformatf("sum row %0d pixel %0d: %0d, expected %0d", p / 128, p % 128, pixel, expected[p]));
        bad++;
      end
    end
    if (expected_events[0] == 0 || expected_events[1] == 0 || clipped_sums == 0)
      fail("sum: the frames leave a lane, or the addition alone, without a clip");
    note($sformatf("sum: acc_sat_event %0d and %0d, %0d intensities and %0d more sums clipped", acc_log[0].size(),
                   acc_log[1].size(), clipped_intensities, clipped_sums));
  endtask

  // replay of a trace of partition 0 in the top bench, made by make cases
  localparam int CONTROL  = 0;
  localparam int SETTINGS = 1;
  localparam int READ     = 2;
  localparam int COEF     = 3;
  localparam int SCAN     = 4;
  localparam int FLAGS    = 5;
  localparam int WRITE0   = 6;
  localparam int WRITE1   = 7;
  localparam int PEAK     = 8;
  localparam int IMAGE    = 9;
  localparam int FAULT    = 10;
  localparam int SCOPE    = 11;
  localparam int COMPARE  = 12;
  localparam int GROUPS   = 13;

  logic [511:0] expected [GROUPS];
  bit           comparing = 0;
  longint       trace_cycle = 0;
  longint       compared = 0;
  int           mismatches = 0;
  longint       pass1_starts [$];
  realtime      pass1_times [$];

  function automatic string scope_text(input logic [511:0] bits);
    string text = "";
    for (int c = 63; c >= 0; c--)
      if (bits[8 * c +: 8] != 0 || text.len() != 0) text = $sformatf("%s%c", text, bits[8 * c +: 8]);
    return text;
  endfunction

  function automatic void apply(input int group, input logic [511:0] value);
    case (group)
      CONTROL:  {partition_id, test_mode, scan_en, mbist_start, image_ready, drain_start, coef_wr_valid, pass_flush,
                 pass_start, tm_rd_lane, tm_rd_valid, part_enable, rst_n} = value[15:0];
      SETTINGS: {pass_first, pass_det_shift, pass_shift, pass_num} = value[15:0];
      READ:     tm_rd_data = value[255:0];
      COEF:     {coef_wr_addr, coef_wr_data} = value[70:0];
      SCAN:     scan_recorded = value[15:0];
      FAULT: begin
        hif_sram_fault_pkg::fault_kind  = int'(value[127:96]);
        hif_sram_fault_pkg::fault_word  = int'(value[95:64]);
        hif_sram_fault_pkg::fault_bit   = int'(value[63:32]);
        hif_sram_fault_pkg::fault_value = int'(value[31:0]);
      end
      SCOPE:    hif_sram_fault_pkg::fault_scope = scope_text(value);
      COMPARE:  comparing = value[0];
      default:  expected[group] = value;
    endcase
  endfunction

  function automatic void mismatch(input string what, input logic [511:0] seen, input logic [511:0] wanted);
    mismatches++;
    if (mismatches <= 20) fail($sformatf("trace cycle %0d: %s %0h, recorded %0h", trace_cycle, what, seen, wanted));
  endfunction

  // outputs that the interface defines in this cycle, against the recorded ones
  string flag_names [12] = '{"tm_wr_valid[0]", "tm_wr_valid[1]", "pass_done", "sat_event[0]", "sat_event[1]",
                             "acc_sat_event[0]", "acc_sat_event[1]", "image_valid", "image_sof", "image_eof",
                             "mbist_done", "mbist_fail"};

  function automatic void compare_outputs();
    logic [11:0] flags = {mbist_fail, mbist_done, image_eof, image_sof, image_valid, acc_sat_event, sat_event,
                          pass_done, tm_wr_valid};
    logic [11:0] wanted = expected[FLAGS][11:0];
    logic [11:0] defined = 12'hFFF;
    if (!wanted[7]) defined[9:8] = 2'b00;
    if (!wanted[10]) defined[11] = 1'b0;
    compared++;
    if (((flags ^ wanted) & defined) !== 12'b0)
      for (int b = 0; b < 12; b++)
        if (defined[b] && flags[b] !== wanted[b]) mismatch(flag_names[b], 512'(flags[b]), 512'(wanted[b]));
    if (wanted[0] && {tm_wr_bin[7:0], tm_wr_data[31:0]} !== expected[WRITE0][39:0])
      mismatch("lane 0 {bin, data}", 512'({tm_wr_bin[7:0], tm_wr_data[31:0]}), expected[WRITE0]);
    if (wanted[1] && {tm_wr_bin[15:8], tm_wr_data[63:32]} !== expected[WRITE1][39:0])
      mismatch("lane 1 {bin, data}", 512'({tm_wr_bin[15:8], tm_wr_data[63:32]}), expected[WRITE1]);
    if (wanted[2] && pass_peak !== expected[PEAK][27:0])
      mismatch("pass_peak", 512'(pass_peak), expected[PEAK]);
    if (wanted[7] && image_data !== expected[IMAGE][127:0])
      mismatch("image_data", 512'(image_data), expected[IMAGE]);
  endfunction

  task automatic replay(input string name);
    string        path = {cases_dir, "/partition_", name, ".trace"};
    string        line;
    int           fd;
    int           character;
    logic [63:0]  delta;
    logic [63:0]  mask;
    logic [511:0] value;
    longint       due;

    fd = $fopen(path, "r");
    if (fd == 0) stop_run({"cannot open ", path});
    character = $fgetc(fd);
    while (character == "/") begin
      void'($fgets(line, fd));
      character = $fgetc(fd);
    end
    void'($ungetc(character, fd));
    if ($fscanf(fd, "%h %h", delta, mask) != 2) stop_run({path, ": no records"});
    due = longint'(delta);

    // the partition's reset acts before the trace starts
    replaying = 1;
    watchdog = 4000000;
    rst_n = 0;
    repeat (8) @(negedge clk_core);
    note($sformatf("replay %s", path));

    forever begin
      @(negedge clk_core);
      while (due == trace_cycle && mask != 0) begin
        for (int group = 0; group < GROUPS; group++)
          if (mask[group]) begin
            if ($fscanf(fd, "%h", value) != 1) stop_run($sformatf("%s: record at cycle %0d cut short", path, due));
            apply(group, value);
          end
        if ($fscanf(fd, "%h %h", delta, mask) != 2) stop_run($sformatf("%s: no end after cycle %0d", path, due));
        due += longint'(delta);
      end
      if (due == trace_cycle && mask == 0) break;
      drive_scan();
      if (pass_start && pass_num == 2'd0) begin
        pass1_starts.push_back(trace_cycle);
        pass1_times.push_back($realtime);
        if (name == "workload" && pass1_starts.size() == 2) $display("FIGURE steady_from_ns %0.3f", $realtime);
      end
      if (comparing) compare_outputs();
      trace_cycle++;
    end
    $fclose(fd);

    note($sformatf("replay %s: %0d cycles, outputs compared in %0d, %0d mismatches", name, trace_cycle, compared,
                   mismatches));
    if (compared == 0) fail("replay: no output compared");
    if (name == "workload") begin
      if (pass1_starts.size() < 3) fail("workload: fewer than three frames");
      else $display("FIGURE frame_cycles %0d", pass1_starts[$] - pass1_starts[$ - 1]);
      // the power window ends at the last frame's pass 1, known only here
      if (pass1_times.size() >= 2) $display("FIGURE steady_to_ns %0.3f", pass1_times[$]);
    end
  endtask

  int    seed = 1;
  string test = "";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($urandom(seed));
    random_state = 32'(seed) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 1;

    if (!$value$plusargs("test=%s", test)) begin
      make_table();

      // reset held for 20 cycles, then the clock request
      rst_n = 0;
      repeat (20) next_cycle();
      rst_n = 1;
      repeat (4) next_cycle();
      note($sformatf("seed %0d, clk_core %0.3f ns", seed, period_ns));
      part_enable = 1;
      repeat (6) next_cycle();

      load_table();
      repeat (8) next_cycle();

      test_known_spectra();
      test_pass2_settings();
      test_pass4_settings();
      test_accumulation();
      repeat (10) next_cycle();
    end else begin
      replay(test);
      repeat (10) @(negedge clk_core);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", errors);
    $finish;
  end

endmodule

module hif_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import hif_tb_pkg::*;

  real    period_ns = 0.709;
  real    core_high = 0.355;
  real    core_low = 0.354;
  real    reset_ns = 20.561;
  longint watchdog = 400000;
  string  test = "workload";

  logic         clk_core = 0;
  logic         hclk = 0;
  logic         rst_core_n = 1;
  logic         hresetn = 1;
  logic         sensor_valid;
  logic         sensor_ready;
  logic         sensor_sof;
  logic [127:0] sensor_data;
  logic         image_valid;
  logic         image_ready;
  logic         image_sof;
  logic         image_eof;
  logic [127:0] image_data;
  logic         hsel;
  logic         hwrite;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [71:0]  scan_in = 0;
  logic [71:0]  scan_out;

  hif_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .sensor_valid (sensor_valid),
    .sensor_ready (sensor_ready),
    .sensor_sof   (sensor_sof),
    .sensor_data  (sensor_data),
    .image_valid  (image_valid),
    .image_ready  (image_ready),
    .image_sof    (image_sof),
    .image_eof    (image_eof),
    .image_data   (image_data),
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hreadyout),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  hif_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  hif_sensor_driver sensor (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .sensor_valid (sensor_valid),
    .sensor_ready (sensor_ready),
    .sensor_sof   (sensor_sof),
    .sensor_data  (sensor_data)
  );

  hif_image_monitor image (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .image_valid (image_valid),
    .image_ready (image_ready),
    .image_sof   (image_sof),
    .image_eof   (image_eof),
    .image_data  (image_data)
  );

  // clocks, hclk offset so that its edges fall between core edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low  = period_ns - core_high;
    reset_ns  = (29.0 * period_ns > 20.0) ? 29.0 * period_ns : 20.0;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // random scan inputs in functional mode
  initial begin
    int scan_seed;
    scan_seed = 1;
    void'($value$plusargs("seed=%d", scan_seed));
    void'($urandom(scan_seed));
    forever begin
      @(negedge clk_core);
      if (!test_mode && !scan_en) scan_in = {8'($urandom), $urandom, $urandom};
    end
  end

  // The partitions' chain heads (scan_out[71:8]) load only in test mode,
  // which the multicycle paths through them rely on. scan_out[7:0] are the
  // top's own chain tails in the final netlist and follow functional flops,
  // so they are not checked.
  logic [71:8] heads_previous;
  bit          heads_sampled = 0;

  always @(posedge clk_core) begin
    if (heads_sampled && !test_mode && !scan_en)
      partition_scan_out_held: assert (scan_out[71:8] === heads_previous)
        else begin
          errors++;
          $error("scan_out[71:8] changed from %h to %h with test_mode and scan_en at 0", heads_previous,
                 scan_out[71:8]);
        end
    heads_previous = scan_out[71:8];
    heads_sampled = monitors_armed && !test_mode && !scan_en;
  end

  always @(posedge clk_core)
    if (core_cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
      $display("BENCH FAIL");
      $finish;
    end

  // outputs while the core is held in reset, from the fourth edge on
  int  core_reset_edges = 0;
  bit  idle_checking = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges == 4 && (sensor_ready !== 1'b0 || image_valid !== 1'b0))
        fail($sformatf("core reset: sensor_ready %b image_valid %b", sensor_ready, image_valid));
    end else begin
      core_reset_edges <= 0;
      if (core_reset_edges > 4 && (sensor_ready !== 1'b0 || image_valid !== 1'b0))
        fail("sensor_ready or image_valid high in the cycle the core reset ended");
    end
    if (idle_checking && (sensor_ready !== 1'b1 || image_valid !== 1'b0))
      fail($sformatf("idle: sensor_ready %b image_valid %b", sensor_ready, image_valid));
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reset_pulse(input bit core, input bit bus);
    if (core) rst_core_n = 0;
    if (bus) hresetn = 0;
    #(reset_ns);
    if (core) rst_core_n = 1;
    if (bus) hresetn = 1;
  endtask

  // register access
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int response);
    ahb.transfer(write, address, 3'd2, wdata, rdata, response);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int response;
    ahb.lock();
    ahb.transfer(1, address, 3'd2, value, unused, response);
    ahb.unlock();
    if (response != OKAY) fail($sformatf("write 0x%03h: response %0d", address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    ahb.lock();
    ahb.transfer(0, address, 3'd2, 0, value, response);
    ahb.unlock();
    if (response != OKAY) fail($sformatf("read 0x%03h: response %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input string why);
    logic [31:0] unused;
    int response;
    ahb.lock();
    ahb.transfer(write, address, size, wdata, unused, response);
    ahb.unlock();
    if (response != ERROR)
      fail($sformatf("%s (%s 0x%03h size %0d): response %0d, expected ERROR", why, write ? "write" : "read",
                     address, size, response));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    longint deadline = core_cycle + longint'(limit);
    do begin
      reg_read(STATUS, status);
      if ((status & mask) == value) return;
      wait_core(50);
    end while (core_cycle < deadline);
    fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, limit));
  endtask

  task automatic stop_engine();
    reg_write(CTRL, 0);
    wait_status(32'h0000_000F, 0, 120000, "engine did not stop");
  endtask

  int loaded_table = -1;

  task automatic load_table(input int number);
    logic [31:0] unused;
    int response;
    if (!read_coef(number)) return;
    ahb.lock();
    for (int k = 0; k < 128; k++) begin
      ahb.transfer(1, COEF + 12'(8 * k), 3'd2, coef_words[number][k][31:0], unused, response);
      if (response != OKAY) fail($sformatf("table %0d entry %0d: Cx write response %0d", number, k, response));
      ahb.transfer(1, COEF + 12'(8 * k + 4), 3'd2, coef_words[number][k][63:32], unused, response);
      if (response != OKAY) fail($sformatf("table %0d entry %0d: Cy write response %0d", number, k, response));
    end
    ahb.unlock();
    loaded_table = number;
    note($sformatf("coefficient table %0d loaded", number));
  endtask

  task automatic configure(input settings_t settings);
    reg_write(FRAMES, 32'(settings.frames - 1));
    reg_write(CARRIER, {16'b0, 8'(settings.cy), 8'(settings.cx)});
    reg_write(SHIFTS, shifts_word(settings));
    reg_write(OUT_EXP, 32'(settings.eout));
  endtask

  task automatic check_settings(input settings_t settings);
    reg_expect(FRAMES, 32'(settings.frames - 1), "FRAMES");
    reg_expect(CARRIER, {16'b0, 8'(settings.cy), 8'(settings.cx)}, "CARRIER");
    reg_expect(SHIFTS, shifts_word(settings), "SHIFTS");
    reg_expect(OUT_EXP, 32'(settings.eout), "OUT_EXP");
  endtask

  // results of frame i, read once FRAME_COUNT shows it complete
  task automatic check_frame(input int i, input logic [31:0] count);
    frame_result_t result = expect_frames[i];
    logic [31:0] value [9];
    logic [11:0] address [9] = '{EXPONENTS, PEAK1, PEAK2, PEAK3, PEAK4, SAT_COUNT, ACC_SAT_COUNT, NEXT_SHIFTS,
                                  FRAME_COUNT};
    logic [31:0] expected [8];
    string       names [8] = '{"EXPONENTS", "PEAK1", "PEAK2", "PEAK3", "PEAK4", "SAT_COUNT", "ACC_SAT_COUNT",
                               "NEXT_SHIFTS"};
    int response;
    ahb.lock();
    for (int r = 0; r < 9; r++) begin
      access(0, address[r], 0, value[r], response);
      if (response != OKAY) fail($sformatf("read 0x%03h: response %0d", address[r], response));
    end
    ahb.unlock();
    expected[0] = {8'(result.c4), 8'(result.c3), 8'(result.c2), 8'(result.c1)};
    expected[1] = 32'(result.p1);
    expected[2] = 32'(result.p2);
    expected[3] = 32'(result.p3);
    expected[4] = 32'(result.p4);
    expected[5] = 32'(result.sat);
    expected[6] = 32'(result.acc_sat);
    // the exponent rule is known from the next frame of the sum, or from this one without saturation
    expected[7] = expect_same_sum[i] ? shifts_of(expect_frames[i + 1]) : next_shifts(result);
    for (int r = 0; r < 8; r++) begin
      if (r == 7 && !expect_same_sum[i] && result.sat != 0) continue;
      if (value[r] !== expected[r])
        fail($sformatf("%s frame %0d: %s reads %0d (%08h), expected %0d (%08h)", case_name, result.index,
                       names[r], value[r], value[r], expected[r], expected[r]));
    end
    if (value[8] !== count) fail($sformatf("%s frame %0d: FRAME_COUNT moved while its results were read",
                                           case_name, result.index));
  endtask

  task automatic watch_frames(input logic [31:0] base);
    for (int i = 0; i < expect_frames.size() && !cancel; i++) begin
      logic [31:0] count;
      longint deadline = core_cycle + 200000;
      do begin
        wait_core(100);
        reg_read(FRAME_COUNT, count);
      end while (count - base < i + 1 && core_cycle < deadline && !cancel);
      if (cancel) break;
      if (count - base != i + 1) begin
        fail($sformatf("%s: FRAME_COUNT %0d while waiting for frame %0d", case_name, count - base, i));
        break;
      end
      check_frame(i, count);
    end
  endtask

  // partial frames sent ahead of case frames, for sensor_sof errors
  int partial_beats [int];
  int format_step = 0;

  task automatic drive_case();
    settings_t pending = event_settings[0];
    int position = 0;
    int length = pending.frames;
    int frame = 0;
    for (int i = 1; i < event_kind.size() && !cancel; i++) begin
      bit more;
      if (event_kind[i] == EVENT_SET) begin
        pending = event_settings[i];
        configure(pending);
        continue;
      end
      if (position == 0) begin
        if (pending.coef != loaded_table) begin
          stop_engine();
          load_table(pending.coef);
          reg_write(CTRL, RUN);
        end
        length = pending.frames;
      end
      if (partial_beats.exists(frame))
        sensor.send_frame(scenes[event_scene[i]], partial_beats[frame], 0, 1);
      more = i + 1 < event_kind.size() && event_kind[i + 1] == EVENT_FRAME && frame_interval == 0;
      sensor.send_frame(scenes[event_scene[i]], FRAME_BEATS, format_step, more);
      position = (position + 1 == length) ? 0 : position + 1;
      frame++;
    end
  endtask

  logic [31:0] base_frames;
  logic [31:0] base_sums;

  task automatic case_begin(input string name, input int repeat_frames, output bit ready);
    int first_frames = 0;
    ready = load_case(name);
    if (ready && repeat_frames > 0) ready = repeat_case(repeat_frames);
    if (ready && $value$plusargs("first_frames=%d", first_frames)) shorten_case(first_frames);
    if (!ready) return;
    note($sformatf("case %s: %0d frames, %0d sums", name, expect_frames.size(), expect_sums));
    stop_engine();
    configure(event_settings[0]);
    if (loaded_table != event_settings[0].coef) load_table(event_settings[0].coef);
    check_settings(event_settings[0]);
    reg_read(FRAME_COUNT, base_frames);
    reg_read(SUM_COUNT, base_sums);
    image_base = images_done;
    sof_cycles.delete();
    cancel = 0;
    reg_write(CTRL, RUN);
  endtask

  task automatic case_body();
    fork
      drive_case();
      watch_frames(base_frames);
    join
  endtask

  task automatic wait_images(input int count, input int limit);
    longint deadline = core_cycle + longint'(limit);
    while (images_done - image_base < count && core_cycle < deadline && !cancel) wait_core(100);
    if (images_done - image_base < count)
      fail($sformatf("%s: %0d of %0d images received", case_name, images_done - image_base, count));
  endtask

  task automatic case_end();
    longint beats;
    if (cancel) return;
    wait_images(expect_sums, 150000);
    beats = image_beats;
    wait_core(1000);
    if (image_beats != beats) fail($sformatf("%s: image beats after the last expected image", case_name));
    reg_expect(FRAME_COUNT, base_frames + expect_frames.size(), "FRAME_COUNT");
    reg_expect(SUM_COUNT, base_sums + expect_sums, "SUM_COUNT");
    note($sformatf("case %s done", case_name));
  endtask

  task automatic run_case(input string name, input int repeat_frames = 0);
    bit ready;
    case_begin(name, repeat_frames, ready);
    if (!ready) return;
    case_body();
    case_end();
  endtask

  function automatic string case_or(string fallback);
    string name = fallback;
    void'($value$plusargs("case=%s", name));
    return name;
  endfunction

  // sustained, half-rate and idle workloads
  task automatic test_workload();
    int frames = 4;
    longint gaps [$];
    void'($value$plusargs("frames=%d", frames));
    watchdog = 60000 + 24000 * frames;
    steady_last_start = frames;
    run_case(case_or("count1"), frames);
    for (int i = 1; i < sof_cycles.size(); i++) gaps.push_back(sof_cycles[i] - sof_cycles[i - 1]);
    if (gaps.size() < 2) begin
      fail("workload: fewer than three frame starts");
    end else begin
      logic [31:0] register;
      longint steady = gaps[gaps.size() - 1];
      string line = "workload: cycles between frame starts";
      foreach (gaps[i]) line = {line, $sformatf(" %0d", gaps[i])};
      note(line);
      reg_read(FRAME_CYCLES, register);
      if (longint'(register) > steady + steady / 100 || longint'(register) + steady / 100 < steady)
        fail($sformatf("FRAME_CYCLES reads %0d, the sensor side measured %0d", register, steady));
      $display("FIGURE frame_cycles %0d", steady);
    end
  endtask

  task automatic test_halfrate();
    int frames = 4;
    void'($value$plusargs("frames=%d", frames));
    watchdog = 60000 + 36000 * frames;
    frame_interval = 36000;
    run_case(case_or("count1"), frames);
    if (sof_cycles.size() != expect_frames.size())
      fail($sformatf("half rate: %0d frame starts for %0d frames", sof_cycles.size(), expect_frames.size()));
    for (int i = 1; i < sof_cycles.size(); i++)
      if (sof_cycles[i] - sof_cycles[i - 1] != 36000)
        fail($sformatf("half rate: frame %0d started %0d cycles after the one before", i,
                       sof_cycles[i] - sof_cycles[i - 1]));
  endtask

  task automatic test_idle();
    watchdog = 40000;
    if (!load_case(case_or("count1"))) return;
    configure(event_settings[0]);
    reg_write(CTRL, RUN);
    wait_core(200);
    reg_expect(STATUS, 32'h800, "STATUS waiting for a frame", 32'h80E);
    note("idle: running with no frames");
    idle_checking = 1;
    wait_core(8000);
    idle_checking = 0;
    reg_expect(FRAME_COUNT, 0, "FRAME_COUNT after idle");
    reg_expect(SUM_COUNT, 0, "SUM_COUNT after idle");
    reg_expect(DROP_COUNT, 0, "DROP_COUNT after idle");
    stop_engine();
    reg_expect(CTRL, 0, "CTRL after stop");
  endtask

  // images under back-pressure and sensor stalls
  task automatic test_basic();
    bit distinct = 1;
    watchdog = 180000;
    ready_percent = 60;
    gap_percent = 15;
    if (!read_coef(0)) return;
    for (int a = 0; a < 128; a++)
      for (int b = a + 1; b < 128; b++)
        if (coef_words[0][a] == coef_words[0][b]) distinct = 0;
    if (!distinct) fail("coef_0.hex: entries are not all different");
    run_case(case_or("basic"));
  endtask

  // sensor_sof errors, dropped beats and format errors
  task automatic test_flow();
    longint outside;
    longint formats;
    bit ready;
    watchdog = 200000;
    ready_percent = 50;
    gap_percent = 10;
    case_begin(case_or("edges_a"), 0, ready);
    if (!ready) return;
    outside = sensor.outside;
    formats = sensor.format_beats;
    sensor.send_loose(40);
    partial_beats[0] = 3000;
    partial_beats[1] = 5000;
    // about 1,900 format errors, so that FORMAT_COUNT carries into its second byte
    format_step = 13;
    case_body();
    sensor.send_loose(25);
    case_end();
    format_step = 0;
    partial_beats.delete();
    reg_expect(SOF_ERROR_COUNT, 2, "SOF_ERROR_COUNT");
    reg_expect(DROP_COUNT, 32'(sensor.outside - outside), "DROP_COUNT");
    reg_expect(FORMAT_COUNT, 32'(sensor.format_beats - formats), "FORMAT_COUNT");
    if (sensor.format_beats - formats < 256) fail("flow: FORMAT_COUNT stayed within its first byte");
    note($sformatf("flow: %0d beats dropped, %0d format errors", sensor.outside - outside,
                   sensor.format_beats - formats));
  endtask

  task automatic test_cases(input string list, input int limit);
    string names [$];
    watchdog = longint'(limit);
    void'($value$plusargs("case=%s", list));
    split(list);
    names = words;
    foreach (names[i]) begin
      run_case(names[i]);
      if (errors != 0) break;
    end
  endtask

  // abort of a partial sum, abort while stopped, abort with RUN, abort during a drain
  task automatic test_abort();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] frames;
    logic [31:0] sums;
    int response;
    int other;
    settings_t settings;
    string name = case_or("count1");
    watchdog = 200000;
    if (!load_case(name)) return;
    settings = event_settings[0];
    other = settings.coef == 0 ? 1 : 0;
    if (!read_coef(other)) return;

    settings.frames = 256;
    configure(settings);
    reg_expect(FRAMES, 255, "FRAMES for a 256-frame sum");
    load_table(other);
    reg_expect(FRAMES, 255, "FRAMES for a 256-frame sum after a table load");
    reg_write(IRQ_ENABLE, IRQ_ABORT);
    expect_sums = 0;
    image_base = images_done;
    reg_write(CTRL, RUN);
    reg_read(FRAME_COUNT, frames);
    reg_read(SUM_COUNT, sums);
    sensor.send_frame(scenes[event_scene[1]], FRAME_BEATS, 0, 0);
    do begin
      wait_core(100);
      reg_read(FRAME_COUNT, value);
    end while (value == frames);
    reg_expect(STATUS, 32'h1, "STATUS inside a 256-frame sum", 32'h7);
    sensor.send_frame(scenes[event_scene[1]], 3000, 0, 0);
    reg_write(CTRL, ABORT);
    ahb.lock();
    access(1, COEF + 12'h28, 32'h1234_5678, value, response);
    access(0, STATUS, 0, status, other);
    ahb.unlock();
    if (status[ABORTING] && response != ERROR)
      fail($sformatf("table write while ABORTING: response %0d, STATUS %08h", response, status));
    wait_status(32'h7, 0, 20000, "abort did not end");
    reg_expect(CTRL, 0, "CTRL after abort");
    reg_expect(ABORT_COUNT, 1, "ABORT_COUNT");
    reg_expect(FRAME_COUNT, frames + 1, "FRAME_COUNT after abort");
    reg_expect(SUM_COUNT, sums, "SUM_COUNT after abort");
    reg_expect(IRQ_STATUS, IRQ_ABORT, "IRQ_STATUS after abort", IRQ_ABORT);
    if (irq !== 1'b1) fail("irq low with ABORT_DONE enabled and set");
    reg_write(IRQ_STATUS, IRQ_ABORT);
    wait_core(20);
    if (irq !== 1'b0) fail("irq high after ABORT_DONE was cleared");
    wait_core(5000);
    if (images_done != image_base) fail("an image left for an aborted sum");

    reg_write(CTRL, ABORT);
    wait_core(50);
    reg_expect(ABORT_COUNT, 2, "ABORT_COUNT after an abort while stopped");
    reg_expect(STATUS, 0, "STATUS after an abort while stopped", 32'hF);
    reg_write(CTRL, ABORT | RUN);
    wait_status(32'h7, 0, 5000, "abort with RUN did not end");
    reg_expect(CTRL, 0, "CTRL after ABORT and RUN in one write");
    reg_expect(ABORT_COUNT, 3, "ABORT_COUNT after ABORT and RUN");
    note("abort: partial sum, stopped and with RUN done");

    run_case(name, 1);

    // abort while the first sum drains: that image completes, the second sum is lost
    ready_percent = 25;
    void'(load_case(name));
    expect_sums = 1;
    reg_read(SUM_COUNT, sums);
    image_base = images_done;
    reg_write(CTRL, RUN);
    fork
      begin
        sensor.send_frame(scenes[event_scene[1]], FRAME_BEATS, 0, 1);
        sensor.send_frame(scenes[event_scene[1]], FRAME_BEATS, 0, 0);
      end
      begin
        longint beats = image_beats;
        longint deadline = core_cycle + 60000;
        while (image_beats < beats + 200 && core_cycle < deadline) wait_core(10);
        if (image_beats < beats + 200) fail("abort during a drain: no drain seen");
        reg_write(CTRL, ABORT);
        cancel = 1;
      end
    join
    cancel = 0;
    wait_images(1, 40000);
    wait_status(32'h7, 0, 40000, "abort during a drain did not end");
    wait_core(5000);
    if (images_done - image_base != 1) fail("abort during a drain: image count");
    reg_expect(SUM_COUNT, sums + 1, "SUM_COUNT after an abort during a drain");
    reg_expect(ABORT_COUNT, 4, "ABORT_COUNT after an abort during a drain");
    ready_percent = 100;
  endtask

  // resets in traffic and inside AHB transfers
  logic [31:0] carrier_now = 0;

  task automatic check_reset_values(input string when);
    logic [11:0] address;
    for (int a = 0; a <= LAST_REGISTER; a += 4) begin
      address = 12'(a);
      if (address == STATUS) reg_expect(STATUS, 0, {"STATUS ", when}, 32'h0000_0FFF);
      else reg_expect(address, 0, $sformatf("register 0x%03h %s", address, when));
    end
  endtask

  // the first access the interface allows after a reset (the next edge after a core reset, the
  // third edge after an AHB reset) is a write, so that a write lost to the reset shows
  task automatic first_access(input logic [31:0] carrier, input bit bus, input string when);
    logic [31:0] value;
    int response;
    if (bus) begin
      repeat (2) @(posedge hclk);
      #0.2;
    end
    ahb.transfer(1, IRQ_ENABLE, 3'd2, IRQ_SUM | IRQ_MBIST, value, response, 1);
    if (response != OKAY) fail($sformatf("first access %s: write response %0d", when, response));
    access(0, IRQ_ENABLE, 0, value, response);
    if (response != OKAY || value !== (IRQ_SUM | IRQ_MBIST))
      fail($sformatf("first access %s: IRQ_ENABLE reads %08h (response %0d) after the write", when, value, response));
    access(1, IRQ_ENABLE, 0, value, response);
    access(0, CARRIER, 0, value, response);
    if (response != OKAY || value !== carrier)
      fail($sformatf("after a reset %s: CARRIER %08h, expected %08h", when, value, carrier));
  endtask

  task automatic reset_in_traffic(input bit core, input bit bus, input string when, input logic [31:0] carrier);
    ahb.lock();
    note($sformatf("reset: core %0d bus %0d %s", core, bus, when));
    @(negedge hclk);
    #0.3;
    reset_pulse(core, bus);
    first_access(core ? 0 : carrier, bus, when);
    ahb.unlock();
  endtask

  task automatic reset_sweep(input bit core, input bit write);
    logic [31:0] old_value = 32'h0A15_0C03;
    logic [31:0] new_value = 32'h1F02_1E07;
    logic [31:0] value;
    int response;
    int length = 0;
    int done = 0;
    reg_write(SHIFTS, old_value);
    ahb.lock();
    access(write, SHIFTS, new_value, value, response);
    length = ahb.last_cycles;
    ahb.unlock();
    reg_write(SHIFTS, old_value);
    for (int k = 0; k <= length + 1; k++) begin
      ahb.lock();
      fork
        access(write, SHIFTS, new_value, value, response);
        begin
          wait (ahb.cycle >= 0);
          repeat (k) @(posedge hclk);
          #0.4;
          reset_pulse(core, !core);
        end
      join
      if (core && response == OKAY) done++;
      if (core && response == OKAY && !write && value !== old_value)
        fail($sformatf("core reset in cycle %0d of a read: OKAY with %08h", k, value));
      if (core && response == LOST) fail($sformatf("core reset in cycle %0d: transfer lost", k));
      if (core) carrier_now = 0;
      first_access(carrier_now, !core, $sformatf("after a reset in cycle %0d", k));
      access(0, SHIFTS, 0, value, response);
      ahb.unlock();
      if (core && value !== 0)
        fail($sformatf("SHIFTS %08h after a core reset in cycle %0d", value, k));
      if (!core && write && value === new_value) done++;
      if (!core && write && value !== old_value && value !== new_value)
        fail($sformatf("SHIFTS %08h after an AHB reset in cycle %0d of a write", value, k));
      if (!core && !write && value !== old_value)
        fail($sformatf("SHIFTS %08h after an AHB reset in cycle %0d of a read", value, k));
      reg_write(SHIFTS, old_value);
    end
    note($sformatf("reset sweep: %s reset in %0d cycles of a %s, %0d %s", core ? "core" : "AHB", length + 2,
                   write ? "write" : "read", done, core ? "answered OKAY" : "writes done"));
  endtask

  task automatic test_resets();
    settings_t settings;
    bit ready;
    string name = case_or("count1");
    watchdog = 200000;
    ahb.lock();
    first_access(0, 1, "after the power-on reset");
    ahb.unlock();
    check_reset_values("after the power-on reset");
    if (!load_case(name)) return;
    settings = event_settings[0];
    carrier_now = {16'b0, 8'(settings.cy), 8'(settings.cx)};

    // core reset while the second frame runs
    case_begin(name, 2, ready);
    if (!ready) return;
    fork
      case_body();
      begin
        wait_images(1, 120000);
        wait_core(2000);
        cancel = 1;
        reset_in_traffic(1, 0, "while the second frame runs", carrier_now);
      end
    join
    check_reset_values("after the core reset");
    cancel = 0;

    // AHB reset while a frame runs, then a core and AHB reset in a drain
    reset_case(name, 2);
    check_reset_values("after both resets");

    // reset in every cycle of a transfer
    configure(settings);
    carrier_now = {16'b0, 8'(settings.cy), 8'(settings.cx)};
    reset_sweep(0, 1);
    reset_sweep(0, 0);
    configure(settings);
    carrier_now = {16'b0, 8'(settings.cy), 8'(settings.cx)};
    reset_sweep(1, 1);
    configure(settings);
    carrier_now = {16'b0, 8'(settings.cy), 8'(settings.cx)};
    reset_sweep(1, 0);

  endtask

  // an AHB reset in the first frame of a case and both resets in its second image
  task automatic reset_case(input string name, input int frames);
    bit ready;
    case_begin(name, frames, ready);
    if (!ready) return;
    fork
      case_body();
      begin
        while (sof_cycles.size() == 0) wait_core(50);
        wait_core(4000);
        reset_in_traffic(0, 1, "while the first frame runs", carrier_now);
        wait_images(1, 120000);
        while (image_beats % longint'(IMAGE_BEATS) < 1000) wait_core(20);
        cancel = 1;
        reset_in_traffic(1, 1, "while the second image drains", carrier_now);
      end
    join
    if (images_done - image_base != 1) fail("resets: first image of the case missing");
    cancel = 0;
  endtask

  // register map, responses and requests that meet
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] value2;
    int response;
    int response2;
    logic [11:0] address;
    bit ready;
    string name = case_or("edges_c");
    watchdog = 120000;

    check_reset_values("after reset");
    ahb.idle_transfer(2'b00);
    ahb.idle_transfer(2'b01);

    // read-write fields
    reg_write(FRAMES, 32'hFFFF_FFFF);
    reg_expect(FRAMES, 32'hFF, "FRAMES of all ones (a 256-frame sum)");
    reg_write(CARRIER, 32'hFFFF_FFFF);
    reg_expect(CARRIER, 32'hFFFF, "CARRIER of all ones");
    reg_write(SHIFTS, 32'hFFFF_FFFF);
    reg_expect(SHIFTS, 32'h1F1F_1F1F, "SHIFTS of all ones");
    reg_write(OUT_EXP, 32'hFFFF_FFFF);
    reg_expect(OUT_EXP, 32'h3F, "OUT_EXP of all ones");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE of all ones");
    reg_write(CARRIER, 32'h5A3C_C35A);
    reg_expect(CARRIER, 32'hC35A, "CARRIER pattern");
    reg_write(SHIFTS, 32'h0A15_0C03);
    reg_expect(SHIFTS, 32'h0A15_0C03, "SHIFTS pattern");
    reg_write(IRQ_ENABLE, 0);

    // read-only registers ignore writes
    for (int a = 'h04; a <= LAST_REGISTER; a += 4) begin
      address = 12'(a);
      if (address inside {FRAMES, CARRIER, SHIFTS, OUT_EXP, IRQ_ENABLE, IRQ_STATUS}) continue;
      reg_read(address, value);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, value, $sformatf("read-only 0x%03h after a write", address));
    end

    // pipelined write then read
    ahb.lock();
    ahb.transfer_pair(1, CARRIER, 32'h0000_1234, 0, CARRIER, 0, value, response, value2, response2);
    ahb.unlock();
    if (response2 != OKAY || value2 !== 32'h1234) fail($sformatf("pipelined read: %0d %08h", response2, value2));

    // ERROR responses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1, CARRIER, 3'(size), 32'h0000_7777, "size");
        expect_error(0, STATUS, 3'(size), 0, "size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, CARRIER + 12'(offset), 3'd2, 32'h0000_7777, "alignment");
      expect_error(0, FRAME_COUNT + 12'(offset), 3'd2, 0, "alignment");
      expect_error(1, COEF + 12'(offset), 3'd2, 0, "alignment");
    end
    for (int i = 0; i < 7; i++) begin
      logic [11:0] unmapped [7] = '{12'h05C, 12'h060, 12'h100, 12'h400, 12'h7FC, 12'hC00, 12'hFFC};
      expect_error(0, unmapped[i], 3'd2, 0, "unmapped");
      expect_error(1, unmapped[i], 3'd2, 32'hFFFF_FFFF, "unmapped");
    end
    expect_error(0, COEF, 3'd2, 0, "coefficient read");
    expect_error(0, COEF + 12'h3FC, 3'd2, 0, "coefficient read");
    reg_expect(CARRIER, 32'h1234, "CARRIER after rejected writes");
    ahb.idle_transfer(2'b00);

    // a sum with rejected table and MBIST writes in its frames
    reg_write(IRQ_ENABLE, IRQ_SUM);
    case_begin(name, 0, ready);
    if (!ready) return;
    fork
      case_body();
      begin
        while (sof_cycles.size() == 0) wait_core(50);
        wait_core(500);
        reg_expect(STATUS, 32'h1, "STATUS in a frame", 32'h80F);
        for (int k = 0; k < 128; k += 37) begin
          expect_error(1, COEF + 12'(8 * k), 3'd2, 32'h7FFF_8001, "table write while busy");
          expect_error(1, COEF + 12'(8 * k + 4), 3'd2, 32'h8001_7FFF, "table write while busy");
        end
        expect_error(1, CTRL, 3'd2, MBIST_START | RUN, "MBIST start while busy");
        reg_expect(STATUS, 0, "MBIST_BUSY after a rejected start", 32'h8);
        reg_write(CTRL, RUN);
        if (expect_frames.size() < 2 || event_settings[0].frames < 2) begin
          fail({name, ": the AHB run needs a sum of two frames or more"});
        end else begin
          while (sof_cycles.size() < 2) wait_core(50);
          wait_core(500);
          reg_write(CTRL, 0);
          reg_expect(STATUS, 32'h3, "STATUS after RUN cleared in the last sum", 32'h3);
          expect_error(1, COEF, 3'd2, 0, "table write while stopping");
        end
      end
    join
    case_end();
    wait_status(32'hF, 0, 40000, "engine did not stop after the last sum");
    reg_expect(IRQ_STATUS, IRQ_SUM, "IRQ_STATUS after sums", 32'h7);
    if (irq !== 1'b1) fail("irq low with SUM_DONE enabled and set");
    reg_write(IRQ_STATUS, IRQ_SUM);
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing", 32'h7);
    wait_core(20);
    if (irq !== 1'b0) fail("irq high after SUM_DONE was cleared");
    reg_write(IRQ_ENABLE, 0);
  endtask

  // MBIST clean, then with a stuck bit in each kind of macro
  task automatic mbist_run(input int kind, input int word, input int bit_index, input int value,
                           input logic [31:0] expected, input string scope = "");
    logic [31:0] status;
    string       fault;
    fault = (scope.len() == 0) ? $sformatf("%0d", kind) : $sformatf("%0d in %s", kind, scope);
    hif_sram_fault_pkg::fault_scope = scope;
    hif_sram_fault_pkg::fault_kind  = kind;
    hif_sram_fault_pkg::fault_word  = word;
    hif_sram_fault_pkg::fault_bit   = bit_index;
    hif_sram_fault_pkg::fault_value = value;
    reg_write(CTRL, MBIST_START);
    reg_read(STATUS, status);
    if (!status[MBIST_BUSY]) fail($sformatf("MBIST not busy after its start: STATUS %08h", status));
    expect_error(1, CTRL, 3'd2, MBIST_START, "MBIST start while MBIST runs");
    expect_error(1, CTRL, 3'd2, RUN, "RUN while MBIST runs");
    expect_error(1, COEF, 3'd2, 0, "table write while MBIST runs");
    wait_status(32'h18, 32'h10, 300000, "MBIST did not finish");
    reg_read(STATUS, status);
    if (status[10:5] !== expected[10:5])
      fail($sformatf("MBIST with fault kind %s: STATUS %08h, expected fail bits %03b_%04b_%b", fault, status,
                     expected[10], expected[9:6], expected[5]));
    else note($sformatf("MBIST with fault kind %s: STATUS %08h", fault, status));
    hif_sram_fault_pkg::fault_kind  = 0;
    hif_sram_fault_pkg::fault_scope = "";
  endtask

  task automatic test_mbist();
    watchdog = 200000;
    reg_write(IRQ_ENABLE, IRQ_MBIST);
    mbist_run(0, 0, 0, 1, 32'h0);
    reg_expect(IRQ_STATUS, IRQ_MBIST, "IRQ_STATUS after MBIST", 32'h7);
    wait_core(20);
    if (irq !== 1'b1) fail("irq low after MBIST_DONE");
    reg_write(IRQ_STATUS, IRQ_MBIST);

    // each macro kind in turn, with stuck-at-0 and stuck-at-1 bits
    mbist_run(1, 77, 200, 1, 32'h420);
    mbist_run(2, 201, 97, 0, 32'h3E0);
    mbist_run(3, 90, 50, 1, 32'h3E0);
    mbist_run(4, 100, 40, 1, 32'h3E0);

    // A scope is matched as text within the instance path, and a flattened
    // netlist joins and prefixes the names below the partition. Each scope
    // therefore names only a part that RTL and netlists share.
    // lane 1's delay memory alone, so that lane 0's compare cannot cover for it
    mbist_run(4, 17, 3, 0, 32'h3E0, "g_lane[1].u_lane.u_a1.g_ram_128.u_ram");

    // one partition alone
    mbist_run(3, 5, 63, 0, 32'h120, "u_partition_2.");

    mbist_run(5, 45, 61, 0, 32'h3E0);

    // lane 0's 64-word memory alone, so that lane 1's compare cannot cover for it
    mbist_run(5, 12, 40, 1, 32'h3E0, "g_lane[0].u_lane.u_a2.g_ram_64");

    mbist_run(0, 0, 0, 1, 32'h0);
    loaded_table = -1;
    reg_write(IRQ_ENABLE, 0);
    run_case(case_or("bfp_jump"));
  endtask

  initial begin
    int seed;
    bit known;
    seed = 1;
    known = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) coef_read[i] = 0;

    // both resets from power-on, minimum length
    // They fall at time 0 instead of starting low, because the synchronizers
    // clear on the falling edge. Without it their random start state reaches
    // the registered resets at the first clock edge.
    rst_core_n = 0;
    hresetn = 0;
    #(reset_ns + 0.2);
    rst_core_n = 1;
    hresetn = 1;
    monitors_armed = 1;

    // the AHB slave takes a transfer from the third edge after its reset; the resets run tests that edge
    if (test != "resets") repeat (3) @(posedge hclk);
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns", test, seed, period_ns));

    case (test)
      "workload": test_workload();
      "halfrate": test_halfrate();
      "idle":     test_idle();
      "basic":    test_basic();
      "flow":     test_flow();
      "edges":    test_cases("edges_b bfp_zero_full bfp_clip", 260000);
      "bfp":      test_cases("bfp_still", 200000);
      "outexp":   test_cases("outexp", 200000);
      "count256": test_cases("count256", 5000000);
      "abort":    test_abort();
      "resets":   test_resets();
      "ahb":      test_ahb();
      "mbist":    test_mbist();
      default:    known = 0;
    endcase
    if (!known) fail({"unknown test ", test});

    wait_core(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

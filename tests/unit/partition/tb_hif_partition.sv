module tb_hif_partition;

  import hif_sram_fault_pkg::*;

  localparam int PARTITION = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         part_enable = 1'b0;
  logic         tm_rd_valid = 1'b0;
  logic [2:0]   tm_rd_lane = '0;
  logic [255:0] tm_rd_data = '0;
  logic [1:0]   tm_wr_valid;
  logic [15:0]  tm_wr_bin;
  logic [63:0]  tm_wr_data;
  logic         pass_start = 1'b0;
  logic [1:0]   pass_num = '0;
  logic [4:0]   pass_shift = '0;
  logic [7:0]   pass_det_shift = '0;
  logic         pass_first = 1'b0;
  logic         pass_flush = 1'b0;
  logic         pass_done;
  logic [27:0]  pass_peak;
  logic [1:0]   sat_event;
  logic [1:0]   acc_sat_event;
  logic         coef_wr_valid = 1'b0;
  logic [6:0]   coef_wr_addr = '0;
  logic [63:0]  coef_wr_data = '0;
  logic         drain_start = 1'b0;
  logic         image_valid;
  logic         image_ready = 1'b0;
  logic         image_sof;
  logic         image_eof;
  logic [127:0] image_data;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [15:0]  scan_out;

  hif_partition u_dut (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .partition_id   (2'(PARTITION)),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #5 clk = !clk;

  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  int unsigned seed = 32'h0bad_cafe;
  logic        ready_history [4];
  longint      expected [32][128];
  int          outputs [2];
  logic [15:0] bin_zero_re [2];
  int          nonzero [2];

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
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
    cycle <= cycle + 1;
    ready_history[2] <= ready_history[1];
    ready_history[1] <= ready_history[0];
    ready_history[0] <= image_ready;
  end

  // lane outputs of passes 1 to 3
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (tm_wr_valid[lane]) begin
        outputs[lane]++;
        if (tm_wr_bin[8 * lane +: 8] == 8'd0) begin
          bin_zero_re[lane] = tm_wr_data[32 * lane +: 16];
        end else if (tm_wr_data[32 * lane +: 32] != 32'd0) begin
          nonzero[lane]++;
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_pass(int number, int shift, int det_shift, bit first);
    @(negedge clk);
    pass_num       = 2'(number);
    pass_shift     = 5'(shift);
    pass_det_shift = 8'(det_shift);
    pass_first     = first;
    pass_start     = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    wait_cycles(2);
    outputs     = '{0, 0};
    nonzero     = '{0, 0};
    bin_zero_re = '{16'hdead, 16'hdead};
  endtask

  task automatic send(int lane, logic [255:0] word);
    tm_rd_valid = 1'b1;
    tm_rd_lane  = 3'(lane);
    tm_rd_data  = word;
    @(negedge clk);
    tm_rd_valid = 1'b0;
    tm_rd_data  = {8{next_random()}};
  endtask

  task automatic finish_pass(string name, output int cycles);
    pass_flush = 1'b1;
    @(negedge clk);
    pass_flush = 1'b0;
    cycles     = 0;
    while (!pass_done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check(pass_done, $sformatf("%s: no pass_done", name));
  endtask

  // words of other partitions' lanes carry noise that must be filtered out
  function automatic logic [255:0] noise();
    return {8{next_random()}};
  endfunction

  task automatic run_pass1();
    int cycles;
    logic [255:0] word;
    start_pass(0, 0, 0, 1'b0);
    // one transform a lane, every pixel 5 with the two top bits set
    for (int w = 0; w < 16; w++) begin
      for (int i = 0; i < 8; i++) begin
        word = (i / 2 == PARTITION) ? {16{16'hc005}} : noise();
        send(i, word);
        @(negedge clk);
      end
    end
    finish_pass("pass 1", cycles);
    for (int lane = 0; lane < 2; lane++) begin
      check(outputs[lane] == 256, $sformatf("pass 1 lane %0d gave %0d outputs", lane, outputs[lane]));
      check(bin_zero_re[lane] == 16'd1280, $sformatf("pass 1 lane %0d bin 0 is %0d", lane, bin_zero_re[lane]));
      check(nonzero[lane] == 0, $sformatf("pass 1 lane %0d has %0d nonzero bins", lane, nonzero[lane]));
    end
    check(pass_peak == 28'd1280, $sformatf("pass 1 peak %0d", pass_peak));
    $display("pass 1 done %0d cycles after the flush", cycles);
  endtask

  // pass 3 broadcasts every word, lane h takes sample 2p + h
  task automatic run_pass3();
    int cycles;
    logic [255:0] word;
    start_pass(2, 0, 0, 1'b0);
    for (int row = 0; row < 128; row++) begin
      for (int sample = 0; sample < 8; sample++) begin
        word[32 * sample +: 32] = 32'(10 * (sample + 1));
      end
      send(0, word);
    end
    finish_pass("pass 3", cycles);
    for (int lane = 0; lane < 2; lane++) begin
      check(outputs[lane] == 128, $sformatf("pass 3 lane %0d gave %0d outputs", lane, outputs[lane]));
      check(bin_zero_re[lane] == 16'(128 * 10 * (2 * PARTITION + lane + 1)),
            $sformatf("pass 3 lane %0d bin 0 is %0d", lane, bin_zero_re[lane]));
      check(nonzero[lane] == 0, $sformatf("pass 3 lane %0d has %0d nonzero bins", lane, nonzero[lane]));
    end
    $display("pass 3 done %0d cycles after the flush", cycles);
  endtask

  // Pass 4 rows: even rows an impulse, which gives every bin its height, odd
  // rows a constant, which gives bin 0 alone. Both are exact in the lane.
  function automatic longint row_power(int row, int x, output int peak);
    longint height;
    if (row % 2 == 0) begin
      height = 60 + 7 * row;
      peak   = int'(height);
      return height * height;
    end
    height = 128 * (50 + row);
    peak   = int'(height);
    return (x == 0) ? height * height : 0;
  endfunction

  task automatic run_pass4(bit first, int det_shift);
    int cycles;
    int peak;
    int row_peak;
    longint power;
    logic [255:0] word;
    start_pass(3, 0, det_shift, first);
    peak = 0;
    for (int row = 0; row < 32; row++) begin
      for (int x = 0; x < 128; x++) begin
        power = row_power(row, x, row_peak);
        peak  = (row_peak > peak) ? row_peak : peak;
        power = (det_shift >= 0) ? power << det_shift : power >> -det_shift;
        expected[row][x] = first ? power : expected[row][x] + power;
      end
    end
    for (int j = 0; j < 16; j++) begin
      for (int q = 0; q < 16; q++) begin
        for (int i = 0; i < 8; i++) begin
          if (i / 2 == PARTITION) begin
            int row;
            row  = 2 * j + i % 2;
            word = '0;
            for (int sample = 0; sample < 8; sample++) begin
              if (row % 2 == 1) begin
                word[32 * sample +: 16] = 16'(50 + row);
              end else if (q == 0 && sample == 0) begin
                word[15:0] = 16'(60 + 7 * row);
              end
            end
          end else begin
            word = noise();
          end
          send(i, word);
        end
      end
    end
    finish_pass("pass 4", cycles);
    check(pass_peak == 28'(peak), $sformatf("pass 4 peak %0d, expected %0d", pass_peak, peak));
    wait_cycles(3);
    check(pass_done, "pass_done not held");
    $display("pass 4 done %0d cycles after the flush", cycles);
  endtask

  // the top raises ready only with room for the next 4 beats
  task automatic drain_and_check();
    int beats;
    int room;
    int cycles;
    beats  = 0;
    room   = 4;
    cycles = 0;
    @(negedge clk);
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    while (beats < 1024 && cycles < 20000) begin
      @(posedge clk);
      #1;
      cycles++;
      if (image_valid) begin
        int row;
        int beat;
        row  = beats / 32;
        beat = beats % 32;
        check(ready_history[2] == 1'b1, $sformatf("beat %0d sent without credit", beats));
        check(image_sof == (beats == 0), $sformatf("sof at beat %0d", beats));
        check(image_eof == (beats == 1023), $sformatf("eof at beat %0d", beats));
        for (int pixel = 0; pixel < 4; pixel++) begin
          longint want;
          want = expected[row][4 * beat + pixel];
          check(longint'(image_data[32 * pixel +: 32]) == want,
                $sformatf("row %0d pixel %0d: got %0d want %0d", row, 4 * beat + pixel,
                          image_data[32 * pixel +: 32], want));
        end
        beats++;
        room--;
        check(room >= 0, "top overrun");
      end
      @(negedge clk);
      if (next_random() % 4 != 0 && room < 8) begin
        room++;
      end
      // beats already granted but not yet seen count against the room
      image_ready = room - int'(ready_history[0]) - int'(ready_history[1]) - int'(ready_history[2]) >= 4 &&
                    next_random() % 5 != 0;
    end
    image_ready = 1'b0;
    check(beats == 1024, $sformatf("drain ended after %0d beats", beats));
    wait_cycles(8);
    check(!image_valid, "extra beat");
  endtask

  task automatic run_mbist(string name, bit expect_fail);
    int cycles;
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    wait_cycles(2);
    check(!mbist_done, $sformatf("%s: done not cleared by the start", name));
    cycles = 0;
    while (!mbist_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(mbist_done, $sformatf("%s: no mbist_done", name));
    check(mbist_fail == expect_fail, $sformatf("%s: mbist_fail %0d", name, mbist_fail));
    $display("%s: done after %0d cycles, fail %0d", name, cycles, mbist_fail);
  endtask

  initial begin
    ready_history = '{default: 1'b0};
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(12);
    check(u_dut.root_enable == 1'b0, "root gate open after reset with part_enable low");

    part_enable = 1'b1;
    wait_cycles(4);

    // coefficients of 1.0
    for (int k = 0; k < 128; k++) begin
      coef_wr_valid = 1'b1;
      coef_wr_addr  = 7'(k);
      coef_wr_data  = {16'd0, 16'd16384, 16'd0, 16'd16384};
      @(negedge clk);
    end
    coef_wr_valid = 1'b0;
    wait_cycles(4);

    run_pass1();
    run_pass3();

    // two frames of a sum, the second shifted down by one
    run_pass4(1'b1, 0);
    run_pass4(1'b0, -1);
    drain_and_check();

    run_mbist("mbist clean", 1'b0);
    fault_word  = 17;
    fault_bit   = 5;
    fault_value = 1;
    fault_kind  = KIND_FAKERAM_256X128;
    run_mbist("mbist sum bank fault", 1'b1);
    fault_kind  = KIND_FAKERAM7_128X64;
    fault_value = 0;
    run_mbist("mbist coefficient fault", 1'b1);
    fault_kind  = KIND_FAKEREGFILE_128X64;
    fault_word  = 100;
    run_mbist("mbist delay 128 fault", 1'b1);
    fault_kind  = KIND_FAKEREGFILE_64X64;
    fault_word  = 63;
    run_mbist("mbist delay 64 fault", 1'b1);
    fault_kind = KIND_NONE;
    run_mbist("mbist clean again", 1'b0);

    part_enable = 1'b0;
    wait_cycles(8);
    check(u_dut.root_enable == 1'b0, "root gate open when idle");
    check(mbist_done && !mbist_fail, "mbist result not held");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_hif_partition failed");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_hif_partition: watchdog");
  end

endmodule

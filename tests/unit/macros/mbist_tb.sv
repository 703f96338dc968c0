module mbist_tb;

  import hif_sram_fault_pkg::*;

  localparam int BANKS = 16;
  localparam int PARTITIONS = 4;
  localparam int MARCH_OPS = 10 * 256;

  typedef struct {
    logic       write;
    logic [7:0] addr;
    logic       data;
  } op_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic                  bist_active;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic [BANKS-1:0]      bist_error;
  logic                  part_mbist_start;
  logic [PARTITIONS-1:0] part_mbist_done = '0;
  logic [PARTITIONS-1:0] part_mbist_fail = '0;
  logic                  busy;
  logic                  done;
  logic                  fail;
  logic [PARTITIONS-1:0] part_fail;
  logic                  tm_fail;

  logic [255:0]          rdata [BANKS];
  int                    part_cycles = 100;
  logic [PARTITIONS-1:0] part_will_fail = '0;
  int                    errors = 0;
  int                    start_pulses = 0;
  time                   busy_rise;
  op_t                   seen[$];
  op_t                   march[$];

  always #0.3545 clk = !clk;

  hif_mbist #(.ERROR_INPUTS(BANKS)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .start            (start),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_error       (bist_error),
    .part_mbist_start (part_mbist_start),
    .part_mbist_done  (part_mbist_done),
    .part_mbist_fail  (part_mbist_fail),
    .busy             (busy),
    .done             (done),
    .fail             (fail),
    .part_fail        (part_fail),
    .tm_fail          (tm_fail)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hif_tm_bank u_bank (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (256'd0),
      .rdata       (rdata[b]),
      .bist_active ({4{bist_active}}),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_error  (bist_error[b])
    );
  end

  // partitions that answer part_cycles after the start, done held until the next
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    initial begin
      forever begin
        @(posedge clk iff part_mbist_start);
        repeat (3) @(posedge clk);
        part_mbist_done[p] <= 1'b0;
        part_mbist_fail[p] <= 1'b0;
        repeat (part_cycles + 5 * p) @(posedge clk);
        part_mbist_done[p] <= 1'b1;
        part_mbist_fail[p] <= part_will_fail[p];
      end
    end
  end

  always @(posedge clk) begin
    if (bist_ce) begin
      seen.push_back('{write: bist_we, addr: bist_addr, data: bist_data});
      if (!bist_active || bist_check == bist_we) begin
        fail_now("bus controls out of step");
      end
    end
    if (part_mbist_start) begin
      start_pulses++;
      if ($time - busy_rise < 4 * 0.709) begin
        fail_now("partition start too early after busy");
      end
    end
  end

  always @(posedge busy) begin
    busy_rise = $time;
  end

  task automatic fail_now(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic build_march();
    march.delete();
    for (int a = 0; a < 256; a++) march.push_back('{write: 1'b1, addr: 8'(a), data: 1'b0});
    for (int a = 0; a < 256; a++) begin
      march.push_back('{write: 1'b0, addr: 8'(a), data: 1'b0});
      march.push_back('{write: 1'b1, addr: 8'(a), data: 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      march.push_back('{write: 1'b0, addr: 8'(a), data: 1'b1});
      march.push_back('{write: 1'b1, addr: 8'(a), data: 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back('{write: 1'b0, addr: 8'(a), data: 1'b0});
      march.push_back('{write: 1'b1, addr: 8'(a), data: 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      march.push_back('{write: 1'b0, addr: 8'(a), data: 1'b1});
      march.push_back('{write: 1'b1, addr: 8'(a), data: 1'b0});
    end
    for (int a = 0; a < 256; a++) march.push_back('{write: 1'b0, addr: 8'(a), data: 1'b0});
  endtask

  task automatic run(input string name, input logic expect_tm_fail, input logic [PARTITIONS-1:0] expect_part_fail);
    int cycles;
    seen.delete();
    start_pulses = 0;
    @(posedge clk);
    #0.1;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    if (!busy || done) begin
      fail_now({name, ": busy does not rise or done does not fall"});
    end

    // a second start while running is ignored
    repeat (20) @(posedge clk);
    #0.1;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;

    cycles = 0;
    while (busy && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    #0.1;
    if (!done || busy) begin
      fail_now({name, ": no done"});
    end
    if (seen.size() != MARCH_OPS) begin
      fail_now($sformatf("%s: %0d operations, expected %0d", name, seen.size(), MARCH_OPS));
    end else begin
      foreach (march[i]) begin
        if (seen[i] != march[i]) begin
          fail_now($sformatf("%s: operation %0d is %p, expected %p", name, i, seen[i], march[i]));
          break;
        end
      end
    end
    if (start_pulses != 1) begin
      fail_now($sformatf("%s: %0d partition start pulses", name, start_pulses));
    end
    if (tm_fail !== expect_tm_fail || part_fail !== expect_part_fail
        || fail !== (expect_tm_fail || |expect_part_fail)) begin
      fail_now($sformatf("%s: tm_fail %b part_fail %b fail %b", name, tm_fail, part_fail, fail));
    end
    $display("%s: %0d cycles, tm_fail %b, part_fail %b", name, cycles, tm_fail, part_fail);

    // done holds
    repeat (10) @(posedge clk);
    if (!done) begin
      fail_now({name, ": done does not hold"});
    end
  endtask

  initial begin
    build_march();
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    run("clean, partitions first", 1'b0, 4'b0000);

    part_cycles = 4000;
    part_will_fail = 4'b0100;
    run("partition 2 fails, partitions last", 1'b0, 4'b0100);

    part_cycles = 50;
    part_will_fail = 4'b0000;
    fault_word = $urandom_range(255);
    fault_bit = $urandom_range(255);
    fault_value = 1;
    fault_kind = KIND_FAKERAM7_256X256;
    run("bit stuck at 1", 1'b1, 4'b0000);
    fault_value = 0;
    run("bit stuck at 0", 1'b1, 4'b0000);
    fault_kind = KIND_NONE;
    run("clean again", 1'b0, 4'b0000);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule

module hif_ahb_slave_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real CORE_PERIOD = 0.709;
  localparam int  RESET_CYCLES = 8;

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    logic        error;
    logic [31:0] rdata;
    int          waits;
    logic        aborted;
  } result_t;

  logic        hclk = 1'b0;
  logic        clk_core = 1'b0;
  logic        hresetn = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn_sync_n;
  logic        core_rst_sync_n;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  logic        hwrite = 1'b0;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;
  logic        irq;

  int          ack_delay = 3;
  int          errors = 0;
  int          checks = 0;
  time         last_ack_time = 0;
  int          acks = 0;
  int          outcome_done = 0;
  int          outcome_lost = 0;
  int          outcome_okay = 0;
  int          outcome_error = 0;

  transfer_t   pending[$];
  result_t     results[$];
  transfer_t   address_phase;
  logic        address_valid = 1'b0;
  transfer_t   data_phase;
  logic        data_valid = 1'b0;
  int          data_waits;
  logic        previous_error_first = 1'b0;
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;

  logic [31:0] expected [16];

  always #(HCLK_PERIOD / 2.0) hclk = !hclk;
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  hif_reset_sync u_hreset_sync (
    .clk         (hclk),
    .rst_async_n (hresetn),
    .test_mode   (1'b0),
    .rst_sync_n  (hresetn_sync_n)
  );

  hif_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_sync_n)
  );

  hif_ahb_slave dut (
    .hclk            (hclk),
    .hresetn_sync_n  (hresetn_sync_n),
    .clk_core        (clk_core),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hsize           (hsize),
    .hwrite          (hwrite),
    .hready          (hready),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .irq_core        (irq_core),
    .irq             (irq)
  );

  ahb_register_stub u_stub (
    .clk       (clk_core),
    .rst_n     (core_rst_sync_n),
    .ack_delay (ack_delay),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .irq_core  (irq_core)
  );

  // one slave on the bus
  assign hready = hreadyout;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  always @(posedge clk_core) begin
    if (reg_ack) begin
      last_ack_time = $time;
      acks++;
    end
  end

  // bus master
  // inputs are sampled at the falling edge and driven a little after the
  // rising edge, clear of the clock gates behind the inputs
  always @(negedge hclk) begin
    sampled_ready = hreadyout;
    sampled_resp  = hresp;
    sampled_rdata = hrdata;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      // every transfer not yet ended is dropped, as by a master in reset
      if (data_valid && data_phase.trans[1]) begin
        results.push_back('{error: 1'b0, rdata: 32'd0, waits: data_waits, aborted: 1'b1});
      end
      if (address_valid && address_phase.trans[1]) begin
        results.push_back('{error: 1'b0, rdata: 32'd0, waits: 0, aborted: 1'b1});
      end
      foreach (pending[i]) begin
        if (pending[i].trans[1]) begin
          results.push_back('{error: 1'b0, rdata: 32'd0, waits: 0, aborted: 1'b1});
        end
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      previous_error_first = 1'b0;
      pending.delete();
      #0.1;
      hsel = 1'b0;
      htrans = 2'b00;
    end else if (sampled_ready) begin
      if (data_valid) begin
        if (data_phase.trans[1]) begin
          if (sampled_resp && !previous_error_first) begin
            fail("ERROR response without its first cycle");
          end
          results.push_back('{error: sampled_resp, rdata: sampled_rdata, waits: data_waits, aborted: 1'b0});
        end else if (sampled_resp || data_waits != 0) begin
          fail("IDLE or BUSY transfer without a zero-wait OKAY");
        end
      end
      data_valid = address_valid;
      data_phase = address_phase;
      data_waits = 0;
      previous_error_first = 1'b0;
      address_valid = pending.size() != 0;
      if (address_valid) begin
        address_phase = pending.pop_front();
      end
      #0.1;
      hsel   = address_valid;
      htrans = address_valid ? address_phase.trans : 2'b00;
      haddr  = address_phase.addr;
      hwrite = address_phase.write;
      hsize  = address_phase.size;
      hwdata = data_valid && data_phase.write ? data_phase.wdata : 32'hx;
    end else begin
      data_waits++;
      if (sampled_resp) begin
        previous_error_first = 1'b1;
      end else if (previous_error_first) begin
        fail("ERROR response without its second cycle");
      end
    end
  end

  task automatic start(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                       input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10);
    pending.push_back('{addr: addr, write: write, size: size, trans: trans, wdata: wdata});
  endtask

  task automatic finish(output result_t result);
    int timeout;
    timeout = 0;
    while (results.size() == 0) begin
      @(posedge hclk);
      timeout++;
      if (timeout > 200) begin
        fail("transfer hangs");
        result = '{error: 1'b1, rdata: 32'd0, waits: 0, aborted: 1'b1};
        return;
      end
    end
    result = results.pop_front();
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        output result_t result, input logic [2:0] size = 3'b010);
    start(addr, write, wdata, size);
    finish(result);
  endtask

  task automatic write_okay(input int index, input logic [31:0] value);
    result_t result;
    access(12'(index * 4), 1'b1, value, result);
    check(!result.error && !result.aborted, $sformatf("write of register %0d", index));
    expected[index] = value;
  endtask

  task automatic read_check(input int index);
    result_t result;
    access(12'(index * 4), 1'b0, 32'd0, result);
    check(!result.error && !result.aborted, $sformatf("read of register %0d ends OKAY", index));
    check(result.rdata == expected[index],
          $sformatf("read of register %0d: %h, expected %h", index, result.rdata, expected[index]));
  endtask

  task automatic wait_idle();
    repeat (12) @(posedge hclk);
  endtask

  task automatic core_reset_values();
    for (int i = 0; i < 16; i++) begin
      expected[i] = 32'd0;
    end
  endtask

  // the slave takes its first address phase two edges after hresetn rises
  task automatic release_hresetn();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
  endtask

  task automatic test_words();
    result_t result;
    for (int i = 0; i < 16; i++) begin
      write_okay(i, $urandom);
    end
    for (int i = 0; i < 16; i++) begin
      read_check(i);
    end

    // wait states
    access(12'h008, 1'b0, 32'd0, result);
    check(result.waits >= 3 && result.waits <= 10 + int'(ack_delay * CORE_PERIOD / HCLK_PERIOD),
          $sformatf("wait states %0d", result.waits));
    $display("read with %0d wait states", result.waits);

    // back to back, pipelined
    for (int i = 0; i < 8; i++) begin
      start(12'(i * 4), 1'b1, 32'hc0de_0000 + 32'(i));
      expected[i] = 32'hc0de_0000 + 32'(i);
    end
    for (int i = 0; i < 8; i++) begin
      start(12'(i * 4), 1'b0, 32'd0);
    end
    for (int i = 0; i < 16; i++) begin
      finish(result);
      check(!result.error, "pipelined access ends OKAY");
      if (i >= 8) begin
        check(result.rdata == expected[i - 8], $sformatf("pipelined read %0d", i - 8));
      end
    end

    // the register file's own ERROR
    access(12'h100, 1'b0, 32'd0, result);
    check(result.error, "unmapped read ends with ERROR");
    access(12'h7fc, 1'b1, 32'd1, result);
    check(result.error, "unmapped write ends with ERROR");
    read_check(0);
  endtask

  task automatic test_local_errors();
    result_t result;
    int      requests;
    requests = u_stub.requests;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(12'h004, 1'b1, 32'hbad0_0000, result, 3'(size));
        check(result.error && result.waits == 1, $sformatf("write of size %0d ends with ERROR", size));
        access(12'h004, 1'b0, 32'd0, result, 3'(size));
        check(result.error && result.waits == 1, $sformatf("read of size %0d ends with ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(12'(4 + offset), 1'b1, 32'hbad0_0001, result);
      check(result.error && result.waits == 1, $sformatf("write at offset %0d ends with ERROR", offset));
      access(12'(4 + offset), 1'b0, 32'd0, result);
      check(result.error && result.waits == 1, $sformatf("read at offset %0d ends with ERROR", offset));
    end
    check(u_stub.requests == requests, "no request for a local ERROR");

    // IDLE and BUSY, then an ERROR followed at once by a good access
    start(12'h004, 1'b1, 32'd0, 3'b010, 2'b00);
    start(12'h004, 1'b1, 32'd0, 3'b010, 2'b01);
    start(12'h004, 1'b0, 32'd0, 3'b000);
    start(12'h004, 1'b0, 32'd0);
    finish(result);
    check(result.error, "byte read ends with ERROR");
    finish(result);
    check(!result.error && result.rdata == expected[1], "read right after an ERROR");
    check(u_stub.requests == requests + 1, "IDLE and BUSY reach the core");
    read_check(1);
  endtask

  task automatic test_irq();
    write_okay(15, 32'd1);
    repeat (4) @(posedge hclk);
    check(irq, "irq follows the core");
    write_okay(15, 32'd0);
    repeat (4) @(posedge hclk);
    check(!irq, "irq clears");
  endtask

  // hresetn in cycle k of a write, with the core at some phase
  task automatic test_hresetn(input int cycle, input real phase);
    result_t result;
    int      requests;
    logic [31:0] value;
    logic [31:0] old_value;
    logic        done;

    value = $urandom;
    old_value = expected[3];
    requests = u_stub.requests;
    start(12'h00c, 1'b1, value);
    repeat (cycle + 1) @(posedge hclk);
    #(phase);
    hresetn = 1'b0;
    finish(result);
    repeat (RESET_CYCLES - 1) @(posedge hclk);
    done = u_stub.requests != requests;
    if (!result.aborted) begin
      check(!result.error && done, "write completed before hresetn is done");
    end
    expected[3] = done ? value : old_value;
    if (done) begin
      outcome_done++;
    end else begin
      outcome_lost++;
    end
    release_hresetn();
    read_check(3);
    write_okay(4, $urandom);
    read_check(4);
  endtask

  // rst_core_n in cycle k of a read or a write
  task automatic test_core_reset(input int cycle, input real phase, input logic write);
    result_t result;
    int      acks_before;
    time     reset_time;
    logic    acknowledged;
    logic    safely_acknowledged;
    logic [31:0] value;

    value = $urandom;
    acks_before = acks;
    start(12'h014, write, value);
    repeat (cycle + 1) @(posedge hclk);
    #(phase);
    rst_core_n = 1'b0;
    reset_time = $time;
    acknowledged = acks != acks_before;
    safely_acknowledged = acknowledged && reset_time - last_ack_time > time'(HCLK_PERIOD + CORE_PERIOD);
    finish(result);
    check(!result.aborted, "core reset does not abort the transfer");
    if (!acknowledged) begin
      check(result.error, $sformatf("access not acknowledged before the core reset ends with ERROR (cycle %0d)", cycle));
    end
    if (safely_acknowledged) begin
      check(!result.error, $sformatf("access acknowledged before the core reset ends OKAY (cycle %0d)", cycle));
    end
    if (!result.error && !write) begin
      check(result.rdata == expected[5], "read across the core reset returns the value read");
    end
    if (result.error) begin
      outcome_error++;
    end else begin
      outcome_okay++;
    end

    // an access in the first cycle after the reset
    while ($time - reset_time < time'(RESET_CYCLES * HCLK_PERIOD)) begin
      @(posedge hclk);
    end
    #0.2;
    rst_core_n = 1'b1;
    core_reset_values();
    write_okay(5, $urandom);
    read_check(5);
    read_check(6);
  endtask

  task automatic test_core_in_reset();
    result_t result;
    rst_core_n = 1'b0;
    repeat (4) @(posedge hclk);
    access(12'h000, 1'b0, 32'd0, result);
    check(result.error, "read while the core is in reset ends with ERROR");
    access(12'h000, 1'b1, 32'd7, result);
    check(result.error, "write while the core is in reset ends with ERROR");
    repeat (4) @(posedge hclk);
    #0.2;
    rst_core_n = 1'b1;
    core_reset_values();
    read_check(0);
  endtask

  task automatic test_both_resets();
    start(12'h000, 1'b1, 32'h1234_5678);
    repeat (3) @(posedge hclk);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    rst_core_n = 1'b1;
    release_hresetn();
    core_reset_values();
    results.delete();
    write_okay(0, 32'h8765_4321);
    read_check(0);
  endtask

  initial begin
    real phase;
    core_reset_values();
    void'($value$plusargs("ack_delay=%d", ack_delay));
    repeat (RESET_CYCLES) @(posedge hclk);
    rst_core_n = 1'b1;
    release_hresetn();

    test_words();
    test_local_errors();
    test_irq();

    for (int cycle = 0; cycle < 14; cycle++) begin
      for (int step = 0; step < 4; step++) begin
        phase = step * HCLK_PERIOD / 4.0 + 0.05;
        test_hresetn(cycle, phase);
      end
    end
    check(outcome_done > 0 && outcome_lost > 0, "hresetn sweep reaches both outcomes");

    for (int cycle = 0; cycle < 14; cycle++) begin
      for (int step = 0; step < 4; step++) begin
        phase = step * HCLK_PERIOD / 4.0 + 0.05;
        test_core_reset(cycle, phase, step[0]);
      end
    end
    check(outcome_okay > 0 && outcome_error > 0, "core reset sweep reaches both outcomes");

    test_core_in_reset();
    test_both_resets();

    $display("checks %0d, errors %0d; hresetn: %0d done, %0d not done; core reset: %0d OKAY, %0d ERROR",
             checks, errors, outcome_done, outcome_lost, outcome_okay, outcome_error);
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

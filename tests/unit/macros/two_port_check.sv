module two_port_check #(
  parameter int KIND = 4,
  parameter int ADDR_WIDTH = 7
) (
  input  logic clk,
  input  logic start,
  output logic done,
  output int   errors
);

  import hif_sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDR_WIDTH;

  logic                  re = 1'b0;
  logic [ADDR_WIDTH-1:0] raddr = '0;
  logic [63:0]           rdata;
  logic                  we = 1'b0;
  logic [ADDR_WIDTH-1:0] waddr = '0;
  logic [63:0]           wdata = '0;
  logic                  bist_active = 1'b0;
  logic                  bist_re = 1'b0;
  logic [ADDR_WIDTH-1:0] bist_raddr = '0;
  logic                  bist_we = 1'b0;
  logic [ADDR_WIDTH-1:0] bist_waddr = '0;
  logic                  bist_data = 1'b0;
  logic                  bist_check = 1'b0;
  logic                  bist_error;

  logic [63:0]           contents [WORDS];
  int                    bist_errors_seen;

  if (KIND == KIND_FAKEREGFILE_128X64) begin : g_128
    hif_delay_ram_128 dut (.*);
  end else begin : g_64
    hif_delay_ram_64 dut (.*);
  end

  initial begin
    done = 1'b0;
    errors = 0;
  end

  always @(posedge clk) begin
    if (bist_error === 1'b1) begin
      bist_errors_seen++;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t kind %0d: %s", $time, KIND, message);
  endtask

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  // a write, a read, both or neither in one cycle
  task automatic access(input logic do_write, input int write_address, input logic [63:0] word,
                        input logic do_read, input int read_address);
    we = do_write;
    waddr = ADDR_WIDTH'(write_address);
    wdata = word;
    re = do_read;
    raddr = ADDR_WIDTH'(read_address);
    cycle();
    we = 1'b0;
    re = 1'b0;
    wdata = {$urandom, $urandom};
  endtask

  task automatic expect_rdata(input logic [63:0] expected, input string what);
    if (rdata !== expected) begin
      fail($sformatf("%s: %h, expected %h", what, rdata, expected));
    end
  endtask

  task automatic bist_access(input logic do_write, input int write_address, input logic do_read,
                             input int read_address, input logic background);
    bist_we = do_write;
    bist_waddr = ADDR_WIDTH'(write_address);
    bist_re = do_read;
    bist_raddr = ADDR_WIDTH'(read_address);
    bist_data = background;
    bist_check = do_read;
    cycle();
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_check = 1'b0;
    bist_data = !background;
  endtask

  task automatic bist_read(input int address, input logic background, input logic expect_error);
    int seen;
    seen = bist_errors_seen;
    bist_access(1'b0, 0, 1'b1, address, background);
    if (bist_error !== 1'b0) begin
      fail("bist_error before its cycle");
    end
    cycle();
    if (bist_error !== expect_error) begin
      fail($sformatf("bist_error %b on word %0d, expected %b", bist_error, address, expect_error));
    end
    cycle();
    if (bist_error !== 1'b0 || bist_errors_seen - seen != int'(expect_error)) begin
      fail("bist_error longer than one cycle");
    end
  endtask

  initial begin
    logic [63:0] word;
    logic [63:0] held;
    int          address;
    int          bit_index;

    wait (start);
    cycle();

    // every word, reading the one before while writing
    for (int i = 0; i < WORDS; i++) begin
      word = {$urandom, $urandom};
      access(1'b1, i, word, i > 0, i - 1);
      if (i > 0) begin
        expect_rdata(contents[i - 1], "read beside a write");
      end
      contents[i] = word;
    end
    for (int i = 0; i < WORDS; i++) begin
      access(1'b0, 0, 0, 1'b1, i);
      expect_rdata(contents[i], $sformatf("read of word %0d", i));
    end

    // a read and a write of one word return the old word
    word = {$urandom, $urandom};
    access(1'b1, 9, word, 1'b1, 9);
    expect_rdata(contents[9], "read during a write of the same word");
    contents[9] = word;
    access(1'b0, 0, 0, 1'b1, 9);
    expect_rdata(contents[9], "read after the write");

    // read data holds
    held = rdata;
    access(1'b1, 10, {$urandom, $urandom}, 1'b0, 9);
    repeat (2) cycle();
    expect_rdata(held, "read data without a read");

    // MBIST, with the functional ports busy
    bist_active = 1'b1;
    we = 1'b1;
    wdata = {$urandom, $urandom};
    for (int i = 0; i < WORDS; i++) begin
      bist_access(1'b1, i, 1'b0, 0, 1'b1);
      we = 1'b1;
    end
    we = 1'b0;
    bist_read(2, 1'b1, 1'b0);
    bist_read(2, 1'b0, 1'b1);
    bist_access(1'b1, 2, 1'b0, 0, 1'b0);
    bist_read(2, 1'b0, 1'b0);
    bist_write_and_read_same(2);
    bist_active = 1'b0;

    // a stuck bit through the fault package
    address = $urandom_range(WORDS - 1);
    bit_index = $urandom_range(63);
    fault_word = address;
    fault_bit = bit_index;
    fault_value = 0;
    fault_kind = KIND;
    bist_active = 1'b1;
    bist_read(address, 1'b1, 1'b1);
    bist_read((address + 1) % WORDS, 1'b1, 1'b0);
    fault_value = 1;
    bist_read(address, 1'b1, 1'b0);
    bist_active = 1'b0;
    fault_value = 0;
    access(1'b0, 0, 0, 1'b1, address);
    expect_rdata(~(64'd1 << bit_index), "functional read of the stuck bit");
    fault_kind = KIND_NONE;
    access(1'b0, 0, 0, 1'b1, address);
    expect_rdata({64{1'b1}}, "read without the fault");

    done = 1'b1;
  end

  // the word holds zeros, so a read in the cycle that writes ones must miscompare
  task automatic bist_write_and_read_same(input int address);
    bist_access(1'b1, address, 1'b1, address, 1'b1);
    cycle();
    if (bist_error !== 1'b1) begin
      fail("read in a write cycle of the same word did not return the old word");
    end
    cycle();
    bist_read(address, 1'b1, 1'b0);
  endtask

endmodule

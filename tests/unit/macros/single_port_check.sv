module single_port_check #(
  parameter int KIND = 1,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 256,
  parameter int ERROR_DELAY = 1
) (
  input  logic clk,
  input  logic start,
  output logic done,
  output int   errors
);

  import hif_sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDR_WIDTH;

  logic                  ce = 1'b0;
  logic                  we = 1'b0;
  logic [ADDR_WIDTH-1:0] addr = '0;
  logic [DATA_WIDTH-1:0] wdata = '0;
  logic [DATA_WIDTH-1:0] rdata;
  logic                  bist_active = 1'b0;
  logic                  bist_ce = 1'b0;
  logic                  bist_we = 1'b0;
  logic [ADDR_WIDTH-1:0] bist_addr = '0;
  logic                  bist_data = 1'b0;
  logic                  bist_check = 1'b0;
  logic                  bist_error;

  logic [DATA_WIDTH-1:0] contents [WORDS];
  int                    bist_errors_seen;

  if (KIND == KIND_FAKERAM7_256X256) begin : g_tm
    hif_tm_bank dut (.*, .bist_active ({4{bist_active}}));
  end else if (KIND == KIND_FAKERAM_256X128) begin : g_sum
    hif_sum_bank dut (.*);
  end else begin : g_coef
    hif_coef_ram dut (.*);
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

  function automatic logic [DATA_WIDTH-1:0] random_word();
    logic [DATA_WIDTH-1:0] word;
    for (int i = 0; i < DATA_WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t kind %0d: %s", $time, KIND, message);
  endtask

  // drive after the edge, look before the next one
  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic write(input int address, input logic [DATA_WIDTH-1:0] word);
    ce = 1'b1;
    we = 1'b1;
    addr = ADDR_WIDTH'(address);
    wdata = word;
    cycle();
    ce = 1'b0;
    we = 1'b0;
    wdata = random_word();
    contents[address] = word;
  endtask

  task automatic read_check(input int address, input logic [DATA_WIDTH-1:0] expected);
    ce = 1'b1;
    we = 1'b0;
    addr = ADDR_WIDTH'(address);
    cycle();
    ce = 1'b0;
    addr = ADDR_WIDTH'($urandom);
    if (rdata !== expected) begin
      fail($sformatf("read of word %0d: %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic bist_write(input int address, input logic background);
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = ADDR_WIDTH'(address);
    bist_data = background;
    cycle();
    bist_ce = 1'b0;
    bist_we = 1'b0;
  endtask

  task automatic bist_read(input int address, input logic background, input logic expect_error);
    int seen;
    seen = bist_errors_seen;
    bist_ce = 1'b1;
    bist_addr = ADDR_WIDTH'(address);
    bist_data = background;
    bist_check = 1'b1;
    cycle();
    bist_ce = 1'b0;
    bist_check = 1'b0;
    bist_data = !background;
    for (int wait_cycle = 0; wait_cycle < ERROR_DELAY; wait_cycle++) begin
      if (bist_error !== 1'b0) begin
        fail("bist_error before its cycle");
      end
      cycle();
    end
    if (bist_error !== expect_error) begin
      fail($sformatf("bist_error %b on word %0d, expected %b", bist_error, address, expect_error));
    end
    cycle();
    if (bist_error !== 1'b0) begin
      fail("bist_error longer than one cycle");
    end
    if (bist_errors_seen - seen != int'(expect_error)) begin
      fail("bist_error count");
    end
  endtask

  initial begin
    logic [DATA_WIDTH-1:0] held;
    int                    word;
    int                    bit_index;

    wait (start);
    cycle();

    // every word
    for (int i = 0; i < WORDS; i++) begin
      write(i, random_word());
    end
    for (int i = WORDS - 1; i >= 0; i--) begin
      read_check(i, contents[i]);
    end

    // read data holds through idle cycles and writes
    read_check(5, contents[5]);
    held = rdata;
    repeat (3) cycle();
    write(5, random_word());
    write(6, random_word());
    if (rdata !== held) begin
      fail("read data changed without a read");
    end
    read_check(5, contents[5]);

    // the MBIST ports are ignored while bist_active is low
    bist_ce = 1'b1;
    bist_we = 1'b1;
    bist_addr = ADDR_WIDTH'(7);
    bist_data = !contents[7][0];
    cycle();
    bist_ce = 1'b0;
    bist_we = 1'b0;
    read_check(7, contents[7]);

    // MBIST writes and compares while the functional ports are busy
    bist_active = 1'b1;
    ce = 1'b1;
    we = 1'b1;
    wdata = random_word();
    for (int i = 0; i < WORDS; i++) begin
      bist_write(i, 1'b0);
    end
    ce = 1'b0;
    we = 1'b0;
    bist_read(3, 1'b0, 1'b0);
    bist_read(3, 1'b1, 1'b1);
    bist_write(3, 1'b1);
    bist_read(3, 1'b1, 1'b0);
    bist_read(4, 1'b0, 1'b0);
    bist_write(3, 1'b0);

    // a stuck bit through the fault package
    word = $urandom_range(WORDS - 1);
    bit_index = $urandom_range(DATA_WIDTH - 1);
    fault_word = word;
    fault_bit = bit_index;
    fault_value = 1;
    fault_kind = KIND;
    bist_write(word, 1'b0);
    bist_read(word, 1'b0, 1'b1);
    bist_write(word, 1'b1);
    bist_read(word, 1'b1, 1'b0);
    bist_read((word + 1) % WORDS, 1'b0, 1'b0);
    fault_value = 0;
    bist_read(word, 1'b1, 1'b1);
    bist_active = 1'b0;
    read_check(word, {DATA_WIDTH{1'b1}} & ~(DATA_WIDTH'(1) << bit_index));
    fault_kind = KIND_NONE;
    read_check(word, {DATA_WIDTH{1'b1}});

    done = 1'b1;
  end

endmodule

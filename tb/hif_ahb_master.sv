module hif_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);
  timeunit 1ns;
  timeprecision 1ps;
  import hif_tb_pkg::*;

  localparam logic [1:0] IDLE_TRANS   = 2'b00;
  localparam logic [1:0] BUSY_TRANS   = 2'b01;
  localparam logic [1:0] NONSEQ_TRANS = 2'b10;

  bit owned = 0;
  int cycle = -1;
  int last_cycles = 0;

  initial begin
    hsel   = 0;
    haddr  = 0;
    htrans = IDLE_TRANS;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = 0;
  end

  task automatic lock();
    while (owned) @(negedge hclk);
    owned = 1;
  endtask

  task automatic unlock();
    owned = 0;
  endtask

  task automatic go_idle();
    hsel   = 0;
    htrans = IDLE_TRANS;
  endtask

  // data phase until the response ends; cycle counts hclk edges from the address phase
  task automatic data_phase(output logic [31:0] rdata, output int response);
    bit error_seen = 0;
    response = LOST;
    rdata = 0;
    forever begin
      @(posedge hclk);
      cycle++;
      if (!hresetn) break;
      if (hresp === 1'b1) begin
        if (hreadyout === 1'b0) begin
          if (error_seen) fail("ERROR response: first cycle repeated");
          error_seen = 1;
        end else begin
          if (!error_seen) fail("ERROR response without its first cycle (hreadyout low)");
          response = ERROR;
          break;
        end
      end else begin
        if (error_seen) fail("ERROR response ended after one cycle");
        if (hreadyout === 1'b1) begin
          rdata = hrdata;
          response = OKAY;
          break;
        end
        if (hreadyout !== 1'b0) fail("hreadyout unknown in a data phase");
      end
      if (cycle > 400) begin
        fail($sformatf("AHB transfer to 0x%03h not answered in 400 cycles", haddr));
        break;
      end
    end
  endtask

  // at_once presents the address without waiting for the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output int response,
                          input bit at_once = 0);
    response = LOST;
    rdata = 0;
    if (!at_once) @(negedge hclk);
    if (!hresetn) return;
    hsel   = 1;
    htrans = NONSEQ_TRANS;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    cycle  = 0;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        go_idle();
        cycle = -1;
        return;
      end
      if (hreadyout !== 1'b1) cycle++;
    end while (hreadyout !== 1'b1 && cycle < 400);
    @(negedge hclk);
    go_idle();
    if (hresetn) hwdata = wdata;
    data_phase(rdata, response);
    if (response == LOST) go_idle();
    last_cycles = cycle;
    cycle = -1;
  endtask

  // two transfers with the second address phase inside the first data phase
  task automatic transfer_pair(input bit write1, input logic [11:0] address1, input logic [31:0] wdata1,
                               input bit write2, input logic [11:0] address2, input logic [31:0] wdata2,
                               output logic [31:0] rdata1, output int response1,
                               output logic [31:0] rdata2, output int response2);
    response1 = LOST;
    response2 = LOST;
    rdata1 = 0;
    rdata2 = 0;
    @(negedge hclk);
    hsel   = 1;
    htrans = NONSEQ_TRANS;
    haddr  = address1;
    hwrite = write1;
    hsize  = 3'd2;
    @(posedge hclk);
    if (hreadyout !== 1'b1) fail("slave not ready for a pipelined pair");
    @(negedge hclk);
    haddr  = address2;
    hwrite = write2;
    hwdata = wdata1;
    cycle = 0;
    data_phase(rdata1, response1);
    if (response1 != OKAY) begin
      fail("pipelined pair: first transfer not OKAY");
      go_idle();
      cycle = -1;
      return;
    end
    @(negedge hclk);
    go_idle();
    hwdata = wdata2;
    cycle = 0;
    data_phase(rdata2, response2);
    cycle = -1;
  endtask

  // IDLE or BUSY with the slave selected: OKAY in the next cycle, no wait
  task automatic idle_transfer(input logic [1:0] trans);
    @(negedge hclk);
    hsel   = 1;
    htrans = trans;
    haddr  = 12'h004;
    hwrite = 0;
    hsize  = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    go_idle();
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("htrans %0d: no zero-wait OKAY (hreadyout %b hresp %b)", trans, hreadyout, hresp));
  endtask

endmodule

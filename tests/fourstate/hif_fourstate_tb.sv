module hif_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CorePeriod = 0.709;
  localparam real BusPeriod = 2.5;
  localparam real ResetLength = 20.561;
  localparam int  WatchCycles = 400;

  logic         clk_core = 0;
  logic         hclk = 0;
  logic         rst_core_n = 0;
  logic         hresetn = 0;
  logic         sensor_valid = 'x;
  logic         sensor_ready;
  logic         sensor_sof = 'x;
  logic [127:0] sensor_data = 'x;
  logic         image_valid;
  logic         image_ready = 'x;
  logic         image_sof;
  logic         image_eof;
  logic [127:0] image_data;
  logic         hsel = 'x;
  logic         hwrite = 'x;
  logic         hready = 'x;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 'x;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [71:0]  scan_in = 'x;
  logic [71:0]  scan_out;

  int  errors = 0;
  bit  watching = 0;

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
    .hready       (hready),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial forever begin
    #(CorePeriod / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.31;
    forever #(BusPeriod / 2.0) hclk = ~hclk;
  end

  // control outputs
  function automatic void check_core(string when);
    if ($isunknown({sensor_ready, image_valid, image_sof, image_eof})) begin
      errors++;
      $error("%s: sensor_ready %b image_valid %b image_sof %b image_eof %b", when, sensor_ready, image_valid,
             image_sof, image_eof);
    end
  endfunction

  function automatic void check_bus(string when);
    if ($isunknown({hreadyout, hresp, irq})) begin
      errors++;
      $error("%s: hreadyout %b hresp %b irq %b", when, hreadyout, hresp, irq);
    end
  endfunction

  always @(posedge clk_core) if (watching) check_core($sformatf("clk_core edge at %0.3f ns", $realtime));
  always @(posedge hclk) if (watching) check_bus($sformatf("hclk edge at %0.3f ns", $realtime));

  // one AHB-Lite transfer, hready taken from hreadyout
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic response);
    @(posedge hclk);
    #0.2;
    hsel   = 1;
    hwrite = write;
    haddr  = address;
    htrans = 2'b10;
    hsize  = 3'd2;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #0.2;
    hsel   = 0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 'x;
    hwdata = write ? data : 'x;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    rdata    = hrdata;
    response = hresp;
    #0.2;
    hwdata = 'x;
  endtask

  initial begin
    logic [31:0] value;
    logic        response;

    // The design's assertions see an unknown registered reset until it has
    // passed its pipeline, so they are held off until the reset ends.
    $assertoff(0, dut);

    // both resets together at the minimum length, control inputs idle from the release
    #(ResetLength);
    $asserton(0, dut);
    check_core("end of reset");
    check_bus("end of reset");
    sensor_valid = 0;
    sensor_sof   = 0;
    image_ready  = 1;
    hsel         = 0;
    htrans       = 2'b00;
    hready       = 1;
    rst_core_n   = 1;
    hresetn      = 1;
    watching     = 1;

    repeat (WatchCycles) @(posedge clk_core);

    // accesses after the first three hclk edges
    transfer(1, 12'h018, 32'h7, value, response);
    if (response !== 1'b0) begin
      errors++;
      $error("IRQ_ENABLE write: response %b", response);
    end
    transfer(0, 12'h004, 'x, value, response);
    if (response !== 1'b0 || $isunknown(value[11:0])) begin
      errors++;
      $error("STATUS read: response %b value %h", response, value);
    end
    repeat (WatchCycles) @(posedge clk_core);

    if (errors == 0) $display("FOURSTATE PASS: control outputs known over %0d cycles after reset", 2 * WatchCycles);
    else $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule

module hif_top_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  scan_shift #(.Chains (72)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  hif_top dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    // test mode clocks the hclk domain from clk_core and takes both resets from the pins
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule

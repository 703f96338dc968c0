module hif_partition_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift #(.Chains (16)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  hif_partition dut (
    .clk_core  (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule

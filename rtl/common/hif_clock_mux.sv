module hif_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is test_mode, static in every mode, so plain logic cannot glitch
  assign clk_out = select ? clk_test : clk_func;

endmodule

module scan_shift #(
  parameter int Chains = 16,
  parameter int Cycles = 4000
) (
  output logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] state [Chains];

  // a different sequence for each chain, and both ends printed at every edge
  initial begin
    clk = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0F0F);
      scan_in[chain] = state[chain][0];
    end
    #5;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      clk = 1;
      #1;
      $display("SHIFT %0d %h %h", cycle, scan_in, scan_out);
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        scan_in[chain] = state[chain][0];
      end
      #4;
      clk = 0;
      #5;
    end
    $display("SHIFT END %0d chains", Chains);
    $finish;
  end

endmodule

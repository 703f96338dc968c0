module macros_tb;

  localparam int CHECKS = 5;

  logic            clk = 1'b0;
  logic [CHECKS-1:0] start = '0;
  logic [CHECKS-1:0] done;
  int              errors [CHECKS];
  int              total;

  always #0.3545 clk = !clk;

  single_port_check #(.KIND(1), .ADDR_WIDTH(8), .DATA_WIDTH(256), .ERROR_DELAY(2)) u_tm_bank (
    .clk (clk), .start (start[0]), .done (done[0]), .errors (errors[0])
  );

  single_port_check #(.KIND(2), .ADDR_WIDTH(8), .DATA_WIDTH(128)) u_sum_bank (
    .clk (clk), .start (start[1]), .done (done[1]), .errors (errors[1])
  );

  single_port_check #(.KIND(3), .ADDR_WIDTH(7), .DATA_WIDTH(64)) u_coef_ram (
    .clk (clk), .start (start[2]), .done (done[2]), .errors (errors[2])
  );

  two_port_check #(.KIND(4), .ADDR_WIDTH(7)) u_delay_ram_128 (
    .clk (clk), .start (start[3]), .done (done[3]), .errors (errors[3])
  );

  two_port_check #(.KIND(5), .ADDR_WIDTH(6)) u_delay_ram_64 (
    .clk (clk), .start (start[4]), .done (done[4]), .errors (errors[4])
  );

  // one at a time, because the fault package is shared
  initial begin
    total = 0;
    for (int i = 0; i < CHECKS; i++) begin
      start[i] = 1'b1;
      wait (done[i]);
      total += errors[i];
      $display("wrapper %0d: %0d errors", i, errors[i]);
    end
    if (total == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule

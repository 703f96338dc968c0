module hif_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [31:0] count
);

  logic clk_count;

  hif_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule

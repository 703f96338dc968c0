module hif_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [31:0] count
);

  localparam int PARTS = 4;

  logic             clk_count;
  logic [7:0]       part [PARTS];
  logic [PARTS-2:0] ones;
  logic [PARTS-1:0] carry;

  hif_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_count)
  );

  // Four 8-bit parts. Each part has a flag, set a count ahead, that it is
  // all ones, so the carry into a part never ripples through the others.
  assign carry = {&ones[2:0], &ones[1:0], ones[0], 1'b1};

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      part <= '{default: '0};
      ones <= '0;
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        if (carry[k]) begin
          part[k] <= part[k] + 8'd1;
        end
      end
      for (int k = 0; k < PARTS - 1; k++) begin
        if (carry[k]) begin
          ones[k] <= part[k] == 8'hfe;
        end
      end
    end
  end

  assign count = {part[3], part[2], part[1], part[0]};

endmodule

module hif_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset from the pin. Kit cells keep synthesis from
  // merging the bypass into logic that leaves rst_async_n an arc into the
  // registered resets with test_mode held at 0.
  (* keep *)
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* keep *)
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_async_n),
    .A2 (test_mode),
    .B1 (stage[1]),
    .B2 (test_mode_n),
    .Y  (rst_sync_n)
  );

endmodule

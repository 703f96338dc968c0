module hif_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells keep synthesis from adding a consensus term, which would leave
  // a timing arc from clk_test through the mux with select held at 0.
  (* keep *)
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  (* keep *)
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select),
    .B1 (clk_func),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule

module hif_tm_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic [3:0]   bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  output logic         bist_error
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         check_pending;
  logic         check_data;
  logic         slice_pending;
  logic [15:0]  slice_error;

  // test port select
  // The select comes in four equal copies, one for each quarter of the
  // word, so that no single flop drives all the data pins.
  assign macro_ce   = bist_active[0] ? bist_ce : ce;
  assign macro_we   = bist_active[0] ? bist_we : we;
  assign macro_addr = bist_active[0] ? bist_addr : addr;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign macro_wdata[64*q +: 64] = bist_active[q] ? {64{bist_data}} : wdata[64*q +: 64];
  end

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // compare in two steps after the read
  // The word is all zeros or all ones, so both reductions are formed from
  // the read data alone and the background only picks one of them. The
  // bank's clock can arrive late beside its registers, so sixteen slice
  // results are registered before the last OR.
  always_ff @(posedge clk) begin
    check_pending <= bist_active[0] && bist_ce && !bist_we && bist_check;
    check_data    <= bist_data;
    slice_pending <= check_pending;
    for (int slice = 0; slice < 16; slice++) begin
      slice_error[slice] <= check_data ? !(&rdata[16*slice +: 16]) : (|rdata[16*slice +: 16]);
    end
    bist_error <= slice_pending && (|slice_error);
  end

endmodule

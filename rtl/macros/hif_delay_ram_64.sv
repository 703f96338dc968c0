module hif_delay_ram_64 (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_re,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_we,
  input  logic [5:0]  bist_waddr,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        bist_error
);

  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        check_pending;
  logic        check_data;

  // test port select
  assign macro_re    = bist_active ? bist_re : re;
  assign macro_raddr = bist_active ? bist_raddr : raddr;
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_waddr = bist_active ? bist_waddr : waddr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wdata;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    check_pending <= bist_active && bist_re && bist_check;
    check_data    <= bist_data;
    bist_error    <= check_pending && (rdata != {64{check_data}});
  end

endmodule

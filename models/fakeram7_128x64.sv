module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import hif_sram_fault_pkg::*;

  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= 64'(fault_read(KIND_FAKERAM7_128X64, int'(addr_in), 256'(mem[addr_in]), (fault_kind == KIND_FAKERAM7_128X64) ? $sformatf("%m") : ""));
    end
  end

endmodule

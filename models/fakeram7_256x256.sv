module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  import hif_sram_fault_pkg::*;

  logic [255:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= 256'(fault_read(KIND_FAKERAM7_256X256, int'(addr_in), 256'(mem[addr_in]), (fault_kind == KIND_FAKERAM7_256X256) ? $sformatf("%m") : ""));
    end
  end

endmodule

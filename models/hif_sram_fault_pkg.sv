package hif_sram_fault_pkg;

  int fault_kind  = 0;
  int fault_word  = 0;
  int fault_bit   = 0;
  int fault_value = 0;

  localparam int KIND_NONE               = 0;
  localparam int KIND_FAKERAM7_256X256   = 1;
  localparam int KIND_FAKERAM_256X128    = 2;
  localparam int KIND_FAKERAM7_128X64    = 3;
  localparam int KIND_FAKEREGFILE_128X64 = 4;
  localparam int KIND_FAKEREGFILE_64X64  = 5;

  // read word as seen through a stuck bit, if one is set for this kind
  function automatic logic [255:0] fault_read(int kind, int word, logic [255:0] data);
    logic [255:0] result;
    result = data;
    if (fault_kind == kind && fault_word == word && fault_bit >= 0 && fault_bit < 256) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

endpackage

package hif_sram_fault_pkg;

  int fault_kind  = 0;
  int fault_word  = 0;
  int fault_bit   = 0;
  int fault_value = 0;

  // part of an instance path; empty faults every macro of the kind
  string fault_scope = "";

  localparam int KIND_NONE               = 0;
  localparam int KIND_FAKERAM7_256X256   = 1;
  localparam int KIND_FAKERAM_256X128    = 2;
  localparam int KIND_FAKERAM7_128X64    = 3;
  localparam int KIND_FAKEREGFILE_128X64 = 4;
  localparam int KIND_FAKEREGFILE_64X64  = 5;

  function automatic bit fault_in_scope(string path);
    if (fault_scope.len() == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + fault_scope.len() <= path.len(); start++) begin
      if (path.substr(start, start + fault_scope.len() - 1) == fault_scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // read word as seen through a stuck bit, if one is set for this kind and place
  function automatic logic [255:0] fault_read(int kind, int word, logic [255:0] data, string path);
    logic [255:0] result;
    result = data;
    if (fault_kind == kind && fault_word == word && fault_bit >= 0 && fault_bit < 256 && fault_in_scope(path)) begin
      result[fault_bit] = fault_value[0];
    end
    return result;
  endfunction

endpackage

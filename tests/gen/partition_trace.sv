module partition_trace;
  timeunit 1ns;
  timeprecision 1ps;

  hif_tb hif_tb ();

  // field groups of a record, in the order their values follow the mask
  localparam int CONTROL  = 0;
  localparam int SETTINGS = 1;
  localparam int READ     = 2;
  localparam int COEF     = 3;
  localparam int SCAN     = 4;
  localparam int FLAGS    = 5;
  localparam int WRITE0   = 6;
  localparam int WRITE1   = 7;
  localparam int PEAK     = 8;
  localparam int IMAGE    = 9;
  localparam int FAULT    = 10;
  localparam int SCOPE    = 11;
  localparam int COMPARE  = 12;
  localparam int GROUPS   = 13;

  localparam int OUTPUTS_FIRST = FLAGS;
  localparam int OUTPUTS_LAST  = IMAGE;

  string  test = "workload";
  string  path = "";
  int     fd = 0;
  longint cycle = 0;
  longint last_cycle = 0;
  longint records = 0;
  bit     started = 0;
  bit     stopped = 0;
  int     passes = -1;
  int     pass_starts = 0;
  bit     armed = 0;
  int     reset_cycles = 0;
  int     unknown = 0;

  logic [511:0] value [GROUPS];
  logic [511:0] recorded [GROUPS];
  logic [511:0] defined [GROUPS];

  // unknown bits are written as 0
  function automatic logic [511:0] known(input logic [511:0] bits);
    logic [511:0] result = '0;
    if (!$isunknown(bits)) return bits;
    for (int b = 0; b < 512; b++) result[b] = bits[b] === 1'b1;
    return result;
  endfunction

  function automatic logic [511:0] scope_bits(input string scope);
    logic [511:0] result = '0;
    for (int c = 0; c < scope.len() && c < 64; c++) result[8 * (scope.len() - 1 - c) +: 8] = scope.getc(c);
    return result;
  endfunction

  // partition ports, sampled at the falling edge
  always @(negedge hif_tb.clk_core) begin
    logic [GROUPS-1:0] mask;
    logic [11:0] flags;

    mask = '0;

    value[CONTROL] = known({hif_tb.dut.u_partition_0.partition_id, hif_tb.dut.u_partition_0.test_mode,
                            hif_tb.dut.u_partition_0.scan_en, hif_tb.dut.u_partition_0.mbist_start,
                            hif_tb.dut.u_partition_0.image_ready, hif_tb.dut.u_partition_0.drain_start,
                            hif_tb.dut.u_partition_0.coef_wr_valid, hif_tb.dut.u_partition_0.pass_flush,
                            hif_tb.dut.u_partition_0.pass_start, hif_tb.dut.u_partition_0.tm_rd_lane,
                            hif_tb.dut.u_partition_0.tm_rd_valid, hif_tb.dut.u_partition_0.part_enable,
                            hif_tb.dut.u_partition_0.rst_n});
    value[SETTINGS] = known({hif_tb.dut.u_partition_0.pass_first, hif_tb.dut.u_partition_0.pass_det_shift,
                             hif_tb.dut.u_partition_0.pass_shift, hif_tb.dut.u_partition_0.pass_num});
    value[READ] = known(hif_tb.dut.u_partition_0.tm_rd_data);
    value[COEF] = known({hif_tb.dut.u_partition_0.coef_wr_addr, hif_tb.dut.u_partition_0.coef_wr_data});
    // outside test mode the partition bench drives scan_in itself, with random values
    value[SCAN] = hif_tb.dut.u_partition_0.test_mode === 1'b1 ? known(hif_tb.dut.u_partition_0.scan_in) : '0;

    flags = {hif_tb.dut.u_partition_0.mbist_fail, hif_tb.dut.u_partition_0.mbist_done,
             hif_tb.dut.u_partition_0.image_eof, hif_tb.dut.u_partition_0.image_sof,
             hif_tb.dut.u_partition_0.image_valid, hif_tb.dut.u_partition_0.acc_sat_event,
             hif_tb.dut.u_partition_0.sat_event, hif_tb.dut.u_partition_0.pass_done,
             hif_tb.dut.u_partition_0.tm_wr_valid};
    value[FLAGS] = 512'(flags);
    value[WRITE0] = {hif_tb.dut.u_partition_0.tm_wr_bin[7:0], hif_tb.dut.u_partition_0.tm_wr_data[31:0]};
    value[WRITE1] = {hif_tb.dut.u_partition_0.tm_wr_bin[15:8], hif_tb.dut.u_partition_0.tm_wr_data[63:32]};
    value[PEAK] = 512'(hif_tb.dut.u_partition_0.pass_peak);
    value[IMAGE] = 512'(hif_tb.dut.u_partition_0.image_data);

    value[FAULT] = {hif_sram_fault_pkg::fault_kind, hif_sram_fault_pkg::fault_word,
                    hif_sram_fault_pkg::fault_bit, hif_sram_fault_pkg::fault_value};
    value[SCOPE] = scope_bits(hif_sram_fault_pkg::fault_scope);
    value[COMPARE] = 1;

    // the trace starts in the first cycle with the partition's reset known and low
    if (!started && hif_tb.dut.u_partition_0.rst_n === 1'b0) begin
      started = 1;
      for (int g = 0; g < GROUPS; g++) recorded[g] = '0;
      for (int g = 0; g < OUTPUTS_FIRST; g++) mask[g] = 1;
      mask[FAULT] = 1;
      mask[SCOPE] = 1;
    end

    // +passes=N ends the trace before the next pass starts
    if (started && !stopped && value[CONTROL][6]) begin
      pass_starts++;
      if (passes >= 0 && pass_starts > passes) begin
        stopped = 1;
        $fwrite(fd, "%0h 0\n", cycle - last_cycle);
      end
    end

    if (started && !stopped) begin
      // outputs are compared once the reset has held for four cycles
      reset_cycles = hif_tb.dut.u_partition_0.rst_n === 1'b0 ? reset_cycles + 1 : 0;
      if (!armed && reset_cycles >= 4 && !$isunknown(flags)) begin
        armed = 1;
        for (int g = OUTPUTS_FIRST; g <= OUTPUTS_LAST; g++) mask[g] = 1;
        mask[COMPARE] = 1;
        recorded[COMPARE] = 1;
      end

      // parts of outputs that the interface defines in this cycle
      defined[FLAGS] = 512'(12'hFFF);
      if (flags[7] !== 1'b1) defined[FLAGS][9:8] = 2'b00;
      if (flags[10] !== 1'b1) defined[FLAGS][11] = 1'b0;
      defined[WRITE0] = flags[0] === 1'b1 ? '1 : '0;
      defined[WRITE1] = flags[1] === 1'b1 ? '1 : '0;
      defined[PEAK] = flags[2] === 1'b1 ? '1 : '0;
      defined[IMAGE] = flags[7] === 1'b1 ? '1 : '0;

      if (armed)
        for (int g = OUTPUTS_FIRST; g <= OUTPUTS_LAST; g++) begin
          logic [511:0] next;
          if ($isunknown(value[g] & defined[g])) begin
            unknown++;
            if (unknown <= 10) $display("TRACE FAIL cycle %0d: group %0d is unknown where it is defined", cycle, g);
          end
          next = (known(value[g]) & defined[g]) | (recorded[g] & ~defined[g]);
          if (next != recorded[g] || mask[g]) begin
            mask[g] = 1;
            recorded[g] = next;
          end
        end

      for (int g = 0; g < OUTPUTS_FIRST; g++)
        if (value[g] != recorded[g]) mask[g] = 1;
      for (int g = FAULT; g <= SCOPE; g++)
        if (value[g] != recorded[g]) mask[g] = 1;

      if (mask != 0) begin
        $fwrite(fd, "%0h %0h", cycle - last_cycle, mask);
        for (int g = 0; g < GROUPS; g++)
          if (mask[g]) begin
            if (g < OUTPUTS_FIRST || g > OUTPUTS_LAST) recorded[g] = value[g];
            $fwrite(fd, " %0h", recorded[g]);
          end
        $fwrite(fd, "\n");
        last_cycle = cycle;
        records++;
      end
      cycle++;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("passes=%d", passes));
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "partition_trace: no +trace=FILE");
    fd = $fopen(path, "w");
    if (fd == 0) $fatal(1, "partition_trace: cannot write %s", path);
    if (passes >= 0)
      $fwrite(fd, "// generated by make cases from tests/gen/partition_trace.sv, +test=%s +passes=%0d, do not edit\n",
              test, passes);
    else
      $fwrite(fd, "// generated by make cases from tests/gen/partition_trace.sv, +test=%s, do not edit\n", test);
    $fwrite(fd, "// hif_tb.dut.u_partition_0 at each falling clk_core edge: cycles since the last line, a mask\n");
    $fwrite(fd, "// of groups and their values (0 control, 1 settings, 2 tm_rd_data, 3 coef, 4 scan_in,\n");
    $fwrite(fd, "// 5 flags, 6 and 7 lane writes, 8 pass_peak, 9 image_data, 10 fault, 11 fault scope,\n");
    $fwrite(fd, "// 12 compare from here)\n");
  end

  final begin
    if (!stopped) $fwrite(fd, "%0h 0\n", cycle - last_cycle);
    $fclose(fd);
    $display("trace %s: %0d cycles, %0d lines, %0d unknown outputs", path, cycle, records, unknown);
    if (unknown != 0) $display("TRACE FAIL");
  end

endmodule

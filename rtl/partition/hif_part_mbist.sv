module hif_part_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       fail,
  output logic       bist_active,
  output logic       sum_ce,
  output logic       sum_we,
  output logic       coef_ce,
  output logic       coef_we,
  output logic       delay_a_re,
  output logic       delay_a_we,
  output logic       delay_b_re,
  output logic       delay_b_we,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  input  logic [8:0] bist_error
);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO   = 3'd0;
  localparam logic [2:0] UP_R0_W1     = 3'd1;
  localparam logic [2:0] UP_R1_W0     = 3'd2;
  localparam logic [2:0] DOWN_R0_W1   = 3'd3;
  localparam logic [2:0] DOWN_R1_W0   = 3'd4;
  localparam logic [2:0] READ_ZERO    = 3'd5;

  logic       clk_mbist;
  logic       gate_enable;
  logic       running;
  logic [2:0] element;
  logic       second_op;
  logic       background;
  logic [2:0] tail;
  logic [7:0] count;
  logic       count_top;
  logic       down;
  logic       paired;
  logic       op_write;
  logic       op_value;
  logic       step;
  logic       element_end;
  logic       in_128;
  logic       in_64;
  logic [7:0] address;

  assign gate_enable = !rst_n || start || busy;

  hif_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_mbist)
  );

  // operation of this cycle
  assign down     = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign paired   = element != WRITE_ZERO && element != READ_ZERO;
  assign op_write = element == WRITE_ZERO || (paired && second_op);
  assign op_value = (element == UP_R0_W1 || element == DOWN_R0_W1) ? second_op :
                    (element == UP_R1_W0 || element == DOWN_R1_W0) ? !second_op : 1'b0;

  // down elements run the count backwards
  assign address = down ? ~count : count;
  assign in_128  = !address[7];
  assign in_64   = address[7:6] == 2'b00;

  // The controls reach several hundred mux selects in the wrappers, so they
  // leave from registers, one cycle behind the sequence.
  always_ff @(posedge clk_mbist) begin
    if (!rst_n) begin
      sum_ce     <= 1'b0;
      sum_we     <= 1'b0;
      coef_ce    <= 1'b0;
      coef_we    <= 1'b0;
      delay_a_re <= 1'b0;
      delay_a_we <= 1'b0;
      delay_b_re <= 1'b0;
      delay_b_we <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      sum_ce     <= running;
      sum_we     <= running && op_write;
      coef_ce    <= running && in_128;
      coef_we    <= running && in_128 && op_write;
      delay_a_re <= running && in_128 && !op_write;
      delay_a_we <= running && in_128 && op_write;
      delay_b_re <= running && in_64 && !op_write;
      delay_b_we <= running && in_64 && op_write;
      bist_check <= running && !op_write;
    end
    bist_addr <= address;
    bist_data <= background ^ op_value;
  end

  // Sequence, addresses over the largest macro. The flag of the last
  // address is kept beside the count.
  assign step        = !paired || second_op;
  assign element_end = step && count_top;

  always_ff @(posedge clk_mbist) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      running     <= 1'b0;
      bist_active <= 1'b0;
      element     <= WRITE_ZERO;
      second_op   <= 1'b0;
      background  <= 1'b0;
      count       <= '0;
      count_top   <= 1'b0;
      tail        <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      fail        <= 1'b0;
      running     <= 1'b1;
      bist_active <= 1'b1;
      element     <= WRITE_ZERO;
      second_op   <= 1'b0;
      background  <= 1'b0;
      count       <= '0;
      count_top   <= 1'b0;
      tail        <= '0;
    end else if (running) begin
      second_op <= paired && !second_op;
      if (element_end) begin
        if (element != READ_ZERO) begin
          element   <= element + 3'd1;
          count     <= '0;
          count_top <= 1'b0;
        end else if (!background) begin
          element    <= WRITE_ZERO;
          background <= 1'b1;
          count      <= '0;
          count_top  <= 1'b0;
        end else begin
          running <= 1'b0;
          tail    <= 3'd4;
        end
      end else if (step) begin
        count     <= count + 8'd1;
        count_top <= count == 8'd254;
      end
    end else if (busy) begin
      // wait out the compare latency of the last reads
      tail <= tail - 3'd1;
      if (tail == 3'd1) begin
        bist_active <= 1'b0;
      end
      if (tail == 3'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
    if (rst_n && busy && !start && |bist_error) begin
      fail <= 1'b1;
    end
  end

endmodule

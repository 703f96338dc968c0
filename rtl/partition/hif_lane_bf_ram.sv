module hif_lane_bf_ram #(
  parameter int Depth = 128,
  parameter int Width = 19
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     gate_next,
  input  logic                     valid,
  input  logic                     in_first,
  input  logic [7:0]               in_tag,
  input  logic signed [Width-1:0]  in_re,
  input  logic signed [Width-1:0]  in_im,
  output logic                     out_first,
  output logic [7:0]               out_tag,
  output logic signed [Width:0]    out_re,
  output logic signed [Width:0]    out_im,
  input  logic                     bist_active,
  input  logic                     bist_re,
  input  logic [$clog2(Depth)-1:0] bist_raddr,
  input  logic                     bist_we,
  input  logic [$clog2(Depth)-1:0] bist_waddr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  output logic                     bist_error
);

  // Depth 128 is the first radix-2 step of a 256-point transform and is
  // passed over by 128-point transforms. Depth 64 is the second step, with
  // the -j rotation at 256 points and a plain radix-2 step at 128 points.
  // tag: [0] real, [1] size256, [2] inverse, [7:3] shift
  localparam int  AddressWidth = $clog2(Depth);
  localparam bit  First        = (Depth == 128);

  logic                    gate_open;
  logic                    gated_clk;
  logic [7:0]              next_index;
  logic                    next_start;
  logic [7:0]              next_cur_tag;
  logic [7:0]              next_prev_tag;
  logic                    next_active;
  logic                    next_used;
  logic                    held_first;
  logic [7:0]              held_tag;
  logic signed [Width-1:0] held_re;
  logic signed [Width-1:0] held_im;
  logic [7:0]              index;
  logic [7:0]              cur_tag;
  logic [7:0]              prev_tag;
  logic                    bypass;
  logic                    phase;
  logic                    rotate;
  logic                    stage_first;
  logic [7:0]              stage_tag;
  logic                    stage_pending;
  logic [AddressWidth-1:0] stage_address;
  logic [3:0]              stage_bypass;
  logic [3:0]              stage_phase;
  logic [3:0]              stage_rotate;
  logic signed [Width-1:0] stage_re;
  logic signed [Width-1:0] stage_im;
  logic                    read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    write_pending;
  logic [AddressWidth-1:0] write_address;
  logic [63:0]             write_data;
  logic signed [Width:0]   delayed_re;
  logic signed [Width:0]   delayed_im;
  logic signed [Width:0]   operand_re;
  logic signed [Width:0]   operand_im;
  logic signed [Width:0]   sum_re;
  logic signed [Width:0]   sum_im;
  logic signed [Width:0]   diff_re;
  logic signed [Width:0]   diff_im;
  logic signed [Width:0]   result_re;
  logic signed [Width:0]   result_im;
  logic signed [Width:0]   feedback_re;
  logic signed [Width:0]   feedback_im;

  // clock gate
  always_ff @(posedge clk) begin
    gate_open <= gate_next;
  end

  hif_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // State of the sample that enters at the next advance. The memory is read
  // one advance ahead, so the read address and enable come from it.
  always_comb begin
    if (in_first) begin
      next_index = '0;
    end else if (in_tag[1]) begin
      next_index = index + 8'd1;
    end else begin
      next_index = {1'b0, index[6:0] + 7'd1};
    end
  end

  assign next_start   = (next_index == '0);
  assign next_cur_tag = next_start ? in_tag : cur_tag;

  // Data left in the memory by 128-point transforms belongs to no block.
  always_comb begin
    if (!next_start) begin
      next_prev_tag = prev_tag;
    end else if (First && !cur_tag[1]) begin
      next_prev_tag = {cur_tag[7:1], 1'b0};
    end else begin
      next_prev_tag = cur_tag;
    end
  end

  assign next_active = !First || next_cur_tag[1];
  assign next_used   = (next_index < 8'(Depth)) ? next_prev_tag[0] : next_cur_tag[0];
  assign read_enable = valid && next_active && next_used;

  // input register and block state
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held_first <= 1'b0;
      held_tag   <= '0;
      index      <= '0;
      cur_tag    <= '0;
      prev_tag   <= '0;
    end else begin
      held_first <= in_first;
      held_tag   <= in_tag;
      index      <= next_index;
      cur_tag    <= next_cur_tag;
      prev_tag   <= next_prev_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    held_re <= in_re;
    held_im <= in_im;
  end

  // Butterfly controls of the held sample. The memory word read for it is
  // registered at the next advance, together with the sample and these
  // controls, and the butterfly works one advance later, so the slow read
  // data never reaches an adder in the cycle of the read.
  assign bypass = First && !cur_tag[1];
  assign phase  = index[AddressWidth];
  assign rotate = !First && cur_tag[1] && index[7] && index[6];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_first   <= 1'b0;
      stage_tag     <= '0;
      stage_pending <= 1'b0;
      stage_bypass  <= '0;
      stage_phase   <= '0;
      stage_rotate  <= '0;
    end else begin
      stage_pending <= !bypass && cur_tag[0];
      stage_bypass  <= {4{bypass}};
      stage_phase   <= {4{phase}};
      stage_rotate  <= {4{rotate}};
      if (bypass) begin
        stage_first <= held_first;
        stage_tag   <= held_tag;
      end else begin
        stage_first <= (index == 8'(Depth));
        stage_tag   <= (index < 8'(Depth)) ? prev_tag : cur_tag;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_address <= index[AddressWidth-1:0];
    stage_re      <= held_re;
    stage_im      <= held_im;
    delayed_re    <= read_data[Width:0];
    delayed_im    <= read_data[32+Width:32];
  end

  // butterfly
  assign operand_re = stage_rotate[0] ? (Width+1)'(stage_im) : (Width+1)'(stage_re);
  assign operand_im = stage_rotate[1] ? (Width+1)'(stage_re) : (Width+1)'(stage_im);
  assign sum_re     = delayed_re + operand_re;
  assign sum_im     = delayed_im + operand_im;
  assign diff_re    = delayed_re - operand_re;
  assign diff_im    = delayed_im - operand_im;

  // each mux has its own copy of the selects
  always_comb begin
    if (stage_bypass[0]) begin
      result_re = (Width+1)'(stage_re);
    end else if (!stage_phase[0]) begin
      result_re = delayed_re;
    end else begin
      result_re = sum_re;
    end
    if (stage_bypass[1] || !stage_phase[1]) begin
      feedback_re = (Width+1)'(stage_re);
    end else begin
      feedback_re = diff_re;
    end
    if (stage_bypass[2]) begin
      result_im = (Width+1)'(stage_im);
    end else if (!stage_phase[2]) begin
      result_im = delayed_im;
    end else if (stage_rotate[2]) begin
      result_im = diff_im;
    end else begin
      result_im = sum_im;
    end
    if (stage_bypass[3] || !stage_phase[3]) begin
      feedback_im = (Width+1)'(stage_im);
    end else if (stage_rotate[3]) begin
      feedback_im = sum_im;
    end else begin
      feedback_im = diff_im;
    end
  end

  // The write is registered and made at the next advance, three advances
  // after the read of the same sample and far ahead of the next read of
  // its address.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      out_first     <= 1'b0;
      out_tag       <= '0;
    end else begin
      write_pending <= stage_pending;
      out_first     <= stage_first;
      out_tag       <= stage_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= stage_address;
    write_data    <= {32'(feedback_im), 32'(feedback_re)};
    out_re        <= result_re;
    out_im        <= result_im;
  end

  // delay memory
  if (Depth == 128) begin : g_ram_128
    hif_delay_ram_128 u_ram (
      .clk         (clk),
      .re          (read_enable),
      .raddr       (next_index[AddressWidth-1:0]),
      .rdata       (read_data),
      .we          (valid && write_pending),
      .waddr       (write_address),
      .wdata       (write_data),
      .bist_active (bist_active),
      .bist_re     (bist_re),
      .bist_raddr  (bist_raddr),
      .bist_we     (bist_we),
      .bist_waddr  (bist_waddr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_error  (bist_error)
    );
  end else begin : g_ram_64
    hif_delay_ram_64 u_ram (
      .clk         (clk),
      .re          (read_enable),
      .raddr       (next_index[AddressWidth-1:0]),
      .rdata       (read_data),
      .we          (valid && write_pending),
      .waddr       (write_address),
      .wdata       (write_data),
      .bist_active (bist_active),
      .bist_re     (bist_re),
      .bist_raddr  (bist_raddr),
      .bist_we     (bist_we),
      .bist_waddr  (bist_waddr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_error  (bist_error)
    );
  end

endmodule

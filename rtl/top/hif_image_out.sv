module hif_image_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  input  logic         drain_start,
  input  logic         drain_active,
  output logic         drain_done,

  input  logic [3:0]   part_image_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   part_image_sof,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   part_image_eof,
  input  logic [511:0] part_image_data,
  output logic [3:0]   part_image_ready,

  output logic         image_valid,
  input  logic         image_ready,
  output logic         image_sof,
  output logic         image_eof,
  output logic [127:0] image_data
);

  logic checked = 1'b0;

  localparam int DEPTH = 8;
  localparam int WIDTH = 130;
  localparam int SLICES = 5;

  // With the boundary registers on both sides, four beats can still arrive
  // after image_ready falls, so ready is only raised with five entries free.
  localparam int READY_LIMIT = DEPTH - 5;

  logic         reset;
  logic         control_enable;
  logic         clk_control;

  logic [3:0]   in_valid;
  logic [3:0]   in_select [4];
  logic         in_sof;
  logic [3:0]   in_eof;
  logic [127:0] in_data [4];

  logic [1:0]   current;
  logic         pushing;
  logic         push;
  logic         push_sof;
  logic         push_eof;
  logic         part_end;
  logic [127:0] push_data;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select [SLICES];
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         pop;
  logic [WIDTH-1:0] head;

  logic         skid_valid;
  logic [SLICES-1:0] skid_select;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] output_word;
  logic         take;
  logic         output_free;
  logic         load_output;
  logic         load_skid;
  logic         clk_output;
  logic         clk_skid;
  logic         clk_read;

  assign reset = !rst_n;

  assign control_enable = drain_active || drain_start || (|in_valid) || (|part_image_valid)
                       || (count != 4'd0) || skid_valid || image_valid || (|part_image_ready) || drain_done;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // partition port registers
  always_ff @(posedge clk_control) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= part_image_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic clk_port;

    hif_clock_gate u_gate_port (
      .clk         (clk),
      .enable      (part_image_valid[p] || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_port)
    );

    logic         eof_q;
    logic [127:0] data_q;

    always_ff @(posedge clk_port) begin
      eof_q  <= part_image_eof[p];
      data_q <= part_image_data[128*p +: 128];
    end

    // the image starts with the first beat of partition 0
    if (p == 0) begin : g_sof
      logic sof_q;

      always_ff @(posedge clk_port) begin
        sof_q <= part_image_sof[p];
      end

      assign in_sof = sof_q;
    end

    assign in_eof[p]  = eof_q;
    assign in_data[p] = data_q;
  end

  // partition order
  // Only the partition in turn sends, so its valid bit selects the beat.
  assign push     = |in_valid;
  assign push_sof = in_valid[0] && in_sof;
  assign push_eof = in_valid[3] && in_eof[3];
  assign part_end = |(in_valid & in_eof);

  // Copies of the valid bits select the data, one for each 32-bit slice.
  always_ff @(posedge clk_control) begin
    for (int s = 0; s < 4; s++) begin
      in_select[s] <= part_image_valid;
    end
  end

  always_comb begin
    push_data = '0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        push_data[32*s +: 32] = push_data[32*s +: 32] | (in_data[p][32*s +: 32] & {32{in_select[s][p]}});
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      current <= '0;
      pushing <= 1'b0;
    end else if (drain_start) begin
      current <= '0;
      pushing <= 1'b1;
    end else if (part_end) begin
      current <= current + 2'd1;
      if (in_valid[3]) begin
        pushing <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) (in_valid & ~(pushing ? (4'b0001 << current) : 4'b0000)) == 4'b0000)
    else $error("image beat from a partition out of turn");

  // drain fifo
  assign count_next = count + 4'(push) - 4'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic clk_entry;

    hif_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && write_select[k]) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge clk_entry) begin
      entry_q <= {push_eof, push_sof, push_data};
    end

    assign entry[k] = entry_q;
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_select     <= DEPTH'(1);
      count            <= '0;
      part_image_ready <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count_next;
      for (int p = 0; p < 4; p++) begin
        part_image_ready[p] <= pushing && !drain_start && (current == 2'(p)) && (count_next <= 4'(READY_LIMIT));
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) !(push && !pop && (count == 4'(DEPTH))))
    else $error("image fifo overflow");

  // fifo head
  // The read select is kept once for every slice of the entry, so that no
  // copy drives more than one slice of the head multiplexer.
  hif_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (pop || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_read)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = 32 * s;
    localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    always_ff @(posedge clk_read) begin
      if (reset) begin
        read_select[s] <= DEPTH'(1);
      end else if (pop) begin
        read_select[s] <= {read_select[s][DEPTH-2:0], read_select[s][DEPTH-1]};
      end
    end

    always_comb begin
      head[LOW +: SIZE] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        head[LOW +: SIZE] = head[LOW +: SIZE] | (entry[k][LOW +: SIZE] & {SIZE{read_select[s][k]}});
      end
    end
  end

  // output register with skid buffer
  // image_ready reaches data inputs and control flops only. The clocks of
  // the output and skid registers open on registered state, and a load is
  // chosen at their data inputs, so that the pin's late arrival is not
  // spent against a clock gate's early clock. The data select depends on
  // the skid alone, because a pop never meets a full skid.
  assign pop         = (count != 4'd0) && !skid_valid;
  assign take        = image_valid && image_ready;
  assign output_free = !image_valid || image_ready;
  assign load_output = (pop || skid_valid) && output_free;
  assign load_skid   = pop && image_valid && !image_ready;

  hif_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (pop || skid_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  // copies of skid_valid, one for each slice, select the output data
  for (genvar s = 0; s < SLICES; s++) begin : g_output
    localparam int LOW = 32 * s;
    localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic [SIZE-1:0] slice_q;

    always_ff @(posedge clk_output) begin
      if (!output_free) begin
        slice_q <= slice_q;
      end else if (skid_select[s]) begin
        slice_q <= skid[LOW +: SIZE];
      end else begin
        slice_q <= head[LOW +: SIZE];
      end
    end

    assign output_word[LOW +: SIZE] = slice_q;
  end

  assign {image_eof, image_sof, image_data} = output_word;

  hif_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      ((pop && image_valid) || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    if (!image_ready) begin
      skid <= head;
    end
  end

  // image_valid leaves from this flop. It also clears on the synchronized
  // reset itself, so it is low from the first edge of a core reset.
  always_ff @(posedge clk_control) begin
    if (reset || !rst_sync_n) begin
      image_valid <= 1'b0;
    end else if (load_output) begin
      image_valid <= 1'b1;
    end else if (take) begin
      image_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      skid_valid  <= 1'b0;
      skid_select <= '0;
      drain_done  <= 1'b0;
    end else begin
      if (load_skid) begin
        skid_valid  <= 1'b1;
        skid_select <= '1;
      end else if (skid_valid && output_free) begin
        skid_valid  <= 1'b0;
        skid_select <= '0;
      end
      drain_done <= take && image_eof;
    end
  end

  // Assertions wait for the first reset, because a random start state
  // means nothing before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= 1'b1;
    end
  end

endmodule

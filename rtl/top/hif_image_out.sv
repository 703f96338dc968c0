module hif_image_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         drain_start,
  input  logic         drain_active,
  output logic         drain_done,

  input  logic [3:0]   part_image_valid,
  input  logic [3:0]   part_image_sof,
  input  logic [3:0]   part_image_eof,
  input  logic [511:0] part_image_data,
  output logic [3:0]   part_image_ready,

  output logic         image_valid,
  input  logic         image_ready,
  output logic         image_sof,
  output logic         image_eof,
  output logic [127:0] image_data
);

  localparam int DEPTH = 8;

  // With the boundary registers on both sides, four beats can still arrive
  // after image_ready falls, so ready is only raised with five entries free.
  localparam int READY_LIMIT = DEPTH - 5;

  logic         reset;
  logic         control_enable;
  logic         clk_control;

  logic [3:0]   in_valid;
  logic [3:0]   in_sof;
  logic [3:0]   in_eof;
  logic [127:0] in_data [4];

  logic [1:0]   current;
  logic         pushing;
  logic         push;
  logic         push_sof;
  logic         push_eof;
  logic [127:0] push_data;

  logic [129:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         pop;
  logic [129:0] head;

  logic         skid_valid;
  logic [129:0] skid;
  logic         take;
  logic         load_output;
  logic         load_skid;
  logic         skid_to_output;
  logic         clk_output;
  logic         clk_skid;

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

    logic         sof_q;
    logic         eof_q;
    logic [127:0] data_q;

    always_ff @(posedge clk_port) begin
      sof_q  <= part_image_sof[p];
      eof_q  <= part_image_eof[p];
      data_q <= part_image_data[128*p +: 128];
    end

    assign in_sof[p]  = sof_q;
    assign in_eof[p]  = eof_q;
    assign in_data[p] = data_q;
  end

  // partition order
  assign push      = pushing && in_valid[current];
  assign push_sof  = in_sof[current] && (current == 2'd0);
  assign push_eof  = in_eof[current] && (current == 2'd3);
  assign push_data = in_data[current];

  always_ff @(posedge clk_control) begin
    if (reset) begin
      current <= '0;
      pushing <= 1'b0;
    end else if (drain_start) begin
      current <= '0;
      pushing <= 1'b1;
    end else if (push && in_eof[current]) begin
      current <= current + 2'd1;
      if (current == 2'd3) begin
        pushing <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) (in_valid & ~(pushing ? (4'b0001 << current) : 4'b0000)) == 4'b0000)
    else $error("image beat from a partition out of turn");

  // drain fifo
  assign count_next = count + 4'(push) - 4'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic clk_entry;

    hif_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && (write_pointer == k)) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [129:0] entry_q;

    always_ff @(posedge clk_entry) begin
      entry_q <= {push_eof, push_sof, push_data};
    end

    assign entry[k] = entry_q;
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      count            <= '0;
      part_image_ready <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      for (int p = 0; p < 4; p++) begin
        part_image_ready[p] <= pushing && !drain_start && (current == 2'(p)) && (count_next <= 4'(READY_LIMIT));
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset) !(push && !pop && (count == 4'(DEPTH))))
    else $error("image fifo overflow");

  // output register with skid buffer
  assign head           = entry[read_pointer];
  assign take           = image_valid && image_ready;
  assign pop            = (count != 4'd0) && !skid_valid;
  assign load_output    = pop && (!image_valid || take);
  assign load_skid      = pop && image_valid && !take;
  assign skid_to_output = skid_valid && (!image_valid || take);

  hif_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output || skid_to_output || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (skid_to_output) begin
      {image_eof, image_sof, image_data} <= skid;
    end else begin
      {image_eof, image_sof, image_data} <= head;
    end
  end

  hif_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (load_skid || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= head;
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      image_valid <= 1'b0;
      skid_valid  <= 1'b0;
      drain_done  <= 1'b0;
    end else begin
      if (load_output || skid_to_output) begin
        image_valid <= 1'b1;
      end else if (take) begin
        image_valid <= 1'b0;
      end
      if (load_skid) begin
        skid_valid <= 1'b1;
      end else if (skid_to_output) begin
        skid_valid <= 1'b0;
      end
      drain_done <= take && image_eof;
    end
  end

endmodule

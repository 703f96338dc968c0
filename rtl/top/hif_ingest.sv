module hif_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  input  logic         sensor_valid,
  input  logic         sensor_sof,
  input  logic [127:0] sensor_data,
  output logic         sensor_ready,

  input  logic         frame_wanted,
  input  logic         frame_allow,
  input  logic         abort,

  output logic         raw_valid,
  output logic [3:0]   raw_bank,
  output logic [7:0]   raw_addr,
  output logic [255:0] raw_data,
  input  logic         raw_grant,

  output logic         sof_accepted,
  output logic         frame_start,
  output logic         frame_drop,
  output logic         in_frame,
  output logic [5:0]   raw_groups,
  output logic         drop_beat,
  output logic         format_beat
);

  logic checked = 1'b0;

  localparam int DEPTH = 4;
  localparam int SLICES = 4;

  logic         reset;

  logic         port_valid;
  logic         port_ready;
  logic         port_sof;
  logic [127:0] port_data;
  logic         port_format;
  logic         clk_port;

  logic         push;
  logic         pop;
  logic [127:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_sof;
  logic [DEPTH-1:0] fifo_format;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select [SLICES];
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         ready_next;

  logic         head_load;
  logic         head_valid;
  logic         head_sof;
  logic         head_format;
  logic [127:0] head_data;
  logic         clk_head;

  logic [12:0]  beat;
  logic         word_full;
  logic [7:0]   word_row;
  logic [3:0]   word_index;
  logic         word_last;
  logic         take;
  logic [127:0] even_beat;
  logic [127:0] raw_low;
  logic [127:0] raw_high;
  logic         take_low;
  logic         take_high;
  logic         word_room;
  logic         group_done;
  logic         control_enable;
  logic         clk_control;
  logic         clk_low;
  logic         clk_high;

  assign reset = !rst_n;

  // port registers
  // The beat is registered straight from the pins and pushed one cycle
  // later, once the registered copy of sensor_ready shows it was taken.
  // The clock opens on registered state and sensor_valid picks the load at
  // the data inputs, because the pin arrives too late for a clock gate.
  hif_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (sensor_ready || port_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_valid <= sensor_valid;
    if (sensor_valid) begin
      port_sof  <= sensor_sof;
      port_data <= sensor_data;
    end
  end

  // pixel format check, the lanes use the low 14 bits only
  always_comb begin
    port_format = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (port_data[16*j+14 +: 2] != 2'b00) begin
        port_format = 1'b1;
      end
    end
  end

  // input fifo
  // A beat taken at this edge is still in the port register at the next,
  // so sensor_ready only stays high with room for both.
  assign push         = port_valid && port_ready;
  assign sof_accepted = push && port_sof;
  assign head_load    = (count != 3'd0) && (!head_valid || pop);
  assign count_next   = count + 3'(push) - 3'(head_load);
  assign ready_next   = (count_next + 3'(sensor_ready)) < 3'(DEPTH);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic clk_entry;

    hif_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && write_select[k]) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [127:0] data_q;
    logic         sof_q;
    logic         format_q;

    always_ff @(posedge clk_entry) begin
      data_q   <= port_data;
      sof_q    <= port_sof;
      format_q <= port_format;
    end

    assign fifo_data[k]   = data_q;
    assign fifo_sof[k]    = sof_q;
    assign fifo_format[k] = format_q;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) !(push && !head_load && (count == 3'(DEPTH))))
    else $error("ingest fifo overflow");

  assign control_enable = port_valid || (count != 3'd0) || head_valid || word_full || group_done || abort
                       || (ready_next != sensor_ready) || (port_ready != sensor_ready) || !rst_sync_n;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // sensor_ready leaves from this flop. It also clears on the synchronized
  // reset itself, so it is low from the first edge of a core reset.
  always_ff @(posedge clk_control) begin
    if (reset || !rst_sync_n) begin
      sensor_ready <= 1'b0;
      port_ready   <= 1'b0;
    end else begin
      sensor_ready <= ready_next;
      port_ready   <= sensor_ready;
    end
  end

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      count        <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count_next;
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // head register
  // The read select is kept once for every 32-bit slice of the word, so
  // that no copy drives more than one slice of the head multiplexer.
  hif_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [31:0] slice_data;

    always_comb begin
      slice_data = '0;
      for (int k = 0; k < DEPTH; k++) begin
        slice_data = slice_data | (fifo_data[k][32*s +: 32] & {32{read_select[s][k]}});
      end
    end

    always_ff @(posedge clk_head) begin
      if (reset) begin
        read_select[s] <= DEPTH'(1);
      end else if (head_load) begin
        read_select[s] <= {read_select[s][DEPTH-2:0], read_select[s][DEPTH-1]};
      end
    end

    always_ff @(posedge clk_head) begin
      head_data[32*s +: 32] <= slice_data;
    end
  end

  always_ff @(posedge clk_head) begin
    head_sof    <= |(fifo_sof & read_select[0]);
    head_format <= |(fifo_format & read_select[0]);
  end

  // framing
  // A sof that meets a frame in progress drops that frame and stays at the
  // head, so it starts the next frame once the sequencer allows it. An even
  // beat waits in its own register, so only an odd beat waits for the word
  // register, and never on this cycle's grant.
  assign word_room   = !word_full || !beat[0];
  assign frame_drop  = head_valid && head_sof && in_frame && !abort;
  assign frame_start = head_valid && head_sof && !in_frame && !abort && !word_full && frame_allow;
  assign take        = frame_start || (head_valid && !head_sof && in_frame && !abort && word_room);
  assign drop_beat   = head_valid && !in_frame && !abort && ((head_sof && !frame_wanted) || !head_sof);
  assign pop         = take || drop_beat;
  assign take_low    = take && !beat[0];
  assign take_high   = take && beat[0];
  assign format_beat = take && head_format;

  always_ff @(posedge clk_control) begin
    if (reset || abort || frame_drop) begin
      in_frame  <= 1'b0;
      beat      <= '0;
      word_full <= 1'b0;
    end else begin
      if (frame_start) begin
        in_frame <= 1'b1;
      end else if (take && (beat == 13'h1fff)) begin
        in_frame <= 1'b0;
      end
      if (take) begin
        beat <= frame_start ? 13'd1 : beat + 13'd1;
      end
      if (take_high) begin
        word_full <= 1'b1;
      end else if (raw_grant) begin
        word_full <= 1'b0;
      end
    end
  end

  // raw word
  hif_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (take_low || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_low)
  );

  always_ff @(posedge clk_low) begin
    even_beat <= head_data;
  end

  hif_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (take_high || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_high)
  );

  always_ff @(posedge clk_high) begin
    raw_low    <= even_beat;
    raw_high   <= head_data;
    word_row   <= beat[12:5];
    word_index <= beat[4:1];
    word_last  <= beat[7:1] == 7'h7f;
  end

  assign raw_valid = word_full;
  assign raw_data  = {raw_high, raw_low};
  assign raw_bank  = word_index;
  assign raw_addr  = {word_row[2:0], word_row[7:3]};

  // complete row groups of the frame, counted one cycle after the grant
  always_ff @(posedge clk_control) begin
    if (reset || abort || frame_drop || frame_start) begin
      group_done <= 1'b0;
      raw_groups <= '0;
    end else begin
      group_done <= raw_grant && word_last;
      if (group_done) begin
        raw_groups <= raw_groups + 6'd1;
      end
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

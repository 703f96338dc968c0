module hif_ingest (
  input  logic         clk,
  input  logic         rst_n,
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

  localparam int DEPTH = 4;

  logic         reset;
  logic         push;
  logic         pop;
  logic [127:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_sof;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         head_valid;
  logic         head_sof;
  logic [127:0] head_data;
  logic         head_format;

  logic [12:0]  beat;
  logic         word_full;
  logic [7:0]   word_row;
  logic [3:0]   word_index;
  logic         take;
  logic [127:0] even_beat;
  logic [127:0] raw_low;
  logic [127:0] raw_high;
  logic         take_low;
  logic         take_high;
  logic         word_room;
  logic         group_written;
  logic         control_enable;
  logic         clk_control;
  logic         clk_low;
  logic         clk_high;

  assign reset = !rst_n;

  // input fifo
  assign push         = sensor_valid && sensor_ready;
  assign sof_accepted = push && sensor_sof;
  assign head_valid   = count != 3'd0;
  assign head_sof     = fifo_sof[read_pointer];
  assign head_data    = fifo_data[read_pointer];
  assign count_next   = count + 3'(push) - 3'(pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic clk_entry;

    hif_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && (write_pointer == k)) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [127:0] data_q;
    logic         sof_q;

    always_ff @(posedge clk_entry) begin
      data_q <= sensor_data;
      sof_q  <= sensor_sof;
    end

    assign fifo_data[k] = data_q;
    assign fifo_sof[k]  = sof_q;
  end

  assign control_enable = sensor_valid || head_valid || word_full || abort;

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      sensor_ready  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count_next;
      sensor_ready <= count_next < 3'(DEPTH);
    end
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

  // pixel format check, the lanes use the low 14 bits only
  always_comb begin
    head_format = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (head_data[16*j+14 +: 2] != 2'b00) begin
        head_format = 1'b1;
      end
    end
  end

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
  end

  assign raw_valid = word_full;
  assign raw_data  = {raw_high, raw_low};
  assign raw_bank  = word_index;
  assign raw_addr  = {word_row[2:0], word_row[7:3]};

  // complete row groups of the frame
  assign group_written = raw_grant && (word_row[2:0] == 3'd7) && (word_index == 4'd15);

  always_ff @(posedge clk_control) begin
    if (reset || abort || frame_drop || frame_start) begin
      raw_groups <= '0;
    end else if (group_written) begin
      raw_groups <= raw_groups + 6'd1;
    end
  end

endmodule

module hif_detect_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 first_frame,
  input  logic                 shift_left,
  input  logic                 shift_zero,
  input  logic [4:0]           shift_amount,
  input  logic [31:0]          over_mask,
  input  logic                 out_valid,
  input  logic                 out_first,
  input  logic                 out_last,
  input  logic [7:0]           out_bin,
  input  logic [15:0]          out_re,
  input  logic [15:0]          out_im,
  output logic                 read_next,
  output logic [1:0]           read_bank,
  output logic [7:0]           read_addr,
  input  logic [3:0][127:0]    bank_rdata,
  output logic                 write_next,
  output logic [1:0]           write_bank,
  output logic [7:0]           write_addr,
  output logic [127:0]         write_data,
  output logic                 sat_event,
  output logic                 busy
);

  localparam logic [1:0] LAST_SLOT = 2'd3;

  // tag of a pixel: local row, sum word, slot
  logic        [3:0]   transform;
  logic        [6:0]   position;
  logic                valid_1;
  logic signed [15:0]  part_1 [2];
  logic        [11:0]  tag_1;
  logic                valid_2;
  logic signed [11:0]  high_high_2 [2];
  logic signed [12:0]  high_low_2 [2];
  logic signed [12:0]  cross_high_2 [2];
  logic signed [12:0]  cross_low_2 [2];
  logic        [11:0]  low_high_2 [2];
  logic        [11:0]  low_low_2 [2];
  logic        [11:0]  tag_2;
  logic                valid_3;
  logic        [31:0]  square_3 [2];
  logic        [11:0]  tag_3;
  logic                valid_4;
  logic        [31:0]  power_4;
  logic        [11:0]  tag_4;
  logic                valid_5;
  logic        [55:0]  coarse_5;
  logic                over_5;
  logic        [11:0]  tag_5;
  logic                valid_6;
  logic        [31:0]  scaled_6;
  logic                clip_6;
  logic        [1:0]   slot_6;
  logic        [127:0] stored;
  logic        [2:0][31:0] gathered;
  logic        [2:0]   gathered_clip;
  logic        [3:0]   pixel_clip;
  logic        [2:0]   word_events;
  logic        [2:0]   pending;

  logic signed [7:0]   upper [2];
  logic        [7:0]   lower [2];
  logic        [31:0]  square [2];
  logic        [62:0]  fine;
  logic        [31:0]  scaled;
  logic                clip;
  logic        [3:0][31:0] fresh;
  logic        [3:0][31:0] total;
  logic        [3:0]   carry;

  // capture, pass 4 rows r = 2j + LANE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      transform <= '0;
    end else if (out_valid && out_last) begin
      transform <= transform + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= out_valid;
    end
    if (out_valid) begin
      part_1[0] <= out_re;
      part_1[1] <= out_im;
      tag_1     <= {transform, 1'(LANE), out_bin[4:0], out_bin[6:5]};
    end
  end

  // products of 8 by 4 bits, x = 256 xh + xl, with xh signed
  for (genvar part = 0; part < 2; part++) begin : g_part
    assign upper[part] = part_1[part][15:8];
    assign lower[part] = part_1[part][7:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    if (valid_1) begin
      for (int part = 0; part < 2; part++) begin
        high_high_2[part]  <= upper[part] * $signed(upper[part][7:4]);
        high_low_2[part]   <= upper[part] * $signed({1'b0, upper[part][3:0]});
        cross_high_2[part] <= upper[part] * $signed({1'b0, lower[part][7:4]});
        cross_low_2[part]  <= upper[part] * $signed({1'b0, lower[part][3:0]});
        low_high_2[part]   <= lower[part] * lower[part][7:4];
        low_low_2[part]    <= lower[part] * lower[part][3:0];
      end
      tag_2 <= tag_1;
    end
  end

  // squares, exact in 32 bits modulo 2^32
  for (genvar part = 0; part < 2; part++) begin : g_square
    assign square[part] = (32'(high_high_2[part]) << 20) + (32'(high_low_2[part]) << 16) +
                          (32'(cross_high_2[part]) << 13) + (32'(cross_low_2[part]) << 9) +
                          ({20'd0, low_high_2[part]} << 4) + {20'd0, low_low_2[part]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    if (valid_2) begin
      square_3[0] <= square[0];
      square_3[1] <= square[1];
      tag_3       <= tag_2;
    end
  end

  // intensity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    if (valid_3) begin
      power_4 <= square_3[0] + square_3[1];
      tag_4   <= tag_3;
    end
  end

  // Read of the stored word. The bank takes its controls from a register, so
  // the read is asked for two cycles ahead of the write of the same word.
  assign read_next = valid_3 && tag_3[1:0] == LAST_SLOT && !first_frame;
  assign read_bank = tag_3[3:2] + tag_3[8:7];
  assign read_addr = {tag_3[11:7], tag_3[6:4]};

  // exponent shift, coarse step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
    if (valid_4) begin
      coarse_5 <= {24'd0, power_4} << {shift_amount[4:3], 3'd0};
      over_5   <= |(power_4 & over_mask);
      tag_5    <= tag_4;
    end
  end

  // A right shift by s is taken as a left shift by 32 - s, whose upper word
  // is the result, so one shifter serves both signs of the exponent. A left
  // shift clips where the pass's mask finds a bit that would leave the word.
  assign fine = {7'd0, coarse_5} << shift_amount[2:0];

  always_comb begin
    if (shift_left) begin
      clip   = over_5;
      scaled = clip ? 32'hffff_ffff : fine[31:0];
    end else begin
      clip   = 1'b0;
      scaled = shift_zero ? 32'd0 : {1'b0, fine[62:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
    if (valid_5) begin
      scaled_6 <= scaled;
      clip_6   <= clip;
      slot_6   <= tag_5[1:0];
    end
  end

  // stored word, registered beside the last pixel of its word
  always_ff @(posedge clk) begin
    if (valid_5 && tag_5[1:0] == LAST_SLOT && !first_frame) begin
      stored <= bank_rdata[tag_5[3:2] + tag_5[8:7]];
    end
  end

  // pixels of a word arrive in slot order 0, 2, 1, 3
  always_ff @(posedge clk) begin
    if (valid_6 && slot_6 != LAST_SLOT) begin
      gathered[slot_6]      <= scaled_6;
      gathered_clip[slot_6] <= clip_6;
    end
  end

  // saturating add into the sum word
  assign fresh = {scaled_6, gathered[2], gathered[1], gathered[0]};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      {carry[slot], total[slot]} = {1'b0, stored[32*slot +: 32]} + {1'b0, fresh[slot]};
      if (first_frame) begin
        write_data[32*slot +: 32] = fresh[slot];
      end else if (carry[slot]) begin
        write_data[32*slot +: 32] = 32'hffff_ffff;
      end else begin
        write_data[32*slot +: 32] = total[slot];
      end
    end
  end

  assign write_next = valid_5 && tag_5[1:0] == LAST_SLOT;
  assign write_bank = tag_5[3:2] + tag_5[8:7];
  assign write_addr = {tag_5[11:7], tag_5[6:4]};

  // one event a pixel whose detection or add clipped
  always_comb begin
    pixel_clip  = {clip_6, gathered_clip};
    word_events = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      word_events = word_events + 3'(pixel_clip[slot] || (!first_frame && carry[slot]));
    end
  end

  // A word brings up to four events every four cycles, so a small count
  // drains them one a cycle without falling behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 3'd0;
      sat_event <= 1'b0;
    end else begin
      if (valid_6 && slot_6 == LAST_SLOT) begin
        pending <= pending + word_events - 3'(pending != 3'd0);
      end else begin
        pending <= pending - 3'(pending != 3'd0);
      end
      sat_event <= pending != 3'd0;
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || pending != 3'd0 || sat_event;

  // every read is followed by the write of its word
  assert property (@(posedge clk) disable iff (!rst_n) $past(read_next, 2) |-> write_next);
  assert property (@(posedge clk) disable iff (!rst_n) write_next && !first_frame |-> $past(read_next, 2));

  // lane output order, bin bitrev(t) for output t
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position <= '0;
    end else if (out_valid) begin
      position <= position + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> out_bin == {1'b0, {<<{position}}});
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && out_first |-> position == 7'd0);
  assert property (@(posedge clk) disable iff (!rst_n) out_valid && out_last |-> position == 7'd127);

endmodule

module hif_detect_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 first_frame,
  input  logic [7:0]           det_shift,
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

  logic checked = 1'b0;
  logic [2:0] reset_cycles = '0;

  localparam logic [1:0] LAST_SLOT = 2'd3;

  typedef logic [31:0] word_t;

  // settings of the pass, a copy in each lane
  logic                first;
  logic [2:0]          shift_left;
  logic                shift_zero;
  logic [3:0]          coarse_select;
  logic [3:0][2:0]     fine_amount;
  logic [31:0]         over_mask;

  // tag of a pixel: local row, sum word, slot
  logic        [3:0]   transform;
  logic        [6:0]   position;
  logic                valid_1;
  logic signed [15:0]  part_1 [4][2];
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
  word_t               square_3 [2][2];
  logic        [11:0]  tag_3;
  logic                valid_4;
  word_t               power_4 [2];
  logic        [11:0]  tag_4;
  logic                valid_5;
  word_t               power_5;
  logic        [11:0]  tag_5;
  logic                valid_6;
  logic        [55:0]  coarse_6;
  logic                over_6;
  logic        [11:0]  tag_6;
  logic                valid_7;
  word_t               scaled_7;
  logic                clip_7;
  logic        [1:0]   slot_7;
  logic        [127:0] stored;
  logic        [2:0][31:0] gathered;
  logic        [2:0]   gathered_clip;
  logic        [3:0]   pixel_clip;
  logic        [2:0]   word_events;
  logic        [2:0]   pending;

  logic signed [7:0]   upper [2][2];
  logic        [3:0]   upper_nibble [2][2];
  logic        [7:0]   lower [2];
  logic        [3:0]   lower_nibble [2][2];
  word_t               terms [2][6];
  word_t               square_level1 [2][4];
  word_t               square_level2 [2][3];
  word_t               power_level1 [3];
  word_t               square_pair [2][2];
  word_t               power_pair [2];
  logic        [55:0]  coarse;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [3:0][62:0] fine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [31:0]  shifted;
  logic        [31:0]  scaled;
  logic                clip;
  logic        [3:0][31:0] fresh;
  logic        [3:0][31:0] total;
  logic        [3:0]   carry;

  function automatic void compress(input word_t x, input word_t y, input word_t z,
                                   output word_t sum, output word_t carry_out);
    sum       = x ^ y ^ z;
    carry_out = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // exponent shift d, decoded once a pass
  always_ff @(posedge clk) begin
    if (start) begin
      first         <= first_frame;
      shift_left    <= {3{!det_shift[7]}};
      shift_zero    <= $signed(det_shift) <= -8'sd32;
      coarse_select <= 4'b0001 << det_shift[4:3];
      fine_amount   <= {4{det_shift[2:0]}};
      if (det_shift[7]) begin
        over_mask <= '0;
      end else if (det_shift[6:5] != 2'b00) begin
        over_mask <= '1;
      end else begin
        over_mask <= ~(32'hffff_ffff >> det_shift[4:0]);
      end
    end
  end

  // capture, pass 4 rows r = 2j + LANE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      transform <= '0;
    end else if (out_valid && out_last) begin
      transform <= transform + 4'd1;
    end
  end

  // Data registers of the pipeline load in every cycle and are qualified by
  // the valid bits, so no enable sits in front of them. The sample is held
  // in four copies, which share the loads of the products.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= out_valid;
    end
    for (int copy = 0; copy < 4; copy++) begin
      part_1[copy][0] <= out_re;
      part_1[copy][1] <= out_im;
    end
    tag_1        <= {transform, 1'(LANE), out_bin[4:0], out_bin[6:5]};
  end

  // products of 8 by 4 bits, x = 256 xh + xl, with xh signed
  for (genvar part = 0; part < 2; part++) begin : g_part
    assign upper[part][0]        = part_1[0][part][15:8];
    assign upper[part][1]        = part_1[1][part][15:8];
    assign lower[part]           = part_1[2][part][7:0];
    assign upper_nibble[part][1] = part_1[2][part][15:12];
    assign upper_nibble[part][0] = part_1[2][part][11:8];
    assign lower_nibble[part][1] = part_1[3][part][7:4];
    assign lower_nibble[part][0] = part_1[3][part][3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    for (int part = 0; part < 2; part++) begin
      high_high_2[part]  <= upper[part][0] * $signed(upper_nibble[part][1]);
      high_low_2[part]   <= upper[part][0] * $signed({1'b0, upper_nibble[part][0]});
      cross_high_2[part] <= upper[part][1] * $signed({1'b0, lower_nibble[part][1]});
      cross_low_2[part]  <= upper[part][1] * $signed({1'b0, lower_nibble[part][0]});
      low_high_2[part]   <= lower[part] * lower_nibble[part][1];
      low_low_2[part]    <= lower[part] * lower_nibble[part][0];
    end
    tag_2 <= tag_1;
  end

  // Squares, exact in 32 bits modulo 2^32, summed in carry-save form and
  // added to the intensity over the next two stages.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      terms[part][0] = 32'(high_high_2[part]) << 20;
      terms[part][1] = 32'(high_low_2[part]) << 16;
      terms[part][2] = 32'(cross_high_2[part]) << 13;
      terms[part][3] = 32'(cross_low_2[part]) << 9;
      terms[part][4] = {20'd0, low_high_2[part]} << 4;
      terms[part][5] = {20'd0, low_low_2[part]};
      compress(terms[part][0], terms[part][1], terms[part][2], square_level1[part][0], square_level1[part][1]);
      compress(terms[part][3], terms[part][4], terms[part][5], square_level1[part][2], square_level1[part][3]);
      compress(square_level1[part][0], square_level1[part][1], square_level1[part][2], square_level2[part][0],
               square_level2[part][1]);
      square_level2[part][2] = square_level1[part][3];
      compress(square_level2[part][0], square_level2[part][1], square_level2[part][2], square_pair[part][0],
               square_pair[part][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    square_3 <= square_pair;
    tag_3    <= tag_2;
  end

  always_comb begin
    compress(square_3[0][0], square_3[0][1], square_3[1][0], power_level1[0], power_level1[1]);
    power_level1[2] = square_3[1][1];
    compress(power_level1[0], power_level1[1], power_level1[2], power_pair[0], power_pair[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    power_4 <= power_pair;
    tag_4   <= tag_3;
  end

  // intensity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
    power_5 <= power_4[0] + power_4[1];
    tag_5   <= tag_4;
  end

  // Read of the stored word. The bank takes its controls from a register, so
  // the read is asked for two cycles ahead of the write of the same word.
  assign read_next = valid_4 && tag_4[1:0] == LAST_SLOT && !first;
  assign read_bank = tag_4[3:2] + tag_4[8:7];
  assign read_addr = {tag_4[11:7], tag_4[6:4]};

  // exponent shift, coarse step
  always_comb begin
    coarse = '0;
    for (int step = 0; step < 4; step++) begin
      if (coarse_select[step]) begin
        coarse = coarse | ({24'd0, power_5} << (8 * step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
    coarse_6 <= coarse;
    over_6   <= |(power_5 & over_mask);
    tag_6    <= tag_5;
  end

  // A right shift by s is taken as a left shift by 32 - s, whose upper word
  // is the result, so one shifter serves both signs of the exponent. A left
  // shift clips where the pass's mask finds a bit that would leave the word.
  // Each quarter of the result has a shifter of its own.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_fine
    assign fine[quarter] = {7'd0, coarse_6} << fine_amount[quarter];
  end

  always_comb begin
    clip    = shift_left[2] && over_6;
    shifted = shift_zero ? 32'd0 : {1'b0, fine[3][62:48], fine[2][47:32]};
    for (int half = 0; half < 2; half++) begin
      if (shift_left[half]) begin
        scaled[16*half +: 16] = fine[half][16*half +: 16] | {16{over_6}};
      end else begin
        scaled[16*half +: 16] = shifted[16*half +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
    scaled_7 <= scaled;
    clip_7   <= clip;
    slot_7   <= tag_6[1:0];
  end

  // Stored word, registered beside the last pixel of its word. The first
  // frame of a sum reads nothing and adds to zero.
  always_ff @(posedge clk) begin
    if (valid_6 && tag_6[1:0] == LAST_SLOT) begin
      stored <= first ? '0 : bank_rdata[tag_6[3:2] + tag_6[8:7]];
    end
  end

  // pixels of a word arrive in slot order 0, 2, 1, 3
  always_ff @(posedge clk) begin
    if (valid_7 && slot_7 != LAST_SLOT) begin
      gathered[slot_7]      <= scaled_7;
      gathered_clip[slot_7] <= clip_7;
    end
  end

  // saturating add into the sum word
  assign fresh = {scaled_7, gathered[2], gathered[1], gathered[0]};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      {carry[slot], total[slot]} = {1'b0, stored[32*slot +: 32]} + {1'b0, fresh[slot]};
      write_data[32*slot +: 32] = total[slot] | {32{carry[slot]}};
    end
  end

  assign write_next = valid_6 && tag_6[1:0] == LAST_SLOT;
  assign write_bank = tag_6[3:2] + tag_6[8:7];
  assign write_addr = {tag_6[11:7], tag_6[6:4]};

  // one event a pixel whose detection or add clipped
  always_comb begin
    pixel_clip  = {clip_7, gathered_clip};
    word_events = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      word_events = word_events + 3'(pixel_clip[slot] || carry[slot]);
    end
  end

  // A word brings up to four events every four cycles, so a small count
  // drains them one a cycle without falling behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 3'd0;
      sat_event <= 1'b0;
    end else begin
      if (valid_7 && slot_7 == LAST_SLOT) begin
        pending <= pending + word_events - 3'(pending != 3'd0);
      end else begin
        pending <= pending - 3'(pending != 3'd0);
      end
      sat_event <= pending != 3'd0;
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || valid_7 || pending != 3'd0 ||
                sat_event;

  // every read is followed by the write of its word
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) $past(read_next, 2) |-> write_next);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) write_next && !first |-> $past(read_next, 2));

  // lane output order, bin bitrev(t) for output t
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position <= '0;
    end else if (out_valid) begin
      position <= position + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) out_valid |-> out_bin == {1'b0, {<<{position}}});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) out_valid && out_first |-> position == 7'd0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) out_valid && out_last |-> position == 7'd127);

  // Assertions wait for a reset of four cycles, because a random start
  // state means nothing before it. The partition's reset pipeline has no
  // reset of its own and can start with a single stray low cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checked <= 1'b1;
    end
  end

endmodule

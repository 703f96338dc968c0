module hif_tm (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  input  logic          rd_valid,
  input  logic [3:0]    rd_bank,
  input  logic [7:0]    rd_addr,
  input  logic [2:0]    rd_lane,
  input  logic          rd_all,

  input  logic          raw_valid,
  input  logic [3:0]    raw_bank,
  input  logic [7:0]    raw_addr,
  input  logic [255:0]  raw_data,
  output logic          raw_grant,

  input  logic          active,
  input  logic [1:0]    pass_num,
  input  logic          pass_start,
  input  logic          discard,
  input  logic [7:0]    cx,
  input  logic [7:0]    cy,
  output logic          write_busy,

  input  logic [7:0]    part_wr_valid,
  input  logic [63:0]   part_wr_bin,
  input  logic [255:0]  part_wr_data,
  output logic [3:0]    part_rd_valid,
  output logic [11:0]   part_rd_lane,
  output logic [1023:0] part_rd_data,

  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_check,
  output logic [3:0]    bist_error
);

  logic checked = 1'b0;

  logic         reset;

  logic         queue_valid;
  logic [3:0]   queue_bank;
  logic [7:0]   queue_addr;
  logic [255:0] queue_data;
  logic         queue_grant;

  logic [15:0]  read_hit;
  logic [15:0]  queue_hit;
  logic [15:0]  raw_hit;
  logic [15:0]  queue_access;
  logic [15:0]  raw_access;
  logic [15:0]  bank_access;

  logic [15:0]  bank_ce;
  logic         bank_any;
  logic [15:0]  bank_we;
  logic [7:0]   bank_addr [16];
  logic [255:0] bank_wdata [16];
  logic [255:0] bank_rdata [16];
  logic [15:0]  bank_error;
  logic [255:0] group_word [4];

  logic         tag1_valid;
  logic [15:0]  tag1_bank;
  logic [2:0]   tag1_lane;
  logic         tag1_all;
  logic         tag2_valid;
  logic [2:0]   tag2_lane;
  logic         tag2_all;
  logic         tag3_valid;
  logic         tag4_valid;
  logic [2:0]   tag4_lane;
  logic         tag4_all;
  logic [255:0] read_q;
  logic         clk_read;
  logic [7:0]   tag3_group [4];
  logic [2:0]   tag3_lane;
  logic         tag3_all;
  logic [3:0]   tag4_part;
  logic [255:0] read_word;

  logic         control_enable;
  logic         clk_control;
  logic         bist_seen;
  logic         clk_bist;

  assign reset = !rst_n;

  // write path
  hif_tm_write u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .active        (active),
    .pass_num      (pass_num),
    .pass_start    (pass_start),
    .discard       (discard),
    .cx            (cx),
    .cy            (cy),
    .part_wr_valid (part_wr_valid),
    .part_wr_bin   (part_wr_bin),
    .part_wr_data  (part_wr_data),
    .queue_valid   (queue_valid),
    .queue_bank    (queue_bank),
    .queue_addr    (queue_addr),
    .queue_data    (queue_data),
    .queue_pop     (queue_grant),
    .busy          (write_busy)
  );

  // bank arbitration
  // Raw reads are never held back. A queued write waits while its bank is
  // read, and the ingest waits for both. The conflicts are found by
  // comparing bank numbers, all of them straight from flops.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      read_hit[b]  = rd_valid && (rd_bank == 4'(b));
      queue_hit[b] = queue_bank == 4'(b);
      raw_hit[b]   = raw_bank == 4'(b);
    end
  end

  assign queue_grant  = queue_valid && !(rd_valid && (queue_bank == rd_bank));
  assign queue_access = queue_grant ? queue_hit : 16'd0;
  assign raw_grant    = raw_valid && !(rd_valid && (raw_bank == rd_bank))
                                  && !(queue_grant && (raw_bank == queue_bank));
  assign raw_access   = raw_grant ? raw_hit : 16'd0;
  assign bank_access  = read_hit | queue_access | raw_access;

  for (genvar b = 0; b < 16; b++) begin : g_single_access
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) $onehot0({read_hit[b], queue_access[b], raw_access[b]}))
      else $error("tm bank %0d asked for two accesses", b);
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) bist_active |-> !(rd_valid || queue_valid || raw_valid))
    else $error("tm access during mbist");

  // bank requests
  assign control_enable = rd_valid || queue_valid || raw_valid || bank_any
                       || tag1_valid || tag2_valid || tag3_valid || tag4_valid || (|part_rd_valid);

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // bank_any stands in for the OR of the sixteen bank enables, which lie
  // along the whole spine, in the control clock's enable
  always_ff @(posedge clk_control) begin
    if (reset) begin
      bank_ce  <= '0;
      bank_any <= 1'b0;
    end else begin
      bank_ce  <= bank_access;
      bank_any <= |bank_access;
    end
  end

  // mbist bus
  // Each bank takes the bus through registers of its own, one cycle later
  // than the controller drives it, so that no flop drives all sixteen.
  hif_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_active || bist_seen || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_bist)
  );

  always_ff @(posedge clk_bist) begin
    if (reset) begin
      bist_seen <= 1'b0;
    end else begin
      bist_seen <= bist_active;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [3:0] bank_bist_active;
    logic bank_bist_ce;
    logic bank_bist_we;
    logic bank_bist_check;
    logic bank_bist_data;
    logic [7:0] bank_bist_addr;

    // one copy of the test select for each quarter of the word
    always_ff @(posedge clk_bist) begin
      if (reset) begin
        bank_bist_active <= '0;
        bank_bist_ce     <= 1'b0;
        bank_bist_we     <= 1'b0;
        bank_bist_check  <= 1'b0;
      end else begin
        bank_bist_active <= {4{bist_active}};
        bank_bist_ce     <= bist_ce;
        bank_bist_we     <= bist_we;
        bank_bist_check  <= bist_check;
      end
    end

    always_ff @(posedge clk_bist) begin
      bank_bist_data <= bist_data;
      bank_bist_addr <= bist_addr;
    end

    // request registers
    // They load from the arbitration through their data inputs rather than
    // a clock gate of their own, because a gate's enable would lose the
    // gate's early clock on its way along the spine. One copy of the raw
    // select serves each quarter of the write word.
    logic       we_q;
    logic [3:0] raw_q;
    logic [7:0] addr_q;

    always_ff @(posedge clk_control) begin
      if (read_hit[b]) begin
        we_q   <= 1'b0;
        raw_q  <= '0;
        addr_q <= rd_addr;
      end else if (raw_access[b]) begin
        we_q   <= 1'b1;
        raw_q  <= '1;
        addr_q <= raw_addr;
      end else if (queue_access[b]) begin
        we_q   <= 1'b1;
        raw_q  <= '0;
        addr_q <= queue_addr;
      end
    end

    assign bank_we[b]   = we_q;
    assign bank_addr[b] = addr_q;

    // write data from the copies at this bank's column pair
    localparam int GROUP = 2 * (b / 8) + (b % 4) / 2;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign bank_wdata[b][64*q +: 64] = raw_q[q] ? raw_copy[GROUP][64*q +: 64] : queue_copy[GROUP][64*q +: 64];
    end

    hif_tm_bank u_bank (
      .clk         (clk),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_active (bank_bist_active),
      .bist_ce     (bank_bist_ce),
      .bist_we     (bank_bist_we),
      .bist_addr   (bank_bist_addr),
      .bist_data   (bank_bist_data),
      .bist_check  (bank_bist_check),
      .bist_error  (bank_error[b])
    );
  end

  // Read registers sit at each column pair of four banks, whose pins face
  // the channel between them, so the word is registered before it crosses
  // the spine. Bank b is in group 2*(b/8) + (b%4)/2 (the floorplan places
  // rows of four banks, two rows to a group of pairs).
  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int BASE = 8 * (g / 2) + 2 * (g % 2);

    logic         clk_group;
    logic         group_hit;
    logic [3:0]   member_select [8];
    logic [255:0] member_word;
    logic [255:0] group_q;

    // one copy of the member select for each 32-bit slice of the word,
    // loaded a cycle ahead beside the group
    always_ff @(posedge clk_control) begin
      for (int s = 0; s < 8; s++) begin
        member_select[s] <= {tag1_bank[BASE + 5], tag1_bank[BASE + 4], tag1_bank[BASE + 1], tag1_bank[BASE]};
      end
      group_hit <= tag1_bank[BASE] || tag1_bank[BASE + 1] || tag1_bank[BASE + 4] || tag1_bank[BASE + 5];
    end

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        member_word[32*s +: 32] = (bank_rdata[BASE][32*s +: 32] & {32{member_select[s][0]}})
                                | (bank_rdata[BASE + 1][32*s +: 32] & {32{member_select[s][1]}})
                                | (bank_rdata[BASE + 4][32*s +: 32] & {32{member_select[s][2]}})
                                | (bank_rdata[BASE + 5][32*s +: 32] & {32{member_select[s][3]}});
      end
    end

    hif_clock_gate u_gate_group (
      .clk         (clk),
      .enable      (group_hit || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group) begin
      group_q <= member_word;
    end

    assign group_word[g] = group_q;

    always_ff @(posedge clk_control) begin
      tag3_group[g] <= {8{group_hit}};
    end

    // self-test errors of the pair, gathered beside it on the free clock,
    // since the last compares finish after the test bus has gone idle
    always_ff @(posedge clk) begin
      bist_error[g] <= bank_error[BASE] || bank_error[BASE + 1] || bank_error[BASE + 4] || bank_error[BASE + 5];
    end
  end

  // write data
  // Each column pair has its own copy of the queue head and of the raw
  // word, so that no register drives banks across the whole spine. A copy
  // loads whenever its source holds a word, because the word of a granted
  // write is the one still in the source in the grant's cycle.
  // packed, since each copy has a clock of its own
  logic [3:0][255:0] queue_copy;
  logic [3:0][255:0] raw_copy;

  for (genvar g = 0; g < 4; g++) begin : g_copy
    logic clk_queue_copy;
    logic clk_raw_copy;

    hif_clock_gate u_gate_queue_copy (
      .clk         (clk),
      .enable      (queue_valid || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_queue_copy)
    );

    always_ff @(posedge clk_queue_copy) begin
      queue_copy[g] <= queue_data;
    end

    hif_clock_gate u_gate_raw_copy (
      .clk         (clk),
      .enable      (raw_valid || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_raw_copy)
    );

    always_ff @(posedge clk_raw_copy) begin
      raw_copy[g] <= raw_data;
    end
  end

  // read tags
  always_ff @(posedge clk_control) begin
    if (reset) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      tag4_valid <= 1'b0;
    end else begin
      tag1_valid <= rd_valid;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      tag4_valid <= tag3_valid;
    end
  end

  always_ff @(posedge clk_control) begin
    tag1_bank <= read_hit;
    tag1_lane <= rd_lane;
    tag1_all  <= rd_all;
    tag2_lane <= tag1_lane;
    tag2_all  <= tag1_all;
    tag3_lane <= tag2_lane;
    tag3_all  <= tag2_all;
    tag4_lane <= tag3_lane;
    tag4_all  <= tag3_all;
  end

  // read mux
  always_comb begin
    read_word = '0;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 8; s++) begin
        read_word[32*s +: 32] = read_word[32*s +: 32] | (group_word[g][32*s +: 32] & {32{tag3_group[g][s]}});
      end
    end
  end

  // central read register
  // The word is registered once in the central band between the column
  // pairs and the spine registers, which sit beside the partitions' pins
  // on both sides of the spine.
  hif_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (tag3_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_q <= read_word;
  end

  // spine registers
  for (genvar p = 0; p < 4; p++) begin : g_spine
    logic clk_spine;

    assign tag4_part[p] = tag4_valid && (tag4_all || (tag4_lane[2:1] == 2'(p)));

    hif_clock_gate u_gate_spine (
      .clk         (clk),
      .enable      (tag4_part[p] || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_spine)
    );

    logic [255:0] spine_q;

    always_ff @(posedge clk_spine) begin
      spine_q <= read_q;
    end

    assign part_rd_data[256*p +: 256] = spine_q;

    always_ff @(posedge clk_control) begin
      if (reset) begin
        part_rd_valid[p] <= 1'b0;
      end else begin
        part_rd_valid[p] <= tag4_part[p];
      end
    end

    always_ff @(posedge clk_control) begin
      part_rd_lane[3*p +: 3] <= tag4_lane;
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

module hif_tm_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         active,
  input  logic [1:0]   pass_num,
  input  logic         pass_start,
  input  logic         discard,
  input  logic [7:0]   cx,
  input  logic [7:0]   cy,
  input  logic [7:0]   part_wr_valid,
  input  logic [63:0]  part_wr_bin,
  input  logic [255:0] part_wr_data,
  output logic         queue_valid,
  output logic [3:0]   queue_bank,
  output logic [7:0]   queue_addr,
  output logic [255:0] queue_data,
  input  logic         queue_pop,
  output logic         busy
);

  logic checked = 1'b0;

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 268;
  localparam int SLICES = 9;

  logic         reset;
  logic         control_enable;
  logic         clk_control;

  logic [7:0]   port_valid;
  logic [7:0]   port_bin [8];
  logic [31:0]  port_data [8];

  logic [7:0]   lane_valid;
  logic [7:0]   lane_bin [8];
  logic [31:0]  lane_data [8];
  logic [7:0]   line_busy;
  logic [1:0]   pass_q;

  logic         word_any;
  logic         word_all;
  logic         word_one_bin;
  logic [7:0]   word_bin;
  logic [7:0]   carrier;
  logic [7:0]   relative;
  logic         in_window;
  logic         word_keep;
  logic [12:0]  output_count;
  logic [4:0]   group;
  logic [3:0]   word_bank;
  logic [7:0]   word_addr;
  logic         assembly_valid;
  logic [3:0]   assembly_bank;
  logic [7:0]   assembly_addr;
  logic [255:0] assembly_data;
  logic         clk_assembly;

  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] entry_head;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select [SLICES];
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         head_load;
  logic         clk_head;

  assign reset = !rst_n;

  // control flops
  assign control_enable = active || busy || pass_start || (|part_wr_valid);

  hif_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // partition port registers
  always_ff @(posedge clk_control) begin
    if (reset) begin
      port_valid <= '0;
    end else begin
      port_valid <= part_wr_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic clk_port;

    hif_clock_gate u_gate_port (
      .clk         (clk),
      .enable      ((|part_wr_valid[2*p +: 2]) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_port)
    );

    for (genvar h = 0; h < 2; h++) begin : g_lane
      logic [7:0]  bin_q;
      logic [31:0] data_q;

      always_ff @(posedge clk_port) begin
        bin_q  <= part_wr_bin[8*(2*p+h) +: 8];
        data_q <= part_wr_data[32*(2*p+h) +: 32];
      end

      assign port_bin[2*p+h]  = bin_q;
      assign port_data[2*p+h] = data_q;
    end
  end

  // pass number
  // The pass is stable long before its first write, so the write path
  // works from registered copies of it. Each lane has its own tap select.
  always_ff @(posedge clk_control) begin
    pass_q <= pass_num;
  end

  // lane deskew
  // Lane i is delayed by 14-2i cycles in pass 1 and 7-i in pass 2, so the
  // line of lane i is 14-2i stages long and pass 2 taps it halfway.
  for (genvar i = 0; i < 8; i++) begin : g_deskew
    localparam int LENGTH = 14 - 2 * i;
    localparam int TAP2 = 7 - i;

    if (LENGTH == 0) begin : g_direct
      logic written;

      always_ff @(posedge clk_control) begin
        written <= pass_num != 2'd3;
      end

      assign lane_valid[i] = port_valid[i] && written;
      assign lane_bin[i]   = port_bin[i];
      assign lane_data[i]  = port_data[i];
      assign line_busy[i]  = 1'b0;
    end else begin : g_line
      logic [LENGTH-1:0] line_valid;
      logic [7:0]        line_bin [LENGTH];
      logic [31:0]       line_data [LENGTH];
      logic              clk_line;

      hif_clock_gate u_gate_line (
        .clk         (clk),
        .enable      (port_valid[i] || line_busy[i] || reset),
        .test_enable (test_enable),
        .gated_clk   (clk_line)
      );

      always_ff @(posedge clk_line) begin
        if (reset) begin
          line_valid <= '0;
        end else begin
          line_valid <= {line_valid[LENGTH-2:0], port_valid[i]};
        end
      end

      always_ff @(posedge clk_line) begin
        line_bin[0]  <= port_bin[i];
        line_data[0] <= port_data[i];
        for (int k = 1; k < LENGTH; k++) begin
          line_bin[k]  <= line_bin[k-1];
          line_data[k] <= line_data[k-1];
        end
      end

      assign line_busy[i] = |line_valid;

      // tap of passes 1, 2 and 3, none in pass 4
      logic [2:0] tap;

      always_ff @(posedge clk_control) begin
        tap <= {pass_num == 2'd2, pass_num == 2'd1, pass_num == 2'd0};
      end

      assign lane_valid[i] = (tap[0] && line_valid[LENGTH-1]) || (tap[1] && line_valid[TAP2-1])
                          || (tap[2] && port_valid[i]);
      assign lane_bin[i]   = (line_bin[LENGTH-1] & {8{tap[0]}}) | (line_bin[TAP2-1] & {8{tap[1]}})
                          | (port_bin[i] & {8{tap[2]}});
      assign lane_data[i]  = (line_data[LENGTH-1] & {32{tap[0]}}) | (line_data[TAP2-1] & {32{tap[1]}})
                          | (port_data[i] & {32{tap[2]}});
    end
  end

  // one bin per write word
  assign word_any = |lane_valid;
  assign word_all = &lane_valid;
  assign word_bin = lane_bin[0];

  always_comb begin
    word_one_bin = 1'b1;
    for (int i = 1; i < 8; i++) begin
      if (lane_bin[i] != word_bin) begin
        word_one_bin = 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) (word_any && !discard) |-> (word_all && word_one_bin))
    else $error("tm write word mixes lanes or bins");

  // crop window and write address
  assign carrier   = (pass_q == 2'd0) ? cx : cy;
  assign relative  = word_bin - carrier;
  assign in_window = relative[7] == relative[6];
  assign word_keep = (pass_q == 2'd2) || in_window;

  always_comb begin
    unique case (pass_q)
      2'd0: group = output_count[12:8];
      2'd1: group = {1'b0, output_count[11:8]};
      default: group = {1'b0, output_count[10:7]};
    endcase
  end

  always_comb begin
    unique case (pass_q)
      2'd0: begin
        word_bank = relative[6:3];
        word_addr = {relative[2:0], group};
      end
      2'd1: begin
        word_bank = group[3:0];
        word_addr = {1'b0, relative[6:0]};
      end
      default: begin
        word_bank = group[3:0];
        word_addr = {1'b0, word_bin[6:0]};
      end
    endcase
  end

  always_ff @(posedge clk_control) begin
    if (reset || pass_start) begin
      output_count   <= '0;
      assembly_valid <= 1'b0;
    end else begin
      if (lane_valid[0]) begin
        output_count <= output_count + 13'd1;
      end
      assembly_valid <= lane_valid[0] && word_keep && !discard;
    end
  end

  hif_clock_gate u_gate_assembly (
    .clk         (clk),
    .enable      (lane_valid[0] || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_assembly)
  );

  always_ff @(posedge clk_assembly) begin
    assembly_bank <= word_bank;
    assembly_addr <= word_addr;
    for (int i = 0; i < 8; i++) begin
      assembly_data[32*i +: 32] <= lane_data[i];
    end
  end

  // write queue
  // Words wait in a ring of entries and leave through a head register, so
  // the bank arbitration starts from flops. The read select is kept once
  // for every 32-bit slice of the entry to keep the fanout of each low.
  assign queue_push = assembly_valid;
  assign head_load  = (queue_count != 3'd0) && (!queue_valid || queue_pop);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic clk_entry;

    hif_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((queue_push && write_select[k]) || reset),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    logic [ENTRY_WIDTH-1:0] entry_q;

    always_ff @(posedge clk_entry) begin
      entry_q <= {assembly_bank, assembly_addr, assembly_data};
    end

    assign entry[k] = entry_q;
  end

  hif_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = 32 * s;
    localparam int SIZE = (ENTRY_WIDTH - LOW < 32) ? ENTRY_WIDTH - LOW : 32;

    always_ff @(posedge clk_head) begin
      if (reset) begin
        read_select[s] <= QUEUE_DEPTH'(1);
      end else if (head_load) begin
        read_select[s] <= {read_select[s][QUEUE_DEPTH-2:0], read_select[s][QUEUE_DEPTH-1]};
      end
    end

    logic [SIZE-1:0] slice_q;

    always_comb begin
      slice_q = '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        slice_q = slice_q | (entry[k][LOW +: SIZE] & {SIZE{read_select[s][k]}});
      end
    end

    always_ff @(posedge clk_head) begin
      entry_head[LOW +: SIZE] <= slice_q;
    end
  end

  assign {queue_bank, queue_addr, queue_data} = entry_head;

  always_ff @(posedge clk_control) begin
    if (reset) begin
      write_select <= QUEUE_DEPTH'(1);
      queue_count  <= '0;
      queue_valid  <= 1'b0;
    end else begin
      if (queue_push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(head_load);
      if (head_load) begin
        queue_valid <= 1'b1;
      end else if (queue_pop) begin
        queue_valid <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) !(queue_push && !head_load && (queue_count == 3'(QUEUE_DEPTH))))
    else $error("tm write queue overflow");

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checked) queue_pop |-> queue_valid)
    else $error("tm write queue underflow");

  assign busy = (|port_valid) || (|line_busy) || assembly_valid || (queue_count != 3'd0) || queue_valid;

  // Assertions wait for the first reset, because a random start state
  // means nothing before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      checked <= 1'b1;
    end
  end

endmodule

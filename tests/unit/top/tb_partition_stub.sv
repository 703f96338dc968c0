// Each lane checks every sample against the value the pass before wrote, and
// its outputs are released by its input, as a real lane's are.
module tb_partition_stub #(
  parameter int P = 0,
  parameter int LATENCY = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         part_enable,
  input  logic         tm_rd_valid,
  input  logic [2:0]   tm_rd_lane,
  input  logic [255:0] tm_rd_data,
  output logic [1:0]   tm_wr_valid,
  output logic [15:0]  tm_wr_bin,
  output logic [63:0]  tm_wr_data,
  input  logic         pass_start,
  input  logic [1:0]   pass_num,
  input  logic         pass_flush,
  output logic         pass_done,
  output logic [27:0]  pass_peak,
  output logic [1:0]   sat_event,
  output logic [1:0]   acc_sat_event
);

  import tb_engine_pkg::*;

  typedef struct {
    longint due;
    int     transform;
    int     position;
  } output_t;

  logic         rd_valid_q;
  logic [2:0]   rd_lane_q;
  logic [255:0] rd_data_q;
  logic         start_q;
  logic         flush_q;

  int           pass;
  int           size;
  bit           flush_seen;
  longint       cycle;

  int           fifo [2][$];
  int           pushed [2];
  int           fed [2];
  output_t      pending [2][$];

  always_ff @(posedge clk) begin
    rd_valid_q <= tm_rd_valid;
    rd_lane_q  <= tm_rd_lane;
    rd_data_q  <= tm_rd_data;
    start_q    <= pass_start;
    flush_q    <= pass_flush;
  end

  function automatic int expected(int lane, int transform, int position);
    frame_t frame = frame_list[current_frame];
    int column;
    int row;
    case (pass)
      0: return raw_pixel(frame.seed, 8 * transform + lane, position) & 16'h3fff;
      1: begin
        column = 8 * transform + lane;
        return tag(1, position, window_bin(frame.cx, column));
      end
      2: begin
        column = 8 * transform + lane;
        return tag(2, column, window_bin(frame.cy, position));
      end
      default: begin
        row = 32 * P + 2 * transform + (lane & 1);
        return tag(3, position, row);
      end
    endcase
  endfunction

  // a raw pixel is used as its low 14 bits
  task automatic push_sample(int h, int value);
    int lane = 2 * P + h;
    int want = expected(lane, pushed[h] / size, pushed[h] % size);
    if (pass == 0) begin
      value = value & 16'h3fff;
    end
    if (value != want) begin
      if (errors < 20) begin
        $display("ERROR partition %0d lane %0d pass %0d transform %0d sample %0d: got %08h expected %08h",
                 P, lane, pass + 1, pushed[h] / size, pushed[h] % size, value, want);
      end
      errors++;
    end
    checked_samples++;
    fifo[h].push_back(value);
    pushed[h]++;
  endtask

  always_ff @(posedge clk) begin
    output_t item;
    int lane;
    bit busy;
    bit advance;
    tm_wr_valid   <= '0;
    sat_event     <= '0;
    acc_sat_event <= '0;
    cycle = cycle + 1;
    if (!rst_n) begin
      pass_done <= 1'b0;
      pass_peak <= '0;
      cycle = 0;
    end else begin
      if (start_q) begin
        pass = int'(pass_num);
        size = (pass_num[1]) ? 128 : 256;
        flush_seen = 0;
        pass_done <= 1'b0;
        for (int h = 0; h < 2; h++) begin
          fifo[h].delete();
          pending[h].delete();
          pushed[h] = 0;
          fed[h] = 0;
        end
      end
      if (flush_q) begin
        flush_seen = 1;
      end

      // words from the transpose memory
      if (rd_valid_q && flush_seen) begin
        $display("ERROR partition %0d word after pass_flush", P);
        errors++;
      end
      if (rd_valid_q) begin
        for (int h = 0; h < 2; h++) begin
          lane = 2 * P + h;
          if (pass == 2) begin
            push_sample(h, int'(rd_data_q[32*lane +: 32]));
          end else if (int'(rd_lane_q) == lane) begin
            if (pass == 0) begin
              for (int k = 0; k < 16; k++) begin
                push_sample(h, int'(rd_data_q[16*k +: 16]));
              end
            end else begin
              for (int k = 0; k < 8; k++) begin
                push_sample(h, int'(rd_data_q[32*k +: 32]));
              end
            end
          end
        end
      end

      // one sample a cycle into each lane, flush samples after the last
      for (int h = 0; h < 2; h++) begin
        advance = 0;
        if (fifo[h].size() != 0) begin
          void'(fifo[h].pop_front());
          advance = 1;
        end else if (flush_seen && (fed[h] < ((pushed[h] + size - 1) / size) * size + size)) begin
          advance = 1;
        end
        if (advance) begin
          if ((fed[h] >= size) && (fed[h] - size < pushed[h])) begin
            item.due = cycle + LATENCY;
            item.transform = (fed[h] - size) / size;
            item.position = (fed[h] - size) % size;
            pending[h].push_back(item);
          end
          fed[h]++;
        end
      end

      // outputs
      for (int h = 0; h < 2; h++) begin
        lane = 2 * P + h;
        if ((pending[h].size() != 0) && (pending[h][0].due <= cycle)) begin
          int bin;
          item = pending[h].pop_front();
          bin = bitrev(item.position, (size == 256) ? 8 : 7);
          sat_event[h] <= (pass == frame_list[current_frame].clip_pass) && (item.position == 0);
          if (pass != 3) begin
            tm_wr_valid[h] <= 1'b1;
            tm_wr_bin[8*h +: 8] <= 8'(bin);
            tm_wr_data[32*h +: 32] <= tag(pass + 1, 8 * item.transform + lane, bin);
          end else if (item.position == 0) begin
            acc_sat_event[h] <= 1'b1;
          end
        end
      end

      // done once every real output has left
      busy = 0;
      for (int h = 0; h < 2; h++) begin
        if ((fifo[h].size() != 0) || (pending[h].size() != 0)
            || (fed[h] < ((pushed[h] + size - 1) / size) * size + size)) begin
          busy = 1;
        end
      end
      if (flush_seen && !busy && !pass_done && !start_q) begin
        pass_done <= 1'b1;
        pass_peak <= 28'(frame_list[current_frame].peak[pass][P]);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (tm_rd_valid || pass_start || pass_flush) |-> part_enable)
    else $error("partition %0d request without part_enable", P);

  assert property (@(posedge clk) disable iff (!rst_n) pass_start |-> $past(part_enable, 4))
    else $error("partition %0d pass_start less than 4 cycles after part_enable", P);

endmodule

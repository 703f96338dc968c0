module hif_mbist #(
  parameter int ADDR_WIDTH = 8,
  parameter int ERROR_INPUTS = 4,
  parameter int PARTITIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  start,

  output logic                    bist_active,
  output logic                    bist_ce,
  output logic                    bist_we,
  output logic [ADDR_WIDTH-1:0]   bist_addr,
  output logic                    bist_data,
  output logic                    bist_check,
  input  logic [ERROR_INPUTS-1:0] bist_error,

  output logic                  part_mbist_start,
  input  logic [PARTITIONS-1:0] part_mbist_done,
  input  logic [PARTITIONS-1:0] part_mbist_fail,

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [PARTITIONS-1:0] part_fail,
  output logic                  tm_fail
);

  // the partitions are started once part_enable has had time to open their clocks
  localparam logic [3:0] PART_START_DELAY = 4'd8;
  // room for pipeline registers on the bus and its error returns
  localparam logic [3:0] ERROR_WAIT = 4'd12;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDR_WIDTH-1:0] TOP_ADDR = '1;

  logic                  run_clk;
  logic                  run_enable;
  logic                  begin_run;
  logic                  starting;
  logic                  running;

  logic                  marching;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] addr;
  logic                  second;
  logic [3:0]            tail;
  logic [3:0]            part_delay;
  logic [PARTITIONS-1:0] part_seen_low;
  logic [PARTITIONS-1:0] part_finished;

  logic                  has_second;
  logic                  descending;
  logic                  op_write;
  logic                  op_data;
  logic                  last_addr;
  logic [2:0]            next_element;
  logic                  next_descending;

  // A start is taken into a flop first and acted on in the next cycle.
  assign begin_run  = start && !running && !starting;
  assign run_enable = !rst_n || begin_run || starting || running;
  assign busy       = starting || running;

  hif_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign has_second      = element != 3'd0 && element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign op_write        = element == 3'd0 || second;
  assign op_data         = second ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_addr       = descending ? addr == '0 : addr == TOP_ADDR;
  assign next_element    = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= begin_run;
    end
  end

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      running          <= 1'b0;
      done             <= 1'b0;
      part_fail        <= '0;
      tm_fail          <= 1'b0;
      marching         <= 1'b0;
      element          <= 3'd0;
      addr             <= '0;
      second           <= 1'b0;
      tail             <= 4'd0;
      part_delay       <= 4'd0;
      part_seen_low    <= '0;
      part_finished    <= '0;
      part_mbist_start <= 1'b0;
      bist_active      <= 1'b0;
      bist_ce          <= 1'b0;
      bist_we          <= 1'b0;
      bist_addr        <= '0;
      bist_data        <= 1'b0;
      bist_check       <= 1'b0;
    end else if (starting) begin
      running       <= 1'b1;
      part_fail     <= '0;
      tm_fail       <= 1'b0;
      marching      <= 1'b1;
      element       <= 3'd0;
      addr          <= '0;
      second        <= 1'b0;
      tail          <= 4'd0;
      part_delay    <= 4'd0;
      part_seen_low <= '0;
      part_finished <= '0;
    end else begin
      // bank bus
      bist_active <= marching;
      bist_ce     <= marching;
      bist_we     <= marching && op_write;
      bist_addr   <= addr;
      bist_data   <= op_data;
      bist_check  <= marching && !op_write;

      // march order
      if (marching) begin
        if (has_second && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_addr) begin
            addr <= descending ? addr - 1'b1 : addr + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            marching <= 1'b0;
          end else begin
            element <= next_element;
            addr    <= next_descending ? TOP_ADDR : '0;
          end
        end
      end else if (tail != ERROR_WAIT) begin
        tail <= tail + 4'd1;
      end

      if (|bist_error) begin
        tm_fail <= 1'b1;
      end

      // partitions
      part_mbist_start <= part_delay == PART_START_DELAY - 4'd1;
      if (part_delay != PART_START_DELAY) begin
        part_delay <= part_delay + 4'd1;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!part_mbist_done[p]) begin
          part_seen_low[p] <= 1'b1;
        end
        if (part_seen_low[p] && part_mbist_done[p] && !part_finished[p]) begin
          part_finished[p] <= 1'b1;
          part_fail[p]     <= part_mbist_fail[p];
        end
      end

      if (!marching && tail == ERROR_WAIT && &part_finished) begin
        running <= 1'b0;
        done    <= 1'b1;
      end

      // a new start clears done at once, the run begins a cycle later
      if (begin_run) begin
        done <= 1'b0;
      end
    end
  end

  assign fail = tm_fail || |part_fail;

endmodule

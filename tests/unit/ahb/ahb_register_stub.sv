module ahb_register_stub (
  input  logic        clk,
  input  logic        rst_n,
  input  int          ack_delay,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        irq_core
);

  logic [31:0] registers [16];
  int          writes;
  int          requests;
  int          countdown = 0;
  logic        busy = 1'b0;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        finish;
  logic        finish_write;
  logic [11:2] finish_addr;
  logic [31:0] finish_wdata;

  assign irq_core = registers[15][0];

  // ack_delay 0 answers in the request's cycle, N within 1 to N cycles
  assign finish       = ack_delay == 0 ? reg_req : busy && countdown == 1;
  assign finish_write = ack_delay == 0 ? reg_write : held_write;
  assign finish_addr  = ack_delay == 0 ? reg_addr : held_addr;
  assign finish_wdata = ack_delay == 0 ? reg_wdata : held_wdata;

  // sixteen registers from 0x000, ERROR above
  assign reg_ack   = finish;
  assign reg_error = finish && finish_addr >= 10'd16;
  assign reg_rdata = finish && !finish_write && finish_addr < 10'd16 ? registers[finish_addr[5:2]] : 32'hdead_beef;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        registers[i] <= 32'd0;
      end
    end else begin
      if (reg_req) begin
        requests++;
        assert (!busy) else $error("stub: request while busy");
        held_write <= reg_write;
        held_addr  <= reg_addr;
        held_wdata <= reg_wdata;
        if (ack_delay > 0) begin
          busy      <= 1'b1;
          countdown <= $urandom_range(ack_delay, 1);
        end
      end else if (busy) begin
        assert (reg_write == held_write && reg_addr == held_addr && reg_wdata == held_wdata)
          else $error("stub: register bus changed during an access");
        countdown <= countdown - 1;
        if (countdown == 1) begin
          busy <= 1'b0;
        end
      end
      if (finish && finish_write && finish_addr < 10'd16) begin
        registers[finish_addr[5:2]] <= finish_wdata;
        writes++;
      end
    end
  end

endmodule

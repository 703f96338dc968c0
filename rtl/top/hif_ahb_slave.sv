module hif_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn_sync_n,
  input  logic        clk_core,
  input  logic        core_rst_sync_n,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  hsize,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  input  logic        irq_core,
  output logic        irq
);

  // core down for this many hclk cycles ends a waiting access with ERROR
  localparam logic [2:0] CORE_DOWN_LIMIT = 3'd6;

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DATA,
    AHB_PEND,
    AHB_WAIT,
    AHB_ERROR_FIRST,
    AHB_ERROR_LAST
  } ahb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_state_t;

  ahb_state_t  ahb_state;
  ahb_state_t  ahb_state_next;
  core_state_t core_state;

  logic        ahb_up;
  logic        request;
  logic [2:0]  core_down_count;
  logic        core_up_ahb;
  logic        ack_ahb;
  logic        taken_ahb;
  logic        access_start;
  logic        access_legal;
  logic        issue;
  logic        complete;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        addr_clk;
  logic        wdata_clk;
  logic        rdata_clk;
  logic        rdata_enable;

  logic        core_up;
  logic        ack;
  logic        taken;
  logic        request_core;
  logic        ahb_up_core;
  logic        accept;
  logic        respond;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        copy_clk;
  logic        copy_enable;
  logic        response_clk;

  // hclk side

  hif_sync #(.WIDTH(4)) u_sync_ahb (
    .clk (hclk),
    .d   ({core_up, ack, taken, irq_core}),
    .q   ({core_up_ahb, ack_ahb, taken_ahb, irq})
  );

  assign access_start = hsel && hready && htrans[1] && (ahb_state == AHB_IDLE || ahb_state == AHB_ERROR_LAST);
  assign access_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
  // after an hclk reset the core may still be working on the last request,
  // so a new one waits until the core has neither taken nor answered one
  assign issue        = ahb_state == AHB_PEND && core_up_ahb && !ack_ahb && !taken_ahb;
  assign complete     = ahb_state == AHB_WAIT && ack_ahb;

  always_comb begin
    ahb_state_next = ahb_state;
    case (ahb_state)
      AHB_IDLE,
      AHB_ERROR_LAST: begin
        ahb_state_next = AHB_IDLE;
        if (access_start) begin
          ahb_state_next = access_legal ? AHB_DATA : AHB_ERROR_FIRST;
        end
      end
      AHB_DATA: begin
        ahb_state_next = AHB_PEND;
      end
      AHB_PEND: begin
        if (issue) begin
          ahb_state_next = AHB_WAIT;
        end else if (!core_up_ahb && core_down_count == CORE_DOWN_LIMIT) begin
          ahb_state_next = AHB_ERROR_FIRST;
        end
      end
      AHB_WAIT: begin
        // an acknowledge seen in the same cycle as the core reset still counts
        if (ack_ahb) begin
          ahb_state_next = response_error ? AHB_ERROR_FIRST : AHB_IDLE;
        end else if (!core_up_ahb) begin
          ahb_state_next = AHB_ERROR_FIRST;
        end
      end
      AHB_ERROR_FIRST: begin
        ahb_state_next = AHB_ERROR_LAST;
      end
      default: begin
        ahb_state_next = AHB_IDLE;
      end
    endcase
  end

  // control
  always_ff @(posedge hclk) begin
    if (!hresetn_sync_n) begin
      ahb_state       <= AHB_IDLE;
      ahb_up          <= 1'b0;
      request         <= 1'b0;
      core_down_count <= 3'd0;
    end else begin
      ahb_state <= ahb_state_next;
      ahb_up    <= 1'b1;
      if (issue) begin
        request <= 1'b1;
      end else if (ahb_state == AHB_WAIT && ahb_state_next != AHB_WAIT) begin
        request <= 1'b0;
      end
      if (ahb_state == AHB_PEND && !core_up_ahb) begin
        core_down_count <= core_down_count + 3'd1;
      end else if (ahb_state != AHB_PEND) begin
        core_down_count <= 3'd0;
      end
    end
  end

  assign hreadyout = ahb_state == AHB_IDLE || ahb_state == AHB_ERROR_LAST;
  assign hresp     = ahb_state == AHB_ERROR_FIRST || ahb_state == AHB_ERROR_LAST;

  // held address and direction
  // loaded only at the start of an access and kept through an hclk reset,
  // so that the core can finish a write whose request it has already taken
  hif_clock_gate u_gate_addr (
    .clk         (hclk),
    .enable      (access_start && access_legal),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    held_addr  <= haddr[11:2];
    held_write <= hwrite;
  end

  // held write data, one cycle before the request rises
  hif_clock_gate u_gate_wdata (
    .clk         (hclk),
    .enable      (ahb_state == AHB_DATA && held_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    held_wdata <= hwdata;
  end

  // read data
  assign rdata_enable = !hresetn_sync_n || (complete && !held_write);

  hif_clock_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hresetn_sync_n) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= response_rdata;
    end
  end

  // clk_core side

  hif_sync #(.WIDTH(2)) u_sync_core (
    .clk (clk_core),
    .d   ({request, ahb_up}),
    .q   ({request_core, ahb_up_core})
  );

  assign accept  = core_state == CORE_IDLE && request_core && ahb_up_core;
  assign respond = core_state == CORE_BUSY && reg_ack;

  // control
  // after a reset the core waits for the request to fall, so that a request
  // left high across the reset is never taken as a new one
  always_ff @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      core_state <= CORE_WAIT_LOW;
      core_up    <= 1'b0;
      ack        <= 1'b0;
      taken      <= 1'b0;
      reg_req    <= 1'b0;
    end else begin
      core_up <= 1'b1;
      reg_req <= accept;
      if (accept) begin
        taken <= 1'b1;
      end else if (respond) begin
        taken <= 1'b0;
      end
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (accept) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (respond) begin
            core_state <= CORE_ACKED;
            ack        <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            ack        <= 1'b0;
          end
        end
      endcase
    end
  end

  // register bus copies
  assign copy_enable = !core_rst_sync_n || accept;

  hif_clock_gate u_gate_copy (
    .clk         (clk_core),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_sync_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= 32'd0;
    end else begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // response
  // no reset and no load during reset, so that the hclk side can still take
  // a response whose acknowledge it saw as the core reset began
  hif_clock_gate u_gate_response (
    .clk         (clk_core),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= reg_rdata;
    response_error <= reg_error;
  end

endmodule

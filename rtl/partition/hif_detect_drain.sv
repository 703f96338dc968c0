module hif_detect_drain (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 ready,
  output logic                 bank_ce,
  output logic [7:0]           bank_addr,
  input  logic [3:0][127:0]    bank_rdata,
  output logic                 image_valid,
  output logic                 image_sof,
  output logic                 image_eof,
  output logic [127:0]         image_data,
  output logic                 busy
);

  logic       active;
  logic [4:0] row;
  logic [4:0] beat;
  logic       issued;
  logic [1:0] issued_slot;
  logic [1:0] issued_rotate;
  logic       issued_sof;
  logic       issued_eof;
  logic       last_beat;

  // beat b of row r reads address 8r + (b mod 8) of all four banks
  assign bank_ce   = active && ready;
  assign bank_addr = {row, beat[2:0]};
  assign last_beat = row == 5'd31 && beat == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row    <= '0;
      beat   <= '0;
    end else if (start) begin
      active <= 1'b1;
      row    <= '0;
      beat   <= '0;
    end else if (bank_ce) begin
      active <= !last_beat;
      {row, beat} <= {row, beat} + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= bank_ce;
    end
    if (bank_ce) begin
      issued_slot   <= beat[4:3];
      issued_rotate <= row[1:0];
      issued_sof    <= row == 5'd0 && beat == 5'd0;
      issued_eof    <= last_beat;
    end
  end

  // pixel e of the beat lies in bank (e + r) mod 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_valid <= 1'b0;
      image_sof   <= 1'b0;
      image_eof   <= 1'b0;
    end else begin
      image_valid <= issued;
      image_sof   <= issued && issued_sof;
      image_eof   <= issued && issued_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        image_data[32*pixel +: 32] <= bank_rdata[2'(pixel) + issued_rotate][32*issued_slot +: 32];
      end
    end
  end

  assign busy = active || issued || image_valid;

endmodule

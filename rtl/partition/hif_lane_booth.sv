module hif_lane_booth (
  input  logic [15:0]      value,
  output logic [7:0][2:0]  digits
);

  // radix-4 digit i as {neg, two, one}, from bits 2i+1, 2i and 2i-1
  logic [16:0] bits;

  assign bits = {value, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      digits[i][2] = bits[2*i+2];
      digits[i][1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      digits[i][0] = bits[2*i+1] ^ bits[2*i];
    end
  end

endmodule

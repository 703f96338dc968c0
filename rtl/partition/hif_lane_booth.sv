module hif_lane_booth (
  input  logic [15:0]      value,
  output logic [7:0][3:0]  digits
);

  // Radix-4 digit i from bits 2i+1, 2i and 2i-1, as the selects
  // {-2, +2, -1, +1}. A zero digit selects nothing.
  logic [16:0] bits;
  logic [7:0]  one;
  logic [7:0]  two;

  assign bits = {value, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      one[i]    = bits[2*i+1] ^ bits[2*i];
      two[i]    = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      digits[i] = {two[i] & bits[2*i+2], two[i] & ~bits[2*i+2], one[i] & bits[2*i+2], one[i] & ~bits[2*i+2]};
    end
  end

endmodule

module hif_lane_cmul #(
  parameter int Width    = 21,
  parameter int OutWidth = 21
) (
  input  logic                       clk,
  input  logic signed [Width-1:0]    a_re,
  input  logic signed [Width-1:0]    a_im,
  input  logic [7:0][2:0]            w_re,
  input  logic [7:0][2:0]            w_im,
  output logic signed [OutWidth-1:0] p_re,
  output logic signed [OutWidth-1:0] p_im
);

  // The factors arrive as radix-4 Booth digits {neg, two, one}, encoded
  // ahead of their registers. Each product is summed from its partial
  // products in a carry-save tree of its own, and both trees are registered
  // in carry-save form, so no carry chain precedes the first register. Sums
  // are kept modulo 2^SumWidth, which holds every bit of the rounded result.
  localparam int SumWidth = OutWidth + 14;
  localparam int Terms    = 9;

  typedef logic [SumWidth-1:0] sum_t;

  sum_t       terms_re [2][Terms];
  sum_t       terms_im [2][Terms];
  sum_t       tree_re  [4];
  sum_t       tree_im  [4];
  sum_t       save_re  [4];
  sum_t       save_im  [4];
  /* verilator lint_off UNUSEDSIGNAL */
  sum_t       total_re;
  sum_t       total_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // partial product with its sign bit inverted, at weight 4^position
  function automatic sum_t partial(input logic signed [Width-1:0] a, input logic [2:0] digit,
                                   input logic negate, input int position);
    logic [Width:0] select;
    logic [Width:0] value;
    sum_t           placed;
    if (digit[0]) begin
      select = {a[Width-1], a};
    end else if (digit[1]) begin
      select = {a, 1'b0};
    end else begin
      select = '0;
    end
    value  = (digit[2] ^ negate) ? ~select : select;
    placed = sum_t'({~value[Width], value[Width-1:0]});
    return placed << (2 * position);
  endfunction

  // the +1 of each negated partial product
  function automatic sum_t carry_in(input logic [7:0][2:0] digit, input logic negate);
    sum_t bits;
    bits = '0;
    for (int i = 0; i < 8; i++) begin
      bits[2*i] = digit[i][2] ^ negate;
    end
    return bits;
  endfunction

  // rounding constant less the sign corrections of all sixteen partial products
  function automatic sum_t offset();
    sum_t value;
    value = sum_t'(1) << 13;
    for (int i = 0; i < 8; i++) begin
      value = value - (sum_t'(2) << (Width + 2 * i));
    end
    return value;
  endfunction

  function automatic void compress(input sum_t x, input sum_t y, input sum_t z,
                                   output sum_t sum, output sum_t carry);
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic void reduce(input sum_t terms [Terms], output sum_t first, output sum_t second);
    sum_t level1 [6];
    sum_t level2 [4];
    sum_t level3 [3];
    for (int i = 0; i < 3; i++) begin
      compress(terms[3*i], terms[3*i+1], terms[3*i+2], level1[2*i], level1[2*i+1]);
    end
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], level3[0], level3[1]);
    level3[2] = level2[3];
    compress(level3[0], level3[1], level3[2], first, second);
  endfunction

  function automatic sum_t merge(input sum_t parts [4]);
    sum_t level1 [3];
    sum_t level2 [2];
    compress(parts[0], parts[1], parts[2], level1[0], level1[1]);
    level1[2] = parts[3];
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    return level2[0] + level2[1];
  endfunction

  // re = a_re*w_re - a_im*w_im, im = a_re*w_im + a_im*w_re
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      terms_re[0][i] = partial(a_re, w_re[i], 1'b0, i);
      terms_re[1][i] = partial(a_im, w_im[i], 1'b1, i);
      terms_im[0][i] = partial(a_re, w_im[i], 1'b0, i);
      terms_im[1][i] = partial(a_im, w_re[i], 1'b0, i);
    end
    terms_re[0][8] = carry_in(w_re, 1'b0) | offset();
    terms_re[1][8] = carry_in(w_im, 1'b1);
    terms_im[0][8] = carry_in(w_im, 1'b0) | offset();
    terms_im[1][8] = carry_in(w_re, 1'b0);
    reduce(terms_re[0], tree_re[0], tree_re[1]);
    reduce(terms_re[1], tree_re[2], tree_re[3]);
    reduce(terms_im[0], tree_im[0], tree_im[1]);
    reduce(terms_im[1], tree_im[2], tree_im[3]);
  end

  // carry-save register
  always_ff @(posedge clk) begin
    save_re <= tree_re;
    save_im <= tree_im;
  end

  // final sum and rounding shift
  assign total_re = merge(save_re);
  assign total_im = merge(save_im);

  always_ff @(posedge clk) begin
    p_re <= total_re[SumWidth-1:14];
    p_im <= total_im[SumWidth-1:14];
  end

endmodule

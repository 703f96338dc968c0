module hif_lane_cmul #(
  parameter int Width    = 21,
  parameter int OutWidth = 21
) (
  input  logic                       clk,
  input  logic [1:0][Width-1:0]      a_re,
  input  logic [1:0][Width-1:0]      a_im,
  input  logic [1:0][7:0][3:0]       w_re,
  input  logic [1:0][7:0][3:0]       w_im,
  output logic signed [OutWidth-1:0] p_re,
  output logic signed [OutWidth-1:0] p_im
);

  // The factors arrive as radix-4 Booth digits, each as four selects
  // {-2, +2, -1, +1} encoded ahead of their registers. Each product is summed from its partial
  // products in a carry-save tree of its own, and both trees are registered
  // in carry-save form, so no carry chain precedes the first register. Sums
  // are kept modulo 2^SumWidth, which holds every bit of the rounded result.
  // Operands come in two register copies, copy 0 for the real part and copy
  // 1 for the imaginary part, which halves the load on each register. Each
  // tree is registered as three rows, the six rows of an output are merged
  // to two in the next stage, and the carry-propagate add has the third.
  localparam int SumWidth = OutWidth + 14;
  localparam int Terms    = 9;

  typedef logic [SumWidth-1:0] sum_t;

  sum_t       terms_re [2][Terms];
  sum_t       terms_im [2][Terms];
  sum_t       tree_re  [6];
  sum_t       tree_im  [6];
  sum_t       save_re  [6];
  sum_t       save_im  [6];
  sum_t       pair_re  [2];
  sum_t       pair_im  [2];
  sum_t       mid_re   [2];
  sum_t       mid_im   [2];
  /* verilator lint_off UNUSEDSIGNAL */
  sum_t       total_re;
  sum_t       total_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // partial product with its sign bit inverted, at weight 4^position
  function automatic sum_t partial(input logic signed [Width-1:0] a, input logic [3:0] digit,
                                   input logic negate, input int position);
    logic [Width:0] single;
    logic [Width:0] double;
    logic [3:0]     select;
    logic [Width:0] value;
    sum_t           placed;
    single = {a[Width-1], a};
    double = {a, 1'b0};
    select = negate ? {digit[2], digit[3], digit[0], digit[1]} : digit;
    value  = ({(Width+1){select[0]}} & single) | ({(Width+1){select[1]}} & ~single) |
             ({(Width+1){select[2]}} & double) | ({(Width+1){select[3]}} & ~double);
    placed = sum_t'({~value[Width], value[Width-1:0]});
    return placed << (2 * position);
  endfunction

  // the +1 of each negated partial product
  function automatic sum_t carry_in(input logic [7:0][3:0] digit, input logic negate);
    sum_t bits;
    bits = '0;
    for (int i = 0; i < 8; i++) begin
      bits[2*i] = negate ? (digit[i][0] | digit[i][2]) : (digit[i][1] | digit[i][3]);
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

  // nine rows to three, in three levels
  function automatic void reduce(input sum_t terms [Terms], output sum_t first, output sum_t second,
                                 output sum_t third);
    sum_t level1 [6];
    sum_t level2 [4];
    for (int i = 0; i < 3; i++) begin
      compress(terms[3*i], terms[3*i+1], terms[3*i+2], level1[2*i], level1[2*i+1]);
    end
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    compress(level1[3], level1[4], level1[5], level2[2], level2[3]);
    compress(level2[0], level2[1], level2[2], first, second);
    third = level2[3];
  endfunction

  // six rows to two, in three levels
  function automatic void merge(input sum_t parts [6], output sum_t first, output sum_t second);
    sum_t level1 [4];
    sum_t level2 [3];
    compress(parts[0], parts[1], parts[2], level1[0], level1[1]);
    compress(parts[3], parts[4], parts[5], level1[2], level1[3]);
    compress(level1[0], level1[1], level1[2], level2[0], level2[1]);
    level2[2] = level1[3];
    compress(level2[0], level2[1], level2[2], first, second);
  endfunction

  // re = a_re*w_re - a_im*w_im, im = a_re*w_im + a_im*w_re
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      terms_re[0][i] = partial(a_re[0], w_re[0][i], 1'b0, i);
      terms_re[1][i] = partial(a_im[0], w_im[0][i], 1'b1, i);
      terms_im[0][i] = partial(a_re[1], w_im[1][i], 1'b0, i);
      terms_im[1][i] = partial(a_im[1], w_re[1][i], 1'b0, i);
    end
    terms_re[0][8] = carry_in(w_re[0], 1'b0) | offset();
    terms_re[1][8] = carry_in(w_im[0], 1'b1);
    terms_im[0][8] = carry_in(w_im[1], 1'b0) | offset();
    terms_im[1][8] = carry_in(w_re[1], 1'b0);
    reduce(terms_re[0], tree_re[0], tree_re[1], tree_re[2]);
    reduce(terms_re[1], tree_re[3], tree_re[4], tree_re[5]);
    reduce(terms_im[0], tree_im[0], tree_im[1], tree_im[2]);
    reduce(terms_im[1], tree_im[3], tree_im[4], tree_im[5]);
  end

  // carry-save register
  always_ff @(posedge clk) begin
    save_re <= tree_re;
    save_im <= tree_im;
  end

  // both products merged to one carry-save pair
  always_comb begin
    merge(save_re, pair_re[0], pair_re[1]);
    merge(save_im, pair_im[0], pair_im[1]);
  end

  always_ff @(posedge clk) begin
    mid_re <= pair_re;
    mid_im <= pair_im;
  end

  // final sum and rounding shift
  assign total_re = mid_re[0] + mid_re[1];
  assign total_im = mid_im[0] + mid_im[1];

  always_ff @(posedge clk) begin
    p_re <= total_re[SumWidth-1:14];
    p_im <= total_im[SumWidth-1:14];
  end

endmodule

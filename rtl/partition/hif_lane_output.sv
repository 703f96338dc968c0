module hif_lane_output #(
  parameter int Width = 27
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    gate_next,
  input  logic                    valid,
  input  logic                    sample_real,
  input  logic                    in_first,
  input  logic [7:0]              in_tag,
  input  logic signed [Width-1:0] in_re,
  input  logic signed [Width-1:0] in_im,
  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_last,
  output logic [7:0]              out_bin,
  output logic [15:0]             out_re,
  output logic [15:0]             out_im,
  output logic                    out_sat,
  output logic [27:0]             out_mag,
  output logic                    busy
);

  // tag: [0] real, [1] size256, [2] inverse, [7:3] shift

  logic                    gate_open;
  logic                    gated_clk;
  logic [7:0]              count;
  logic [7:0]              index;
  logic                    conj_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]              conj_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]              conj_index;
  logic signed [Width-1:0] conj_re;
  logic signed [Width-1:0] conj_im;
  logic [1:0][4:0]         conj_shift;
  logic [Width-1:0]        abs_re;
  logic [Width-1:0]        abs_im;
  logic                    shift_first;
  logic                    shift_last;
  logic                    shift_real;
  logic [7:0]              shift_bin;
  logic signed [Width:0]   shift_re;
  logic signed [Width:0]   shift_im;
  logic [Width-1:0]        shift_mag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]             round_re;
  logic [16:0]             round_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    clip_re;
  logic                    clip_im;
  logic [7:0]              reversed;
  logic [9:0]              occupancy;
  logic [9:0]              occupancy_next;

  // clock gate
  always_ff @(posedge clk) begin
    gate_open <= gate_next;
  end

  hif_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // position in the transform
  always_comb begin
    if (in_first) begin
      index = '0;
    end else if (in_tag[1]) begin
      index = count;
    end else begin
      index = {1'b0, count[6:0]};
    end
  end

  // conjugate for the inverse, and magnitudes
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count      <= '0;
      conj_first <= 1'b0;
      conj_tag   <= '0;
    end else begin
      count      <= index + 8'd1;
      conj_first <= in_first;
      conj_tag   <= in_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    conj_index <= index;
    conj_shift <= {2{in_tag[7:3]}};
    conj_re    <= in_re;
    conj_im    <= in_tag[2] ? -in_im : in_im;
    abs_re     <= (in_re ^ {Width{in_re[Width-1]}}) + Width'(in_re[Width-1]);
    abs_im     <= (in_im ^ {Width{in_im[Width-1]}}) + Width'(in_im[Width-1]);
  end

  // bin of a 128-point transform from the 8-bit reverse
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      reversed[i] = conj_index[7-i];
    end
  end

  // Output shift: 2v >>> s here and (x + 1) >>> 1 below give
  // (v + 2^(s-1)) >>> s, and v itself for s = 0.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      shift_first <= 1'b0;
      shift_last  <= 1'b0;
      shift_real  <= 1'b0;
    end else begin
      shift_first <= conj_first;
      shift_last  <= conj_tag[1] ? (conj_index == 8'd255) : (conj_index == 8'd127);
      shift_real  <= conj_tag[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    shift_re  <= signed'({conj_re, 1'b0}) >>> conj_shift[0];
    shift_im  <= signed'({conj_im, 1'b0}) >>> conj_shift[1];
    shift_mag <= (abs_re > abs_im) ? abs_re : abs_im;
    shift_bin <= conj_tag[1] ? reversed : {1'b0, reversed[7:1]};
  end

  // Rounding and saturation. The rounded value (x + 1) >>> 1 leaves the
  // 16-bit range exactly when x > 65534 or x < -65537, so the clip is found
  // on x itself, beside the add.
  assign round_re = shift_re[16:0] + 17'd1;
  assign round_im = shift_im[16:0] + 17'd1;
  assign clip_re  = (shift_re > (Width+1)'(65534)) || (shift_re < -(Width+1)'(65537));
  assign clip_im  = (shift_im > (Width+1)'(65534)) || (shift_im < -(Width+1)'(65537));

  always_ff @(posedge gated_clk) begin
    if (clip_re) begin
      out_re <= shift_re[Width] ? 16'h8000 : 16'h7fff;
    end else begin
      out_re <= round_re[16:1];
    end
    if (clip_im) begin
      out_im <= shift_im[Width] ? 16'h8000 : 16'h7fff;
    end else begin
      out_im <= round_im[16:1];
    end
    out_bin <= shift_bin;
    out_mag <= 28'(shift_mag);
  end

  // Strobes run on the free clock so that each lasts one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_sat   <= 1'b0;
    end else begin
      out_valid <= valid && shift_real;
      out_first <= valid && shift_real && shift_first;
      out_last  <= valid && shift_real && shift_last;
      out_sat   <= valid && shift_real && (clip_re || clip_im);
    end
  end

  // real samples occupancy the lane
  always_comb begin
    occupancy_next = occupancy;
    if (valid && sample_real) begin
      occupancy_next = occupancy_next + 10'd1;
    end
    if (valid && shift_real) begin
      occupancy_next = occupancy_next - 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      busy   <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      busy   <= (occupancy_next != '0);
    end
  end

endmodule

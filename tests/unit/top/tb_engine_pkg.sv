package tb_engine_pkg;

  localparam int MAX_FRAMES = 16;

  // one record for every frame the sensor sends, in order
  typedef struct {
    int seed;
    int beats;
    bit first;
    int frames;
    int cx;
    int cy;
    int shifts [4];
    int out_exp;
    int clip_pass;
    int peak [4][4];
  } frame_t;

  frame_t frame_list [MAX_FRAMES];
  int     frame_total = 0;

  // frame whose pass 1 started last, counted from 0
  int     current_frame = -1;
  int     errors = 0;
  int     checked_samples = 0;
  int     format_pixels = 0;

  function automatic int bitrev(int value, int bits);
    int result = 0;
    for (int b = 0; b < bits; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  // a pixel with a format error now and then, bits 15:14 set
  function automatic int raw_pixel(int seed, int row, int column);
    int value = (seed * 977 + row * 131 + column * 29 + ((row * column) >> 3)) & 16'h3fff;
    if (((row * 256 + column + seed) % 4099) == 0) begin
      value = value | 16'hc000;
    end
    return value;
  endfunction

  function automatic logic [31:0] tag(int kind, int a, int b);
    return {8'(kind * 37 + a), 8'(b), 8'(a), 8'(b ^ (kind << 4) ^ 8'h5a)};
  endfunction

  // bin of a kept output column or row
  function automatic int window_bin(int carrier, int kept);
    int offset = (kept < 64) ? kept : kept - 128;
    return (carrier + offset + 256) % 256;
  endfunction

  function automatic int bit_length(int value);
    int length = 0;
    while (value != 0) begin
      length = length + 1;
      value = value >>> 1;
    end
    return length;
  endfunction

  // exponents of the next frame from the peaks and cumulative exponents of
  // this one, and the pass whose outputs clipped (-1 for none)
  function automatic void next_exponents(input int peak [4], input int c [4], input int clip_pass,
                                         output int shifts [4]);
    int e [5];
    int previous_c;
    int growth [4] = '{10, 10, 9, 9};
    e[0] = 0;
    for (int k = 1; k <= 4; k++) begin
      previous_c = (k == 1) ? 0 : c[k-2];
      if ((clip_pass >= 0) && (clip_pass < k - 1)) begin
        e[k] = e[k-1] + growth[k-1];
      end else if (peak[k-1] != 0) begin
        e[k] = previous_c + bit_length(peak[k-1]) - 14;
      end else begin
        e[k] = c[k-1];
      end
      if (e[k] < e[k-1]) begin
        e[k] = e[k-1];
      end
      if (e[k] > e[k-1] + 31) begin
        e[k] = e[k-1] + 31;
      end
    end
    for (int k = 0; k < 4; k++) begin
      shifts[k] = e[k+1] - e[k];
    end
  endfunction

endpackage

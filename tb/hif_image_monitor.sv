module hif_image_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         image_valid,
  output logic         image_ready,
  input  logic         image_sof,
  input  logic         image_eof,
  input  logic [127:0] image_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import hif_tb_pkg::*;

  int          beat = 0;
  int unsigned hash = 0;
  int unsigned row_hash [128];
  int unsigned pixels [16384];
  bit          stalled = 0;
  logic [129:0] held = 0;

  initial image_ready = 0;

  always @(negedge clk) image_ready <= monitors_armed && $urandom_range(99) < ready_percent;

  function automatic void check_image();
    int index = images_done - image_base;
    int bad_rows = 0;
    if (index >= expect_sums) begin
      fail($sformatf("image %0d was not expected (%s has %0d sums)", index, case_name, expect_sums));
      return;
    end
    for (int row = 0; row < 128; row++)
      if (row_hash[row] != expect_hash[128 * index + row]) begin
        if (bad_rows < 4)
          fail($sformatf("%s sum %0d row %0d: hash %08h, expected %08h", case_name, index, row,
                         row_hash[row], expect_hash[128 * index + row]));
        bad_rows++;
      end
    if (index == 0 && expect_image.size() == 16384) begin
      int bad_pixels = 0;
      for (int p = 0; p < 16384; p++)
        if (pixels[p] != expect_image[p]) begin
          if (bad_pixels < 4)
            fail($sformatf("%s sum 0 pixel (%0d, %0d): %08h, expected %08h", case_name, p / 128, p % 128,
                           pixels[p], expect_image[p]));
          bad_pixels++;
        end
      if (bad_pixels == 0) note($sformatf("%s sum 0: all 16384 pixels match", case_name));
    end
    if (bad_rows == 0) note($sformatf("%s sum %0d: image matches", case_name, index));
    else fail($sformatf("%s sum %0d: %0d of 128 rows differ", case_name, index, bad_rows));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (beat != 0) note($sformatf("partial image of %0d beats cut by the core reset", beat));
      beat = 0;
      hash = 0;
      stalled = 0;
    end else if (monitors_armed) begin
      if (stalled) begin
        if (image_valid !== 1'b1) fail("image_valid fell before its beat transferred");
        else if ({image_sof, image_eof, image_data} !== held) fail("image beat changed while stalled");
      end
      if (image_valid === 1'b1 && image_ready) begin
        if (image_sof !== (beat == 0)) fail($sformatf("image_sof is %b at beat %0d", image_sof, beat));
        if (image_eof !== (beat == IMAGE_BEATS - 1)) fail($sformatf("image_eof is %b at beat %0d", image_eof, beat));
        if (image_sof === 1'b1 && beat != 0) begin
          beat = 0;
          hash = 0;
        end
        for (int j = 0; j < 4; j++) begin
          pixels[4 * beat + j] = image_data[32 * j +: 32];
          hash = 31 * hash + image_data[32 * j +: 32];
        end
        if (beat % ROW_BEATS == ROW_BEATS - 1) begin
          row_hash[beat / ROW_BEATS] = hash;
          hash = 0;
        end
        image_beats++;
        beat++;
        if (beat == IMAGE_BEATS) begin
          check_image();
          images_done++;
          beat = 0;
        end
      end else if (image_valid !== 1'b0 && image_valid !== 1'b1) begin
        fail("image_valid unknown");
      end
      stalled = image_valid === 1'b1 && !image_ready;
      held = {image_sof, image_eof, image_data};
    end
  end

endmodule

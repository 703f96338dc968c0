module hif_sensor_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sensor_valid,
  input  logic         sensor_ready,
  output logic         sensor_sof,
  output logic [127:0] sensor_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import hif_tb_pkg::*;

  logic [15:0] pixels [65536];

  longint accepted = 0;
  longint outside = 0;
  longint format_beats = 0;
  int     position = 0;
  longint last_start = -1000000;

  initial begin
    sensor_valid = 0;
    sensor_sof   = 0;
    sensor_data  = 0;
  end

  // accepted beats, framed as the ingest frames them
  always @(posedge clk) begin
    if (!rst_n) begin
      position = 0;
    end else if (monitors_armed && sensor_valid && sensor_ready === 1'b1) begin
      bit framed;
      framed = sensor_sof || position > 0;
      accepted++;
      if (framed)
        for (int j = 0; j < 8; j++)
          if (sensor_data[16 * j + 14 +: 2] != 0) begin
            format_beats++;
            break;
          end
      if (sensor_sof) begin
        position = 1;
        last_start = core_cycle;
        sof_cycles.push_back(core_cycle);
        // the steady power window, from the second frame start to the last
        if (steady_last_start > 0 && sof_cycles.size() == 2) $display("FIGURE steady_from_ns %0.3f", $realtime);
        if (steady_last_start > 0 && sof_cycles.size() == steady_last_start)
          $display("FIGURE steady_to_ns %0.3f", $realtime);
      end else if (position > 0) begin
        position = (position == FRAME_BEATS - 1) ? 0 : position + 1;
      end else begin
        outside++;
      end
    end
  end

  task automatic stop();
    @(negedge clk);
    sensor_valid = 0;
    sensor_sof   = 0;
  endtask

  // offers one beat and returns after the edge that takes it
  task automatic offer(input logic sof, input logic [127:0] data);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      @(negedge clk);
      sensor_valid = 0;
      repeat ($urandom_range(4, 1)) @(negedge clk);
    end else begin
      @(negedge clk);
    end
    sensor_valid = 1;
    sensor_sof   = sof;
    sensor_data  = data;
    do @(posedge clk); while (sensor_ready !== 1'b1 && !cancel);
  endtask

  // sends beats 0 to beats-1 of a scene; bits 15:14 set on every format_step-th beat
  task automatic send_frame(input scene_t scene, input int beats, input int format_step, input bit keep_valid);
    generate_frame(scene, pixels);
    if (frame_interval > 0) begin
      @(negedge clk);
      sensor_valid = 0;
      while (core_cycle + 1 < last_start + longint'(frame_interval) && !cancel) @(negedge clk);
    end
    for (int b = 0; b < beats && !cancel; b++) begin
      logic [127:0] data;
      for (int j = 0; j < 8; j++) data[16 * j +: 16] = pixels[256 * (b / ROW_BEATS) + 8 * (b % ROW_BEATS) + j];
      if (format_step > 0 && b % format_step == format_step - 1) data[16 * (b % 8) + 14 +: 2] = 2'(b % 3 + 1);
      offer(b == 0, data);
    end
    if (!keep_valid || cancel) stop();
  endtask

  // beats that carry no sensor_sof
  task automatic send_loose(input int beats);
    for (int b = 0; b < beats && !cancel; b++) begin
      logic [127:0] data;
      for (int j = 0; j < 8; j++) data[16 * j +: 16] = 16'($urandom_range(16383));
      offer(0, data);
    end
    stop();
  endtask

endmodule

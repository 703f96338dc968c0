module activity_top;
  timeunit 1ns;
  timeprecision 1ps;

  hif_tb hif_tb ();
  activity_window window ();

endmodule

module activity_window;
  timeunit 1ns;
  timeprecision 1ps;

  bit     open = 0;
  int     from_sof = -1;
  int     to_sof = -1;
  real    from_ns = -1.0;
  real    to_ns = -1.0;
  string  saif = "";
  realtime opened = 0.0;
  realtime closed = -1.0;

  // port events counted inside the window
  longint frames = 0;
  longint images = 0;
  longint table_writes = 0;
  longint cycles = 0;
  int     starts_seen = 0;

  wire sof_taken   = hif_tb.sensor_valid && hif_tb.sensor_ready && hif_tb.sensor_sof;
  wire image_taken = hif_tb.image_valid && hif_tb.image_ready && hif_tb.image_sof;

  // a Cy write (0x804 + 8k) writes table word k into every partition
  wire table_write = hif_tb.hsel && hif_tb.htrans[1] && hif_tb.hwrite && hif_tb.hreadyout &&
                     hif_tb.haddr[11] && hif_tb.haddr[2];

  task automatic open_window();
    open = 1;
    opened = $realtime;
    if (saif != "") begin
      $dumpfile(saif);
      $dumpvars(0, hif_tb.dut);
    end
  endtask

  task automatic close_window();
    open = 0;
    closed = $realtime;
    report();
    $finish;
  endtask

  function automatic void report();
    $display("WINDOW from_ns %0.3f to_ns %0.3f cycles %0d frames %0d images %0d table_writes %0d",
             opened, (closed < 0.0) ? $realtime : closed, cycles, frames, images, table_writes);
  endfunction

  // The idle window follows the testbench's own idle check, so that it
  // holds no configuration or table load whatever their length.
  initial begin
    void'($value$plusargs("from_sof=%d", from_sof));
    void'($value$plusargs("to_sof=%d", to_sof));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    void'($value$plusargs("saif=%s", saif));
    if ($test$plusargs("from_idle")) begin
      @(posedge hif_tb.idle_checking);
      open_window();
    end else if (from_ns >= 0.0) begin
      #(from_ns);
      open_window();
    end else if (from_sof < 0) begin
      @(posedge hif_tb.rst_core_n);
      open_window();
    end
  end

  initial begin
    if ($test$plusargs("to_idle")) begin
      @(negedge hif_tb.idle_checking);
      close_window();
    end else if (to_ns >= 0.0) begin
      #(to_ns);
      close_window();
    end
  end

  always @(posedge hif_tb.clk_core) begin
    if (sof_taken) begin
      $display("FRAME_START %0d at_ns %0.3f", starts_seen + 1, $realtime);
      starts_seen <= starts_seen + 1;
      if (starts_seen + 1 == from_sof) open_window();
      if (starts_seen + 1 == to_sof) close_window();
    end
    if (open) begin
      cycles <= cycles + 1;
      if (sof_taken) frames <= frames + 1;
      if (image_taken) images <= images + 1;
    end
  end

  always @(posedge hif_tb.hclk)
    if (open && table_write) table_writes <= table_writes + 1;

  final if (closed < 0.0) report();

endmodule

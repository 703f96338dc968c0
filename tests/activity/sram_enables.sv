module sram_enable_counter #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic read,
  input logic write
);

  longint reads = 0;
  longint writes = 0;

  // an unknown enable counts as enabled
  always @(posedge clk) begin
    if (window.open && read !== 1'b0) reads <= reads + 1;
    if (window.open && write !== 1'b0) writes <= writes + 1;
  end

  final $display("SRAM %s %m reads %0d writes %0d", KIND, reads, writes);

endmodule

bind fakeram7_256x256 sram_enable_counter #(.KIND("fakeram7_256x256")) u_enable_count (
  .clk (clk), .read (ce_in && !we_in), .write (ce_in && we_in));

bind fakeram_256x128 sram_enable_counter #(.KIND("fakeram_256x128")) u_enable_count (
  .clk (clk), .read (ce_in && !we_in), .write (ce_in && we_in));

bind fakeram7_128x64 sram_enable_counter #(.KIND("fakeram7_128x64")) u_enable_count (
  .clk (clk), .read (ce_in && !we_in), .write (ce_in && we_in));

// the delay memories' two clocks are one net
bind fakeregfile_128x64 sram_enable_counter #(.KIND("fakeregfile_128x64")) u_enable_count (
  .clk (rclk), .read (ren_in), .write (wen_in));

bind fakeregfile_64x64 sram_enable_counter #(.KIND("fakeregfile_64x64")) u_enable_count (
  .clk (rclk), .read (ren_in), .write (wen_in));

`timescale 1ns/1ps
// Peak fill of one lane's elastic FIFO, bound into elastic_fifo by tb/design_binds.sv. The fill is taken
// as the write side sees it (write pointer less the synchronized read pointer), which is what its full
// flag compares, so DEPTH minus the peak is the margin before a word would be refused.
module lane_fifo_fill_check #(
  parameter int DEPTH = 16,
  parameter int LANE = 0
) (
  input logic                     write_clk,
  input logic                     write_rst_n_late,
  input logic [$clog2(DEPTH)-1:0] write_bin,
  input logic [$clog2(DEPTH):0]   write_gray,
  input logic [$clog2(DEPTH):0]   read_gray_synced
);
  import bench_pkg::*;

  localparam int AW = $clog2(DEPTH);

  int peak = 0;

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  always @(posedge write_clk) begin
    if (write_rst_n_late) begin
      logic [AW:0] fill;
      fill = {write_gray[AW], write_bin} - from_gray(read_gray_synced);
      if (int'(fill) > peak)
        peak = int'(fill);
    end
  end

  initial begin
    @(run_closing);
    $display("lane %0d elastic FIFO peak fill %0d of %0d rows", LANE, peak, DEPTH);
  end

endmodule

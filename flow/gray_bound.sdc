# Flow-only bound on the Gray pointer bits, read after constraints/func.sdc in the flow's placement,
# tree, repair, global-route and ECO stages; sign-off and the final report read constraints/func.sdc
# alone. The requirement is a bit-to-bit skew of at most 150 ps on every Gray bus at both corners, and
# func.sdc bounds each bit at 500 ps, which a bit driven by a weak inverter over 10 to 14 fF of wire
# meets with room to spare, so repair never sizes it: route_14's write pointers reached 171.5 to 208.7 ps
# of skew at SS with every bit under 340 ps. At 200 ps a bit, each bus's spread stays within the skew
# limit less the launch clock spread, since no bit arrives before its flop's clock-to-output time.
# Written for the flow; the values are ps, as in func.sdc.

foreach lane {0 1 2 3 4 5 6 7} {
  set lane_rx "g_lane?$lane?.u_lane_rx"
  set_max_delay 200 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_pins $lane_rx/fifo/write_pointer_sync/*/D]
  set_max_delay 200 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $lane_rx/fifo/read_pointer_sync/*/D]
}
set_max_delay 200 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_tx_fifo/u_wr_sync/*/D]
set_max_delay 200 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_pins u_tx_fifo/u_rd_sync/*/D]

# Pins by edge: lanes south in lane order, fabric north, APB and core clock west, scan east
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/pin_constraints.tcl

# Each lane clock is fixed at the middle of its lane's slice, so that the lane's tree starts there
set clock_layer [[ord::get_db_tech] findLayer M5]
set clock_width [expr {[$clock_layer getWidth] / double($dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set center [expr {$core_x0 + ($lane + 0.5) * $slice_width}]
  if {$lane == 3} { set center [expr {$core_x0 + 3 * $slice_width + ($middle_x - $middle_window - $core_x0 - 3 * $slice_width) / 2}] }
  if {$lane == 4} { set center [expr {$middle_x + $middle_window + ($core_x0 + 5 * $slice_width - $middle_x - $middle_window) / 2}] }
  place_pin -pin_name rx_clk$lane -layer M5 -location [list $center 0] -pin_size [list $clock_width [expr {10 * $clock_width}]] \
    -force_to_die_boundary
}

# PIPE pins spread evenly over their lane's slice in bit order, receive and transmit bits alternating.
# Left to the pin placer, each lane's 65 pins were packed into 3 um at one end of its slice, and
# global routing overflowed in the lane slices (runs/groute_4.rst). The slots leave the middle of the
# slice to the lane clock.
for {set lane 0} {$lane < 8} {incr lane} {
  set west [expr {$core_x0 + $lane * $slice_width}]
  set east [expr {$west + $slice_width}]
  if {$lane == 3} { set east [expr {$middle_x - $middle_window - 0.5}] }
  if {$lane == 4} { set west [expr {$middle_x + $middle_window + 0.5}] }
  set names [list "pipe_rx_valid\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "pipe_rx_data\[$bit\]" "pipe_tx_data\[$bit\]"
  }
  set pitch [expr {($east - $west) / ([llength $names] + 1)}]
  set slot 0
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$west + ($slot + 0.5) * $pitch}] 0] \
      -pin_size [list $clock_width [expr {10 * $clock_width}]] -force_to_die_boundary
    incr slot
  }
}

# The other pins follow the cells; global placement places them again once the cells have moved
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $::env(OUTPUT)

# Pin regions by edge, shared by the pin stage and global placement
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set slice_width [expr {($core_x1 - $core_x0) / 8.0}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Link control and the transmit clock and resets at the middle of the south edge, between lanes 3 and 4
set middle_window 4.0
set_io_pin_constraint -region bottom:[expr {$middle_x - $middle_window}]-[expr {$middle_x + $middle_window}] \
  -pin_names [concat tx_clk rx_rst_n tx_rst_n [port_names ltssm_*]]

# Fabric: received TLPs on the west half of the north edge, transmitted TLPs on the east half
set_io_pin_constraint -region top:$core_x0-$middle_x -pin_names [port_names fab_rx_*]
set_io_pin_constraint -region top:$middle_x-$core_x1 -pin_names [port_names fab_tx_*]

# APB, its clock and reset, the core clock and core reset at mid-height on the west edge
set_io_pin_constraint -region left:[expr {$middle_y - 0.5}]-[expr {$middle_y + 0.5}] -pin_names core_clk
set_io_pin_constraint -region left:[expr {$middle_y - 15}]-[expr {$middle_y + 15}] \
  -pin_names [concat [port_names apb_*] core_rst_n]

# Scan ports on the east edge below the replay macros
set replay_bottom $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set replay_bottom [expr {min($replay_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set_io_pin_constraint -region right:$core_y0-[expr {$replay_bottom - $::env(MACRO_HALO)}] \
  -pin_names [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]


# Timing repair on the built tree, setup at the slow corner and hold at both
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/clock_report.tcl
source $::env(REPO_DIR)/flow/lane_slices.tcl
source $::env(REPO_DIR)/flow/clock_balance.tcl
source $::env(REPO_DIR)/flow/tie_constants.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Port budgets now count from the mean arrival on the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
read_sdc $::env(REPO_DIR)/flow/gray_bound.sdc
estimate_parasitics -placement

# Early leaves are delayed towards the latest sink before hold repair, which would otherwise pad every
# path out of them
balance_clock_leaves $::env(CLOCK_BALANCE_TARGET_PS) $::env(CLOCK_BALANCE_STEP_PS) $::env(CLOCK_BALANCE_CELL) 2
estimate_parasitics -placement

# Repair here works on placement parasitics, and global routing made the same netlist 150 to 250 ps
# slower: weak drivers left on nets of 20 to 30 fF, with slews of 200 to 490 ps, on paths that had
# slack here (runs/groute_7.rst). Hence margins on slew, load and setup slack.
# Constant nets first: repair_design does not touch them (flow/tie_constants.tcl)
tie_constant_nets $::env(TIE_SPAN_UM)
read_sdc $::env(REPO_DIR)/constraints/func.sdc
read_sdc $::env(REPO_DIR)/flow/gray_bound.sdc
estimate_parasitics -placement
set start [clock seconds]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
puts "repair_design: [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -skip_pin_swap -repair_tns 50 -setup_margin $::env(SETUP_MARGIN_PS)
puts "repair_timing -setup: [expr {[clock seconds] - $start}] s"
# Hold repair may use the delay cells, which the platform keeps from synthesis for pin access. One
# delay cell replaces three or four buffers on a path that needs 100 ps.
set delay_cells [get_lib_cells {*/HB?xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
puts "repair_timing -hold: [expr {[clock seconds] - $start}] s"
set_dont_use $delay_cells

join_lane_slices $block
legalize -max_displacement {60 60}
check_placement
global_connect
write_db $::env(OUTPUT)

estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/4_3_cts_repair.txt w]
puts $summary "Clock arrival after repair, placement parasitics"
report_clock_arrival $summary
puts $summary "\nSlack after repair"
report_clock_checks $summary
puts $summary "\nCells"
report_cell_counts $summary $block
close $summary

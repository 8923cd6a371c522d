# ECO on the routed database: timing repair on extracted parasitics, then the touched nets are routed again.
# One round: extraction of the routed wires, setup and hold repair, legalization of the new and resized
# cells only, the wires of every net whose pins moved or changed destroyed, incremental global routing,
# access points for the new cells, and detailed routing. The router keeps every net that still has its
# wires: its first three iterations route only the nets without wires (incremental mode), so the
# violations that the routing stage left elsewhere stay as they were. On route_9's database its first
# iteration reported no violation by 20% of its work, but on route_11's it reported 2.8 million by 30%
# (as on route_5) and 7.2 million at the end of the iteration, with 33,006 nets in every unit left with
# a pin that no wire reaches, and crashed: the stage is not yet the final stage's input. The first
# suspect is the pin_access call below moving untouched cells' access points (runs/route_11.rst).
# Fill is the final stage's.
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/clock_report.tcl
source $::env(REPO_DIR)/flow/lane_slices.tcl
source $::env(REPO_DIR)/flow/tie_constants.tcl
source $::env(REPO_DIR)/flow/gray_groups.tcl
source $::env(REPO_DIR)/flow/gray_leaves.tcl

set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires. The platform has one set of extraction rules, read into both corners.
set spef $::env(RESULTS_DIR)/5_3_eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
foreach corner $::corner_names { read_spef -corner $corner $spef }

set summary [open $::env(REPORTS_DIR)/5_3_eco.txt w]
puts $summary "Slack on the routed database before the ECO, extracted parasitics"
report_clock_checks $summary

# Where every cell stands before the edits, so that only what moved or changed is routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# Each Gray bus's source flops on one clock leaf (flow/gray_leaves.tcl), ahead of the repair
set gray_clock_nets [join_gray_launch_leaves $block]
# Constant nets that span more than TIE_SPAN_UM get a tie cell beside their loads (flow/tie_constants.tcl);
# route_9's 697 ps of slew at SS were on such nets in u_tx_dll, which repair_design does not touch
tie_constant_nets $::env(TIE_SPAN_UM)
read_sdc $::env(REPO_DIR)/constraints/func.sdc
# Slew, load and fanout on the routed wires, with a small margin against sign-off's own extraction
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -skip_pin_swap -repair_tns 100
set delay_cells [get_lib_cells {*/HB?xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
set_dont_use $delay_cells
puts $summary "\nSlack after the repair, before the new wires: routed parasitics on untouched nets, estimates on the rest"
report_clock_checks $summary

# Cells that were there before keep their place; the new and resized ones are legalized around them
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_lane_slices $block
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

set touched {}
foreach name [concat $::tie_touched_nets $gray_clock_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed new, moved or resized cells; wires of $destroyed nets destroyed"
puts $summary "\n$changed new, moved or resized cells; wires of $destroyed nets destroyed"

global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt
# Access points for the new and moved cells (the routing stage's are stored in the database)
pin_access
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -no_pin_access \
  -droute_end_iter [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}] -drc_report_iter_step 1 -verbose 1
write_db $::env(OUTPUT)

puts $summary "\nCells"
report_cell_counts $summary $block
close $summary

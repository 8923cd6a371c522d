# Final database, DEF and netlists
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/clock_report.tcl

set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc

# Fill after routing, without decap, since the DECAP cells' M1 shapes could meet routed pin access.
# Each threshold voltage has its own fill, because the placer fills a gap with cells of its
# neighbours' implant (DPL-0050 with the R cells alone). Ahead of routing, 147,739 fill and decap
# cells doubled the router's instances (runs/route_2.rst).
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# Fill takes the free sites that the padding kept beside each cell, so the padding is lifted first
set_placement_padding -global -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(OUTPUT)]_power.v
write_sdc [file rootname $::env(OUTPUT)].sdc

# Decap and fill, then detailed routing and the antenna check
source $::env(REPO_DIR)/flow/load.tcl

set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc

# Fill goes in ahead of the router, so that it routes around the cells' final M1 shapes. Decap added
# after routing can break spacing to the routed wires. Each threshold voltage has its own fill, since
# the placer fills a gap with cells of its neighbours' implant (DPL-0050 with the R cells alone).
set fill_cells {}
foreach vt {R L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${kind}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement
global_connect

# Pin access is the global-route stage's (its access points are stored in the database, and fill adds
# no pin): computed again here it took 41 minutes (runs/route_1.rst). The number of iterations is
# bounded by DETAIL_ROUTE_END_ITER, so that a pass ends with a database, clean or not.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -no_pin_access \
  -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) -drc_report_iter_step 1 -verbose 1

# ASAP7's technology LEF has no antenna rules and the library no diode, so there is nothing to repair;
# the check still runs and writes its report
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.txt

write_db $::env(OUTPUT)

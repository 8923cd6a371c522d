# Detailed placement
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/report.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
legalize -max_displacement {60 60}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_slack
report_vt_share $block
write_db $::env(OUTPUT)

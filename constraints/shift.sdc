# pcie_port scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Test clock
# The SoC drives one 100 MHz test clock on every clock port. It is declared once a port so that each
# domain keeps a clock of its own name; all of them share one waveform, so the timer relates them as one
# clock and every path between domains is timed.
create_clock -name test_core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name test_rx_clk$lane -period 10000 [get_ports rx_clk$lane]
}
create_clock -name test_tx_clk -period 10000 [get_ports tx_clk]
create_clock -name test_apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is high through shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the reset ports bypass the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released while it shifts, since a reset through the bypass would clear
# the chains.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n apb_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Standard cells and wires: 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get 10% on delays and on their late checks.
# An early check derate below 1 would shrink their hold requirement, so there is none.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Ports at 100 MHz, each on the test clock of the domain whose registers it meets, as in the
# functional constraints
set port_groups {}
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_ports [get_ports "pipe_rx_valid[$lane]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend lane_ports [get_ports "pipe_rx_data[$bit]"]
  }
  lappend port_groups test_rx_clk$lane $lane_ports
}
lappend port_groups test_tx_clk [get_ports pipe_tx_data*]
lappend port_groups test_core_clk [get_ports {fab_* ltssm_*}]
lappend port_groups test_apb_clk [get_ports apb_p*]

# Scan ports by chain: lane k's chain on port k, tx_clk's on 8, apb_clk's on 9, core_clk's on the rest
foreach lane {0 1 2 3 4 5 6 7} {
  lappend port_groups test_rx_clk$lane [get_ports "scan_in[$lane] scan_out[$lane]"]
}
lappend port_groups test_tx_clk [get_ports "scan_in[8] scan_out[8]"]
lappend port_groups test_apb_clk [get_ports "scan_in[9] scan_out[9]"]
set core_scan_ports {}
for {set chain 10} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_ports [get_ports "scan_in[$chain]"] [get_ports "scan_out[$chain]"]
}
lappend port_groups test_core_clk $core_scan_ports

foreach {clock ports} $port_groups {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]

  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 3000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Functional inputs of scan flops
# While scan_en is high a scan flop loads its scan input and ignores D (the cell's next-state function
# with SE at 1 is SI alone, proved for every SDFH cell by scripts/scan_hold_proof.py, `make
# check-scan-hold`), so no functional path from a register into a scan flop's D carries anything in
# shift, whether it starts in the flop's own domain or in another. Its hold check is dropped; its
# setup check stays. Every scan path (into SI) and every path from an input port keeps both checks,
# since a clocked port keeps its hold check.
# The exception starts at the registers' clock pins, not at clocks. An earlier form, one exception a
# clock from every other test clock, started a path exception at each clock and made every clock-pin
# query of a timing session about 300 times slower (2,000 register clock pins: 288 s against under
# 1 s), so that sign-off's timing took hours a corner in this mode; a form with no start point also
# cut the hold of 698 input ports (runs/route_9.rst).
set_false_path -hold -from [all_registers -clock_pins] \
  -to [get_pins -of_objects [get_cells [all_registers -cells] -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

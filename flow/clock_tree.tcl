# Clock trees: a trunk of our own for core_clk, the stock builder below its taps and for the other clocks,
# on M5 wire estimates with BUFx12, and SRAM clock pins on the register tree
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/clock_report.tcl
source $::env(REPO_DIR)/flow/lane_slices.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# SRAM clock pins come off before the tree. The builder would put them on a macro tree of their own,
# balanced apart from the flops, which clocks them well ahead of the registers that they talk to.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} { lappend macro_pins [list $iterm $net] }
    }
  }
}
foreach entry $macro_pins {
  [lindex $entry 0] disconnect
}
puts "SRAM clock pins taken off: [llength $macro_pins]"

# Clock gates
# The RTL names the smallest gate. Each one drives a subtree, so a stronger, faster gate takes its
# share out of the insertion delay of every register behind it.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates now $::env(CLOCK_GATE_CELL)"

# core_clk gets its own trunk down to the taps, and the builder works below each tap. Every other
# clock starts at its port, and every gated net is named, since the builder builds only the nets listed.
source $::env(REPO_DIR)/flow/clock_trunk.tcl
set clock_nets $trunk_tap_nets
foreach port $clock_ports {
  if {$port ne "core_clk"} { lappend clock_nets [[[$block findBTerm $port] getNet] getName] }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) -sink_clustering_enable \
  {*}$::env(CTS_OPTIONS) -repair_clock_nets -clk_nets [join $clock_nets " "]

# Each tap buffer now drives only the builder's root buffer of its tap, so it comes out and the branch
# buffer above drives the root buffers. That took 15 ps off the latest and the mean flop (runs/cts_8.rst).
foreach name $trunk_tap_nets {
  set tap_net [$block findNet $name]
  set tap_buffer {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} { set tap_buffer [$iterm getInst] }
  }
  set branch_net [[$tap_buffer findITerm A] getNet]
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $branch_net
  }
  odb::dbInst_destroy $tap_buffer
  odb::dbNet_destroy $tap_net
}

# Each SRAM clock pin goes beside the nearest leaf net of its clock: a tree buffer's output that drives flops
proc leaf_nets {net} {
  set leaves {}
  if {$net eq "NULL"} { return {} }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} { lappend leaves $net }
  return $leaves
}

set macro_buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e12
  foreach leaf [leaf_nets $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }

  # The pin gets a buffer of its own beside the leaf's buffer, on the same input net. Hung on the leaf
  # itself, its load made those leaves the latest of the tree, 20 to 40 ps behind the rest
  # (runs/cts_5.rst, runs/cts_6.rst).
  set leaf_buffer {}
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
  }
  if {$leaf_buffer eq {} || [$leaf_buffer findITerm A] eq "NULL"} {
    $iterm connect $best
    continue
  }
  # The buffer stands at the macro's clock pin (legalized beside it), so that its output wire is short
  # and the tree's stronger leaf driver carries the longer wire to it. Beside the leaf buffer, a BUFx4
  # drove 25.8 fF of wire to the pin in 105 ps (runs/cts_7.rst).
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_buffers]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  set x [expr {round($pin_x)}]
  set y [expr {round($pin_y)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr macro_buffers
  puts [format "%s/%s on its own buffer beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Scan chains in clock-leaf order
# Each chain keeps its flops, but visits them leaf by leaf, so that few of its links join two leaves.
# A link inside one leaf sees no skew as hold on its scan input, while one between leaves sees theirs.
set chains_in [open [file rootname $::env(INPUT)].chains]
set chains_out [open [file rootname $::env(OUTPUT)].chains w]
while {[gets $chains_in line] >= 0} {
  set fields [split $line " "]
  lassign $fields word chain clock length
  set insts [lmap name [lrange $fields 4 end] {$block findInst $name}]

  # A synchronizer's first stage stays directly ahead of its second
  set groups {}
  for {set index 0} {$index < [llength $insts]} {incr index} {
    set unit [list [lindex $insts $index]]
    if {[regexp {/meta(\\\[[0-9]+\\\])?(\$.*)?$} [[lindex $unit 0] getName]]} {
      lappend unit [lindex $insts [incr index]]
    }
    dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] {*}$unit
  }
  set order [concat {*}[dict values $groups]]

  # The last flop's output reaches scan_out through the port's buffer and the buffers that repair put
  # on that net. Only the run of buffers that serve scan_out alone moves to the new last flop: the walk
  # back from the port stops at a net with other loads. A repair buffer that also drives the old last
  # flop's functional loads stays where it is; moved with the chain, it gave those loads the new last
  # flop's output, and 32 registers' next states differed from synthesis (sign-off's equiv, signoff_2).
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set output_input [$driver findITerm A]
    set upstream [$output_input getNet]
    if {$upstream eq $last_net || [llength [$upstream getITerms]] != 2 || [llength [$upstream getBTerms]]} break
    set upstream_driver {}
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} { set upstream_driver [$iterm getInst] }
    }
    if {$upstream_driver eq {} || ![string match BUF* [[$upstream_driver getMaster] getName]]} break
    set net $upstream
  }

  set previous [[[lindex $insts 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output_input disconnect
  $output_input connect $previous
  puts $chains_out "chain $chain $clock [llength $order] [join [lmap inst $order {$inst getName}] { }]"
  puts "chain $chain: [llength $order] flops on [dict size $groups] leaves"
}
close $chains_in
close $chains_out

join_lane_slices $block
legalize -max_displacement {60 60}
check_placement
global_connect

# Arrivals on the built tree, before timing repair
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
read_sdc $::env(REPO_DIR)/flow/gray_bound.sdc
estimate_parasitics -placement

set summary [open $::env(REPORTS_DIR)/4_2_cts.txt w]
puts $summary "Clock arrival after the tree, placement parasitics"
report_clock_arrival $summary
puts $summary "\nSlack after the tree, before repair"
report_clock_checks $summary
puts $summary "\nCells"
report_cell_counts $summary $block
close $summary

write_db $::env(OUTPUT)

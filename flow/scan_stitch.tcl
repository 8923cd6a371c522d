# Scan chain stitching by location, one clock domain per chain
source $::env(REPO_DIR)/flow/load.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set side [expr {[$core yMax] - [$core yMin]}]

# Position along a Hilbert curve, in squares of the core's height laid west to east
proc curve_index {x y} {
  global core side
  set order 10
  set cells [expr {1 << $order}]
  set square [expr {int(($x - [$core xMin]) / $side)}]
  set x [expr {min($cells - 1, int(double($x - [$core xMin] - $square * $side) / $side * $cells))}]
  set y [expr {min($cells - 1, int(double($y - [$core yMin]) / $side * $cells))}]
  set index 0
  for {set step [expr {$cells / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$cells - 1 - $x}]
        set y [expr {$cells - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return [expr {$square * $cells * $cells + $index}]
}

# Chains by domain: lanes, then tx_clk, apb_clk and the core chains
set domains {}
for {set lane 0} {$lane < 8} {incr lane} { lappend domains rx_clk$lane 1 }
lappend domains tx_clk 1 apb_clk 1 core_clk $::env(SCAN_CORE_CHAINS)

# A synchronizer's first stage (meta) goes into its chain directly ahead of its second stage (q), so
# that its output feeds the next stage and nothing else, as the crossing rules require
proc second_stage {name} {
  if {![regexp {^(.*)/meta(\\\[[0-9]+\\\])?(\$.*)$} $name -> level bit suffix]} { return {} }
  return "$level/q$bit$suffix"
}

set chain 0
set summary [open $::env(REPORTS_DIR)/4_1_scan_chains.txt w]
puts $summary [format "%-6s %-9s %7s %11s  %s" chain clock flops inversions "first flop ... last flop"]
set chain_list [open [file rootname $::env(OUTPUT)].chains w]

foreach {clock count} $domains {
  set flops {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
  }

  # Units of one flop, or of a synchronizer's two stages, in curve order
  set units {}
  dict for {name inst} $flops {
    if {[regexp {^(.*)/q(\\\[[0-9]+\\\])?(\$.*)$} $name -> level bit suffix]
        && [dict exists $flops "$level/meta$bit$suffix"]} continue
    set members [list $inst]
    set partner [second_stage $name]
    if {$partner ne {}} {
      if {![dict exists $flops $partner]} { error "synchronizer stage $name has no second stage in $clock" }
      lappend members [dict get $flops $partner]
    }
    lassign [$inst getLocation] x y
    lappend units [list [curve_index $x $y] $members]
  }
  set units [lsort -integer -index 0 $units]

  # Equal shares of the domain's flops, cut between units
  set total [dict size $flops]
  set taken 0
  for {set part 0} {$part < $count} {incr part} {
    set share [expr {($total * ($part + 1)) / $count}]
    set members {}
    while {$taken < $share && [llength $units]} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend members {*}[lindex $unit 1]
      incr taken [llength [lindex $unit 1]]
    }

    # Scan input through a buffer at the port, then flop to flop, then the port's output buffer
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    $buffer setLocation [expr {min([$pin xMin], [$core xMax] - 5 * $dbu)}] [$pin yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set output_buffer {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} { set output_buffer [$iterm getInst] }
    }
    set buffer_input [$output_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }

    # SI to QN inverts in every SDFH, so a chain inverts once a flop
    set length [llength $members]
    puts $summary [format "%-6d %-9s %7d %11d  %s ... %s" $chain $clock $length $length \
                   [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts $chain_list "chain $chain $clock $length [join [lmap inst $members {$inst getName}] { }]"
    incr chain
  }
}
close $summary
close $chain_list
puts "scan: $chain chains stitched"

# The input buffers join the lane slice that they land in, then every new cell is legalized
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  for {set index 0} {$index < $chain} {incr index} {
    set buffer [$block findInst scan_in_buffer_$index]
    lassign [$buffer getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $buffer
    }
  }
}
# Buffer trees on scan_en and test_mode
# The functional constraints hold both at 0, so repair_design would leave their loads on one wire:
# scan_en's 27,000, and test_mode's reset bypass gates in every reset synchronizer, which sign-off
# found at 3.4 ns of slew. Released here, they get trees sized by the cells' slew and capacitance
# limits.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
puts "scan_en and test_mode trees and design repair: [expr {[llength [$block getInsts]] - $cells_before}] buffers"

legalize -max_displacement {60 60}
check_placement
global_connect

write_db $::env(OUTPUT)

# Clock trunk buffers off the ends of the supply rails.
#
# Each row's M1 and M2 rails reach the grid through a V2 to V4 stack under every M5 strap of their net,
# and the M5 straps of a net stand 10.8 um apart (flow/grid.tcl), so inside the core a cell is at most
# 5.4 um from a stack on each side of it. Where a row ends at a macro, the rail runs on past the last
# strap to the row end and is fed from that one stack alone. route_11's sign-off read its worst VSS drop,
# 21.1 mV (3.007%, limit 3%), on such a stub: two BUFx24 trunk buffers (clkbuf_trunk_gate_feed_6 and
# clkbuf_trunk_2_6) at x 258.5 um on the rail at y 78.84 um, 7.7 um east of the last stack at x 250.8
# and 0.9 um short of the row end, with the drop rising from 3.6 mV at the stack to 21 mV at the row end
# and the rails beside it at 2.4 mV. A trunk buffer switches every cycle into the largest loads of the
# tree, so it draws the most current of any cell.
#
# Every trunk buffer (name clkbuf_trunk_*) that stands on a stub of either rail, farther than max_um
# from the last stack, is moved to max_um from it, into the row; the legalizer then finds its site.
# Returns the instances moved with their placement status before the move (the tree builder's FIRM), for
# the caller to leave them unlocked in the legalization and to restore that status after it.
proc move_trunk_buffers_off_rail_stubs {block max_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($max_um * $dbu)}]
  # M5 straps of each supply net: x centre and y extent
  set straps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "move_trunk_buffers_off_rail_stubs: no net $net_name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDX] >= [$box getDY]} continue
        dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
    if {![dict exists $straps $net_name]} { error "move_trunk_buffers_off_rail_stubs: no M5 strap on $net_name" }
  }
  # Row extents, to find where a cell's row ends
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }

  set moved {}
  set examined 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]]} continue
    # The pin buffer stands beside the core_clk port by design (flow/clock_trunk.tcl). On route_12 the
    # step moved it 6.4 um east, off the west end of its rails, and its output net, the trunk's first
    # 73 um to clkbuf_trunk_root_1, was routed again with 8.7 fF more and 21.6 ps more wire delay at SS,
    # which every core_clk sink carried (insertion +27 ps, runs/route_12.rst).
    if {[$inst getName] eq "clkbuf_trunk_pin"} continue
    incr examined
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_west ""
    set row_east ""
    foreach row $rows {
      lassign $row ylo yhi xlo xhi
      if {$cy >= $ylo && $cy <= $yhi && $cx >= $xlo && $cx <= $xhi} { set row_west $xlo; set row_east $xhi; break }
    }
    if {$row_west eq ""} { error "move_trunk_buffers_off_rail_stubs: [$inst getName] is in no row" }
    set target $cx
    foreach net_name {VDD VSS} {
      # Straps of this net that cross the cell's row, within the row's extent
      set west ""
      set east ""
      foreach strap [dict get $straps $net_name] {
        lassign $strap x ylo yhi
        if {$ylo > $cy || $yhi < $cy || $x < $row_west || $x > $row_east} continue
        if {$x <= $cx && ($west eq "" || $x > $west)} { set west $x }
        if {$x >= $cx && ($east eq "" || $x < $east)} { set east $x }
      }
      if {$west eq "" && $east eq ""} { error "move_trunk_buffers_off_rail_stubs: no $net_name strap crosses the row of [$inst getName]" }
      # A stub: no stack between the cell and the row end on one side
      if {$east eq "" && $cx - $west > $limit} { set target [expr {min($target, $west + $limit)}] }
      if {$west eq "" && $east - $cx > $limit} { set target [expr {max($target, $east - $limit)}] }
    }
    if {$target == $cx} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} { $inst setPlacementStatus PLACED }
    $inst setLocation [expr {$x + $target - $cx}] $y
    puts [format "move_trunk_buffers_off_rail_stubs: %s (%s) from x %.2f to %.2f um" [$inst getName] $status \
            [expr {double($cx) / $dbu}] [expr {double($target) / $dbu}]]
    lappend moved $inst $status
  }
  if {$examined == 0} { error "move_trunk_buffers_off_rail_stubs: no clock trunk buffer found" }
  puts "move_trunk_buffers_off_rail_stubs: $examined trunk buffers examined, [expr {[llength $moved] / 2}] moved"
  return $moved
}

# Clock leaves whose sinks see too slow a clock edge on the routed wires get a sibling buffer.
#
# Sign-off limits the clock slew at every clock pin to 60 ps at TT. route_11 missed it on 9 pins of two
# leaves, each a BUFx12 driving 30 flops: u_rx_link's framer leaf (82.2 ps at TT, 87.2 at SS, sinks over
# 37 x 14 um in the most congested part of the core) and a tx_clk leaf of the transmit FIFO's output
# register (60.9 ps at TT, 67.9 at SS, sinks over 57 x 26 um). The leaf buffer is already the largest
# that the tree uses, and the slew is that of the wire, so the leaf is split: a second buffer of the same
# cell, driven by the same parent net (so that the sinks keep their depth in the tree), takes the cluster
# of sinks farther from the leaf buffer, and stands at its centroid.
# The flow has no TT view, so the criterion is the slew at the slowest loaded corner, which route_11 put
# 6 to 12% above TT's on these pins.
#
# A Gray bus's source flops stay on the original leaf, so that each bus still launches from one buffer
# (flow/gray_leaves.tcl leaves them in ::gray_source_flops; a tx_clk leaf of route_11 holds the transmit
# FIFO's read pointer).
#
# Returns the names of the nets that changed (the parent, the leaf and the new leaf), for the caller to
# route again. Needs parasitics (read_spef or an estimate) and the functional constraints loaded.
proc split_slow_clock_leaves {block limit_ps} {
  set changed {}
  set split 0
  set examined 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term; continue }
      set master [[$term getInst] getMaster]
      # Register clock pins only: a clock gate's input is not a leaf sink
      if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} { set sinks {}; break }
      lappend sinks $term
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set cell [[$driver getInst] getMaster]
    if {![regexp {^BUFx} [$cell getName]]} continue
    incr examined
    set worst 0.0
    foreach term $sinks {
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} { error "split_slow_clock_leaves: no slew on [get_full_name $pin]" }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit_ps} continue

    # The parent net: the one on the leaf buffer's input
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} { error "split_slow_clock_leaves: [[$driver getInst] getName] has no input net" }
    set name [$net getName]
    # Sinks with their places
    set points {}
    foreach term $sinks {
      lassign [[$term getInst] getLocation] x y
      lappend points [list $term $x $y]
    }
    # Two clusters by 2-means, seeded with the two sinks farthest apart along the longer extent; the
    # cluster whose centroid lies farther from the driver moves. A cut at the median along one axis,
    # with the half away from the driver moving, left route_16's leaf of u_tx_ingress beat 3 (9 sinks in
    # the west, 21 in the east beside its buffer) with the west cluster and 6 east sinks on the old
    # buffer, 170 um of thin wire and 222 ps of clock slew at FF.
    lassign [[$driver getInst] getLocation] dx dy
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set centers [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
    for {set pass 0} {$pass < 10} {incr pass} {
      set clusters {{} {}}
      foreach point $points {
        lassign $point term x y
        set distances [lmap center $centers {
          expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}
        }]
        set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
        lset clusters $index [concat [lindex $clusters $index] [list $point]]
      }
      set centers [lmap cluster $clusters {
        if {[llength $cluster] == 0} { error "split_slow_clock_leaves: $name has an empty cluster" }
        list [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}] \
             [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
      }]
    }
    set reach [lmap center $centers { expr {abs($dx - [lindex $center 0]) + abs($dy - [lindex $center 1])} }]
    set moving [lindex $clusters [expr {[lindex $reach 0] > [lindex $reach 1] ? 0 : 1}]]
    if {[info exists ::gray_source_flops]} {
      set moving [lmap point $moving {
        if {[[lindex $point 0] getInst] in $::gray_source_flops} continue
        set point
      }]
    }
    if {[llength $moving] == 0} continue

    # Plain names: a leaf net inside a module carries escaped hierarchy characters
    incr split
    set new_name "clknet_split_$split"
    set new_net [odb::dbNet_create $block $new_name]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $cell "clkbuf_split_$split"]
    set cx 0
    set cy 0
    foreach point $moving {
      lassign $point term x y
      incr cx $x
      incr cy $y
      $term disconnect
      $term connect $new_net
    }
    set cx [expr {$cx / [llength $moving]}]
    set cy [expr {$cy / [llength $moving]}]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    foreach term [$buffer getITerms] {
      if {[$term getIoType] eq "OUTPUT" && [$term getSigType] ni {POWER GROUND}} { $term connect $new_net }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "split_slow_clock_leaves: %s (%s, %d sinks, %.1f ps) gives %d sinks to %s at (%.1f, %.1f) um" \
            $name [$cell getName] [llength $sinks] $worst [llength $moving] [$buffer getName] \
            [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    lappend changed [$parent getName] $name $new_name
    dict set ::split_leaf_of [$buffer getName] $name
  }
  if {$examined == 0} { error "split_slow_clock_leaves: no clock leaf found" }
  puts "split_slow_clock_leaves: $examined leaves examined, $split split at $limit_ps ps"
  return [lsort -unique $changed]
}

# New leaf buffers are legalized at once, with every other cell locked, so that the timing repair sees
# them where they stand. A split whose buffer found a site more than max_shift_um from the centroid of
# its sinks is undone, the sinks going back to their old leaf: among locked cells route_16's
# clkbuf_split_7 landed 20 um from its sinks, and hold at FF then missed by 99 ps on such leaves.
# Returns the names of the splits undone.
proc legalize_split_buffers {block max_shift_um} {
  set dbu [$block getDbUnitsPerMicron]
  set spots {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $::split_leaf_of [$inst getName]]} {
      dict set spots [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[dict size $spots] == 0} { return {} }
  join_lane_slices $block
  legalize
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set undone {}
  dict for {name spot} $spots {
    set buffer [$block findInst $name]
    lassign $spot x0 y0
    lassign [$buffer getLocation] x y
    set shift [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$shift <= $max_shift_um} {
      puts [format "legalize_split_buffers: %s %.2f um from its sinks' centroid" $name $shift]
      continue
    }
    set leaf [$block findNet [dict get $::split_leaf_of $name]]
    set new_net [[$buffer findITerm Y] getNet]
    foreach term [$new_net getITerms] {
      if {[$term getInst] eq $buffer} continue
      $term disconnect
      $term connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    dict unset ::split_leaf_of $name
    lappend undone $name
    puts [format "legalize_split_buffers: %s undone, its site was %.2f um from its sinks' centroid" $name $shift]
  }
  puts "legalize_split_buffers: [dict size $spots] new leaf buffers, [llength $undone] undone at $max_shift_um um"
  return $undone
}

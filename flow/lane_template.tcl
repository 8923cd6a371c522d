# One lane's placement copied to every lane slice.
#
# The eight lanes are one module, so their cells carry the same names below g_lane[N], and the flops
# of pipe_tx_data sit 32 bits apart from lane to lane. The spreading step keeps the x order of each
# lane's global placement, and where that placement was strung out, the lane's own nets cross its
# slice: at placement, 1,417 of lane 0's aligner and FIFO nets crossed the busiest vertical line of its
# slice against 319 in lane 3, and lane 0 was the congested and slow slice in every pass
# (runs/groute_7.rst, runs/place_6.rst). Here the lane whose own nets are shortest serves as the
# template: each cell of another lane that has a partner there (same name, same cell and the same nets
# on its pins, the lane number taken out of every name) takes the partner's position, moved by the
# distance between the slices. The lanes are synthesized one by one, so some cells have no partner
# (about 290 a lane, and 1,360 in lanes 0 and 7): each goes to the mean position of the cells that it
# connects to, in three rounds, and then to the nearest bin with room (spread_lane_orphans).
# Legalization follows in the caller.

# Lane number of each lane cell, and its name with the lane taken out
proc lane_cell_key {name lane} {
  if {[regsub "^g_lane\\\\\\\[$lane\\\\\\\]" $name {g_lane[#]} key]} { return $key }
  if {[regsub "^g_lane\\\[$lane\\\]" $name {g_lane[#]} key]} { return $key }
  # pipe_tx_data flops: bit 32 * lane + b
  if {[regexp {^(.*pipe_tx_data\\?\[)([0-9]+)(\\?\].*)$} $name -> head bit tail]} {
    return "$head[expr {$bit - 32 * $lane}]$tail"
  }
  return {}
}

# Sum of the half-perimeters of the nets whose pins all lie in one lane, per lane, in um
proc lane_wire_length {block lane_of} {
  set dbu [$block getDbUnitsPerMicron]
  set total [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 40} continue
    set lane {}
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![dict exists $lane_of $inst]} { set lane {}; break }
      set this [dict get $lane_of $inst]
      if {$lane eq {}} { set lane $this } elseif {$lane != $this} { set lane {}; break }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    if {$lane eq {}} continue
    dict incr total $lane [expr {($x1 - $x0) + ($y1 - $y0)}]
  }
  set result {}
  dict for {lane length} $total { dict set result $lane [expr {$length / double($dbu)}] }
  return $result
}

# A cell's master and the keys of the nets on its pins
proc lane_cell_signature {inst lane} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[lane_cell_key [$net getName] $lane]"
  }
  return [list [[$inst getMaster] getName] {*}[lsort $pins]]
}

# Cells without a partner are spread over bins of LANE_ORPHAN_BIN_UM so that no bin passes
# LANE_ORPHAN_DENSITY with the copied cells counted. Left at the mean of their nets, the 1,350 cells a
# lane that the second copy of route_6 found without a partner piled up to 0.86 to 0.99 of a 5 um bin in
# every slice, and on route_5 the three lane bins above 0.9 held 1,141 of the router's 12,737
# violations (runs/route_7.rst).
proc spread_lane_orphans {block orphans placed x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($::env(LANE_ORPHAN_BIN_UM) * $dbu)}]
  set columns [expr {max(1, ($x1 - $x0) / $bin)}]
  set rows [expr {max(1, ($y1 - $y0) / $bin)}]
  set capacity [expr {$::env(LANE_ORPHAN_DENSITY) * double($bin) * $bin}]
  set fill [dict create]
  foreach inst $placed {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set key [list [expr {min($columns - 1, ($x - $x0) / $bin)}] [expr {min($rows - 1, ($y - $y0) / $bin)}]]
    dict incr fill $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  set moved 0
  # Largest cells first, so that the small ones fill what is left
  set order {}
  foreach inst $orphans {
    set master [$inst getMaster]
    lappend order [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry inst area
    lassign [$inst getLocation] x y
    set col [expr {min($columns - 1, max(0, ($x - $x0) / $bin))}]
    set row [expr {min($rows - 1, max(0, ($y - $y0) / $bin))}]
    # Nearest bin with room, searched in growing squares around the cell's own bin
    set best {}
    for {set ring 0} {$ring <= max($columns, $rows) && $best eq {}} {incr ring} {
      set best_distance 1e18
      for {set c [expr {$col - $ring}]} {$c <= $col + $ring} {incr c} {
        for {set r [expr {$row - $ring}]} {$r <= $row + $ring} {incr r} {
          if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows} continue
          if {max(abs($c - $col), abs($r - $row)) != $ring} continue
          set used [expr {[dict exists $fill [list $c $r]] ? [dict get $fill [list $c $r]] : 0}]
          if {$used + $area > $capacity} continue
          set distance [expr {($c - $col) ** 2 + ($r - $row) ** 2}]
          if {$distance < $best_distance} { set best_distance $distance; set best [list $c $r] }
        }
      }
    }
    if {$best eq {}} continue
    lassign $best c r
    dict incr fill $best [expr {round($area)}]
    if {$c != $col || $r != $row} {
      set master [$inst getMaster]
      # Inside the new bin at the same offset as in the old one
      set nx [expr {$x0 + $c * $bin + ($x - $x0 - $col * $bin)}]
      set ny [expr {$y0 + $r * $bin + ($y - $y0 - $row * $bin)}]
      set nx [expr {max($x0, min($x1 - [$master getWidth], $nx))}]
      set ny [expr {max($y0, min($y1 - [$master getHeight], $ny))}]
      $inst setLocation $nx $ny
      incr moved
    }
  }
  return $moved
}

# Copies the template into every other slice and returns each lane's number of cells without a
# partner. With eligible given, only those lanes may serve as the template.
proc copy_lane_template {block {eligible {}}} {
  set slices {}
  set lane_of [dict create]
  set members [dict create]
  foreach region [$block getRegions] {
    if {![regexp {^lane([0-9]+)$} [$region getName] -> lane]} continue
    set box [lindex [$region getBoundaries] 0]
    dict set slices $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        dict set lane_of $inst $lane
        dict lappend members $lane $inst
      }
    }
  }
  set lengths [lane_wire_length $block $lane_of]
  set template {}
  dict for {lane length} $lengths {
    puts [format "lane template: lane %d, own nets %.0f um" $lane $length]
    if {$eligible ne {} && $lane ni $eligible} continue
    if {$template eq {} || $length < [dict get $lengths $template]} { set template $lane }
  }
  puts "lane template: lane $template serves as the template"

  # Template positions relative to its slice's lower left corner, by key. The lanes are synthesized one
  # by one, so a name alone does not make a partner: the partner must also have the same cell and the
  # same nets, by key, on its pins.
  lassign [dict get $slices $template] tx0 ty0 tx1 ty1
  set positions [dict create]
  foreach inst [dict get $members $template] {
    set key [lane_cell_key [$inst getName] $template]
    if {$key eq {}} continue
    lassign [$inst getLocation] x y
    dict set positions $key [list [expr {$x - $tx0}] [expr {$y - $ty0}] [$inst getOrient] \
                               [lane_cell_signature $inst $template]]
  }

  set copied 0
  set unmatched 0
  set orphan_count [dict create $template 0]
  dict for {lane insts} $members {
    if {$lane == $template} continue
    lassign [dict get $slices $lane] x0 y0 x1 y1
    set scale [expr {double($x1 - $x0) / ($tx1 - $tx0)}]
    set orphans {}
    foreach inst $insts {
      set key [lane_cell_key [$inst getName] $lane]
      if {$key ne {} && [dict exists $positions $key] &&
          [lindex [dict get $positions $key] 3] eq [lane_cell_signature $inst $lane]} {
        lassign [dict get $positions $key] dx dy orient
        set width [[$inst getMaster] getWidth]
        set x [expr {min($x1 - $width, round($x0 + $dx * $scale))}]
        $inst setLocation $x [expr {$y0 + $dy}]
        $inst setOrient $orient
        incr copied
      } else {
        lappend orphans $inst
      }
    }
    set is_orphan [dict create]
    foreach inst $orphans { dict set is_orphan $inst 1 }
    set partnered {}
    foreach inst $insts { if {![dict exists $is_orphan $inst]} { lappend partnered $inst } }
    # A cell without a partner goes to the mean position of the cells that it connects to, in three
    # rounds, since orphans also connect to orphans
    for {set round 0} {$round < 3} {incr round} {
    foreach inst $orphans {
      set sx 0.0; set sy 0.0; set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          lassign [$peer getLocation] px py
          set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}]; incr n
        }
      }
      if {$n} {
        set x [expr {max($x0, min($x1 - [[$inst getMaster] getWidth], round($sx / $n)))}]
        set y [expr {max($y0, min($y1 - [[$inst getMaster] getHeight], round($sy / $n)))}]
        $inst setLocation $x $y
      }
    }
    }
    set moved [spread_lane_orphans $block $orphans $partnered $x0 $y0 $x1 $y1]
    incr unmatched [llength $orphans]
    dict set orphan_count $lane [llength $orphans]
    puts "lane template: lane $lane, [llength $orphans] cells without a partner, $moved moved to a bin with room"
  }
  puts "lane template: $copied cells placed as their partners in lane $template, $unmatched by their nets"
  set after [lane_wire_length $block $lane_of]
  dict for {lane length} $after { puts [format "lane template: lane %d, own nets now %.0f um" $lane $length] }
  return $orphan_count
}

# Global placement, with the pins placed again once the cells have found their places
source $::env(REPO_DIR)/flow/load.tcl
source $::env(REPO_DIR)/flow/report.tcl
source $::env(REPO_DIR)/flow/lane_template.tcl
source $::env(REPO_DIR)/flow/gray_groups.tcl

# The global placer counts every blockage of the core into each region's fixed area, so a lane region
# of 1,100 um2 reads 8,200 um2 of fixed cells, a negative utilization, and placement diverges. The
# regions are therefore lifted here and the band is blocked instead. Once placed, each lane's cells are
# mapped into its slice, keeping their order, and legalization works only locally.
set lifted {}
set band_top 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { lappend members [$inst getName] }
  }
  lappend lifted [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  set band_top [expr {max($band_top, [$box yMax])}]
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right 0

source $::env(REPO_DIR)/flow/pin_constraints.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Placement is not timing-driven: its virtual repair walks every pin of the design, about 12,000
# pins in four minutes at this size
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right 0

# Lane regions back, each lane's cells scaled from where they were placed into their slice
odb::dbBlockage_destroy $band
foreach entry $lifted {
  lassign $entry name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set insts {}
  set low_x 1e12
  set low_y 1e12
  set high_x -1e12
  set high_y -1e12
  foreach member $members {
    set inst [$block findInst $member]
    $group addInst $inst
    lappend insts $inst
    lassign [$inst getLocation] x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set scale_x [expr {($x1 - $x0 - 500.0) / max($high_x - $low_x, 1)}]
  set scale_y [expr {($y1 - $y0 - 500.0) / max($high_y - $low_y, 1)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($x0 + ($x - $low_x) * $scale_x)}] [expr {round($y0 + ($y - $low_y) * $scale_y)}]
  }
}

# Legalized at once, so that the lanes sit in their slices and no cell in a keep-out
legalize -max_displacement {60 60}
check_placement

# Third pass: the rest placed again at PLACE_DENSITY, the lane cells held where they now are. In the
# passes above the lane cells were counted above the blocked band, so the placer raised its density to
# 0.86 (GPL-0302) and the north-east corner stayed at 79 to 88% once the lanes had left (runs/place_3.rst).
# Here the band counts once: each band row's free space between the held cells is blocked, and the
# held cells themselves are fixed area. (An incremental placement places only unplaced cells, so this
# is a full one from the current positions.)
set held {}
set saved {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members $inst
      lappend held $inst
      $inst setPlacementStatus FIRM
    }
  }
  lappend saved [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $band_top || [[$inst getMaster] isBlock]} continue
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_top} continue
  set spans {}
  if {[dict exists $occupied [$box yMin]]} { set spans [lsort -integer -index 0 [dict get $occupied [$box yMin]]] }
  lappend spans [list [$core xMax] [$core xMax]]
  set x [$core xMin]
  foreach span $spans {
    lassign $span west east
    if {$west > $x} { lappend gaps [odb::dbBlockage_create $block $x [$box yMin] $west [$box yMax]] }
    set x [expr {max($x, $east)}]
  }
}
puts "third pass: [llength $held] lane cells held, [llength $gaps] band gaps blocked"
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_SITES) -pad_right 0
foreach gap $gaps { odb::dbBlockage_destroy $gap }
foreach entry $saved {
  lassign $entry name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}
# Lane cells spread evenly over their slices. The mapping above keeps each lane's placed outline, so a
# round cluster shrank into the middle of its slice at close to 100% local density (5 um bins), and the
# detailed router left most of its violations there (runs/route_2.rst). Each slice is cut into columns
# of equal cell area in x order, and each column's cells are spaced by area in y order.
set column_width [expr {2 * $dbu}]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set cells {}
  set total 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      lappend cells [list $inst $x $y $area]
      set total [expr {$total + $area}]
    }
  }
  set column_count [expr {max(1, ($x1 - $x0) / $column_width)}]
  set column_area [expr {$total / $column_count}]
  set column_pitch [expr {double($x1 - $x0) / $column_count}]

  set column 0
  set filled 0.0
  set members {}
  foreach cell [concat [lsort -integer -index 1 $cells] [list {}]] {
    if {$cell ne {}} {
      lappend members $cell
      set filled [expr {$filled + [lindex $cell 3]}]
      if {$filled < ($column + 1) * $column_area || $column == $column_count - 1} continue
    }
    if {$members eq {}} continue

    # one column: x order kept across its width, y spaced by area
    set low_x [lindex [lsort -integer -index 1 $members] 0 1]
    set high_x [lindex [lsort -integer -index 1 $members] end 1]
    set left [expr {$x0 + $column * $column_pitch}]
    set stacked 0.0
    set height [expr {$y1 - $y0}]
    set column_total 0.0
    foreach member $members { set column_total [expr {$column_total + [lindex $member 3]}] }
    foreach member [lsort -integer -index 2 $members] {
      lassign $member inst x y area
      set master [$inst getMaster]
      set new_x [expr {$left + ($x - $low_x) * ($column_pitch - [$master getWidth]) / max($high_x - $low_x, 1)}]
      set new_y [expr {$y0 + ($stacked + $area / 2) / $column_total * ($height - [$master getHeight])}]
      $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
      set stacked [expr {$stacked + $area}]
    }
    incr column
    set members {}
  }
}

# Every lane slice then takes the placement of the lane whose own nets are shortest (flow/lane_template.tcl).
# The copy places the cells without a partner by their nets, which shortens those lanes, so a second
# copy starts from the shortest of them: on the 7d5bf42 placement the first copy (lane 5, 34.3 mm of
# own nets) left lanes at 25.5 to 34.3 mm, and the second (lane 7) took every other lane to 23.6 to
# 24.3 mm and the legalized HPWL from 1,038.8 to 980.9 mm.
# Lanes 0 and 7 are synthesized unlike the other six, so a template taken from either leaves about
# 1,350 of each other lane's 3,200 cells without a partner, where one of lanes 1 to 6 leaves about 290
# (route_6 took lane 0 for its second copy, since its orphans, piled at the mean of their nets, made its
# own nets look short). The second copy therefore takes its template among the lanes that the first
# left with at most twice the fewest orphans.
set orphans [copy_lane_template $block]
set fewest 1e9
dict for {lane count} $orphans { if {$count > 0} { set fewest [expr {min($fewest, $count)}] } }
set eligible {}
dict for {lane count} $orphans { if {$count <= 2 * $fewest} { lappend eligible $lane } }
puts "lane template: the second copy takes its template among lanes [lsort -integer $eligible]"
copy_lane_template $block $eligible
place_gray_groups $block

legalize -max_displacement {60 60}
check_placement

estimate_parasitics -placement
report_clock_slack
write_db $::env(OUTPUT)

# Libraries by corner, the stage's input and the functional constraints
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Standard cells first, so that the session's units are ps and fF. The clock tree and later stages
# load the fast corner too (CORNERS = slow fast); the macros have one typical view, read into both.
set corner_libraries {slow SS fast FF}
if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] < 2} { set corner_libraries {slow SS} }
set corner_names default
if {[llength $corner_libraries] > 2} {
  set corner_names [dict keys $corner_libraries]
  define_corners {*}$corner_names
}
dict for {corner process} $corner_libraries {
  set option [expr {[llength $corner_libraries] > 2 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty {*}$option $lib_dir/$macro.lib
  }
}

if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(INPUT)
  link_design pcie_port
} else {
  read_db $::env(INPUT)
}

read_sdc $::env(REPO_DIR)/constraints/func.sdc
read_sdc $::env(REPO_DIR)/flow/gray_bound.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# One free site to the left of every cell in each legalization (CELL_PAD_SITES, flow/config.mk), except
# the cells of the lane slices: with padding on a region's members the legalizer crashed (signal 11 in
# dpl::Opendp::placeGroups2, on the route_6 placement and in the first pass of route_7). The slices
# stand at about 45% density, well below the rest of the core.
set_placement_padding -global -left $::env(CELL_PAD_SITES) -right 0

# Every legalization goes through here, so that cells added to a lane region since the last one are
# taken out of the padding too, and so that every region member starts inside its own box.
#
# The legalizer pre-places a region member that overlaps the west edge of its box to the west of that
# box, and its nearest-site search for a member never starts outside the member's box, so that member
# fails. One failure sends the whole group to brick placement, toward the four corners of the box.
# Members are therefore moved onto whole sites and rows inside their box first. On the global-placement
# database, where the Gray bus flops of lanes 1 to 7 lay across their slices' west edges, this took
# those lanes from 6 um of mean displacement (5 um bins at 0.92 to 1.01 in every corner, HPWL +9.9%)
# to 0.15 to 0.21 um (HPWL +3.5%), and the run from 102 s to 28 s.
proc legalize {args} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] origin_x origin_y

  set members {}
  set moved 0
  foreach region [$block getRegions] {
    # Region boxes shrunk to whole sites and rows
    set boxes {}
    foreach box [$region getBoundaries] {
      set west [expr {$origin_x + int(ceil(double([$box xMin] - $origin_x) / $site_width)) * $site_width}]
      set east [expr {$origin_x + int(floor(double([$box xMax] - $origin_x) / $site_width)) * $site_width}]
      set south [expr {$origin_y + int(ceil(double([$box yMin] - $origin_y) / $row_height)) * $row_height}]
      set north [expr {$origin_y + int(floor(double([$box yMax] - $origin_y) / $row_height)) * $row_height}]
      lappend boxes [list $west $south $east $north]
    }

    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [sta::find_instance [$inst getName]]
        if {[$inst isFixed]} continue
        set bbox [$inst getBBox]
        set width [$bbox getDX]
        set height [$bbox getDY]
        set x [$bbox xMin]
        set y [$bbox yMin]

        # Nearest point inside the nearest box
        set best {}
        set best_distance 1e18
        foreach box $boxes {
          lassign $box west south east north
          if {$east - $west < $width || $north - $south < $height} continue
          set new_x [expr {min(max($x, $west), $east - $width)}]
          set new_y [expr {min(max($y, $south), $north - $height)}]
          set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $new_x $new_y]
          }
        }
        if {$best eq {} || $best_distance == 0} continue
        lassign $best new_x new_y
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $new_x - $x}] [expr {$location_y + $new_y - $y}]
        incr moved
      }
    }
  }
  if {$moved > 0} { puts "legalize: $moved region members moved inside their region boxes" }

  # Cells of the units named in DENSE_UNITS get DENSE_PAD_SITES free sites to their left in place of
  # CELL_PAD_SITES (flow/config.mk). New cells that repair adds at the top level keep the global padding.
  if {[info exists ::env(DENSE_UNITS)] && $::env(DENSE_UNITS) ne ""} {
    set dense {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach unit $::env(DENSE_UNITS) {
        if {[string match "$unit/*" $name]} {
          lappend dense [sta::find_instance $name]
          break
        }
      }
    }
    if {$dense ne {}} { set_placement_padding -instances $dense -left $::env(DENSE_PAD_SITES) -right 0 }
    puts "legalize: [llength $dense] cells of $::env(DENSE_UNITS) padded by $::env(DENSE_PAD_SITES) sites"
  }
  if {$members ne {}} { set_placement_padding -instances $members -left 0 -right 0 }
  detailed_placement {*}$args
}

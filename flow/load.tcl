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
# taken out of the padding too
proc legalize {args} {
  set members {}
  foreach region [$::block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { lappend members [sta::find_instance [$inst getName]] }
    }
  }
  if {$members ne {}} { set_placement_padding -instances $members -left 0 -right 0 }
  detailed_placement {*}$args
}

# Constant nets: a tie cell beside the loads in place of a long constant wire
#
# Synthesis keeps the module boundaries (SYNTH_HIERARCHICAL), so a constant that one module drives into
# another is not propagated there: route_9 had OR3x1 gates in u_tx_dll whose inputs all come from a
# TIELO in u_rx_link/u_dll and whose output is therefore always 0, driving two loads 170 um away.
# repair_design leaves a net with a constant value alone, and sign-off read 697 ps of slew on those loads
# (limit 320 ps). Such a net's loads are moved here onto a tie cell of the same value placed beside
# them; the gates that then drive nothing are removed, back to the first gate that still has a load.
#
# Only constants that hold in every mode are taken: the case analysis of the functional constraints
# (scan_en and test_mode at 0) is lifted while the constants are read, so that a net that is constant
# only in one mode keeps its driver. The caller reads its constraints again afterwards.
#
# tie_constant_nets SPAN_UM: nets whose pins span more than SPAN_UM (half perimeter of their bounding
# box) are taken; returns the number of nets tied.
proc tie_constant_nets {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set tie_master(0) [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie_master(1) [$db findMaster TIEHIx1_ASAP7_75t_R]
  if {$tie_master(0) eq "NULL" || $tie_master(1) eq "NULL"} { error "tie_constant_nets: no tie cell masters" }

  unset_case_analysis [get_ports {scan_en test_mode}]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm } else { lappend loads $iterm }
    }
    # Nets with a port, without a driver cell or without loads are left alone, and so are tie cells
    if {$driver eq "" || $loads eq {} || [llength [$net getBTerms]] > 0} continue
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { error "tie_constant_nets: no timing pin for [$driver_inst getName]" }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "0" && $value ne "1"} continue
    # Span of the net's pins
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $span_um} continue
    lappend chosen [list $net $value $loads $driver_inst]
  }

  set tied 0
  set removed 0
  set worklist {}
  # Names of the nets whose pins change here, for a caller that routes them again
  set ::tie_touched_nets {}
  foreach item $chosen {
    lassign $item net value loads driver_inst
    lappend worklist $driver_inst
    # One tie cell at the mean position of the loads; the caller's legalization puts it on a site
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $loads]
    # Named inside the module of the first load, so that reports by module count it there
    set prefix [regsub {/[^/]*$} [[[lindex $loads 0] getInst] getName] {}]
    set tie_name [expr {$prefix eq [[[lindex $loads 0] getInst] getName] ? "" : "$prefix/"}]tie_const_[$net getId]
    set tie [odb::dbInst_create $block $tie_master($value) $tie_name]
    set parent [[lindex $loads 0] getInst]
    set module [$parent getModule]
    if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $tie }
    $tie setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "${tie_name}_net"]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
    lappend ::tie_touched_nets [$net getName] [$tie_net getName]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tie_net
    }
    incr tied
  }

  # The former drivers, and the gates behind them, are removed while they drive nothing
  while {[llength $worklist]} {
    set inst [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {[catch {$inst getName}]} continue
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|TIE)} [$master getName]]} continue
    set loaded 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} { set loaded 1 }
    }
    if {$loaded || $outputs == 0} continue
    set inputs {}
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets $net
      lappend ::tie_touched_nets [$net getName]
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net; continue }
      if {[lsearch -exact $inputs $net] < 0 || [llength [$net getBTerms]] > 0} continue
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend worklist [$iterm getInst] }
      }
    }
  }
  puts "tie_constant_nets: $tied constant nets spanning more than $span_um um tied beside their loads, $removed gates without a load removed"
  return $tied
}

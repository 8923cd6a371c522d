# Clock arrival per domain and slack per clock, at each loaded corner

# Insertion delay and skew over the register sinks of each clock, flops and SRAM clock pins alike; clock
# gates are not sinks and are left out. The latencies are signoff's (midway between early and late at
# each register), in seconds.
proc report_clock_arrival {channel} {
  puts $channel [format "%-9s %-5s %6s %10s %10s %10s %10s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%-9s %-5s %6d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Worst slack, total negative slack and failing endpoints per clock, setup and hold, at each corner
proc report_clock_checks {channel} {
  puts $channel [format "%-9s %-5s %-5s %10s %12s %8s" clock check corner "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
      foreach corner $::corner_names {
        set worst {}
        set total 0.0
        set count 0
        foreach path_end [find_timing_paths -path_delay $delay -path_group $name -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set slack [get_property $path_end slack]
          set total [expr {$total + $slack}]
          incr count
        }
        set path_ends [find_timing_paths -path_delay $delay -path_group $name -corner $corner]
        if {[llength $path_ends]} { set worst [get_property [lindex $path_ends 0] slack] }
        puts $channel [format "%-9s %-5s %-5s %10s %12.1f %8d" $name $check $corner \
                       [expr {$worst eq {} ? "none" : [format %.1f $worst]}] $total $count]
      }
    }
  }
}

# Cells by kind, for the before and after figures of each stage
proc report_cell_counts {channel block} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Repair and tree cells can sit inside a module, so the kind follows the last part of the name
    set name [lindex [split [$inst getName] /] end]
    if {[string match TAPCELL* [$master getName]]} {
      set kind taps
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      set kind fill
    } elseif {[$master isBlock]} {
      set kind macros
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
      set kind "clock tree"
    } elseif {[string match clkbalance* $name]} {
      set kind "balancing"
    } elseif {[string match hold* $name]} {
      set kind "hold buffers"
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  dict for {kind count} $counts { puts $channel [format "%-13s %8d" $kind $count] }
}

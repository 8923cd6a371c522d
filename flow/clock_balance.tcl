# Leaf balancing after the stock tree builder. The builder leaves some leaf nets of a clock well ahead of
# the latest sink. For each leaf net whose earliest sink at the slow corner is more than target_ps ahead
# of the clock's latest sink, buffers are put in series ahead of the leaf's driver, one for each step_ps
# of the gap, so that all its sinks move later together. The latest sink and the insertion delay stay as
# they are. Arrivals are signoff's latencies (midway between early and late) on placement parasitics.
# A leaf whose driver has no single A or CLK input is left alone and counted in the log.

proc clock_leaf_arrivals {} {
  estimate_parasitics -placement
  set result {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    set leaves {}
    set high 0.0
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners slow] * 1e12}]
      set high [expr {max($high, $time)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $leaves $net] || [dict get $leaves $net] > $time} { dict set leaves $net $time }
    }
    dict set result $clock [list $high $leaves]
  }
  return $result
}

proc report_leaf_spread {label arrivals} {
  dict for {clock entry} $arrivals {
    lassign $entry high leaves
    set low 1e9
    dict for {net time} $leaves { set low [expr {min($low, $time)}] }
    puts [format "clock balance %-6s %-9s leaves %4d earliest %.1f latest %.1f spread %.1f ps" \
            $label $clock [dict size $leaves] $low $high [expr {$high - $low}]]
  }
}

proc balance_clock_leaves {target_ps step_ps cell rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set skipped 0
  set arrivals [clock_leaf_arrivals]
  report_leaf_spread before $arrivals
  for {set round 1} {$round <= $rounds} {incr round} {
    set count_before $inserted
    dict for {clock entry} $arrivals {
      lassign $entry high leaves
      dict for {net time} $leaves {
        set gap [expr {$high - $target_ps - $time}]
        if {$gap <= 0} continue
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        set pin {}
        if {[llength $driver] == 1} {
          foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} { set pin $candidate }
          }
        }
        if {$pin eq {}} {
          incr skipped
          puts "clock balance: leaf $net of $clock has no single buffer or gate driver, left [format %.1f $gap] ps early"
          continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set n 0} {$n < int(ceil($gap / $step_ps))} {incr n} {
          insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
            -buffer_name clkbalance_$inserted -net_name clkbalance_net_$inserted
          incr inserted
        }
      }
    }
    set arrivals [clock_leaf_arrivals]
    report_leaf_spread "round$round" $arrivals
    puts "clock balance: round $round inserted [expr {$inserted - $count_before}] buffers"
    if {$inserted == $count_before} break
  }
  puts "clock balance: $inserted buffers in all, $skipped leaves left alone"
  return $inserted
}

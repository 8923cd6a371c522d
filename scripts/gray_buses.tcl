# Gray pointer buses at one corner: bit-to-bit skew and delay to the first synchronizer flop
source [file dirname [info script]]/load_corner.tcl

set targets [read_targets $::env(TARGETS)]
set bus_count [dict get $targets GRAY_BUSES]
set skew_limit [dict get $targets GRAY_SKEW_MAX_PS]
set delay_limit [dict get $targets GRAY_DELAY_MAX_PS]

# First stage of every pointer synchronizer, grouped by bus
set synchronizers {*/fifo/write_pointer_sync */fifo/read_pointer_sync u_tx_fifo/u_wr_sync u_tx_fifo/u_rd_sync}
set buses {}
foreach synchronizer $synchronizers {
  foreach pin [get_pins -quiet $synchronizer/meta*/D] {
    regexp {^(.*)/meta[^/]*/D$} [get_full_name $pin] -> bus
    dict lappend buses $bus $pin
  }
}

# Driver pins of the clock network from a register's clock pin back to the clock's source, the
# source first: each step goes from a pin to the driver of its net, then to that cell's clock input
proc clock_path_pins {clock_pin} {
  set pins {}
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set driver [lindex $driver 0]
    set pins [linsert $pins 0 [get_full_name $driver]]
    set inputs {}
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1} break
    set pin [lindex $inputs 0]
  }
  return $pins
}

# The last pin that every bit's launch clock path passes through, or "" where they share none
proc common_clock_pin {clock_pins} {
  set paths [lmap clock_pin $clock_pins {clock_path_pins $clock_pin}]
  set common ""
  for {set i 0} {1} {incr i} {
    set pin [lindex $paths 0 $i]
    if {$pin eq ""} break
    foreach path $paths { if {[lindex $path $i] ne $pin} { return $common } }
    set common $pin
  }
  return $common
}

set results {}
set problems {}
set worst_skew 0.0
set worst_delay 0.0
dict for {bus pins} $buses {
  set late {}
  set early {}
  set delays {}
  set launch_clocks {}
  set capture_clocks {}
  set launch_pins {}
  foreach pin $pins {
    set flop [get_cells -of_objects $pin]
    set capture_list [get_property [get_pins -of_objects $flop -filter "is_register_clock"] clocks]
    if {[llength $capture_list] != 1} {
      lappend problems "[get_full_name $pin] is clocked by [llength $capture_list] clocks"
      continue
    }
    set capture [get_name [lindex $capture_list 0]]
    lappend capture_clocks $capture

    # The bit's launching flop: each Gray bit must come from exactly one flop of the other clock
    set others [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] $capture]
    set starts {}
    foreach path_end [find_timing_paths -from [get_clocks $others] -to $pin -path_delay max \
                      -group_path_count 16 -endpoint_path_count 16] {
      dict set starts [get_name [get_cells -of_objects [get_property $path_end startpoint]]] \
        [get_name [get_property $path_end startpoint_clock]]
    }
    if {[dict size $starts] != 1} {
      lappend problems "[get_full_name $pin] is driven from [dict size $starts] flops of other clocks"
      continue
    }
    lassign $starts launch_flop launch
    lappend launch_clocks $launch
    set launch_pin [get_pins -of_objects [get_cells $launch_flop] -filter "is_register_clock"]

    set data_late [arrival $pin $launch max]
    set data_early [arrival $pin $launch min]
    set clock_late [arrival $launch_pin $launch max 1]
    if {$data_late eq "" || $data_early eq "" || $clock_late eq ""} {
      lappend problems "[get_full_name $pin] has no arrival from $launch"
      continue
    }
    lappend late $data_late
    lappend early $data_early
    lappend launch_pins $launch_pin
    lappend delays [expr {$data_late - $clock_late}]
  }
  if {[llength $delays] != [llength $pins]} continue
  # Figures are judged as printed, to 0.1 ps
  set skew [expr {round(([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]) * 10) / 10.0}]
  set delay [expr {round([tcl::mathfunc::max {*}$delays] * 10) / 10.0}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_delay [expr {max($worst_delay, $delay)}]
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  # Not judged: the late minus the early arrival at the last clock pin common to every bit's launch
  # path, which the strict skew counts at both its late and its early derate although it has one
  # delay at each edge (common path pessimism)
  set common_pin [common_clock_pin $launch_pins]
  set credit 0.0
  if {$common_pin ne ""} {
    set common_late [arrival [get_pins $common_pin] [lindex $launch_clocks 0] max 1]
    set common_early [arrival [get_pins $common_pin] [lindex $launch_clocks 0] min 1]
    if {$common_late ne "" && $common_early ne ""} { set credit [expr {$common_late - $common_early}] }
  }
  dict set results $bus [list [lindex [lsort -unique $launch_clocks] 0] [lindex [lsort -unique $capture_clocks] 0] \
                         [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $skew $late_spread $delay \
                         $credit]
  if {[llength [lsort -unique $launch_clocks]] != 1 || [llength [lsort -unique $capture_clocks]] != 1} {
    lappend problems "$bus crosses between more than one pair of clocks"
  }
}

# Report
set report [open $::env(REPORT) w]
puts $report "Gray pointer buses at the $corner corner ($process), $database"
puts $report "Parasitics: $parasitics"
puts $report ""
puts $report "Skew is the latest late arrival minus the earliest early arrival over the bus's first-stage D pins,"
puts $report "rise and fall, launch clock insertion included, with the SDC's derates. Delay is the late arrival at"
puts $report "the D pin minus the late arrival at the launching flop's clock pin, for the bus's slowest bit. The"
puts $report "late spread, between late arrivals alone, is given for comparison and is not judged. Common path is"
puts $report "the late minus the early arrival at the last clock pin shared by every bit's launching flop, which the"
puts $report "skew holds at both derates; it is given for comparison and is not taken off the judged skew."
puts $report ""
puts $report [format "%-46s %-8s %-8s %4s %11s %10s %9s %12s %10s %12s" bus from to bits "early (ps)" "late (ps)" "skew (ps)" \
              "late spread" "delay (ps)" "common path"]
dict for {bus row} $results {
  lassign $row launch capture bits low high skew late_spread delay credit
  puts $report [format "%-46s %-8s %-8s %4d %11.1f %10.1f %9.1f %12.1f %10.1f %12.1f" $bus $launch $capture $bits $low \
                $high $skew $late_spread $delay $credit]
}
foreach problem $problems { puts $report "problem: $problem" }
puts $report ""

set verdicts {}
lappend verdicts [format "%s gray %s: %d buses (expected %d)" [expr {[dict size $buses] == $bus_count ? "PASS" : "FAIL"}] \
                  $corner [dict size $buses] $bus_count]
if {[llength $problems] || [dict size $results] != [dict size $buses] || ![dict size $results]} {
  lappend verdicts "FAIL gray $corner: [llength $problems] bits or buses could not be measured, see $::env(REPORT)"
} else {
  lappend verdicts [format "%s gray %s: worst bit-to-bit skew %.1f ps (limit %s)" \
                    [expr {$worst_skew <= $skew_limit ? "PASS" : "FAIL"}] $corner $worst_skew $skew_limit]
  lappend verdicts [format "%s gray %s: worst delay to the first synchronizer flop %.1f ps (limit %s)" \
                    [expr {$worst_delay <= $delay_limit ? "PASS" : "FAIL"}] $corner $worst_delay $delay_limit]
}
foreach verdict $verdicts {
  puts $report $verdict
  puts $verdict
}
close $report
exit [expr {[llength [lsearch -all $verdicts FAIL*]] ? 1 : 0}]

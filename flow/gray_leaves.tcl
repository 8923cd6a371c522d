# Gray buses: the source flops of each on one clock leaf. Needs gray_source_flop (flow/gray_groups.tcl).

# One launch leaf a Gray bus. The clock tree may split a bus's source flops over two leaves (route_9:
# 17 of the 18 buses; 4 bits on one leaf of a read pointer's gated clock and 1 on the next), and the
# bus's bit-to-bit skew then carries the two leaves' arrival difference. Every source flop of a bus is
# moved here onto the leaf that clocks most of them, so that all its bits launch from one buffer.
# Returns the names of the clock nets that changed, for the caller to route again. Every source flop
# found is left in ::gray_source_flops, so that later steps keep each bus on its leaf.
proc join_gray_launch_leaves {block} {
  set ::gray_source_flops {}
  set buses {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*(read_pointer_sync|write_pointer_sync|u_wr_sync|u_rd_sync))/meta} [$inst getName] -> bus]} continue
    set source [gray_source_flop [$inst findITerm D]]
    if {$source eq ""} { error "join_gray_launch_leaves: no Gray source flop behind [$inst getName]" }
    dict lappend buses $bus $source
    lappend ::gray_source_flops $source
  }
  set changed {}
  set moved 0
  dict for {bus sources} $buses {
    set count {}
    foreach source $sources {
      dict incr count [[[$source findITerm CLK] getNet] getName]
    }
    if {[dict size $count] < 2} continue
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    set leaf [$block findNet $leaf_name]
    foreach source $sources {
      set clock_pin [$source findITerm CLK]
      set old [$clock_pin getNet]
      if {[$old getName] eq $leaf_name} continue
      lappend changed [$old getName] $leaf_name
      $clock_pin disconnect
      $clock_pin connect $leaf
      incr moved
    }
  }
  puts "join_gray_launch_leaves: [dict size $buses] buses, $moved source flops moved onto their bus's main leaf"
  return [lsort -unique $changed]
}

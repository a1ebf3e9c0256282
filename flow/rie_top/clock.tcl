# Core clock figures

# Lane latency
# The routed and extracted lane's registers sit 1.365 to 1.866 ns behind its
# clk pin at the slow corner (fifth lane route, scripts/clock_tree.tcl). A
# lane counts as its earliest and its latest register, since the core skew is
# taken over every register of both levels.
set lane_latency {1.365 1.866}

# Read the late rising arrival at a pin, in ns
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Find the trunk tap above a clock sink
# The walk climbs through the tree's buffers and the clock gates until it
# meets a buffer named as a tap by the trunk.
proc clock_tap {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(.+)$} [$inst getName] -> group]} {
      return $group
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

# Read each tap group's register arrivals at the slow corner
# A lane's registers count at its clk pin plus each of the lane's own
# latencies.
proc clock_group_arrivals {lane_latency} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set arrival [clock_arrival $pin]
    if {$arrival eq "-INF" || $arrival < -1e9 || ![string is double $arrival]} {
      continue
    }
    set group [clock_tap [sta::sta_to_db_pin $pin]]
    if {$group eq {}} {
      continue
    }
    if {[string match lane* $group]} {
      foreach latency $lane_latency {
        dict lappend arrivals $group [expr {$arrival + $latency}]
      }
      continue
    }
    dict lappend arrivals $group $arrival
  }
  return $arrivals
}

# Report insertion, skew and the trunk's pin-to-tap delay
proc report_core_clock {lane_latency} {
  set arrivals [clock_group_arrivals $lane_latency]
  set all {}
  set tap_worst 0.0
  puts [format "clock: %-12s %6s %8s %8s %8s %8s" group sinks tap_ns min_ns mean_ns max_ns]
  foreach group [lsort -dictionary [dict keys $arrivals]] {
    set times [dict get $arrivals $group]
    if {[string match lane* $group]} {
      set tap [clock_arrival [get_pins u_$group/clk]]
    } else {
      set tap [clock_arrival [get_pins clock_tap_$group/X]]
    }
    set tap_worst [expr {max($tap_worst, $tap)}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock: %-12s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $tap \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    lappend all {*}$times
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "clock: slow corner, lanes at %.3f to %.3f ns inside, %d sinks: insertion %.3f ns, skew %.3f ns, pin to tap %.3f ns" \
    {*}$lane_latency [llength $all] $insertion $skew $tap_worst]
  return [list $insertion $skew $tap_worst]
}

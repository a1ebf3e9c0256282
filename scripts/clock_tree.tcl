# Clock insertion delay and skew

# Every input is named by an environment variable, since sta passes no arguments to its script.
proc argument {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "set $name"
  }
  return $default
}

proc input_file {name} {
  set path [argument $name]
  if {![file isfile $path]} {
    error "missing $name file $path"
  }
  return $path
}

if {[catch {
  set top [argument TOP]
  set clock [argument CLOCK clk]
  set lanes [argument LANES none]
  set insertion_limit [argument INSERTION_LIMIT]
  set skew_limit [argument SKEW_LIMIT none]
  set lane_pin_limit [argument LANE_PIN_LIMIT none]
  set corner [argument CORNER]
  if {$corner ni {slow fast}} {
    error "CORNER $corner is neither slow nor fast"
  }
  set libraries [argument LIBERTY]
  set top_netlist [input_file TOP_NETLIST]
  set top_spef [input_file TOP_SPEF]
  set sdc [input_file SDC]
  if {$lanes ne "none"} {
    set lane_netlist [input_file LANE_NETLIST]
    set lane_spef [input_file LANE_SPEF]
  }
  puts "clock_tree: $top, clock $clock, $corner corner"

  # Liberty at the corner
  # The caller names the files, the same that sign-off reads at the corner
  # (the flow's platform copy of the kit's cell Liberty and the kit's SRAM
  # Liberty; see scripts/flat_timing.tcl).
  foreach library $libraries {
    if {![file isfile $library]} {
      error "missing LIBERTY file $library"
    }
    read_liberty $library
  }

  # Link, the lanes as modules from their own netlist
  if {$lanes ne "none"} {
    read_verilog $lane_netlist
  }
  read_verilog $top_netlist
  link_design $top
  if {$lanes ne "none"} {
    foreach lane $lanes {
      if {[llength [get_cells -quiet $lane]] != 1 || [llength [get_cells -quiet $lane/*]] == 0} {
        error "$lane is not a linked lane netlist in $top"
      }
    }
  }

  # Read parasitics, the lane's once for each copy
  read_spef $top_spef
  if {$lanes ne "none"} {
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  }

  # Constraints with the built tree
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  # Drop the on-chip derates, so that each arrival is the nominal one at this corner.
  unset_timing_derate

  # Collect register and SRAM clock pins
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no clock $clock"
  }
  set sinks [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend sinks [get_pins [get_full_name $macro]/A_CLK]
  }
  if {[llength $sinks] == 0} {
    error "no register is clocked by $clock"
  }

  # Read each sink's rising arrival
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]

  # Report the extreme pins
  puts "clock_tree: [llength $arrivals] clock pins"
  puts "clock_tree: latest arrivals"
  foreach entry [lrange [lreverse $arrivals] 0 9] {
    puts [format "clock_tree:   %.3f ns %s" {*}$entry]
  }
  puts "clock_tree: earliest arrivals"
  foreach entry [lrange $arrivals 0 4] {
    puts [format "clock_tree:   %.3f ns %s" {*}$entry]
  }

  # Read each lane's clk pin arrival
  # The arrival is taken at the cells behind the pin, since a hierarchical
  # pin has no arrival of its own.
  set lane_arrivals {}
  if {$lanes ne "none"} {
    foreach lane $lanes {
      set latest_load ""
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$clock]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
          error "[get_full_name $pin] has no clock arrival"
        }
        if {$latest_load eq "" || $arrival > $latest_load} {
          set latest_load $arrival
        }
      }
      if {$latest_load eq ""} {
        error "$lane has no cell behind its $clock pin"
      }
      lappend lane_arrivals [list $latest_load $lane]
      puts [format "clock_tree: %s %s pin arrival %.3f ns" $lane $clock $latest_load]
    }
  }

  # Judge against the limits
  set failures {}
  if {$lane_pin_limit ne "none"} {
    if {[llength $lane_arrivals] == 0} {
      error "LANE_PIN_LIMIT is set but no lane is named"
    }
    set latest_lane [lindex [lsort -real -index 0 $lane_arrivals] end]
    puts [format "clock_tree: %s lane %s pin arrival %.3f ns at %s against %.3g ns" $top $clock {*}$latest_lane $lane_pin_limit]
    if {[lindex $latest_lane 0] > $lane_pin_limit} {
      lappend failures "lane pin arrival"
    }
  }
  puts [format "clock_tree: %s insertion delay %.3f ns against %.3g ns" $top $insertion $insertion_limit]
  if {$insertion > $insertion_limit} {
    lappend failures "insertion delay"
  }
  if {$skew_limit ne "none"} {
    puts [format "clock_tree: %s skew %.3f ns against %.3g ns" $top $skew $skew_limit]
    if {$skew > $skew_limit} {
      lappend failures "skew"
    }
  } else {
    puts [format "clock_tree: %s skew %.3f ns" $top $skew]
  }
  if {[llength $failures] > 0} {
    error "$top [join $failures { and }] over the limit"
  }
  puts "clock_tree: PASS $top"
} message]} {
  puts "clock_tree: FAIL: $message"
  exit 1
}
exit 0

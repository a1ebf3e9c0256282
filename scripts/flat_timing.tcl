# Flat timing across the hierarchy

# Every input is named by an environment variable, since sta passes no arguments to its script.
proc argument {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "set $name"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [argument $name]
  if {![file isfile $path]} {
    error "missing $name file $path"
  }
  return $path
}

if {[catch {
  set mode [argument MODE]
  set corner [argument CORNER]
  set top [argument TOP]
  set lanes [argument LANES]
  set top_netlist [input_file TOP_NETLIST]
  set lane_netlist [input_file LANE_NETLIST]
  set top_spef [input_file TOP_SPEF]
  set lane_spef [input_file LANE_SPEF]
  set sdc [input_file SDC]
  puts "flat_timing: $top, mode $mode, corner $corner"

  # Liberty for the corner
  # The caller names the files, the same that sign-off reads at the corner
  # (the flow's platform copy of the kit's cell Liberty, revision 0.1.3, and
  # the kit's SRAM Liberty). The kit's own cell Liberty, revision 0.1.4, read
  # the ninth lane's worst loop path 0.24 ns slower on the same netlist and
  # parasitics.
  if {$corner ni {slow fast}} {
    error "unknown corner $corner, which is slow or fast"
  }
  set libraries [argument LIBERTY]
  foreach library $libraries {
    if {![file isfile $library]} {
      error "missing LIBERTY file $library"
    }
    read_liberty $library
  }

  # Link the top over the lane netlist
  # Read the lane first, so that each lane instance links to its netlist as a module and never to a Liberty view.
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design $top
  foreach lane $lanes {
    if {[llength [get_cells -quiet $lane]] != 1 || [llength [get_cells -quiet $lane/*]] == 0} {
      error "$lane is not a linked lane netlist in $top"
    }
  }
  puts "flat_timing: linked $top with [llength $lanes] lanes, [llength [get_cells -hierarchical *]] instances"

  # Read parasitics, the lane's once for each copy
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }

  # Constraints with the built tree
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  report_parasitic_annotation

  # Slack and totals
  set failures 0
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {$worst eq "" || ![string is double $worst]} {
      error "no $check slack was found"
    }
    puts [format "flat_timing: %s %s %s WNS %.3f ns TNS %.3f ns" $mode $corner $check $worst $total]
    if {$worst < 0} {
      incr failures
      report_checks -path_delay $side -group_path_count 5 -format end
      report_checks -path_delay $side -fields {slew cap input_pins} -digits 3
    }
  }
  if {$failures > 0} {
    error "$mode $corner has negative slack"
  }
  puts "flat_timing: PASS $mode $corner"
} message]} {
  puts "flat_timing: FAIL: $message"
  exit 1
}
exit 0

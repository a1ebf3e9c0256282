# Placed top reports

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/4_place.odb
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Return to functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Read the budgets
# Each side of a lane link gets 4.2 ns, and the setup uncertainty is the
# lane's to carry, as its own constraints set it.
set period [get_property [get_clocks clk] period]
set uncertainty 0.25
set budget 4.2
set lane_budget [expr {$period - $budget - $uncertainty}]

# Group the lane pins by port
set lanes [lsort [lmap inst [get_cells -filter "ref_name == rie_lane" *] {get_full_name $inst}]]
set master [[ord::get_db] findMaster rie_lane]
set groups {}
foreach pin [get_pins [lindex $lanes 0]/*] {
  set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
  if {$port in {clk scan_en test_mode} || [string match scan_* $port]} {
    continue
  }
  if {[[$master findMTerm [get_property $pin lib_pin_name]] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $groups $port]} {
    continue
  }
  dict set groups $port [get_property $pin direction]
}

# Split each group's worst path at the lane pin
set report [open $reports/4_place_links.rpt w]
set line [format "%-8s %-22s %-6s %8s %8s %8s  %s" lane port dir top_ns lane_ns slack_ns verdict]
puts $line
puts $report $line
foreach lane $lanes {
  dict for {port direction} $groups {
    set pins [get_pins -quiet "$lane/$port $lane/$port\\\[*\\\]"]
    set paths [find_timing_paths -through $pins -path_delay max -corner slow]
    if {[llength $paths] == 0} {
      set line [format "%-8s %-22s %-6s %8s %8s %8s  %s" [file tail $lane] $port $direction - - - "no timed path"]
      puts $line
      puts $report $line
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set pin_arrival {}
    foreach point [get_property $path points] {
      if {[string match $lane/* [get_full_name [get_property $point pin]]]} {
        set pin_arrival [get_property $point arrival]
      }
    }
    set used [expr {$period - $uncertainty - $slack}]
    if {$direction eq "input"} {
      set top_side $pin_arrival
      set lane_side [expr {$used - $pin_arrival}]
    } else {
      set lane_side $pin_arrival
      set top_side [expr {$used - $pin_arrival}]
    }
    set verdict {}
    if {$top_side > $budget} {
      lappend verdict "top over $budget"
    }
    if {$lane_side > $lane_budget} {
      lappend verdict [format "lane over %.3f" $lane_budget]
    }
    if {$verdict eq {}} {
      set verdict [list "within both budgets"]
    }
    set line [format "%-8s %-22s %-6s %8.3f %8.3f %8.3f  %s" [file tail $lane] $port $direction $top_side $lane_side $slack [join $verdict ", "]]
    puts $line
    puts $report $line
  }
}
close $report

# Save the placement density picture
# Cells are smaller than a pixel at this width, so the density map shows
# where they sit, and the supply nets are hidden.
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(STAGE_DIR)/4_place_density.png

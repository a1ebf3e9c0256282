# Lane views

# Pick the view
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract
# The blockages cover the core and 4.8 um around it, up to the south edge
# with the pins, in place of the shapes' own extent, so that a lane from any
# stage after placement gives the same abstract and the top can start before
# the lane is routed. A stage whose shapes reach past that box stops here.
if {$view eq "lef"} {
  read_db $::env(LANE_DB)
  write_abstract_lef -bloat_occupied_layers $views/rie_lane.lef.shapes
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin 4.8
  set box [list [expr {max([$die xMin] / $dbu, [$core xMin] / $dbu - $margin)}] [expr {[$die yMin] / $dbu}] \
    [expr {min([$die xMax] / $dbu, [$core xMax] / $dbu + $margin)}] [expr {min([$die yMax] / $dbu, [$core yMax] / $dbu + $margin)}]]

  # Replace each blockage rectangle by the box
  set input [open $views/rie_lane.lef.shapes]
  set output [open $views/rie_lane.lef w]
  set in_blockage 0
  set replaced 0
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_blockage 1
    } elseif {$in_blockage && [string trim $line] eq "END"} {
      set in_blockage 0
    } elseif {$in_blockage && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx1 || $y1 < $by1 || $x2 > $bx2 || $y2 > $by2} {
        error "views: shapes at $x1 $y1 $x2 $y2 reach past the blockage box $box"
      }
      set line [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      incr replaced
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $views/rie_lane.lef.shapes
  if {$replaced == 0} {
    error "views: the abstract has no blockage"
  }
  puts "views: wrote $views/rie_lane.lef, $replaced blockages at $box"
  exit
}

# Load one corner
define_corners $view
foreach library $::env([string toupper $view]_LIB_FILES) {
  read_liberty -corner $view $library
}
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Free the test pins
# Shift paths need their arcs too, so neither scan_en nor test_mode is held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Extract the routed wires
# Once the lane's clock tree is built, the view's arcs carry the lane's own
# insertion delay, which the top's trunk is balanced against. Before that, the
# clock stays ideal.
set block [ord::get_db_block]
if {[[$block findNet clk] getITermCount] > 8} {
  unset_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}
if {[[$block findNet clk] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_clock_latency -clock clk

# Write the timing view
write_timing_model -scene $view -library_name rie_lane_$view -cell_name rie_lane $views/rie_lane_$view.lib
puts "views: wrote $views/rie_lane_$view.lib"

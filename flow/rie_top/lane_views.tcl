# Lane views

# Pick the view
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Write the abstract
if {$view eq "lef"} {
  read_db $::env(LANE_DB)
  write_abstract_lef -bloat_occupied_layers $views/rie_lane.lef
  puts "views: wrote $views/rie_lane.lef"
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

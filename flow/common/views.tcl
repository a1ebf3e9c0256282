# Hand-off views

set level $::env(LEVEL)
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views
source flow/common/ports.tcl
source flow/common/corners.tcl

# Write the abstract
# With BLOCKAGE_MARGIN set, each blockage covers the core and that margin
# around it, down to the south edge with the pins, in place of the shapes'
# own extent. A lane from any stage after placement then gives the same
# abstract, so the top can start before the lane is routed. A database whose
# shapes reach past that box stops here.
if {$view eq "lef"} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $views/$level.lef.shapes
  if {![info exists ::env(BLOCKAGE_MARGIN)]} {
    file rename -force $views/$level.lef.shapes $views/$level.lef
    puts "views: wrote $views/$level.lef"
    exit
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin $::env(BLOCKAGE_MARGIN)
  set box [list [expr {max([$die xMin] / $dbu, [$core xMin] / $dbu - $margin)}] [expr {[$die yMin] / $dbu}] \
    [expr {min([$die xMax] / $dbu, [$core xMax] / $dbu + $margin)}] [expr {min([$die yMax] / $dbu, [$core yMax] / $dbu + $margin)}]]

  # Replace each blockage rectangle by the box
  set input [open $views/$level.lef.shapes]
  set output [open $views/$level.lef w]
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
  file delete $views/$level.lef.shapes
  if {$replaced == 0} {
    error "views: the abstract has no blockage"
  }
  puts "views: wrote $views/$level.lef, $replaced blockages at $box"
  exit
}

# Load the slow corner for the netlists and the constraints
if {$view in {netlist func shift}} {
  define_corners slow
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  read_db $::env(VIEW_DB)
  free_instance_names
}

# Write the netlists and the parasitics
# The netlist with supply pins keeps the physical-only cells, which LVS
# compares against the GDS. The plain netlist leaves out the fill, decap and
# tap cells but keeps the antenna diodes, whose pins the SPEF names.
if {$view eq "netlist"} {
  set removed {}
  foreach master [physical_only_masters] {
    if {[[[ord::get_db] findMaster $master] getType] ne "CORE_ANTENNACELL"} {
      lappend removed $master
    }
  }
  write_verilog -remove_cells $removed $views/$level.v
  write_verilog -include_pwr_gnd $views/${level}_power.v
  puts "views: wrote $views/$level.v and $views/${level}_power.v"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/$level.spef
  puts "views: wrote $views/$level.spef"
  exit
}

# Write the mode's constraints as the timer reads them
# The budgets count from the mean clock arrival of the routed tree, so the
# SDC is read over the extracted wires and written with its reference pins
# resolved.
if {$view in {func shift}} {
  read_spef [corner_spef $views/$level.spef slow]
  file delete [file rootname $views/$level.spef]_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${level}_$view.sdc
  puts "views: wrote $views/${level}_$view.sdc"
  exit
}

# Load one corner
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
define_corners $view
foreach library $::env([string toupper $view]_LIB_FILES) {
  read_liberty -corner $view $library
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Free the test pins
# Shift paths need their arcs too, so neither scan_en nor test_mode is held.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Keep the clock ideal until the tree is built
# Once it is built, the view's arcs carry the level's own insertion delay,
# which the next level's clock is balanced against.
set block [ord::get_db_block]
if {[[$block findNet clk] getITermCount] > 8} {
  unset_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

# Extract the routed wires
# Extraction fills the database, not the timer, so the parasitics are
# written and read back, at the corner's capacitance as sign-off reads it
# (flow/common/corners.tcl). Without that every wire counted as zero: the
# lane's latest register read 1.22 ns behind its clk pin at the slow corner
# against 1.60 ns with the wires.
if {[[$block findNet clk] getWire] ne "NULL"} {
  free_instance_names
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/work/$view.spef
  read_spef [corner_spef $views/work/$view.spef $view]
  file delete $views/work/$view.spef [file rootname $views/work/$view.spef]_$view.spef
} else {
  estimate_parasitics -placement
}
report_parasitic_annotation
report_clock_latency -clock clk

# Write the timing view
set liberty $views/${level}_$view.lib
write_timing_model -scene $view -library_name ${level}_$view -cell_name $level $liberty

# Name the corner
# The model gives the corner's process, temperature and voltage only as
# nominal values, so an operating-conditions group is added under the name
# that the kit's standard-cell Liberty gives the corner.
set cell_library [lindex $::env([string toupper $view]_LIB_FILES) 0]
if {![regexp {_((slow|typ|fast)_[^_/]+_[^_/]+)\.lib$} $cell_library -> corner_name]} {
  error "views: no corner name in $cell_library"
}
set input [open $liberty]
set text [read $input]
close $input
foreach quantity {process temperature voltage} {
  if {![regexp "nom_$quantity\\s*:\\s*(\\S+);" $text -> nominal($quantity)]} {
    error "views: $liberty has no nom_$quantity"
  }
}
set conditions [format "  operating_conditions (%s) {\n    process : %s;\n    temperature : %s;\n    voltage : %s;\n  }\n  default_operating_conditions : %s;\n" \
  $corner_name $nominal(process) $nominal(temperature) $nominal(voltage) $corner_name]
if {![regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$conditions" text]} {
  error "views: no place for the operating conditions in $liberty"
}
set output [open $liberty w]
puts -nonewline $output $text
close $output
puts "views: wrote $liberty at $corner_name"

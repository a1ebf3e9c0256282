# Lane floorplan

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells as synthesized
proc cell_totals {block {skip {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $skip [$master getName]]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [list $count $area]
}
lassign [cell_totals $block] count area
puts [format "floorplan: synthesized %d cells, %.0f um2, with buffers" $count $area]

# Spread the tie cells
# Synthesis gives one tie cell of each kind for many pins, and every flop
# without a reset ties its reset pin high.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Remove the synthesis buffers
# ABC puts a buffer on most nets, and repair_design buffers from placement instead.
remove_buffers
lassign [cell_totals $block sg13g2_tie*] count area
puts [format "floorplan: synthesized %d cells, %.0f um2, without buffers and tie cells" $count $area]

# Swap flops for scan flops
# scan_replace crashes on this kit once the power grid is built, so it runs here.
scan_replace

# Keep the storage arrays out of the chains
source flow/common/scan.tcl
keep_plain_flops flow/rie_lane/plain_flops.txt
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
puts "floorplan: $scan_flops scan flops, $plain_flops plain flops"

# Tie the scan enables to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Measure cells and macros after the swap
lassign [cell_totals $block] cell_count cell_area
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: %d cells, %.0f um2, tie and scan cells included, and %d macros, %.0f um2" $cell_count $cell_area [llength $macros] $macro_area]

# Size the outline
# The die is 3:2 and the core, inside a margin, takes cells and macros at 52%.
set utilization 0.52
set margin_x 9.6
set margin_y 7.56
set row_height 3.78
set site_width 0.48
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Solve (width - 2 margin_x) (2 width / 3 - 2 margin_y) = core_target for the die width
set a [expr {2.0 / 3.0}]
set b [expr {-(2.0 * $margin_y + 4.0 * $margin_x / 3.0)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Round the core to sites and rows
set core_width [expr {round(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_width * 2.0 / 3.0 - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks and routing layers
source flow/common/tracks.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Find the SRAM pair
set west {}
set east {}
foreach inst $macros {
  if {[string match *u_low [$inst getName]]} {
    lappend west $inst
  } elseif {[string match *u_high [$inst getName]]} {
    lappend east $inst
  }
}
if {[llength $macros] != 2 || [llength $west] != 1 || [llength $east] != 1} {
  error "floorplan: expected one u_low and one u_high macro, found [lmap inst $macros {$inst getName}]"
}

# Place the pair flush with the north core edge
# Both rows of pins face south into the logic, and a halo's width parts the macros.
set halo 20.0
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set macro_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2.0 * $macro_width + $halo}]
set pair_left [expr {$core_left + round(($core_width - $pair_width) / 2.0 / $site_width) * $site_width}]
set macro_bottom [expr {$core_top - $macro_height}]
place_macro -macro_name [$west getName] -location [list $pair_left $macro_bottom] -orientation R0 -exact
place_macro -macro_name [$east getName] -location [list [expr {$pair_left + $macro_width + $halo}] $macro_bottom] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Cut rows under the macros and their halos
# The kit has no well taps, so cutting the rows is all that its tap step does.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
source flow/rie_lane/pins.tcl

write_db $::env(STAGE_DIR)/2_floorplan.odb

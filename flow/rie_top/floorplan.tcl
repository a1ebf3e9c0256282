# Top floorplan

source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the top's own cells
# Macros stay out of the count, so the figures are the top's own logic.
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

# Count flops by unit
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set unit [lindex [split [$inst getName] "/."] 0]
  dict incr units $unit
}
set flops 0
dict for {unit count} $units {
  incr flops $count
}
puts "floorplan: $flops flops, by unit: $units"

# Swap flops for scan flops
# scan_replace crashes on this kit once the power grid is built, so it runs here.
scan_replace

# Keep the storage arrays out of the chains
source flow/common/scan.tcl
keep_plain_flops flow/rie_top/plain_flops.txt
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
lassign [cell_totals $block] count area
puts [format "floorplan: %d cells, %.0f um2, tie and scan cells included" $count $area]

# Find the lanes and the segment buffers
set lanes {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rie_lane"} {
    lappend lanes $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend buffers $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
if {[llength $lanes] != 4 || [llength $buffers] != 8} {
  error "floorplan: expected 4 lanes and 8 SRAMs, found [llength $lanes] and [llength $buffers]"
}

# Find each separation's pair by its path
proc buffer_macro {buffers separation half} {
  set found {}
  foreach inst $buffers {
    if {[regexp "u_writer${separation}\[/.\]u_buffer\[/.\]u_${half}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one u_writer$separation u_buffer u_$half, found [llength $found]"
  }
  return [lindex $found 0]
}

# Read the macro sizes
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set sram_master [[lindex $buffers 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts [format "floorplan: lane %.2f x %.2f um, SRAM %.2f x %.2f um" $lane_width $lane_height $sram_width $sram_height]

# Size the outline
# Four lanes in a row set the core width, with a channel of two halos between
# lanes. The die is twice as wide as it is tall.
set site_width 0.48
set row_height 3.78
set margin_x 9.6
set margin_y 7.56
set halo [expr {floor(20.0 / $site_width) * $site_width}]
set channel [expr {2.0 * $halo}]
set core_width [expr {4.0 * $lane_width + 3.0 * $channel}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set core_height [expr {floor(($die_width / 2.0 - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, lane channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $channel]

# Tracks and routing layers
source flow/common/tracks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2

# Place the lanes along the north core edge
set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set lane_bottom [expr {$core_top - $lane_height}]
for {set separation 0} {$separation < 4} {incr separation} {
  set lane [lindex $lanes $separation]
  set lane_left($separation) [expr {$core_left + $separation * ($lane_width + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $lane_left($separation) $lane_bottom] -orientation R0 -exact
  $lane setPlacementStatus FIRM
}

# Find the lane's pixel pins
set pixel_left $lane_width
set pixel_right 0.0
foreach mterm [$lane_master getMTerms] {
  if {[string match pix_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set pixel_left [expr {min($pixel_left, [$box xMin] / double($dbu))}]
    set pixel_right [expr {max($pixel_right, [$box xMax] / double($dbu))}]
  }
}
puts [format "floorplan: lane pix_* pins from %.2f to %.2f um" $pixel_left $pixel_right]

# Size the writer band
# Each separation's writer sits between its lane and its SRAM pair, across
# the pair's width at half density, inside the halos of both.
set pair_width [expr {2.0 * $sram_width + $channel}]
set writer_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_writer0* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set writer_area [expr {$writer_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set writer_depth [expr {$writer_area / (0.5 * $pair_width)}]
set band [expr {ceil((2.0 * $halo + $writer_depth) / $row_height) * $row_height}]
puts [format "floorplan: writer %.0f um2, band %.2f um between lane and SRAM pair" $writer_area $band]

# Place each pair under its lane's pixel pins
# MX turns the SRAM pins north toward the writer, and the low word is west.
set sram_bottom [expr {$lane_bottom - $band - $sram_height}]
for {set separation 0} {$separation < 4} {incr separation} {
  set middle [expr {$lane_left($separation) + ($pixel_left + $pixel_right) / 2.0}]
  set pair_left($separation) [expr {round(($middle - $pair_width / 2.0) / $site_width) * $site_width}]

  # Keep the pair inside the core, since the lane's pixel pins follow its placement
  set pair_limit [expr {floor(($core_left + $core_width - $pair_width) / $site_width) * $site_width}]
  set pair_left($separation) [expr {min(max($pair_left($separation), $core_left), $pair_limit)}]
  set low [buffer_macro $buffers $separation low]
  set high [buffer_macro $buffers $separation high]
  place_macro -macro_name [$low getName] -location [list $pair_left($separation) $sram_bottom] -orientation MX -exact
  place_macro -macro_name [$high getName] -location [list [expr {$pair_left($separation) + $sram_width + $channel}] $sram_bottom] -orientation MX -exact
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
  puts [format "floorplan: separation %d lane at %.2f, SRAM pair at %.2f %.2f" $separation $lane_left($separation) $pair_left($separation) $sram_bottom]
}

# Cut rows under the macros and their halos
# The kit has no well taps, so cutting the rows is all that its tap step does.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
source flow/rie_top/pins.tcl

# Place the SRAM read registers at the pins
# The SRAM's clock to output leaves about 1.1 ns for the wire to the register
# that captures the read word, so each of these registers is placed just
# north of its A_DOUT pin and held there. Neighbouring bits alternate between
# two rows, because the pins are closer than a scan flop is wide.
set capture_row [expr {$margin_y + ceil(($sram_bottom + $sram_height + $halo - $margin_y) / $row_height) * $row_height}]
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set captured 0
foreach inst $buffers {
  for {set bit 0} {$bit < 32} {incr bit} {
    set read_net [[$inst findITerm "A_DOUT\[$bit\]"] getNet]
    set register {}
    foreach load [$read_net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
        set register [$load getInst]
      }
    }
    if {$register eq {}} {
      error "floorplan: no register captures [$inst getName]/A_DOUT\[$bit\]"
    }
    set pin [[$inst findITerm "A_DOUT\[$bit\]"] getBBox]
    set pin_middle [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set x [expr {$core_left + round(($pin_middle - $width / 2.0 - $core_left) / $site_width) * $site_width}]
    set y [expr {$capture_row + ($bit % 2) * $row_height}]
    set row_y [expr {round($y * $dbu)}]
    if {![dict exists $rows $row_y]} {
      error "floorplan: no row at $y um for [$register getName]"
    }
    $register setOrient [dict get $rows $row_y]
    $register setLocation [expr {round($x * $dbu)}] $row_y
    $register setPlacementStatus FIRM
    incr captured
  }
}
puts [format "floorplan: %d SRAM read registers placed at their pins, rows at %.2f um" $captured $capture_row]

write_db $::env(STAGE_DIR)/2_floorplan.odb

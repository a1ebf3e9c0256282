# Top power grid

read_db $::env(STAGE_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lane row
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rie_lane"} {
    set box [$inst getBBox]
    set lane_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend lane_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set lane_pitch [expr {[lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 0]}]
set channel_middle [expr {([lindex $lane_boxes 0 1] + [lindex $lane_boxes 1 0]) / 2.0}]

# Space the TopMetal1 pairs to the lane pitch
# Each lane channel then carries one VDD and one VSS strap, which tie the
# TopMetal2 straps over the lanes to the rest of the grid.
set strap_width 2.2
set strap_spacing 10.0
set strap_pitch [expr {$lane_pitch / 24.0}]
set pair_width [expr {2.0 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($channel_middle - $pair_width / 2.0 - $core_left, $strap_pitch)}]
puts [format "pdn: TopMetal1 pairs every %.3f um from %.3f um" $strap_pitch $strap_offset]

# Core grid
# TopMetal2 straps run east-west over the whole die and end at its west and
# east edges, where the grid is fed. Over the top's own area, TopMetal1
# straps join them to the Metal1 rails, since TopMetal2 cannot reach Metal1
# in one direction. The lanes block TopMetal1, so these straps stop at them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Find the macro masters
set lane_masters {}
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rie_lane" && $master ni $lane_masters} {
    lappend lane_masters $master
  } elseif {[string match RM_IHPSG13_* $master] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}

# Lane grid
# The lanes' supply pins are their own north-south TopMetal1 straps, so the
# TopMetal2 straps only need vias down onto them.
define_pdn_grid -name lane -macro -cells $lane_masters -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross
# them and the top's TopMetal1 straps pick them up.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check every lane channel carries both supplies up the lane row
set channels [expr {[llength $lane_boxes] - 1}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set left [lindex $lane_boxes $channel 1]
  set right [lindex $lane_boxes [expr {$channel + 1}] 0]
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"
            && [$wire xMin] >= $left * $dbu && [$wire xMax] <= $right * $dbu
            && [$wire yMax] >= $lane_middle} {
          incr found
        }
      }
    }
    if {$found == 0} {
      error "pdn: no $net_name TopMetal1 strap in the channel from $left to $right um"
    }
  }
}

write_db $::env(STAGE_DIR)/3_pdn.odb

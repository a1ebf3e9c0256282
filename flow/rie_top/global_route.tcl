# Top global routing

set ::clock_tree_built 1
source flow/common/open.tcl
open_stage $::env(STAGE_DIR)/5_1_cts.odb
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Protect the lanes' pins from antennas
# The lane's abstract has no antenna figures, so the router cannot see the
# gate area behind a lane input or the wire that a lane output drives. A
# diode goes beside each lane input and beside each gate that a lane drives.
# The clock pin is left out, since its tap sits just below it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rie_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set places [list [list [$box xMin] [$box yMin] $net]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load getInst] ne $lane && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          lappend places [list $x $y $net]
        }
      }
    }
    foreach place $places {
      lassign $place x y diode_net
      incr diodes
      set diode [odb::dbInst_create $block $diode_master lane_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $diode_net
    }
  }
}
puts "global_route: $diodes antenna diodes at the lanes' pins"
global_connect
detailed_placement -max_displacement {1500 1200}

# Set the routing layers
# The router takes one layer range for every clock net that drives buffers,
# the tree builder's upper levels as well as the trunk. Metal4 joins Metal5
# and TopMetal1 there, so those nets have a second upright layer in the
# crowded middle of the die. Crowding Metal2 slows detailed routing, so its
# capacity is cut the most.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# Route globally
# global_route stops with an error on overflow. Timing weights are off,
# because the router's slack updates in its maze passes took most of an hour
# on this die.
pin_access
global_route -critical_nets_percentage 0 -verbose -congestion_report_file $reports/5_2_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin 0.05

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement -max_displacement {1500 1200}
global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $reports/5_2_congestion_repair.rpt

# Repair antennas
# The trunk is kept from timing repair, but its long wires may need diodes.
unset_dont_touch [get_nets {clock_trunk_* clock_tap_* clock_delay_*}]
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
puts "global_route: [check_antennas] nets break the antenna rules"

# Report the clock
source flow/rie_top/clock.tcl
estimate_parasitics -global_routing
report_core_clock $lane_latency
puts "global_route: no overflow"

# Report and save
source flow/common/report.tcl
finish_stage 5_2_grt -global_routing
